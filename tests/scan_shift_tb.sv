`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int DEPTH = 16384;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stimulus [DEPTH];
  string stimulus_file;
  string trace_file;
  int cycles;
  int trace;

  // functional inputs are left open, so that any path from them into a chain shows as unknown
  rxe dut (
    .core_clk   (clock),
    .pclk       (clock),
    .core_rst_n (1'b1),
    .presetn    (1'b1),
    .scan_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #2.5 clock = ~clock;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("trace=%s", trace_file)
        || !$value$plusargs("cycles=%d", cycles))
      $fatal(1, "scan shift: +stimulus, +trace and +cycles are needed");
    if (cycles < 2 || cycles > DEPTH)
      $fatal(1, "scan shift: %0d cycles is outside 2 to %0d", cycles, DEPTH);
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    trace = $fopen(trace_file, "w");
    if (trace == 0)
      $fatal(1, "scan shift: cannot write %s", trace_file);

    // a line at each falling edge holds the bits being shifted in and the chain outputs
    scan_in = stimulus[0];
    for (int cycle = 1; cycle < cycles; cycle++) begin
      @(negedge clock);
      $fdisplay(trace, "%b %b", scan_in, scan_out);
      scan_in = stimulus[cycle];
    end
    $fclose(trace);
    $display("scan shift: %0d cycles traced", cycles - 1);
    $finish;
  end

endmodule
