module rxe_alloc #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  hdr_valid,
  output logic                  hdr_ready,
  input  logic [5:0]            hdr_socket,
  input  logic [9:0]            hdr_first,
  input  logic                  hdr_single,
  input  logic [6:0]            hdr_length,
  input  logic                  hdr_error,

  input  logic                  end_valid,
  output logic                  end_ready,

  output logic                  drop_valid,
  output logic [8:0]            drop_first,

  input  logic [LANES-1:0]      lane_free,
  output logic [LANES-1:0]      start_valid,
  output logic [5:0]            start_socket,
  output logic [9:0]            start_first,
  output logic [1:0]            start_fsize,
  output logic [11:0]           start_headroom,
  output logic                  start_single,
  output logic [6:0]            start_length,
  output logic                  start_error,
  output logic [63:0]           grant_frame,

  input  logic [LANES-1:0]      cont_req,
  input  logic [LANES-1:0][5:0] cont_socket,
  output logic [LANES-1:0]      cont_done,
  output logic                  cont_ok,

  output logic [LANES-1:0]      end_lane_valid,

  output logic                  pkt_start_valid,
  output logic [5:0]            pkt_start_socket,
  output logic [31:0]           dropped_count,

  output logic [3:0]            fc_ce,
  output logic [3:0]            fc_we,
  output logic [3:0][7:0]       fc_addr,
  output logic [3:0][63:0]      fc_wdata,
  input  logic [3:0][63:0]      fc_rdata,

  input  logic                  fill_valid,
  output logic                  fill_ready,
  input  logic [5:0]            fill_socket,
  input  logic [3:0]            fill_count,
  input  logic [2:0]            fill_first,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0][63:0]      fill_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                  fill_done_valid,
  output logic [5:0]            fill_done_socket,
  output logic [3:0]            fill_done_count,

  output logic [63:0][4:0]      sock_count,

  input  logic [63:0]           sock_enable,
  input  logic [63:0][1:0]      sock_fsize,
  input  logic [63:0][11:0]     sock_headroom,
  input  logic [63:0]           sock_clear
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int DECISION_DEPTH = 8;
  localparam int DECISION_BITS = 1 + LANE_BITS + 9;

  logic gated_clk;
  logic gate_enable;

  logic [63:0][3:0]          head;
  logic [63:0][4:0]          count;
  logic [63:0][3:0]          tail;
  logic [63:0]               count_nonzero;
  logic [63:0]               header_usable;
  logic [63:0]               head_nonzero;
  logic [63:0]               grant_hit;
  logic [63:0]               refill_hit;
  logic                      clear_needed;

  logic                      pick_valid;
  logic [LANE_BITS-1:0]      pick_lane;
  logic [5:0]                pick_socket;
  logic [LANE_BITS-1:0]      cont_last;
  logic [LANES-1:0]          cont_candidate;
  logic                      pick_load;
  logic                      pick_found;
  logic [LANE_BITS-1:0]      pick_winner;

  logic [LANE_BITS-1:0]      next_lane;
  logic                      lane_ready;
  logic                      cont_service;
  logic                      header_turn;
  logic                      header_select;
  logic                      header_grant;
  logic                      header_drop;
  logic                      cont_grant;
  logic                      any_grant;
  logic [5:0]                selected_socket;
  logic [3:0]                selected_head;
  logic [1:0]                selected_fsize;

  logic [1:0]                grant_bank;
  logic [1:0]                grant_fsize;
  logic [63:9]               frame_read;

  logic                      stage_valid;
  logic                      stage_drop;
  logic [LANE_BITS-1:0]      stage_lane;
  logic [8:0]                stage_first;
  logic [DECISION_DEPTH-1:0][DECISION_BITS-1:0] decision_store;
  logic [2:0]                decision_write_index;
  logic [2:0]                decision_read_index;
  logic [3:0]                decision_count;
  logic                      decision_room;
  logic                      route_valid;
  logic                      route_drop;
  logic [LANE_BITS-1:0]      route_lane;
  logic [8:0]                route_first;

  logic [3:0][1:0]           bank_left;
  logic [3:0][1:0]           bank_offset;
  logic [3:0][1:0]           bank_fill;
  logic [3:0][2:0]           bank_entry;
  logic [3:0][1:0]           bank_row;
  logic [3:0][2:0]           start_entry;
  logic [3:0][1:0]           start_row;
  logic [3:0][63:9]          leading_words;
  logic [3:0][63:9]          start_words;
  logic [3:0][1:0]           write_left;
  logic [3:0][2:0]           write_entry;
  logic [3:0][1:0]           write_row;
  logic [3:0]                bank_pending;
  logic [3:0]                read_bank;
  logic [3:0]                write_bank;
  logic [3:0]                bank_remaining;
  logic                      any_pending;
  logic [2:0]                refill_age;
  logic                      refill_urgent;
  logic [3:0][1:0]           bank_after;
  logic [2:0]                age_after;
  logic                      last_after;
  logic                      fill_start;
  logic [3:0]                fill_position;
  logic [3:0]                tail_after;
  logic [4:0]                refill_sum;
  logic [4:0]                refill_sum_less;
  logic [3:0]                head_after;
  logic [4:0]                count_after;

  rxe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // per-socket terms
  always_comb begin
    for (int s = 0; s < 64; s++) begin
      count_nonzero[s] = |count[s];
      head_nonzero[s] = |head[s];
    end
  end

  assign header_usable = sock_enable & count_nonzero;
  assign clear_needed = |(sock_clear & (count_nonzero | head_nonzero));
  assign sock_count = count;

  // continuation pick, one cycle ahead of its grant
  always_comb begin
    for (int i = 0; i < LANES; i++)
      cont_candidate[i] = cont_req[i] & ~cont_done[i] & ~(pick_valid & (pick_lane == LANE_BITS'(i)));
  end

  always_comb begin
    pick_found = 1'b0;
    pick_winner = '0;
    for (int i = 0; i < LANES; i++) begin
      if (!pick_found && cont_candidate[i] && i > int'(cont_last)) begin
        pick_found = 1'b1;
        pick_winner = LANE_BITS'(i);
      end
    end
    for (int i = 0; i < LANES; i++) begin
      if (!pick_found && cont_candidate[i] && i <= int'(cont_last)) begin
        pick_found = 1'b1;
        pick_winner = LANE_BITS'(i);
      end
    end
  end

  assign pick_load = ~pick_valid | cont_service;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_lane <= '0;
      pick_socket <= '0;
      cont_last <= '0;
    end
    else if (pick_load) begin
      pick_valid <= pick_found;
      if (pick_found) begin
        pick_lane <= pick_winner;
        pick_socket <= cont_socket[pick_winner];
        cont_last <= pick_winner;
      end
    end
  end

  // grant decision
  // all grants hold for a cycle while a refill takes every bank, either for its last writes
  // or once it has waited four cycles
  assign cont_service = pick_valid & ~refill_urgent;
  assign header_turn = hdr_valid & ~pick_valid & ~refill_urgent & decision_room;
  assign lane_ready = lane_free[next_lane] & ~start_valid[next_lane];
  assign header_select = header_turn & lane_ready;
  assign header_grant = header_select & header_usable[hdr_socket];
  assign header_drop = header_turn & ~header_usable[hdr_socket];
  assign cont_grant = cont_service & count_nonzero[pick_socket];
  assign any_grant = header_grant | cont_grant;
  assign hdr_ready = header_grant | header_drop;

  assign selected_socket = cont_service ? pick_socket : hdr_socket;
  assign selected_head = cont_service ? head[pick_socket] : head[hdr_socket];
  assign selected_fsize = cont_service ? sock_fsize[pick_socket] : sock_fsize[hdr_socket];

  // the grant side of the update comes through the selected socket's head and count
  always_comb begin
    for (int s = 0; s < 64; s++) begin
      grant_hit[s] = (cont_service & (pick_socket == 6'(s)) & count_nonzero[s])
                   | (header_select & (hdr_socket == 6'(s)) & header_usable[s]);
      refill_hit[s] = fill_done_valid & (fill_done_socket == 6'(s));
    end
  end

  assign refill_sum = count[fill_done_socket] + {1'b0, fill_done_count};
  assign refill_sum_less = refill_sum - 5'd1;
  assign tail_after = fill_position + fill_done_count;
  assign head_after = selected_head + 4'd1;
  assign count_after = count[selected_socket] - 5'd1;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      head <= '0;
      count <= '0;
      tail <= '0;
    end
    else begin
      for (int s = 0; s < 64; s++) begin
        if (sock_clear[s]) begin
          head[s] <= '0;
          count[s] <= '0;
          tail[s] <= '0;
        end
        else begin
          if (refill_hit[s])
            tail[s] <= tail_after;
          if (grant_hit[s])
            head[s] <= head_after;
          if (grant_hit[s] & refill_hit[s])
            count[s] <= refill_sum_less;
          else if (grant_hit[s])
            count[s] <= count_after;
          else if (refill_hit[s])
            count[s] <= refill_sum;
        end
      end
    end
  end

  // start and continuation answers
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      start_valid <= '0;
      cont_done <= '0;
      cont_ok <= 1'b0;
      pkt_start_valid <= 1'b0;
      next_lane <= '0;
      dropped_count <= '0;
    end
    else begin
      for (int i = 0; i < LANES; i++) begin
        start_valid[i] <= header_grant & (next_lane == LANE_BITS'(i));
        cont_done[i] <= cont_service & (pick_lane == LANE_BITS'(i));
      end
      cont_ok <= cont_grant;
      pkt_start_valid <= header_grant;
      if (header_grant)
        next_lane <= (next_lane == LANE_BITS'(LANES - 1)) ? '0 : next_lane + LANE_BITS'(1);
      if (header_drop)
        dropped_count <= dropped_count + 32'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (header_grant) begin
      start_socket <= hdr_socket;
      start_first <= hdr_first;
      start_fsize <= sock_fsize[hdr_socket];
      start_headroom <= sock_headroom[hdr_socket];
      start_single <= hdr_single;
      start_length <= hdr_length;
      start_error <= hdr_error;
    end
    if (any_grant) begin
      grant_bank <= selected_head[1:0];
      grant_fsize <= selected_fsize;
    end
  end

  assign pkt_start_socket = start_socket;

  // frame address straight from the macro, bits below the frame size cleared
  assign frame_read = fc_rdata[grant_bank][63:9];
  assign grant_frame = {frame_read[63:12],
                        frame_read[11] & (grant_fsize != 2'd3),
                        frame_read[10] & (!grant_fsize[1]),
                        frame_read[9] & (grant_fsize == 2'd0),
                        9'd0};

  // decision queue, pushed in the start cycle so an end record never overtakes its start
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end
    else begin
      stage_valid <= header_grant | header_drop;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (header_grant | header_drop) begin
      stage_drop <= header_drop;
      stage_lane <= next_lane;
      stage_first <= hdr_first[8:0];
    end
  end

  assign decision_room = ({1'b0, decision_count} + 5'(stage_valid)) < 5'(DECISION_DEPTH);
  assign {route_drop, route_lane, route_first} = decision_store[decision_read_index];
  assign route_valid = end_valid & (decision_count != 4'd0);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      decision_write_index <= '0;
      decision_read_index <= '0;
      decision_count <= '0;
    end
    else begin
      if (stage_valid)
        decision_write_index <= decision_write_index + 3'd1;
      if (end_ready)
        decision_read_index <= decision_read_index + 3'd1;
      decision_count <= decision_count + 4'(stage_valid) - 4'(end_ready);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (stage_valid)
      decision_store[decision_write_index] <= {stage_drop, stage_lane, stage_first};
  end

  // end record router
  always_comb begin
    for (int i = 0; i < LANES; i++)
      end_lane_valid[i] = route_valid & ~route_drop & (route_lane == LANE_BITS'(i));
  end

  assign drop_valid = route_valid & route_drop;
  assign drop_first = route_first;
  assign end_ready = route_valid;

  // refill writes
  // the fetcher holds the beat until fill_ready, which comes with the done pulse in the
  // cycle of the last writes, so the next beat always sees this one's count
  // entries go at head + count, which grants leave unchanged and which is kept per socket
  // as the tail, letting a beat write its first entries in the cycle it is taken
  assign fill_start = fill_valid & ~any_pending & ~fill_done_valid;
  assign fill_ready = fill_done_valid;
  assign fill_done_socket = fill_socket;
  assign fill_done_count = fill_count;
  assign fill_position = tail[fill_socket];

  // bank k takes the entries whose position is k modulo 4, at most two of them
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      bank_offset[k] = 2'(k) - fill_position[1:0];
      if ({2'b01, bank_offset[k]} < fill_count)
        bank_fill[k] = 2'd2;
      else if ({2'b00, bank_offset[k]} < fill_count)
        bank_fill[k] = 2'd1;
      else
        bank_fill[k] = 2'd0;
      start_entry[k] = fill_first + {1'b0, bank_offset[k]};
      start_row[k] = fill_position[3:2] + 2'(2'(k) < fill_position[1:0]);
    end
  end

  // first write data, the four words from fill_first on turned by the position, which
  // keeps the position to one 4:1 select
  always_comb begin
    for (int j = 0; j < 4; j++)
      leading_words[j] = fill_data[3'(fill_first + 3'(j))][63:9];
    for (int k = 0; k < 4; k++)
      start_words[k] = leading_words[bank_offset[k]];
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      write_left[k] = fill_start ? bank_fill[k] : bank_left[k];
      write_entry[k] = fill_start ? start_entry[k] : bank_entry[k];
      write_row[k] = fill_start ? start_row[k] : bank_row[k];
      bank_pending[k] = write_left[k] != 2'd0;
      read_bank[k] = any_grant & (selected_head[1:0] == 2'(k));
      write_bank[k] = bank_pending[k] & ~read_bank[k];
      bank_remaining[k] = (write_left[k] == 2'd2) | (bank_pending[k] & ~write_bank[k]);
      bank_after[k] = write_left[k] - 2'(write_bank[k]);
    end
  end

  assign any_pending = |bank_left;
  assign age_after = fill_start ? 3'd0 : refill_age + {2'd0, any_pending & ~refill_age[2]};

  // a beat whose banks have one write left each finishes in the next cycle with the grants
  // held, and both the hold and the done pulse are registered from the bank counts
  assign last_after = (|bank_after) & ~(bank_after[0][1] | bank_after[1][1] | bank_after[2][1] | bank_after[3][1]);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      bank_left <= '0;
      refill_age <= '0;
      refill_urgent <= 1'b0;
      fill_done_valid <= 1'b0;
    end
    else begin
      bank_left <= bank_after;
      refill_age <= age_after;
      refill_urgent <= last_after | (age_after[2] & (|bank_after));
      fill_done_valid <= last_after | (fill_start & ~(|bank_remaining));
    end
  end

  // a bank with two entries starts below word 4 and takes the first plus 4 next
  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < 4; k++) begin
      bank_entry[k] <= {write_entry[k][2] | write_bank[k], write_entry[k][1:0]};
      bank_row[k] <= write_row[k] + 2'(write_bank[k]);
    end
  end

  // fill cache ports, grant reads first
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      fc_ce[k] = read_bank[k] | write_bank[k];
      fc_we[k] = write_bank[k];
      fc_addr[k] = read_bank[k] ? {selected_socket, selected_head[3:2]} : {fill_done_socket, write_row[k]};
      fc_wdata[k] = {fill_start ? start_words[k] : fill_data[bank_entry[k]][63:9], 9'd0};
    end
  end

  assign gate_enable = ~rst_n | hdr_valid | pick_valid | (|cont_req) | (|start_valid) | (|cont_done)
                     | stage_valid | fill_valid | any_pending | fill_done_valid | route_valid | clear_needed;

endmodule
