`timescale 1ns / 1ps

// the allocator state that the bench's continuation stall monitor judges, copied into the bench
module rxe_probe;

  initial rxe_tb.probe_on = 1'b1;

  always @* begin
    rxe_tb.probe_alloc_rst_n = rxe_tb.dut.u_alloc.rst_n;
    rxe_tb.probe_cont_req = 8'(rxe_tb.dut.u_alloc.cont_req);
    rxe_tb.probe_cont_reply = 8'(rxe_tb.dut.u_alloc.cont_reply);
    rxe_tb.probe_cont_reply_ok = 8'(rxe_tb.dut.u_alloc.cont_reply_ok);
    rxe_tb.probe_stall_count = 56'(rxe_tb.dut.u_alloc.stall_count);
    rxe_tb.probe_cont_service = rxe_tb.dut.u_alloc.cont_service;
    rxe_tb.probe_pick_valid = rxe_tb.dut.u_alloc.pick_valid;
    rxe_tb.probe_pick_lane = 3'(rxe_tb.dut.u_alloc.pick_lane);
    rxe_tb.probe_pick_socket = rxe_tb.dut.u_alloc.pick_socket;
    rxe_tb.probe_socket_count = rxe_tb.dut.u_alloc.count;
    rxe_tb.probe_fill_done_valid = rxe_tb.dut.u_alloc.fill_done_valid;
    rxe_tb.probe_fill_done_socket = rxe_tb.dut.u_alloc.fill_done_socket;
    rxe_tb.probe_refill_urgent = rxe_tb.dut.u_alloc.refill_urgent;
    rxe_tb.probe_hdr_ready = rxe_tb.dut.u_alloc.hdr_ready;
  end

endmodule

bind rxe_tb rxe_probe probe();
