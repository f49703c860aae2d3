`timescale 1ns / 1ps

// the descriptor count and write master arbitration that the bench's completion priority monitor judges; the
// allocator probe in the same build sets probe_on
module rxe_probe_b0;

  always @* begin
    rxe_tb.probe_compl_rst_n = rxe_tb.dut.u_compl.rst_n;
    rxe_tb.probe_dq_valid = 8'(rxe_tb.dut.u_compl.dq_valid);
    rxe_tb.probe_dq_ready = 8'(rxe_tb.dut.u_compl.dq_ready);
    rxe_tb.probe_dq_rewrite = 8'(rxe_tb.dut.u_compl.dq_rewrite);
    rxe_tb.probe_dq_credit = 8'(rxe_tb.dut.u_compl.dq_credit);
    rxe_tb.probe_pending_count = rxe_tb.dut.u_compl.pending_count;
    rxe_tb.probe_cmp_priority = rxe_tb.dut.u_compl.cmp_priority;
  end

  // write masters
  for (genvar m = 0; m < 2; m++) begin : g_master
    always @* begin
      rxe_tb.probe_wr_rst_n[m] = rxe_tb.dut.g_wr[m].u_wr_master.rst_n;
      // a lane's request counts at the master only once its burst is offered
      rxe_tb.probe_aw_req[m] = 8'(rxe_tb.dut.g_wr[m].u_wr_master.aw_req
                                  & (rxe_tb.dut.g_wr[m].u_wr_master.aw_started
                                     | {4{rxe_tb.dut.g_wr[m].u_wr_master.w_idle}}));
      rxe_tb.probe_aw_master[m] = 8'(rxe_tb.dut.g_wr[m].u_wr_master.aw_master);
      rxe_tb.probe_cmp_aw_req[m] = rxe_tb.dut.g_wr[m].u_wr_master.cmp_aw_req;
      rxe_tb.probe_cmp_aw_master[m] = rxe_tb.dut.g_wr[m].u_wr_master.cmp_aw_master;
      rxe_tb.probe_grant[m] = 8'(rxe_tb.dut.g_wr[m].u_wr_master.grant);
      rxe_tb.probe_cmp_run[m] = rxe_tb.dut.g_wr[m].u_wr_master.cmp_run;
    end
  end

endmodule

bind rxe_tb rxe_probe_b0 probe_b0();
