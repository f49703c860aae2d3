module rxe_lane_rotator (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                in_valid,
  input  logic                in_flush,
  input  logic                in_first,
  input  logic                in_last,
  input  logic [5:0]          in_shift,
  input  logic [5:0]          in_end,
  input  logic                in_burst_last,
  input  logic                in_master,
  input  logic                in_bank,
  input  logic [1:0][511:0]   in_data,

  output logic                out_valid,
  output logic [511:0]        out_data,
  output logic [5:0]          out_low,
  output logic [5:0]          out_high,
  output logic                out_last,
  output logic                out_master
);

  logic           a_valid;
  logic           a_flush;
  logic           a_first;
  logic           a_last;
  logic [5:0]     a_shift;
  logic [5:0]     a_end;
  logic           a_burst_last;
  logic           a_master;
  logic [511:0]   a_data;

  logic [511:0]   coarse_32;
  logic [511:0]   coarse_16;
  logic [511:0]   coarse;
  logic [511:0]   fine_4;
  logic [511:0]   fine_2;
  logic [511:0]   fine;
  logic [511:0]   previous;
  logic [63:0]    take_previous;
  logic [63:0]    take_current;

  logic           data_clk;
  logic           previous_clk;

  function automatic logic [511:0] rotate_bytes(input logic [511:0] value, input int bytes);
    return (value << (8 * bytes)) | (value >> (512 - 8 * bytes));
  endfunction

  // capture from the staging bank
  rxe_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (in_valid & ~in_flush),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk)
    a_data <= in_bank ? in_data[1] : in_data[0];

  always_ff @(posedge clk) begin
    if (!rst_n)
      a_valid <= 1'b0;
    else
      a_valid <= in_valid;
  end

  // the fields are held from the read token until the beat arrives, so they need no enable
  always_ff @(posedge clk) begin
    a_flush <= in_flush;
    a_first <= in_first;
    a_last <= in_last;
    a_shift <= in_shift;
    a_end <= in_end;
    a_burst_last <= in_burst_last;
    a_master <= in_master;
  end

  // 8-byte steps
  assign coarse_32 = a_shift[5] ? rotate_bytes(a_data, 32) : a_data;
  assign coarse_16 = a_shift[4] ? rotate_bytes(coarse_32, 16) : coarse_32;
  assign coarse = a_shift[3] ? rotate_bytes(coarse_16, 8) : coarse_16;

  // single bytes
  assign fine_4 = a_shift[2] ? rotate_bytes(coarse, 4) : coarse;
  assign fine_2 = a_shift[1] ? rotate_bytes(fine_4, 2) : fine_4;
  assign fine = a_shift[0] ? rotate_bytes(fine_2, 1) : fine_2;

  // merge with the previous beat
  always_comb begin
    for (int j = 0; j < 64; j++) begin
      take_previous[j] = (6'(j) < a_shift) & ~a_first;
      take_current[j] = (6'(j) >= a_shift) & ~a_flush;
      out_data[8*j +: 8] = ({8{take_previous[j]}} & previous[8*j +: 8]) | ({8{take_current[j]}} & fine[8*j +: 8]);
    end
  end

  rxe_clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (a_valid & ~a_flush),
    .test_enable (scan_en),
    .gated_clk   (previous_clk)
  );

  always_ff @(posedge previous_clk)
    previous <= fine;

  assign out_valid = a_valid;
  assign out_low = a_first ? a_shift : 6'd0;
  assign out_high = a_last ? a_end : 6'd63;
  assign out_last = a_burst_last;
  assign out_master = a_master;

endmodule
