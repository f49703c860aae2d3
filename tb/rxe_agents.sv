`timescale 1ns / 1ps

package rxe_agents_pkg;

  import rxe_model_pkg::*;

  class rxe_stream_driver;
    rxe_model model;
    rxe_random rng;
    rxe_packet queue[$];
    rxe_packet current;
    int beat;
    int gap_permille;

    bit tvalid;
    bit [511:0] tdata;
    bit [63:0] tkeep;
    bit tlast;
    bit [5:0] tuser;

    rxe_packet started;
    longint last_accept_cycle;

    function new(rxe_model source);
      model = source;
      rng = model.rng;
    endfunction

    function void reset();
      queue.delete();
      current = null;
      beat = 0;
      tvalid = 0;
      tlast = 0;
      started = null;
    endfunction

    function bit idle();
      return current == null && queue.size() == 0 && !tvalid;
    endfunction

    function void offer(rxe_packet packet);
      queue.push_front(packet);
      if (!tvalid && current == null) begin
        current = queue.pop_front();
        beat = 0;
        tvalid = 1;
        tdata = current.data[0];
        tkeep = current.keep[0];
        tlast = current.beats == 1;
        tuser = current.user[0];
      end
    endfunction

    function void clock(longint when, logic tready);
      started = null;
      if (tvalid && tready === 1'b1) begin
        if (beat == 0) begin
          model.packet_arrived(current, when);
          started = current;
        end
        last_accept_cycle = when;
        if (beat == current.beats - 1)
          current = null;
        else
          beat++;
        tvalid = 0;
      end

      if (!tvalid) begin
        if (current == null && queue.size() != 0) begin
          current = queue.pop_front();
          beat = 0;
        end
        if (current != null && !rng.chance(gap_permille)) begin
          tvalid = 1;
          tdata = current.data[beat];
          tkeep = current.keep[beat];
          tlast = beat == current.beats - 1;
          tuser = current.user[beat];
        end else
          tuser = 6'(rng.below(64));
      end
    endfunction
  endclass

  class rxe_doorbell_driver;
    rxe_model model;
    rxe_random rng;
    bit valid;
    bit [15:0] data;
    bit [15:0] forced[$];
    int gap_permille;
    bit hold;

    function new(rxe_model source);
      model = source;
      rng = model.rng;
    endfunction

    function void reset();
      valid = 0;
      hold = 0;
      forced.delete();
    endfunction

    function bit pending(int socket);
      if (valid && int'(data[15:10]) == socket)
        return 1;
      foreach (forced[i])
        if (int'(forced[i][15:10]) == socket)
          return 1;
      return 0;
    endfunction

    function void clock(longint when, logic ready);
      if (valid && ready === 1'b1) begin
        model.doorbell_accepted(data);
        valid = 0;
      end
      if (!valid && !hold && !rng.chance(gap_permille)) begin
        if (forced.size() != 0) begin
          data = forced.pop_front();
          valid = 1;
        end else if (model.doorbell_queue.size() != 0) begin
          data = model.doorbell_value(model.doorbell_queue.pop_front());
          valid = 1;
        end
      end
    endfunction
  endclass

  class rxe_write_slave;
    rxe_model model;
    rxe_random rng;
    int index;

    int aw_ready_permille;
    int w_ready_permille;
    int b_valid_permille;
    int b_latency_min;
    int b_latency_max;
    bit reorder;
    int data_error_permille;
    int completion_error_permille;
    int forced_data_errors;
    bit hold_b;

    rxe_burst address_order[$];
    rxe_burst responses[8][$];
    rxe_error_token lane_tokens[8][$];
    bit [511:0] early_data[$];
    bit [63:0] early_strobes[$];
    bit early_last[$];
    int outstanding[8];
    int burst_count;
    int lane_beats;
    rxe_burst b_burst;

    bit awready;
    bit wready;
    bit bvalid;
    bit [2:0] bid;
    bit [1:0] bresp;

    bit aw_waiting;
    logic [63:0] aw_addr_held;
    logic [2:0] aw_id_held;
    logic [7:0] aw_len_held;
    longint aw_first_valid;
    bit w_waiting;
    logic [511:0] w_data_held;
    logic [63:0] w_strobes_held;
    logic w_last_held;

    int data_errors_sent;

    function new(rxe_model source, int master);
      model = source;
      index = master;
      rng = model.rng;
      aw_ready_permille = 1000;
      w_ready_permille = 1000;
      b_valid_permille = 1000;
      b_latency_min = 1;
      b_latency_max = 1;
      reorder = 1;
    endfunction

    function void reset();
      address_order.delete();
      for (int i = 0; i < 8; i++) begin
        responses[i].delete();
        lane_tokens[i].delete();
        outstanding[i] = 0;
      end
      early_data.delete();
      early_strobes.delete();
      early_last.delete();
      b_burst = null;
      awready = 0;
      wready = 0;
      bvalid = 0;
      aw_waiting = 0;
      w_waiting = 0;
      hold_b = 0;
      forced_data_errors = 0;
    endfunction

    function int open_bursts();
      int total = 0;
      for (int i = 0; i < 8; i++)
        total += outstanding[i];
      return total;
    endfunction

    function bit idle();
      return open_bursts() == 0 && address_order.size() == 0 && early_data.size() == 0 && !bvalid;
    endfunction

    function void accept_beat(rxe_burst burst, bit [511:0] data, bit [63:0] strobes, bit last, longint when);
      int beat = burst.beats_done;
      if (last != (beat == burst.len))
        model.fail($sformatf("master %0d wlast %0d on beat %0d of a burst with awlen %0d at %h", index, last, beat,
                             burst.len, burst.addr));
      if (burst.completion)
        model.completion_beat(burst, data, strobes);
      else
        model.data_beat(burst, beat, data, strobes);
      burst.beats_done++;
      if (burst.beats_done == burst.len + 1) begin
        void'(address_order.pop_front());
        burst.ready_cycle = when + longint'(rng.range(b_latency_min, b_latency_max));
        responses[burst.id].push_back(burst);
      end
    endfunction

    function bit [1:0] choose_response(rxe_burst burst);
      bit [1:0] error = rng.chance(500) ? 2'b10 : 2'b11;
      int open = 0;
      if (burst.completion)
        return rng.chance(completion_error_permille) ? error : 2'b00;
      if (burst.frame == null)
        return 2'b00;
      if (forced_data_errors > 0) begin
        forced_data_errors--;
        data_errors_sent++;
        return error;
      end
      // keep at most one unposted error per lane so the error bit can never be lost
      foreach (lane_tokens[burst.id][i])
        if (!lane_tokens[burst.id][i].resolved)
          open++;
      if (open == 0 && rng.chance(data_error_permille)) begin
        burst.token = new();
        lane_tokens[burst.id].delete();
        lane_tokens[burst.id].push_back(burst.token);
        data_errors_sent++;
        return error;
      end
      return 2'b00;
    endfunction

    function void clock(longint when, bit checking, logic awvalid, logic [2:0] awid, logic [63:0] awaddr,
                        logic [7:0] awlen, logic [2:0] awsize, logic [1:0] awburst, logic wvalid,
                        logic [511:0] wdata, logic [63:0] wstrb, logic wlast, logic bready);
      if (checking) begin
        if (aw_waiting && (awvalid !== 1'b1 || awaddr !== aw_addr_held || awid !== aw_id_held || awlen !== aw_len_held))
          model.fail($sformatf("master %0d awvalid or its payload changed before awready", index));
        if (w_waiting && (wvalid !== 1'b1 || wdata !== w_data_held || wstrb !== w_strobes_held || wlast !== w_last_held))
          model.fail($sformatf("master %0d wvalid or its payload changed before wready", index));
        if (awvalid === 1'bx || wvalid === 1'bx)
          model.fail($sformatf("master %0d awvalid or wvalid is unknown", index));
      end

      if (bvalid && bready === 1'b1) begin
        if (b_burst.completion)
          model.completion_response(b_burst);
        else
          model.data_response(b_burst, bresp, when);
        outstanding[b_burst.id]--;
        bvalid = 0;
        b_burst = null;
      end

      if (awvalid === 1'b1 && !aw_waiting)
        aw_first_valid = when;
      if (awvalid === 1'b1 && awready) begin
        rxe_burst burst = new();
        burst.master = index;
        burst.id = int'(awid);
        burst.addr = awaddr;
        burst.len = int'(awlen);
        burst.aw_cycle = when;
        burst.first_valid_cycle = aw_first_valid;
        burst.completion = awid == 3'd7;
        burst_count++;
        if (!burst.completion)
          lane_beats += burst.len + 1;
        if (awsize !== 3'd6 || awburst !== 2'd1)
          model.fail($sformatf("master %0d burst at %h with awsize %0d awburst %0d", index, awaddr, awsize, awburst));
        if (burst.completion)
          model.completion_address(burst);
        else
          model.data_address(burst);
        outstanding[burst.id]++;
        if (!burst.completion && outstanding[burst.id] > MAX_RESPONSES_PER_ID)
          model.fail($sformatf("master %0d id %0d has %0d write responses outstanding", index, burst.id,
                               outstanding[burst.id]));
        address_order.push_back(burst);
        while (early_data.size() != 0 && address_order.size() != 0)
          accept_beat(address_order[0], early_data.pop_front(), early_strobes.pop_front(), early_last.pop_front(),
                      when);
      end

      if (wvalid === 1'b1 && wready) begin
        if (address_order.size() != 0)
          accept_beat(address_order[0], wdata, wstrb, wlast === 1'b1, when);
        else begin
          early_data.push_back(wdata);
          early_strobes.push_back(wstrb);
          early_last.push_back(wlast === 1'b1);
        end
      end

      aw_waiting = awvalid === 1'b1 && !awready;
      aw_addr_held = awaddr;
      aw_id_held = awid;
      aw_len_held = awlen;
      w_waiting = wvalid === 1'b1 && !wready;
      w_data_held = wdata;
      w_strobes_held = wstrb;
      w_last_held = wlast;

      if (!bvalid && !hold_b && rng.chance(b_valid_permille)) begin
        int chosen = -1;
        int ready = 0;
        for (int i = 0; i < 8; i++)
          if (responses[i].size() != 0 && responses[i][0].ready_cycle <= when) begin
            ready++;
            if (chosen < 0 || (reorder ? rng.below(ready) == 0 : responses[i][0].aw_cycle < responses[chosen][0].aw_cycle))
              chosen = i;
          end
        if (chosen >= 0) begin
          b_burst = responses[chosen].pop_front();
          bvalid = 1;
          bid = 3'(chosen);
          bresp = choose_response(b_burst);
        end
      end

      awready = rng.chance(aw_ready_permille);
      wready = rng.chance(w_ready_permille);
    endfunction
  endclass

  class rxe_read;
    rxe_rings rings;
    bit [63:0] addr;
    bit [511:0] data;
    longint ready_cycle;
    bit error;
  endclass

  class rxe_read_slave;
    rxe_model model;
    rxe_random rng;

    int ar_ready_permille;
    int r_valid_permille;
    int latency_min;
    int latency_max;
    int error_socket;
    bit hold;

    rxe_read reads[$];
    bit arready;
    bit rvalid;
    bit [511:0] rdata;
    bit [1:0] rresp;

    bit ar_waiting;
    logic [63:0] ar_addr_held;

    function new(rxe_model source);
      model = source;
      rng = model.rng;
      ar_ready_permille = 1000;
      r_valid_permille = 1000;
      latency_min = 20;
      latency_max = 20;
      error_socket = -1;
    endfunction

    function void reset();
      reads.delete();
      arready = 0;
      rvalid = 0;
      ar_waiting = 0;
      error_socket = -1;
      hold = 0;
    endfunction

    function bit idle();
      return reads.size() == 0 && !rvalid;
    endfunction

    function void clock(longint when, bit checking, logic arvalid, logic [2:0] arid, logic [63:0] araddr,
                        logic [7:0] arlen, logic [2:0] arsize, logic [1:0] arburst, logic rready);
      if (checking) begin
        if (ar_waiting && (arvalid !== 1'b1 || araddr !== ar_addr_held))
          model.fail("arvalid or araddr changed before arready");
        if (arvalid === 1'bx)
          model.fail("arvalid is unknown");
      end

      if (rvalid && rready === 1'b1) begin
        rxe_read read = reads.pop_front();
        if (read.rings != null)
          model.read_response(read.rings, read.data, read.error, when);
        rvalid = 0;
      end

      if (arvalid === 1'b1 && arready) begin
        rxe_read read = new();
        longint previous = reads.size() != 0 ? reads[reads.size() - 1].ready_cycle : 0;
        if (arid !== 3'd0 || arlen !== 8'd0 || arsize !== 3'd6 || arburst !== 2'd1)
          model.fail($sformatf("refill read at %h with arid %0d arlen %0d arsize %0d arburst %0d", araddr, arid, arlen,
                               arsize, arburst));
        read.addr = araddr;
        read.rings = model.read_address(araddr, when);
        read.data = model.memory.exists(araddr >> 6) ? model.memory[araddr >> 6] : 512'h0;
        read.ready_cycle = when + longint'(rng.range(latency_min, latency_max));
        if (read.ready_cycle < previous)
          read.ready_cycle = previous;
        if (read.rings != null && read.rings.socket == error_socket) begin
          read.error = 1;
          error_socket = -1;
        end
        reads.push_back(read);
      end
      ar_waiting = arvalid === 1'b1 && !arready;
      ar_addr_held = araddr;

      if (!rvalid && !hold && reads.size() != 0 && reads[0].ready_cycle <= when && rng.chance(r_valid_permille)) begin
        rvalid = 1;
        rdata = reads[0].data;
        rresp = reads[0].error ? (rng.chance(500) ? 2'b10 : 2'b11) : 2'b00;
      end
      arready = rng.chance(ar_ready_permille);
    endfunction
  endclass

endpackage
