module rxe_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage;
  logic release_n;
  logic scan_mode_n;
  logic release_or_test;

  always_ff @(posedge clk or negedge rst_in_n)
    if (!rst_in_n) begin
      stage <= 1'b0;
      release_n <= 1'b0;
    end
    else begin
      stage <= 1'b1;
      release_n <= stage;
    end

  // test bypass from kit cells: a synthesized multiplexer gains a consensus term
  // that leaves the raw reset on a path to every register even with scan_mode low
  INVx2_ASAP7_75t_L u_test_invert (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  OR2x2_ASAP7_75t_L u_release_or_test (
    .A (release_n),
    .B (scan_mode),
    .Y (release_or_test)
  );

  OA21x2_ASAP7_75t_L u_bypass (
    .A1 (rst_in_n),
    .A2 (scan_mode_n),
    .B  (release_or_test),
    .Y  (rst_out_n)
  );

endmodule
