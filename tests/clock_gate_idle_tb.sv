`timescale 1ns / 1ps

package clock_gate_watch_pkg;

  // the bench drives its inputs at the falling core clock edge, so everything is sampled a little after it,
  // and the probes' own transfer counts settle before the busy terms built on them are read
  localparam realtime COUNT_DELAY = 0.05;
  localparam realtime SAMPLE_DELAY = 0.1;

  // set by the top between core clock edges, read by the probes at the gated edges
  bit counting;
  bit design_idle;
  bit design_active;
  int port_quiet;

endpackage

// every rxe_clock_gate instance
module clock_gate_probe (
  input logic gated_clk
);

  import clock_gate_watch_pkg::*;

  longint edges = 0;
  longint idle_edges = 0;
  int latest_lag = 0;
  realtime first_idle_edge = 0.0;

  always @(posedge gated_clk)
    if (counting) begin
      edges++;
      if (port_quiet > latest_lag)
        latest_lag = port_quiet;
      if (design_idle) begin
        if (idle_edges == 0)
          first_idle_edge = $realtime;
        idle_edges++;
      end
    end

  final
    $display("GATE %m edges %0d idle_edges %0d latest_lag %0d first_idle_ns %0.1f", edges, idle_edges, latest_lag,
             first_idle_edge);

endmodule

// one unit's gated clocks against its own idleness
module unit_clock_watch #(
  parameter int CLOCKS = 1,
  parameter int SETTLE_CYCLES = 4
) (
  input logic              clk,
  input logic              busy,
  input logic [CLOCKS-1:0] gated_clk
);

  import clock_gate_watch_pkg::*;

  int quiet = 0;
  bit unit_idle = 1'b0;
  longint idle_cycles = 0;
  longint idle_while_active = 0;
  longint late_edges[CLOCKS];
  int latest_lag[CLOCKS];
  realtime first_late_edge[CLOCKS];

  initial
    for (int c = 0; c < CLOCKS; c++) begin
      late_edges[c] = 0;
      latest_lag[c] = 0;
      first_late_edge[c] = 0.0;
    end

  always @(negedge clk) begin
    #(SAMPLE_DELAY);
    quiet = busy | ~counting ? 0 : quiet + 1;
    unit_idle = quiet > SETTLE_CYCLES;
    if (unit_idle) begin
      idle_cycles++;
      if (design_active)
        idle_while_active++;
    end
  end

  for (genvar c = 0; c < CLOCKS; c++) begin : g_clock
    always @(posedge gated_clk[c])
      if (counting) begin
        if (quiet > latest_lag[c])
          latest_lag[c] = quiet;
        if (unit_idle) begin
          if (late_edges[c] == 0)
            first_late_edge[c] = $realtime;
          late_edges[c]++;
        end
      end
  end

  // taken here, because some simulators add the loop's block to the path inside it
  string path;

  initial
    path = $sformatf("%m");

  final
    for (int c = 0; c < CLOCKS; c++)
      $display("UNIT %s clock %0d idle_cycles %0d idle_while_active %0d late_edges %0d latest_lag %0d first_late_ns %0.1f",
               path, c, idle_cycles, idle_while_active, late_edges[c], latest_lag[c], first_late_edge[c]);

endmodule

// write master: idle while no lane or completion write points at it and its ports are quiet
module master_idle_probe #(
  parameter int LANES = 4,
  parameter int MASTER = 0
) (
  input logic             clk,
  input logic             rst_n,
  input logic             gated_clk,
  input logic [LANES-1:0] aw_req,
  input logic [LANES-1:0] aw_master,
  input logic [LANES-1:0] aw_gnt,
  input logic [LANES-1:0] w_valid,
  input logic [LANES-1:0] w_master,
  input logic [LANES-1:0] w_ready,
  input logic [7:0]       w_queued,
  input logic [LANES-1:0] b_error_valid,
  input logic [LANES-1:0] b_error_pop,
  input logic             b_error_lost,
  input logic             cmp_aw_req,
  input logic             cmp_aw_master,
  input logic             cmp_aw_gnt,
  input logic             cmp_w_valid,
  input logic             cmp_w_ready,
  input logic             cmp_b_valid,
  input logic             awvalid,
  input logic             wvalid,
  input logic             bvalid
);

  logic [LANES-1:0] this_master;
  logic             busy;

  assign this_master = {LANES{1'(MASTER)}};
  assign busy = ~rst_n | (|(aw_req & ~(aw_master ^ this_master))) | (cmp_aw_req & (cmp_aw_master == 1'(MASTER)))
              | (|(w_valid & ~(w_master ^ this_master))) | cmp_w_valid | (|aw_gnt) | cmp_aw_gnt | (|w_ready) | cmp_w_ready
              | (w_queued != 8'd0) | awvalid | wvalid | bvalid | (|(b_error_pop & b_error_valid)) | b_error_lost
              | cmp_b_valid;

  unit_clock_watch #(.CLOCKS(1)) u_watch (
    .clk       (clk),
    .busy      (busy),
    .gated_clk (gated_clk)
  );

endmodule

// placement lane: idle from its last packet record until the next start, with no exchange at its ports
module lane_idle_probe (
  input logic       clk,
  input logic       rst_n,
  input logic       gated_clk,
  input logic       lane_free,
  input logic       start_valid,
  input logic       end_lane_valid,
  input logic       cont_req,
  input logic       cont_done,
  input logic       rd_req,
  input logic       rd_valid,
  input logic       discard_valid,
  input logic       aw_req,
  input logic [1:0] aw_gnt,
  input logic       w_valid,
  input logic [1:0] w_ready,
  input logic       dq_valid,
  input logic       dq_ready,
  input logic       dq_rewrite,
  input logic       dq_credit
);

  int open_packets = 0;
  logic busy;

  always @(negedge clk) begin
    #(clock_gate_watch_pkg::COUNT_DELAY);
    if (!rst_n)
      open_packets = 0;
    else
      open_packets = open_packets + int'(start_valid) - int'(dq_valid & dq_ready & dq_rewrite);
  end

  assign busy = ~rst_n | (open_packets != 0) | ~lane_free | start_valid | end_lane_valid | cont_req | cont_done
              | rd_req | rd_valid | discard_valid | aw_req | (|aw_gnt) | w_valid | (|w_ready) | dq_valid | dq_credit;

  unit_clock_watch #(.CLOCKS(1)) u_watch (
    .clk       (clk),
    .busy      (busy),
    .gated_clk (gated_clk)
  );

endmodule

// refill fetcher: idle with no read open, no fill beat, no ring state read, no clear to walk and its inputs steady
module refill_idle_probe (
  input logic             clk,
  input logic             rst_n,
  input logic [2:0]       gated_clk,
  input logic             arvalid,
  input logic             arready,
  input logic             rvalid,
  input logic             rready,
  input logic             fill_valid,
  input logic             fill_done_valid,
  input logic             read_error_valid,
  input logic [63:0]      refill_busy,
  input logic             rs_fill_req,
  input logic             rs_fill_gnt,
  input logic             rs_fill_rsp,
  input logic [63:0][4:0] sock_count,
  input logic [63:0][9:0] fill_producer,
  input logic [63:0]      sock_enable,
  input logic [63:0][4:0] sock_watermark,
  input logic [63:0]      sock_clear
);

  int reads_open = 0;
  int clears_open = 0;
  logic [63:0][4:0] count_seen;
  logic [63:0][9:0] producer_seen;
  logic [63:0] enable_seen;
  logic [63:0][4:0] watermark_seen;
  logic [63:0] clear_seen;
  logic inputs_moved = 1'b1;
  logic busy;

  always @(negedge clk) begin
    #(clock_gate_watch_pkg::COUNT_DELAY);
    if (!rst_n)
      reads_open = 0;
    else
      reads_open = reads_open + int'(arvalid & arready) - int'(rvalid & rready);

    // a newly cleared socket costs the fetcher up to one cycle of its clear walk
    if (clears_open != 0)
      clears_open--;
    clears_open += $countones(sock_clear & ~clear_seen);
    inputs_moved = (sock_count != count_seen) | (fill_producer != producer_seen) | (sock_enable != enable_seen)
                 | (sock_watermark != watermark_seen) | (sock_clear != clear_seen);
    count_seen = sock_count;
    producer_seen = fill_producer;
    enable_seen = sock_enable;
    watermark_seen = sock_watermark;
    clear_seen = sock_clear;
  end

  assign busy = ~rst_n | (reads_open != 0) | arvalid | rvalid | fill_valid | fill_done_valid | read_error_valid
              | (refill_busy != 64'd0) | rs_fill_req | rs_fill_gnt | rs_fill_rsp | inputs_moved | (clears_open != 0);

  unit_clock_watch #(.CLOCKS(3)) u_watch (
    .clk       (clk),
    .busy      (busy),
    .gated_clk (gated_clk)
  );

endmodule

bind rxe_clock_gate clock_gate_probe u_probe (.gated_clk(gated_clk));

bind rxe_wr_master master_idle_probe #(.LANES(LANES), .MASTER(MASTER)) u_idle_probe (
  .clk(clk), .rst_n(rst_n), .gated_clk(gated_clk), .aw_req(aw_req), .aw_master(aw_master), .aw_gnt(aw_gnt),
  .w_valid(w_valid), .w_master(w_master), .w_ready(w_ready), .w_queued(w_queued), .b_error_valid(b_error_valid),
  .b_error_pop(b_error_pop), .b_error_lost(b_error_lost), .cmp_aw_req(cmp_aw_req), .cmp_aw_master(cmp_aw_master),
  .cmp_aw_gnt(cmp_aw_gnt), .cmp_w_valid(cmp_w_valid), .cmp_w_ready(cmp_w_ready), .cmp_b_valid(cmp_b_valid),
  .awvalid(awvalid), .wvalid(wvalid), .bvalid(bvalid)
);

bind rxe_lane lane_idle_probe u_idle_probe (
  .clk(clk), .rst_n(rst_n), .gated_clk(gated_clk), .lane_free(lane_free), .start_valid(start_valid),
  .end_lane_valid(end_lane_valid), .cont_req(cont_req), .cont_done(cont_done), .rd_req(rd_req), .rd_valid(rd_valid),
  .discard_valid(discard_valid), .aw_req(aw_req), .aw_gnt(aw_gnt), .w_valid(w_valid), .w_ready(w_ready),
  .dq_valid(dq_valid), .dq_ready(dq_ready), .dq_rewrite(dq_rewrite), .dq_credit(dq_credit)
);

bind rxe_refill refill_idle_probe u_idle_probe (
  .clk(clk), .rst_n(rst_n), .gated_clk({data_clk, gated_clk}), .arvalid(m_axi_rd_arvalid),
  .arready(m_axi_rd_arready), .rvalid(m_axi_rd_rvalid), .rready(m_axi_rd_rready), .fill_valid(fill_valid),
  .fill_done_valid(fill_done_valid), .read_error_valid(read_error_valid), .refill_busy(refill_busy),
  .rs_fill_req(rs_fill_req), .rs_fill_gnt(rs_fill_gnt), .rs_fill_rsp(rs_fill_rsp), .sock_count(sock_count),
  .fill_producer(fill_producer), .sock_enable(sock_enable), .sock_watermark(sock_watermark), .sock_clear(sock_clear)
);

module clock_gate_idle_tb;

  import clock_gate_watch_pkg::*;

  localparam int DRAIN_CYCLES = 100;
  localparam int WINDOW_CYCLES = 200;
  localparam int RELEASE_CYCLES = 4;

  rxe_tb u_bench ();

  longint writes_open[2] = '{0, 0};
  longint reads_open = 0;
  int released = 0;
  int window = 0;
  int windows_full = 0;
  int longest_window = 0;
  longint active_cycles = 0;
  logic port_busy;

  always @(negedge u_bench.core_clk) begin
    #(SAMPLE_DELAY);
    for (int m = 0; m < 2; m++) begin
      if (u_bench.awvalid[m] === 1'b1 && u_bench.awready[m] === 1'b1)
        writes_open[m]++;
      if (u_bench.bvalid[m] === 1'b1 && u_bench.bready[m] === 1'b1)
        writes_open[m]--;
    end
    if (u_bench.arvalid === 1'b1 && u_bench.arready === 1'b1)
      reads_open++;
    if (u_bench.rvalid === 1'b1 && u_bench.rready === 1'b1)
      reads_open--;

    port_busy = u_bench.core_rst_n !== 1'b1 || u_bench.presetn !== 1'b1 || u_bench.scan_en !== 1'b0
             || u_bench.s_axis_tvalid !== 1'b0 || u_bench.db_valid !== 1'b0 || u_bench.apb_psel !== 1'b0
             || u_bench.arvalid !== 1'b0 || u_bench.rvalid !== 1'b0 || reads_open != 0;
    for (int m = 0; m < 2; m++)
      port_busy = port_busy || u_bench.awvalid[m] !== 1'b0 || u_bench.wvalid[m] !== 1'b0
               || u_bench.bvalid[m] !== 1'b0 || writes_open[m] != 0;

    // a core reset clears the bench's slaves, so the open counts start again
    if (u_bench.core_rst_n !== 1'b1) begin
      writes_open = '{0, 0};
      reads_open = 0;
    end

    released = u_bench.dut.core_rst_n_sync === 1'b1 && u_bench.dut.u_apb.apb_rst_n === 1'b1 ? released + 1 : 0;
    counting = released > RELEASE_CYCLES;

    port_quiet = port_busy ? 0 : port_quiet + 1;
    design_idle = counting && port_quiet > DRAIN_CYCLES;
    design_active = counting && port_quiet == 0;
    if (design_active)
      active_cycles++;

    window = design_idle ? window + 1 : 0;
    if (window == WINDOW_CYCLES)
      windows_full++;
    if (window > longest_window)
      longest_window = window;
  end

  // bench code that runs on the apb clock can raise a valid or a reset between two core clock edges
  always @(posedge u_bench.s_axis_tvalid, posedge u_bench.db_valid, posedge u_bench.apb_psel) begin
    port_quiet = 0;
    design_idle = 1'b0;
  end

  always @(negedge u_bench.core_rst_n, negedge u_bench.presetn) begin
    port_quiet = 0;
    design_idle = 1'b0;
    released = 0;
    counting = 1'b0;
  end

  final
    $display("WINDOWS full %0d longest %0d drain %0d length %0d active_cycles %0d open %0d %0d %0d", windows_full, longest_window,
             DRAIN_CYCLES, WINDOW_CYCLES, active_cycles, writes_open[0], writes_open[1], reads_open);

endmodule
