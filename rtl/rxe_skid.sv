module rxe_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             hold_valid;
  logic [WIDTH-1:0] hold_data;
  logic             out_load;
  logic             in_take;

  assign out_load = ~out_valid | out_ready;
  assign in_take = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
      hold_valid <= 1'b0;
      in_ready <= 1'b1;
    end
    else begin
      if (out_load) begin
        out_valid <= hold_valid | in_take;
        if (hold_valid | in_take)
          out_data <= hold_valid ? hold_data : in_data;
        hold_valid <= 1'b0;
        in_ready <= 1'b1;
      end
      else if (in_take) begin
        hold_valid <= 1'b1;
        in_ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk)
    if (!out_load & in_take)
      hold_data <= in_data;

endmodule
