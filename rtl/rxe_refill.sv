module rxe_refill (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  output logic [2:0]       m_axi_rd_arid,
  output logic [63:0]      m_axi_rd_araddr,
  output logic [7:0]       m_axi_rd_arlen,
  output logic [2:0]       m_axi_rd_arsize,
  output logic [1:0]       m_axi_rd_arburst,
  output logic             m_axi_rd_arvalid,
  input  logic             m_axi_rd_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]       m_axi_rd_rid,
  input  logic [511:0]     m_axi_rd_rdata,
  input  logic [1:0]       m_axi_rd_rresp,
  input  logic             m_axi_rd_rlast,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             m_axi_rd_rvalid,
  output logic             m_axi_rd_rready,

  output logic             fill_valid,
  input  logic             fill_ready,
  output logic [5:0]       fill_socket,
  output logic [3:0]       fill_count,
  output logic [2:0]       fill_first,
  output logic [7:0][63:0] fill_data,

  input  logic             fill_done_valid,
  input  logic [5:0]       fill_done_socket,
  input  logic [3:0]       fill_done_count,

  input  logic [63:0][4:0] sock_count,
  input  logic [63:0][9:0] fill_producer,
  input  logic [63:0]      sock_enable,
  input  logic [63:0][4:0] sock_watermark,
  input  logic [63:0]      sock_clear,

  output logic             read_error_valid,
  output logic [5:0]       read_error_socket,
  output logic [63:0]      refill_busy,

  output logic             rs_fill_req,
  output logic [5:0]       rs_fill_socket,
  input  logic             rs_fill_gnt,
  input  logic             rs_fill_rsp,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]     rs_rdata
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam int QUEUE_BITS = 9;

  function automatic logic [2:0] lowest_of_eight(input logic [7:0] bits);
    lowest_of_eight = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i])
        lowest_of_eight = 3'(i);
    end
  endfunction

  function automatic logic [5:0] lowest_of_64(input logic [63:0] bits);
    logic [7:0] group_any;
    logic [7:0][2:0] group_low;
    logic [2:0] group;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |bits[8*g +: 8];
      group_low[g] = lowest_of_eight(bits[8*g +: 8]);
    end
    group = lowest_of_eight(group_any);
    lowest_of_64 = {group, group_low[group]};
  endfunction

  logic gated_clk;
  logic gate_enable;
  logic data_clk;

  logic [63:0][9:0]  consumer;
  logic [63:0][4:0]  entries_in_flight;
  logic [63:0]       second_read;
  logic [6:0]        total_reads;
  logic [63:0]       eligible;
  logic [63:0]       consumer_nonzero;
  logic [63:0]       upper_eligible;
  logic [5:0]        last_pick;
  logic [5:0]        pick_winner;
  logic              pick_allowed;
  logic [63:0]       busy_now;
  logic              busy_follow;

  logic              pick_valid;
  logic [5:0]        pick_socket;
  logic              commit_valid;
  logic [9:0]        chosen_producer;
  logic [9:0]        chosen_consumer;
  logic              within_group;
  logic [2:0]        pick_last;
  logic [3:0]        pick_count;
  logic [9:0]        consumer_after;
  logic              commit;

  logic              error_return;
  logic              release_valid;
  logic [5:0]        release_socket;
  logic [3:0]        release_count;
  logic [5:0]        update_socket;
  logic [4:0]        update_entries;
  logic [4:0]        entries_after;
  logic [63:0]       update_hit;

  logic [63:0]       clear_pending;
  logic [5:0]        clear_socket;
  logic              consumer_write;
  logic [5:0]        consumer_socket;
  logic [9:0]        consumer_value;
  logic [63:0]       consumer_hit;

  logic              request_valid;
  logic [5:0]        request_socket;
  logic [6:0]        request_group;
  logic              request_grant;
  logic              address_room;
  logic [1:0]        wait_valid;
  logic [1:0][6:0]   wait_group;
  logic [6:0]        group_mask;
  logic [63:6]       address_next;

  logic              address_pop;
  logic              address_push;
  logic [63:6]       address_head;

  logic [63:0][QUEUE_BITS-1:0] queue_store;
  logic [QUEUE_BITS-1:0] queue_entry;
  logic [63:0]       queue_load;
  logic [6:0]        queue_tail;
  logic [5:0]        queue_socket;
  logic [2:0]        queue_less;
  logic [2:0]        queue_first;

  logic              beat_accept;
  logic              beat_valid;
  logic              beat_valid_next;
  logic              beat_bad;
  logic [5:0]        beat_socket;
  logic [2:0]        beat_first;
  logic [2:0]        beat_less;
  logic [7:0][63:9]  beat_frames;
  logic              read_return;
  logic              rready_next;

  rxe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // the r beat is held here until the allocator has written it, so its wide register
  // loads only on an accepted beat
  rxe_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (beat_accept),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // eligibility
  always_comb begin
    for (int s = 0; s < 64; s++) begin
      eligible[s] = sock_enable[s]
                  & (fill_producer[s] != consumer[s])
                  & (sock_count[s] < sock_watermark[s])
                  & ~second_read[s]
                  & ({1'b0, sock_count[s]} + {1'b0, entries_in_flight[s]} <= 6'd8)
                  & (total_reads != 7'd64);
      consumer_nonzero[s] = |consumer[s];
    end
  end

  // round-robin pick
  // picks are at least four cycles apart, so a pick always sees the previous pick's counts
  assign pick_allowed = ~pick_valid & ~commit_valid & ~request_valid;
  assign upper_eligible = eligible & ((64'hffff_ffff_ffff_ffff << last_pick) << 1);
  assign pick_winner = (|upper_eligible) ? lowest_of_64(upper_eligible) : lowest_of_64(eligible);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      commit_valid <= 1'b0;
      pick_socket <= '0;
      last_pick <= '0;
    end
    else begin
      pick_valid <= pick_allowed & (|eligible);
      commit_valid <= pick_valid | (commit_valid & release_valid);
      if (pick_allowed & (|eligible)) begin
        pick_socket <= pick_winner;
        last_pick <= pick_winner;
      end
    end
  end

  // entry count and consumer advance, a cycle after the indices are selected
  // the enable is read again here to give no read to a socket disabled since the pick
  always_ff @(posedge gated_clk) begin
    if (pick_valid) begin
      chosen_producer <= fill_producer[pick_socket];
      chosen_consumer <= consumer[pick_socket];
    end
  end

  assign within_group = (chosen_producer[9:3] == chosen_consumer[9:3]) & (chosen_producer[2:0] > chosen_consumer[2:0]);
  assign pick_last = within_group ? chosen_producer[2:0] - 3'd1 : 3'd7;
  assign pick_count = {1'b0, pick_last - chosen_consumer[2:0]} + 4'd1;
  assign consumer_after = within_group ? chosen_producer : {chosen_consumer[9:3] + 7'd1, 3'd0};
  assign commit = commit_valid & ~release_valid & sock_enable[pick_socket] & (chosen_producer != chosen_consumer);

  // a read leaves the counts in flight once its entries are cached, or at once on an error
  assign error_return = read_return & beat_bad;
  assign release_valid = fill_done_valid | error_return;
  assign release_socket = fill_done_valid ? fill_done_socket : beat_socket;
  assign release_count = fill_done_valid ? fill_done_count : fill_count;

  // one update port for the counts in flight, taken by a release before a commit
  assign update_socket = release_valid ? release_socket : pick_socket;
  assign update_entries = entries_in_flight[update_socket];
  assign entries_after = release_valid ? update_entries - {1'b0, release_count} : update_entries + {1'b0, pick_count};

  // one write port for the consumer indices, a commit first, then a socket to clear
  assign clear_pending = sock_clear & consumer_nonzero;
  assign clear_socket = lowest_of_64(clear_pending);
  assign consumer_write = commit | (|clear_pending);
  assign consumer_socket = commit ? pick_socket : clear_socket;
  assign consumer_value = commit ? consumer_after : 10'd0;

  always_comb begin
    for (int s = 0; s < 64; s++) begin
      update_hit[s] = (release_valid | commit) & (update_socket == 6'(s));
      consumer_hit[s] = consumer_write & (consumer_socket == 6'(s));
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      consumer <= '0;
      entries_in_flight <= '0;
      second_read <= '0;
      total_reads <= '0;
    end
    else begin
      for (int s = 0; s < 64; s++) begin
        if (consumer_hit[s])
          consumer[s] <= consumer_value;
        // every read has at least one entry, so entries in flight mean a first read
        if (update_hit[s]) begin
          entries_in_flight[s] <= entries_after;
          second_read[s] <= ~release_valid & (update_entries != 5'd0);
        end
      end
      total_reads <= total_reads + 7'(commit) - 7'(read_return);
    end
  end

  // busy is registered for the clock-gate enables it feeds, a cycle late on both edges,
  // which stays safe because a pick raises it before its commit can take effect
  always_comb begin
    for (int s = 0; s < 64; s++)
      busy_now[s] = (|entries_in_flight[s]) | ((pick_valid | commit_valid) & (pick_socket == 6'(s)));
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      refill_busy <= '0;
      busy_follow <= 1'b0;
    end
    else begin
      refill_busy <= busy_now;
      busy_follow <= release_valid | commit | commit_valid;
    end
  end

  // outstanding read queue, one entry per read from commit to its r beat
  // entries shift towards entry 0 on every return, which spares a 64-way read select
  assign queue_entry = {pick_socket, pick_count[2:0] - 3'd1};
  assign queue_tail = read_return ? total_reads - 7'd1 : total_reads;

  always_comb begin
    for (int i = 0; i < 64; i++)
      queue_load[i] = commit & (queue_tail == 7'(i));
  end

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 64; i++) begin
      if (queue_load[i])
        queue_store[i] <= queue_entry;
      else if (read_return)
        queue_store[i] <= (i == 63) ? queue_store[i] : queue_store[(i + 1) % 64];
    end
  end

  assign {queue_socket, queue_less} = queue_store[0];

  // all older reads of the socket are released by now, so its first entry
  // lies the entries in flight behind the consumer index
  assign queue_first = consumer[queue_socket][2:0] - entries_in_flight[queue_socket][2:0];

  // ring state read
  // one request at a time, so the ar register is free for its answer
  assign address_room = ~(|wait_valid) & (~m_axi_rd_arvalid | address_pop);
  assign rs_fill_req = request_valid & address_room;
  assign rs_fill_socket = request_socket;
  assign request_grant = rs_fill_req & rs_fill_gnt;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      wait_valid <= '0;
    end
    else begin
      if (commit)
        request_valid <= 1'b1;
      else if (request_grant)
        request_valid <= 1'b0;
      wait_valid <= {wait_valid[0], request_grant};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (commit) begin
      request_socket <= pick_socket;
      request_group <= chosen_consumer[9:3];
    end
    wait_group <= {wait_group[0], request_group};
  end

  always_ff @(posedge clk) begin
    if (rst_n)
      assert (rs_fill_rsp == wait_valid[1]);
  end

  // read address, base + (consumer mod size) with bits 2:0 cleared, times 8
  always_comb begin
    for (int i = 0; i < 7; i++)
      group_mask[i] = rs_rdata[131:128] > 4'(i + 3);
  end

  assign address_next = rs_rdata[63:6] + {51'd0, wait_group[1] & group_mask};

  // ar port register
  assign address_push = wait_valid[1];
  assign address_pop = m_axi_rd_arvalid & m_axi_rd_arready;

  always_ff @(posedge gated_clk) begin
    if (!rst_n)
      m_axi_rd_arvalid <= 1'b0;
    else if (address_push)
      m_axi_rd_arvalid <= 1'b1;
    else if (address_pop)
      m_axi_rd_arvalid <= 1'b0;
  end

  always_ff @(posedge gated_clk) begin
    if (address_push)
      address_head <= address_next;
  end

  assign m_axi_rd_araddr = {address_head, 6'd0};
  assign m_axi_rd_arid = 3'd0;
  assign m_axi_rd_arlen = 8'd0;
  assign m_axi_rd_arsize = 3'd6;
  assign m_axi_rd_arburst = 2'd1;

  // r beat register
  // a beat is taken only into an empty register, where the queue head belongs to it
  assign beat_accept = m_axi_rd_rvalid & m_axi_rd_rready;
  assign read_return = beat_valid & (beat_bad | fill_ready);
  assign beat_valid_next = beat_accept | (beat_valid & ~read_return);
  assign rready_next = ~beat_valid_next;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      m_axi_rd_rready <= 1'b0;
      read_error_valid <= 1'b0;
    end
    else begin
      beat_valid <= beat_valid_next;
      m_axi_rd_rready <= rready_next;
      read_error_valid <= error_return;
    end
  end

  // slverr and decerr both have bit 1 set
  always_ff @(posedge gated_clk) begin
    if (beat_accept) begin
      beat_bad <= m_axi_rd_rresp[1];
      beat_socket <= queue_socket;
      beat_first <= queue_first;
      beat_less <= queue_less;
    end
    if (error_return)
      read_error_socket <= beat_socket;
  end

  // frame bits below the smallest frame size are never used, so they are not held
  always_ff @(posedge data_clk) begin
    for (int j = 0; j < 8; j++)
      beat_frames[j] <= m_axi_rd_rdata[64*j+9 +: 55];
  end

  // the beat goes to the allocator whole, its entries from word fill_first on
  assign fill_valid = beat_valid & ~beat_bad;
  assign fill_socket = beat_socket;
  assign fill_first = beat_first;
  assign fill_count = {1'b0, beat_less} + 4'd1;

  always_comb begin
    for (int j = 0; j < 8; j++)
      fill_data[j] = {beat_frames[j], 9'd0};
  end

  assign gate_enable = ~rst_n | (pick_allowed & (|eligible)) | pick_valid | commit_valid | request_valid
                     | (|wait_valid) | m_axi_rd_arvalid | beat_accept | beat_valid
                     | read_error_valid | fill_done_valid | (|clear_pending)
                     | (rready_next ^ m_axi_rd_rready) | busy_follow;

endmodule
