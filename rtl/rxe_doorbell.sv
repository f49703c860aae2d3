module rxe_doorbell (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [15:0]      db_data,
  input  logic             db_valid,
  output logic             db_ready,

  input  logic [63:0]      sock_enable,
  input  logic [63:0]      sock_clear,
  output logic [63:0][9:0] fill_producer
);

  logic gated_clk;
  logic gate_enable;

  logic        accept;
  logic        doorbell_valid;
  logic [5:0]  doorbell_socket;
  logic [9:0]  doorbell_index;
  logic [63:0] producer_nonzero;

  rxe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  assign accept = db_valid & db_ready;

  // port register
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      db_ready <= 1'b0;
      doorbell_valid <= 1'b0;
    end
    else begin
      db_ready <= 1'b1;
      doorbell_valid <= accept;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (accept)
      {doorbell_socket, doorbell_index} <= db_data;
  end

  // producer indices, a disabled socket's doorbell is dropped
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      fill_producer <= '0;
    end
    else begin
      for (int s = 0; s < 64; s++) begin
        if (sock_clear[s])
          fill_producer[s] <= '0;
        else if (doorbell_valid & (doorbell_socket == 6'(s)) & sock_enable[s])
          fill_producer[s] <= doorbell_index;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 64; s++)
      producer_nonzero[s] = |fill_producer[s];
  end

  assign gate_enable = ~rst_n | ~db_ready | db_valid | doorbell_valid | (|(sock_clear & producer_nonzero));

endmodule
