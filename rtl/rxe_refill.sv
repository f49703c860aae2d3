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
  logic [1:0] data_clk;
  logic [1:0] data_load;

  logic [63:0][9:0]  consumer;
  logic [63:0][4:0]  entries_in_flight;
  logic [63:0]       second_read;
  logic [6:0]        total_reads;
  logic [63:0]       eligible;
  logic [63:0]       consumer_nonzero;
  logic [63:0]       in_pipeline;
  logic [63:0]       upper_eligible;
  logic [5:0]        last_pick;
  logic [5:0]        pick_winner;
  logic [7:0]        reads_claimed;
  logic              read_room;
  logic              pick_allowed;
  logic              pick_new;
  logic [63:0]       busy_now;
  logic              busy_follow;

  logic              pick_valid;
  logic [5:0]        pick_socket;
  logic              pick_advance;

  logic              commit_valid;
  logic [5:0]        commit_socket;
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
  logic              release_same;
  logic [4:0]        commit_before;
  logic [4:0]        commit_entries;
  logic [4:0]        release_entries;
  logic [63:0]       commit_hit;
  logic [63:0]       release_hit;

  logic [63:0]       clear_pending;
  logic [5:0]        clear_socket;
  logic              consumer_write;
  logic [5:0]        consumer_socket;
  logic [9:0]        consumer_value;
  logic [63:0]       consumer_hit;

  logic              request_grant;
  logic [2:0]        address_claims;
  logic              address_room;
  logic [1:0]        wait_valid;
  logic              response_commit;
  logic [6:0]        response_group;
  logic [6:0]        group_mask;
  logic [63:6]       address_next;

  logic              address_pop;
  logic              address_push;
  logic [1:0]        address_valid;
  logic              address_write;
  logic              address_read;
  logic [1:0][63:6]  address_store;

  logic [63:0][QUEUE_BITS-1:0] queue_store;
  logic [QUEUE_BITS-1:0] queue_entry;
  logic [63:0]       queue_load;
  logic [6:0]        queue_tail;
  logic [2:0]        beat_less;
  logic [5:0]        entering_socket;
  logic              entering_release;
  logic [2:0]        entering_first;
  logic [2:0]        beat_first;

  logic              beat_accept;
  logic              beat_valid;
  logic              beat_valid_next;
  logic              beat_bad;
  logic              waiting_valid;
  logic              waiting_valid_next;
  logic              waiting_bad;
  logic              head_from_r;
  logic              data_write;
  logic              data_read;
  logic [7:0][63:9]  even_frames;
  logic [7:0][63:9]  odd_frames;
  logic              read_return;
  logic              rready_next;

  rxe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // two r beat registers, each loading only on a beat accepted into it
  for (genvar b = 0; b < 2; b++) begin : g_data_gate
    rxe_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (data_load[b]),
      .test_enable (scan_en),
      .gated_clk   (data_clk[b])
    );
  end

  // eligibility
  always_comb begin
    for (int s = 0; s < 64; s++) begin
      in_pipeline[s] = (pick_valid & (pick_socket == 6'(s))) | (commit_valid & (commit_socket == 6'(s)));
      eligible[s] = sock_enable[s]
                  & (fill_producer[s] != consumer[s])
                  & (sock_count[s] < sock_watermark[s])
                  & ~second_read[s]
                  & ({1'b0, sock_count[s]} + {1'b0, entries_in_flight[s]} <= 6'd8)
                  & ~in_pipeline[s];
      consumer_nonzero[s] = |consumer[s];
    end
  end

  // round-robin pick
  // a socket is kept out of the pick while it is picked or committing, because its counts
  // in flight take effect only after the commit
  assign reads_claimed = {1'b0, total_reads} + 8'(pick_valid) + 8'(commit_valid);
  assign read_room = reads_claimed < 8'd64;
  assign pick_allowed = (~pick_valid | pick_advance) & read_room;
  assign pick_new = pick_allowed & (|eligible);
  assign upper_eligible = eligible & ((64'hffff_ffff_ffff_ffff << last_pick) << 1);
  assign pick_winner = (|upper_eligible) ? lowest_of_64(upper_eligible) : lowest_of_64(eligible);

  // ring state read for the picked socket
  // a request needs a free address register for every read already granted, counted
  // without arready to keep the port's input off the request path
  assign address_claims = 3'(address_valid[0]) + 3'(address_valid[1]) + 3'(wait_valid[0]) + 3'(wait_valid[1]);
  assign address_room = address_claims <= 3'd1;
  assign rs_fill_req = pick_valid & address_room;
  assign rs_fill_socket = pick_socket;
  assign request_grant = rs_fill_req & rs_fill_gnt;
  assign pick_advance = request_grant;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      commit_valid <= 1'b0;
      pick_socket <= '0;
      last_pick <= '0;
      wait_valid <= '0;
      response_commit <= 1'b0;
    end
    else begin
      pick_valid <= pick_new | (pick_valid & ~pick_advance);
      commit_valid <= pick_advance;
      if (pick_new) begin
        pick_socket <= pick_winner;
        last_pick <= pick_winner;
      end
      wait_valid <= {wait_valid[0], request_grant};
      response_commit <= commit;
    end
  end

  // the enable is read again at the commit to give no read to a socket disabled since the pick
  always_ff @(posedge gated_clk) begin
    if (pick_advance) begin
      commit_socket <= pick_socket;
      chosen_producer <= fill_producer[pick_socket];
      chosen_consumer <= consumer[pick_socket];
    end
  end

  assign within_group = (chosen_producer[9:3] == chosen_consumer[9:3]) & (chosen_producer[2:0] > chosen_consumer[2:0]);
  assign pick_last = within_group ? chosen_producer[2:0] - 3'd1 : 3'd7;
  assign pick_count = {1'b0, pick_last - chosen_consumer[2:0]} + 4'd1;
  assign consumer_after = within_group ? chosen_producer : {chosen_consumer[9:3] + 7'd1, 3'd0};
  assign commit = commit_valid & sock_enable[commit_socket] & (chosen_producer != chosen_consumer);

  // a read leaves the counts in flight once its entries are cached, or at once on an error
  assign error_return = read_return & beat_bad;
  assign release_valid = fill_done_valid | error_return;
  assign release_socket = fill_done_valid ? fill_done_socket : fill_socket;
  assign release_count = fill_done_valid ? fill_done_count : fill_count;

  // separate commit and release ports, the commit port also taking a release of its own socket
  assign release_same = release_valid & (release_socket == commit_socket);
  assign commit_before = entries_in_flight[commit_socket] - (release_same ? {1'b0, release_count} : 5'd0);
  assign commit_entries = commit_before + {1'b0, pick_count};
  assign release_entries = entries_in_flight[release_socket] - {1'b0, release_count};

  // one write port for the consumer indices, a commit first, then a socket to clear
  assign clear_pending = sock_clear & consumer_nonzero;
  assign clear_socket = lowest_of_64(clear_pending);
  assign consumer_write = commit | (|clear_pending);
  assign consumer_socket = commit ? commit_socket : clear_socket;
  assign consumer_value = commit ? consumer_after : 10'd0;

  always_comb begin
    for (int s = 0; s < 64; s++) begin
      commit_hit[s] = commit & (commit_socket == 6'(s));
      release_hit[s] = release_valid & (release_socket == 6'(s));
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
        if (commit_hit[s]) begin
          entries_in_flight[s] <= commit_entries;
          second_read[s] <= commit_before != 5'd0;
        end
        else if (release_hit[s]) begin
          entries_in_flight[s] <= release_entries;
          second_read[s] <= 1'b0;
        end
      end
      total_reads <= total_reads + 7'(commit) - 7'(read_return);
    end
  end

  // busy is registered for the clock-gate enables it feeds, a cycle late on both edges,
  // which stays safe because a pick raises it before its commit can take effect
  always_comb begin
    for (int s = 0; s < 64; s++)
      busy_now[s] = (|entries_in_flight[s]) | in_pipeline[s];
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      refill_busy <= '0;
      busy_follow <= 1'b0;
    end
    else begin
      refill_busy <= busy_now;
      busy_follow <= release_valid | pick_valid | commit_valid;
    end
  end

  // outstanding read queue, one entry per read from commit to its release
  // entries shift towards entry 0 on every release, which spares a 64-way read select,
  // and entry 0 belongs to the beat at the allocator and entry 1 to the waiting one
  assign queue_entry = {commit_socket, pick_count[2:0] - 3'd1};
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

  // ring state answer, two cycles after the grant and one after the commit decision
  always_ff @(posedge gated_clk) begin
    if (commit_valid)
      response_group <= chosen_consumer[9:3];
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

  assign address_next = rs_rdata[63:6] + {51'd0, response_group & group_mask};

  // ar port registers, used in turn so that arready selects no address bits
  assign address_push = wait_valid[1] & response_commit;
  assign address_pop = m_axi_rd_arvalid & m_axi_rd_arready;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      address_valid <= '0;
      address_write <= 1'b0;
      address_read <= 1'b0;
    end
    else begin
      for (int i = 0; i < 2; i++)
        address_valid[i] <= (address_push & (address_write == 1'(i)))
                          | (address_valid[i] & ~(address_pop & (address_read == 1'(i))));
      address_write <= address_write ^ address_push;
      address_read <= address_read ^ address_pop;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (address_push)
      address_store[address_write] <= address_next;
  end

  assign m_axi_rd_arvalid = |address_valid;
  assign m_axi_rd_araddr = {address_store[address_read], 6'd0};
  assign m_axi_rd_arid = 3'd0;
  assign m_axi_rd_arlen = 8'd0;
  assign m_axi_rd_arsize = 3'd6;
  assign m_axi_rd_arburst = 2'd1;

  // r beat registers, one at the allocator and one waiting
  // the two data registers are used in turn, and a beat is never copied between them
  assign beat_accept = m_axi_rd_rvalid & m_axi_rd_rready;
  assign read_return = beat_valid & (beat_bad | fill_ready);
  assign head_from_r = beat_accept & (~beat_valid | (read_return & ~waiting_valid));
  assign beat_valid_next = head_from_r | (read_return & waiting_valid) | (beat_valid & ~read_return);
  assign waiting_valid_next = (beat_accept & ~head_from_r) | (waiting_valid & ~read_return);
  assign rready_next = ~waiting_valid_next;
  assign data_load = {beat_accept & data_write, beat_accept & ~data_write};

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      waiting_valid <= 1'b0;
      data_write <= 1'b0;
      data_read <= 1'b0;
      m_axi_rd_rready <= 1'b0;
      read_error_valid <= 1'b0;
    end
    else begin
      beat_valid <= beat_valid_next;
      waiting_valid <= waiting_valid_next;
      data_write <= data_write ^ beat_accept;
      data_read <= data_read ^ read_return;
      m_axi_rd_rready <= rready_next;
      read_error_valid <= error_return;
    end
  end

  // first entry of a beat taking the allocator's place
  // all older reads of the socket are released by then or in this very cycle, which puts
  // its first entry the entries in flight behind the consumer index
  assign entering_socket = read_return ? queue_store[1][8:3] : queue_store[0][8:3];
  assign entering_release = release_valid & (release_socket == entering_socket);
  assign entering_first = consumer[entering_socket][2:0] - entries_in_flight[entering_socket][2:0]
                        + (entering_release ? release_count[2:0] : 3'd0);

  // slverr and decerr both have bit 1 set
  always_ff @(posedge gated_clk) begin
    if (head_from_r | (read_return & waiting_valid))
      beat_first <= entering_first;
    if (head_from_r)
      beat_bad <= m_axi_rd_rresp[1];
    else if (read_return)
      beat_bad <= waiting_bad;
    if (beat_accept & ~head_from_r)
      waiting_bad <= m_axi_rd_rresp[1];
    if (error_return)
      read_error_socket <= fill_socket;
  end

  // frame bits below the smallest frame size are never used, so they are not held
  always_ff @(posedge data_clk[0]) begin
    for (int j = 0; j < 8; j++)
      even_frames[j] <= m_axi_rd_rdata[64*j+9 +: 55];
  end

  always_ff @(posedge data_clk[1]) begin
    for (int j = 0; j < 8; j++)
      odd_frames[j] <= m_axi_rd_rdata[64*j+9 +: 55];
  end

  // the beat goes to the allocator whole, its entries from word fill_first on
  assign {fill_socket, beat_less} = queue_store[0];
  assign fill_valid = beat_valid & ~beat_bad;
  assign fill_count = {1'b0, beat_less} + 4'd1;
  assign fill_first = beat_first;

  always_comb begin
    for (int j = 0; j < 8; j++)
      fill_data[j] = {data_read ? odd_frames[j] : even_frames[j], 9'd0};
  end

  assign gate_enable = ~rst_n | (|eligible) | pick_valid | commit_valid | (|wait_valid)
                     | m_axi_rd_arvalid | beat_accept | beat_valid | waiting_valid
                     | read_error_valid | fill_done_valid | (|clear_pending)
                     | (rready_next ^ m_axi_rd_rready) | busy_follow;

endmodule
