module rxe_compl #(
  parameter int LANES = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic [LANES-1:0]           dq_valid,
  output logic [LANES-1:0]           dq_ready,
  input  logic [LANES-1:0][127:0]    dq_data,
  input  logic [LANES-1:0]           dq_rewrite,
  output logic [LANES-1:0]           dq_credit,

  input  logic [1:0][LANES-1:0][7:0] b_count,
  input  logic [1:0][LANES-1:0]      b_error_valid,
  input  logic [1:0][LANES-1:0][7:0] b_error_count,
  output logic [1:0][LANES-1:0]      b_error_pop,
  input  logic [1:0]                 b_error_lost,
  input  logic [1:0][7:0]            w_queued,

  output logic                       cmp_aw_req,
  output logic                       cmp_aw_master,
  output logic [63:0]                cmp_aw_addr,
  input  logic [1:0]                 cmp_aw_gnt,
  output logic [1:0]                 cmp_w_valid,
  output logic [1:0][511:0]          cmp_w_data,
  output logic [1:0][63:0]           cmp_w_strb,
  input  logic [1:0]                 cmp_w_ready,
  input  logic [1:0]                 cmp_b_valid,
  input  logic [1:0]                 cmp_b_error,

  output logic                       rs_cmp_req,
  output logic [5:0]                 rs_cmp_socket,
  input  logic                       rs_cmp_gnt,
  input  logic                       rs_cmp_rsp,
  input  logic [255:0]               rs_rdata,

  input  logic                       pkt_start_valid,
  input  logic [5:0]                 pkt_start_socket,
  input  logic [63:0]                sock_clear,
  output logic [31:0]                truncated_count,
  output logic [63:0]                compl_busy,
  output logic                       bresp_lost
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int QUEUE = 512 / LANES;
  localparam int COUNT_BITS = $clog2(QUEUE + 1);
  localparam int PACKETS = 4;
  localparam int BEATS = 4;
  localparam int BEAT_BITS = $clog2(BEATS);
  localparam int AHEAD_BITS = 13;
  localparam int SLOT_BITS = 78;

  typedef logic [LANE_BITS-1:0] lane_t;
  typedef logic [BEAT_BITS-1:0] beat_t;

  // the record and the first entry's own length and continuation, as found in the first entry
  typedef struct packed {
    logic [5:0]  socket;
    logic        master;
    logic [7:0]  target;
    logic [4:0]  frames;
    logic        truncated;
    logic        error;
    logic        continued;
    logic [12:0] length;
  } record_t;

  function automatic logic [8:0] region_base(input int lane);
    return 9'(lane * QUEUE);
  endfunction

  function automatic logic [8:0] next_entry(input logic [8:0] entry, input int lane);
    if (entry == region_base(lane) + 9'(QUEUE - 1))
      return region_base(lane);
    return entry + 9'd1;
  endfunction

  function automatic logic [8:0] skip_entries(input logic [8:0] entry, input logic [4:0] count, input int lane);
    logic [9:0] sum;
    sum = {1'b0, entry} + 10'(count);
    if (sum > 10'(region_base(lane)) + 10'(QUEUE - 1))
      return 9'(sum - 10'(QUEUE));
    return sum[8:0];
  endfunction

  function automatic beat_t next_beat(input beat_t beat);
    return (beat == beat_t'(BEATS - 1)) ? '0 : beat + beat_t'(1);
  endfunction

  logic gated_clk;
  logic clock_enable;

  rxe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  logic [1:0][127:0] macro_rdata;

  // descriptor writes and rewrites go straight into the macros

  logic [LANES-1:0]      dq_push;
  logic [LANES-1:0]      descriptor_push;
  logic [LANES-1:0]      rewrite_push;
  logic [LANES-1:0][8:0] write_entry;
  logic [LANES-1:0][8:0] packet_entry;
  logic [LANES-1:0][8:0] lane_entry;
  logic [LANES-1:0]      lane_read;
  logic [1:0][LANES-1:0] slot_candidate;
  logic [1:0][LANES-1:0] slot_grant;
  lane_t [1:0]           slot_pointer;
  logic [1:0]            low_reserved;
  logic [1:0]            high_reserved;

  assign dq_push = dq_valid & dq_ready;
  assign descriptor_push = dq_push & ~dq_rewrite;
  assign rewrite_push = dq_push & dq_rewrite;

  // a rewrite goes to the first entry of the lane's open packet, a descriptor to the next free entry
  always_comb
    for (int i = 0; i < LANES; i++)
      lane_entry[i] = dq_rewrite[i] ? packet_entry[i] : write_entry[i];

  // a lane waiting with a descriptor or rewrite is offered its pair in the next cycle, and reads of
  // that pair wait for the cycle, which keeps the handshake out of the read decision
  always_comb
    for (int p = 0; p < 2; p++)
      for (int i = 0; i < LANES; i++)
        slot_candidate[p][i] = dq_valid[i] & !dq_push[i] & (lane_entry[i][0] == 1'(p));

  // lanes at or after the pointer first, then the rest, lowest index winning in each group
  always_comb begin
    slot_grant = '0;
    for (int p = 0; p < 2; p++) begin
      for (int i = LANES - 1; i >= 0; i--)
        if (slot_candidate[p][i])
          slot_grant[p] = LANES'(1) << i;
      for (int i = LANES - 1; i >= 0; i--)
        if (slot_candidate[p][i] & (lane_t'(i) >= slot_pointer[p]))
          slot_grant[p] = LANES'(1) << i;
    end
  end

  // a rewrite only takes the upper macro of its pair
  always_ff @(posedge gated_clk)
    if (!rst_n) begin
      dq_ready <= '0;
      low_reserved <= '0;
      high_reserved <= '0;
      slot_pointer <= '0;
      for (int i = 0; i < LANES; i++) begin
        write_entry[i] <= region_base(i);
        packet_entry[i] <= region_base(i);
      end
    end
    else begin
      dq_ready <= slot_grant[0] | slot_grant[1];
      for (int p = 0; p < 2; p++) begin
        low_reserved[p] <= |(slot_grant[p] & ~dq_rewrite);
        high_reserved[p] <= |slot_grant[p];
      end
      for (int p = 0; p < 2; p++)
        for (int i = 0; i < LANES; i++)
          if (slot_grant[p][i])
            slot_pointer[p] <= (i == LANES - 1) ? '0 : lane_t'(i + 1);
      for (int i = 0; i < LANES; i++) begin
        if (descriptor_push[i])
          write_entry[i] <= next_entry(write_entry[i], i);
        if (rewrite_push[i])
          packet_entry[i] <= write_entry[i];
      end
    end

  // complete packets, fetched in the lane rotation from their first entries

  logic [LANES-1:0][COUNT_BITS-1:0] complete;
  logic [LANES-1:0]                 complete_any;
  logic [LANES-1:0][8:0]            record_entry;
  logic [LANES-1:0]                 fetch_take;
  lane_t                            turn;
  logic [8:0]                       fetch_entry;
  logic                             fetch_free;
  logic                             fetch_issue;
  logic                             fetch_returned;
  logic                             fetch_pair;
  lane_t                            fetch_lane;
  record_t                          fetched;
  logic                             advance_valid;
  lane_t                            advance_lane;
  logic [4:0]                       advance_frames;
  logic                             packet_room;

  always_comb
    for (int i = 0; i < LANES; i++) begin
      complete_any[i] = complete[i] != '0;
      fetch_take[i] = fetch_issue & (turn == lane_t'(i));
    end

  // with two lanes the turn comes back to a lane in the cycle its record entry advances
  assign fetch_entry = record_entry[turn];
  assign fetch_issue = complete_any[turn] & packet_room & fetch_free & !(advance_valid & (advance_lane == turn));

  // record fields lie in the reserved bits 101:86, above the socket in 85:80
  always_comb begin
    fetched.socket = macro_rdata[fetch_pair][85:80];
    fetched.master = macro_rdata[fetch_pair][101];
    fetched.target = macro_rdata[fetch_pair][100:93];
    fetched.frames = macro_rdata[fetch_pair][92:88];
    fetched.truncated = macro_rdata[fetch_pair][87];
    fetched.error = macro_rdata[fetch_pair][86];
    fetched.continued = macro_rdata[fetch_pair][77];
    fetched.length = macro_rdata[fetch_pair][76:64];
  end

  always_ff @(posedge gated_clk)
    if (!rst_n) begin
      turn <= '0;
      fetch_returned <= 1'b0;
      advance_valid <= 1'b0;
      for (int i = 0; i < LANES; i++) begin
        complete[i] <= '0;
        record_entry[i] <= region_base(i);
      end
    end
    else begin
      if (fetch_issue)
        turn <= (turn == lane_t'(LANES - 1)) ? '0 : turn + lane_t'(1);
      fetch_returned <= fetch_issue;
      advance_valid <= fetch_returned;
      for (int i = 0; i < LANES; i++) begin
        complete[i] <= complete[i] + COUNT_BITS'(rewrite_push[i]) - COUNT_BITS'(fetch_take[i]);
        if (advance_valid & (advance_lane == lane_t'(i)))
          record_entry[i] <= skip_entries(record_entry[i], advance_frames, i);
      end
    end

  always_ff @(posedge gated_clk) begin
    if (fetch_issue) begin
      fetch_lane <= turn;
      fetch_pair <= fetch_entry[0];
    end
    if (fetch_returned) begin
      advance_lane <= fetch_lane;
      advance_frames <= fetched.frames;
    end
  end

  // packets waiting for their ring configuration; a place is taken when the fetch is issued

  lane_t       packet_lane [PACKETS];
  record_t     packet_record [PACKETS];
  logic [57:0] packet_base [PACKETS];
  logic [3:0]  packet_size [PACKETS];
  logic [1:0]  packet_write_ptr;
  logic [1:0]  packet_request_ptr;
  logic [1:0]  packet_config_ptr;
  logic [1:0]  packet_read_ptr;
  logic [2:0]  packet_count;
  logic [2:0]  packet_request_count;
  logic [2:0]  packet_ready_count;
  logic        packet_take;
  logic        request_done;

  assign packet_room = packet_count != 3'(PACKETS);
  assign rs_cmp_req = packet_request_count != 3'd0;
  assign rs_cmp_socket = packet_record[packet_request_ptr].socket;
  assign request_done = rs_cmp_req & rs_cmp_gnt;

  always_ff @(posedge gated_clk) begin
    if (fetch_returned) begin
      packet_lane[packet_write_ptr] <= fetch_lane;
      packet_record[packet_write_ptr] <= fetched;
    end
    if (rs_cmp_rsp) begin
      packet_base[packet_config_ptr] <= rs_rdata[127:70];
      packet_size[packet_config_ptr] <= rs_rdata[139:136];
    end
  end

  always_ff @(posedge gated_clk)
    if (!rst_n) begin
      packet_write_ptr <= '0;
      packet_request_ptr <= '0;
      packet_config_ptr <= '0;
      packet_read_ptr <= '0;
      packet_count <= '0;
      packet_request_count <= '0;
      packet_ready_count <= '0;
    end
    else begin
      packet_write_ptr <= packet_write_ptr + 2'(fetch_returned);
      packet_request_ptr <= packet_request_ptr + 2'(request_done);
      packet_config_ptr <= packet_config_ptr + 2'(rs_cmp_rsp);
      packet_read_ptr <= packet_read_ptr + 2'(packet_take);
      packet_count <= packet_count + 3'(fetch_issue) - 3'(packet_take);
      packet_request_count <= packet_request_count + 3'(fetch_returned) - 3'(request_done);
      packet_ready_count <= packet_ready_count + 3'(rs_cmp_rsp) - 3'(packet_take);
    end

  // responses are counted here at full width, because a lane's 8-bit count can run
  // 256 or more past a packet that still waits behind an older one

  logic [1:0][LANES-1:0][7:0]            b_seen;
  logic [1:0][LANES-1:0][7:0]            last_target;
  logic [1:0][LANES-1:0][AHEAD_BITS-1:0] ahead;

  // head packet: waits for its data responses and collects error responses

  logic                   head_valid;
  lane_t                  head_lane;
  record_t                head_record;
  logic [57:0]            head_base;
  logic [3:0]             head_size;
  logic [7:0]             head_needed;
  logic                   head_error;
  logic [5:0]             head_socket;
  logic                   head_master;
  logic [7:0]             head_target;
  logic                   head_ready;
  logic [7:0]             head_error_offset;
  logic                   head_error_match;
  logic                   head_leave;
  logic                   head_accept;
  record_t                front_packet;
  lane_t                  front_lane;
  logic [1:0][LANES-1:0]  lane_ready;
  logic [1:0][LANES-1:0]  lane_error_match;

  assign head_socket = head_record.socket;
  assign head_master = head_record.master;
  assign head_target = head_record.target;
  assign front_packet = packet_record[packet_read_ptr];
  assign front_lane = packet_lane[packet_read_ptr];

  // every lane and master is compared against the head's need before the head's one is picked
  always_comb
    for (int m = 0; m < 2; m++)
      for (int i = 0; i < LANES; i++) begin
        head_error_offset = b_error_count[m][i] - last_target[m][i];
        lane_ready[m][i] = ahead[m][i] >= AHEAD_BITS'(head_needed);
        lane_error_match[m][i] = b_error_valid[m][i] & (head_error_offset != 8'd0) & (head_error_offset <= head_needed);
      end

  assign head_ready = lane_ready[head_master][head_lane];
  assign head_error_match = lane_error_match[head_master][head_lane];
  assign head_accept = !head_valid | head_leave;
  assign packet_take = (packet_ready_count != 3'd0) & head_accept;

  always_comb
    for (int m = 0; m < 2; m++)
      for (int i = 0; i < LANES; i++)
        b_error_pop[m][i] = head_valid & head_ready & head_error_match & (head_master == 1'(m)) & (head_lane == lane_t'(i));

  always_ff @(posedge gated_clk)
    if (packet_take) begin
      head_lane <= front_lane;
      head_record <= front_packet;
      head_base <= packet_base[packet_read_ptr];
      head_size <= packet_size[packet_read_ptr];
      head_needed <= front_packet.target - last_target[front_packet.master][front_lane];
    end

  always_ff @(posedge gated_clk)
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_error <= 1'b0;
    end
    else begin
      if (packet_take)
        head_valid <= 1'b1;
      else if (head_leave)
        head_valid <= 1'b0;
      if (head_accept)
        head_error <= 1'b0;
      else if (head_ready & head_error_match)
        head_error <= 1'b1;
    end

  always_ff @(posedge gated_clk)
    if (!rst_n) begin
      b_seen <= '0;
      last_target <= '0;
      ahead <= '0;
    end
    else begin
      b_seen <= b_count;
      for (int m = 0; m < 2; m++)
        for (int i = 0; i < LANES; i++) begin
          if (head_leave & (head_master == 1'(m)) & (head_lane == lane_t'(i))) begin
            last_target[m][i] <= head_target;
            ahead[m][i] <= ahead[m][i] + AHEAD_BITS'(8'(b_count[m][i] - b_seen[m][i])) - AHEAD_BITS'(head_needed);
          end
          else begin
            ahead[m][i] <= ahead[m][i] + AHEAD_BITS'(8'(b_count[m][i] - b_seen[m][i]));
          end
        end
    end

  // index stage: takes the socket's completion producer index

  logic [10:0] producer [64];
  logic [63:0] producer_used;
  logic        producer_write;
  logic [10:0] producer_value;

  logic        index_valid;
  logic        index_follows;
  lane_t       index_lane;
  logic [5:0]  index_socket;
  logic [4:0]  index_frames;
  logic        index_truncated;
  logic        index_error;
  logic [13:0] index_head;
  logic [57:0] index_base;
  logic [3:0]  index_size;
  logic [10:0] index_read;
  logic [10:0] index_start;
  logic [10:0] index_end;
  logic [9:2]  index_mask;
  logic [10:0] index_phase_select;
  logic        index_leave;
  logic        index_accept;

  logic        engine_valid;
  logic        engine_accept;
  logic [5:0]  engine_socket;
  logic [10:0] engine_end;

  assign index_accept = !index_valid | index_leave;
  assign index_leave = index_valid & engine_accept;
  assign head_leave = head_valid & head_ready & !head_error_match & index_accept;

  // the packet that left at the edge this one arrived has not reached the producer flops yet
  assign index_start = (index_follows & (engine_socket == index_socket)) ? engine_end : index_read;
  assign index_end = index_start + 11'(index_frames);

  always_comb
    for (int b = 2; b < 10; b++)
      index_mask[b] = 4'(b) < index_size;

  always_comb
    for (int b = 0; b < 11; b++)
      index_phase_select[b] = 4'(b) == index_size;

  // the stage loads whenever it can take a packet, which keeps head_leave off its enables
  always_ff @(posedge gated_clk)
    if (index_accept) begin
      index_lane <= head_lane;
      index_socket <= head_socket;
      index_frames <= head_record.frames;
      index_truncated <= head_record.truncated;
      index_error <= head_record.error | head_error;
      index_head <= {head_record.continued, head_record.length};
      index_base <= head_base;
      index_size <= head_size;
      if (producer_write & (engine_socket == head_socket))
        index_read <= engine_end;
      else
        index_read <= producer_used[head_socket] ? producer[head_socket] : 11'd0;
    end

  always_ff @(posedge gated_clk)
    if (!rst_n) begin
      index_valid <= 1'b0;
      index_follows <= 1'b0;
    end
    else begin
      if (head_leave)
        index_valid <= 1'b1;
      else if (index_leave)
        index_valid <= 1'b0;
      if (head_leave)
        index_follows <= index_leave;
    end

  // the index is written back a cycle after the packet leaves, from a copy of the engine's end
  // that drives only the 64 index registers; a packet reading in that cycle takes the engine's
  // a cleared socket only drops its used bit, and its index registers read as 0 until written
  always_ff @(posedge gated_clk)
    if (!rst_n) begin
      producer_write <= 1'b0;
      producer_used <= '0;
    end
    else begin
      producer_write <= index_leave;
      for (int s = 0; s < 64; s++)
        if (sock_clear[s])
          producer_used[s] <= 1'b0;
        else if (producer_write & (engine_socket == 6'(s)))
          producer_used[s] <= 1'b1;
    end

  for (genvar s = 0; s < 64; s++) begin : g_producer
    logic        producer_clk;
    logic [10:0] index_value;

    rxe_clock_gate u_producer_gate (
      .clk         (gated_clk),
      .enable      (producer_write & (engine_socket == 6'(s))),
      .test_enable (scan_en),
      .gated_clk   (producer_clk)
    );

    always_ff @(posedge producer_clk)
      index_value <= producer_value;

    assign producer[s] = index_value;
  end

  // engine: reads the packet's descriptors one a cycle

  lane_t       engine_lane;
  logic [4:0]  engine_frames;
  logic        engine_first;
  logic [10:0] engine_index;
  logic [9:2]  engine_mask;
  logic [10:0] engine_phase_select;
  logic [57:0] engine_base;
  logic        engine_truncated;
  logic        engine_error;
  logic [13:0] engine_head;
  logic        engine_beat_first;
  logic        engine_beat_last;
  logic        engine_read;
  logic        engine_wants;
  logic [8:0]  engine_entry;
  logic [7:0]  engine_group;
  logic [8:0]  group_sum;
  logic [57:8] group_high;
  logic [57:8] base_high_next;
  logic [LANES-1:0][8:0] read_entry;

  logic [BEATS-1:0] beat_busy;
  beat_t            fill_ptr;

  assign engine_entry = read_entry[engine_lane];
  assign engine_beat_first = engine_first | (engine_index[1:0] == 2'd0);
  assign engine_beat_last = (engine_frames == 5'd1) | (engine_index[1:0] == 2'd3);
  // the first entry's upper half came with the record, so its read leaves the upper macro to the fetch
  assign engine_wants = engine_valid & !low_reserved[engine_entry[0]] & (engine_first | !high_reserved[engine_entry[0]]);
  assign engine_read = engine_wants & (!engine_beat_first | !beat_busy[fill_ptr]);
  assign engine_accept = !engine_valid | (engine_read & (engine_frames == 5'd1));
  assign engine_group = engine_index[9:2] & engine_mask;

  always_comb
    for (int i = 0; i < LANES; i++)
      lane_read[i] = engine_read & (engine_lane == lane_t'(i));

  always_ff @(posedge gated_clk)
    if (index_leave) begin
      engine_lane <= index_lane;
      engine_socket <= index_socket;
      engine_end <= index_end;
      producer_value <= index_end;
      engine_mask <= index_mask;
      engine_phase_select <= index_phase_select;
      engine_base <= index_base;
      engine_truncated <= index_truncated;
      engine_error <= index_error;
      engine_head <= index_head;
    end

  // the group address is the base plus at most 255 groups, so only the low byte is added here
  // and the upper bits take the base or its increment, made ahead from the index stage
  always_ff @(posedge gated_clk)
    if (index_leave)
      base_high_next <= index_base[57:8] + 50'd1;

  assign group_sum = {1'b0, engine_base[7:0]} + {1'b0, engine_group};
  assign group_high = group_sum[8] ? base_high_next : engine_base[57:8];

  always_ff @(posedge gated_clk)
    if (!rst_n) begin
      engine_valid <= 1'b0;
      engine_frames <= '0;
      engine_first <= 1'b0;
      engine_index <= '0;
      fill_ptr <= '0;
      dq_credit <= '0;
      for (int i = 0; i < LANES; i++)
        read_entry[i] <= region_base(i);
    end
    else begin
      dq_credit <= lane_read;
      if (index_leave) begin
        engine_valid <= 1'b1;
        engine_frames <= index_frames;
        engine_first <= 1'b1;
        engine_index <= index_start;
      end
      else if (engine_read) begin
        engine_valid <= engine_frames != 5'd1;
        engine_frames <= engine_frames - 5'd1;
        engine_first <= 1'b0;
        engine_index <= engine_index + 11'd1;
      end
      if (engine_read & engine_beat_last)
        fill_ptr <= next_beat(fill_ptr);
      for (int i = 0; i < LANES; i++)
        if (lane_read[i])
          read_entry[i] <= next_entry(read_entry[i], i);
    end

  // descriptor macros, one pair per entry bit 0, with the upper half of each entry in its own macro

  logic [1:0]           engine_low_read;
  logic [1:0]           engine_high_read;
  logic [1:0]           fetch_read;
  logic [1:0][7:0]      write_row;
  logic [1:0][127:0]    write_data;
  logic [1:0][1:0]      macro_ce;
  logic [1:0][1:0]      macro_we;
  logic [1:0][1:0][7:0] macro_addr;

  always_comb
    for (int p = 0; p < 2; p++) begin
      engine_low_read[p] = engine_read & (engine_entry[0] == 1'(p));
      engine_high_read[p] = engine_low_read[p] & !engine_first;
    end

  assign fetch_free = !high_reserved[fetch_entry[0]] & !engine_high_read[fetch_entry[0]];

  always_comb
    for (int p = 0; p < 2; p++)
      fetch_read[p] = fetch_issue & (fetch_entry[0] == 1'(p));

  // at most one lane writes a pair in a cycle
  always_comb
    for (int p = 0; p < 2; p++) begin
      write_row[p] = '0;
      write_data[p] = '0;
      for (int i = 0; i < LANES; i++)
        if (dq_push[i] & (lane_entry[i][0] == 1'(p))) begin
          write_row[p] = write_row[p] | lane_entry[i][8:1];
          write_data[p] = write_data[p] | dq_data[i];
        end
    end

  always_comb
    for (int p = 0; p < 2; p++) begin
      macro_ce[p][0] = low_reserved[p] | engine_low_read[p];
      macro_we[p][0] = low_reserved[p];
      macro_addr[p][0] = low_reserved[p] ? write_row[p] : engine_entry[8:1];
      macro_ce[p][1] = high_reserved[p] | engine_high_read[p] | fetch_read[p];
      macro_we[p][1] = high_reserved[p];
      if (high_reserved[p])
        macro_addr[p][1] = write_row[p];
      else if (engine_high_read[p])
        macro_addr[p][1] = engine_entry[8:1];
      else
        macro_addr[p][1] = fetch_entry[8:1];
    end

  for (genvar p = 0; p < 2; p++) begin : g_pair
    for (genvar h = 0; h < 2; h++) begin : g_half
      rxe_sram_256x64 u_sram (
        .clk   (clk),
        .ce    (macro_ce[p][h]),
        .we    (macro_we[p][h]),
        .addr  (macro_addr[p][h]),
        .wdata (write_data[p][64*h +: 64]),
        .rdata (macro_rdata[p][64*h +: 64])
      );
    end
  end

  // read tags travel one cycle beside the macro access

  logic        tag_valid;
  logic        tag_pair;
  logic [1:0]  tag_slot;
  beat_t       tag_beat;
  logic        tag_first;
  logic        tag_from_record;
  logic [13:0] tag_head;
  logic [SLOT_BITS-1:0] descriptor;

  always_ff @(posedge gated_clk)
    if (engine_read) begin
      tag_pair <= engine_entry[0];
      tag_slot <= engine_index[1:0];
      tag_beat <= fill_ptr;
      tag_first <= engine_beat_first;
      tag_from_record <= engine_first;
      tag_head <= engine_head;
    end

  always_ff @(posedge gated_clk)
    if (!rst_n)
      tag_valid <= 1'b0;
    else
      tag_valid <= engine_read;

  assign descriptor = {tag_from_record ? tag_head : macro_rdata[tag_pair][SLOT_BITS-1:64], macro_rdata[tag_pair][63:0]};

  // completion beats: address, length and continuation a slot; the flags, socket and
  // phase are one packet's and one ring pass's for the whole aligned group, so kept a beat.
  // the header loads with the beat's first read, so the write address is requested the cycle
  // after the last read, while its descriptors are still on their way from the macros.

  logic [SLOT_BITS-1:0]         beat_slot [BEATS][4];
  logic [BEATS-1:0][57:0]       beat_address;
  logic [BEATS-1:0][5:0]        beat_socket;
  logic [BEATS-1:0]             beat_phase;
  logic [BEATS-1:0]             beat_truncated;
  logic [BEATS-1:0]             beat_error;
  logic [BEATS-1:0][3:0]        beat_slots;
  logic [BEATS-1:0]             beat_packet_last;
  logic [BEATS-1:0]             beat_master;
  logic [BEATS-1:0]             beat_full;
  logic [BEATS-1:0]             beat_sent;
  beat_t                        address_ptr;
  beat_t                        address_after;
  beat_t                        offer_ptr;
  logic                         address_take;
  logic [1:0]                   data_take;
  logic [1:0][BEATS-1:0]        data_valid;
  logic [1:0][BEATS-1:0]        data_kept;
  logic [1:0][BEATS-1:0]        data_slot;
  logic [1:0][BEATS-1:0][BEATS-1:0] data_beat;
  logic [BEATS-1:0]             data_free;
  logic                         master_choice;
  logic [1:0][7:0]              write_issued;
  logic [1:0][7:0]              write_answered;
  logic [1:0]                   write_room;

  assign master_choice = w_queued[1] < w_queued[0];

  // the room flag and the issue count each lag a grant by a cycle, so the limit leaves room for
  // two more writes
  always_ff @(posedge gated_clk)
    if (!rst_n)
      write_room <= '1;
    else
      for (int m = 0; m < 2; m++)
        write_room[m] <= 8'(write_issued[m] - write_answered[m]) < 8'd253;

  for (genvar b = 0; b < BEATS; b++) begin : g_beat
    logic        header_clk;
    logic [57:0] address;
    logic [5:0]  socket;
    logic        phase;
    logic        truncated;
    logic        error;

    rxe_clock_gate u_header_gate (
      .clk         (gated_clk),
      .enable      (engine_read & engine_beat_first & (fill_ptr == beat_t'(b))),
      .test_enable (scan_en),
      .gated_clk   (header_clk)
    );

    always_ff @(posedge header_clk) begin
      address <= {group_high, group_sum[7:0]};
      socket <= engine_socket;
      phase <= !(|(engine_index & engine_phase_select));
      truncated <= engine_truncated;
      error <= engine_error;
    end

    assign beat_address[b] = address;
    assign beat_socket[b] = socket;
    assign beat_phase[b] = phase;
    assign beat_truncated[b] = truncated;
    assign beat_error[b] = error;

    for (genvar k = 0; k < 4; k++) begin : g_slot
      logic                 slot_clk;
      logic [SLOT_BITS-1:0] slot;

      rxe_clock_gate u_slot_gate (
        .clk         (gated_clk),
        .enable      (tag_valid & (tag_beat == beat_t'(b)) & (tag_slot == 2'(k))),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk)
        slot <= descriptor;

      assign beat_slot[b][k] = slot;
    end
  end

  always_ff @(posedge gated_clk)
    if (engine_read & engine_beat_last)
      beat_packet_last[fill_ptr] <= engine_frames == 5'd1;

  always_ff @(posedge gated_clk)
    if (!rst_n) begin
      beat_master <= '0;
      beat_busy <= '0;
      beat_full <= '0;
      beat_sent <= '0;
      beat_slots <= '0;
      address_ptr <= '0;
    end
    else begin
      if (engine_read & engine_beat_first)
        beat_busy[fill_ptr] <= 1'b1;
      if (engine_read & engine_beat_last) begin
        beat_full[fill_ptr] <= 1'b1;
        beat_master[fill_ptr] <= master_choice;
      end
      if (tag_valid) begin
        if (tag_first)
          beat_slots[tag_beat] <= 4'b0001 << tag_slot;
        else
          beat_slots[tag_beat][tag_slot] <= 1'b1;
      end
      if (address_take)
        beat_sent[address_ptr] <= 1'b1;
      address_ptr <= offer_ptr;
      for (int b = 0; b < BEATS; b++)
        if (data_free[b]) begin
          beat_busy[b] <= 1'b0;
          beat_full[b] <= 1'b0;
          beat_sent[b] <= 1'b0;
        end
    end

  // completion write address
  //
  // a grant arrives the cycle after the request it answers, and the request moves on to the next
  // beat in that same cycle, so a master can take completion writes back to back

  logic       offer_now;
  logic       offer_next;
  logic       master_now;
  logic       master_next;

  assign address_take = |cmp_aw_gnt;
  assign address_after = next_beat(address_ptr);
  assign offer_now = beat_full[address_ptr] & !beat_sent[address_ptr] & write_room[beat_master[address_ptr]];
  assign offer_next = beat_full[address_after] & !beat_sent[address_after] & write_room[beat_master[address_after]];
  assign master_now = beat_master[address_ptr];
  assign master_next = beat_master[address_after];

  assign offer_ptr = address_take ? address_after : address_ptr;
  assign cmp_aw_req = address_take ? offer_next : offer_now;
  assign cmp_aw_master = address_take ? master_next : master_now;
  assign cmp_aw_addr = {address_take ? beat_address[address_after] : beat_address[address_ptr], 6'd0};

  // completion write data, a queue of granted beats for each master, so neither waits on the other

  always_comb
    for (int m = 0; m < 2; m++) begin
      cmp_w_valid[m] = data_valid[m][0];
      data_take[m] = data_valid[m][0] & cmp_w_ready[m];
      data_kept[m] = data_take[m] ? {1'b0, data_valid[m][BEATS-1:1]} : data_valid[m];
      data_slot[m] = ~data_kept[m] & {data_kept[m][BEATS-2:0], 1'b1};
    end

  always_comb
    for (int b = 0; b < BEATS; b++)
      data_free[b] = (data_take[0] & data_beat[0][0][b]) | (data_take[1] & data_beat[1][0][b]);

  always_ff @(posedge gated_clk)
    if (!rst_n) begin
      data_valid <= '0;
      data_beat <= '0;
    end
    else begin
      for (int m = 0; m < 2; m++) begin
        data_valid[m] <= data_kept[m] | (data_slot[m] & {BEATS{cmp_aw_gnt[m]}});
        for (int e = 0; e < BEATS; e++)
          if (cmp_aw_gnt[m] & data_slot[m][e])
            data_beat[m][e] <= BEATS'(1) << address_ptr;
          else if (data_take[m] & (e < BEATS - 1))
            data_beat[m][e] <= data_beat[m][(e + 1) % BEATS];
      end
    end

  always_comb
    for (int m = 0; m < 2; m++)
      for (int k = 0; k < 4; k++) begin
        cmp_w_data[m][128*k +: 128] = '0;
        cmp_w_strb[m][16*k +: 16] = '0;
        for (int b = 0; b < BEATS; b++)
          if (data_beat[m][0][b]) begin
            cmp_w_data[m][128*k +: 128] |= {beat_phase[b], 41'd0, beat_socket[b], beat_error[b],
                                            beat_truncated[b], beat_slot[b][k]};
            cmp_w_strb[m][16*k +: 16] |= {16{beat_slots[b][k]}};
          end
      end

  // busy status in two epochs of packets
  //
  // packets post in the order they were granted, so the older epoch retires once every packet
  // granted before its end is posted and every completion write issued by then is answered.
  // the packet counts are 10 bits wide because up to 512 packets of one frame can wait in the
  // macros, with two a lane in the lanes and a few in the writer's own stages.

  logic [1:0]       response_valid;
  logic [9:0]       start_count;
  logic [9:0]       post_count;
  logic [9:0]       drain_boundary;
  logic             drain_posted;
  logic [1:0][7:0]  drain_issued;
  logic [1:0]       drain_reached;
  logic [1:0]       drain_answered;
  logic             epoch;
  logic             epoch_retire;
  logic             packet_post;
  logic [63:0]      packet_started;
  logic [63:0]      socket_open;
  logic [63:0]      socket_epoch;

  assign packet_post = address_take & beat_packet_last[address_ptr];
  // each master's count passes the snapshot on its own, so the match is kept per master
  always_comb
    for (int m = 0; m < 2; m++)
      drain_answered[m] = drain_reached[m] | (write_answered[m] == drain_issued[m]);

  assign epoch_retire = drain_posted & (&drain_answered);

  always_comb
    for (int s = 0; s < 64; s++)
      packet_started[s] = pkt_start_valid & (pkt_start_socket == 6'(s));

  always_ff @(posedge gated_clk)
    if (!rst_n) begin
      response_valid <= '0;
      write_issued <= '0;
      write_answered <= '0;
      start_count <= '0;
      post_count <= '0;
      drain_boundary <= '0;
      drain_posted <= 1'b0;
      drain_issued <= '0;
      drain_reached <= '0;
      epoch <= 1'b0;
      socket_open <= '0;
      socket_epoch <= '0;
      truncated_count <= '0;
      bresp_lost <= 1'b0;
    end
    else begin
      response_valid <= cmp_b_valid;
      bresp_lost <= |b_error_lost;
      for (int m = 0; m < 2; m++) begin
        if (cmp_aw_gnt[m])
          write_issued[m] <= write_issued[m] + 8'd1;
        if (response_valid[m])
          write_answered[m] <= write_answered[m] + 8'd1;
      end
      start_count <= start_count + 10'(pkt_start_valid);
      post_count <= post_count + 10'(packet_post);
      if (packet_post & beat_truncated[address_ptr])
        truncated_count <= truncated_count + 32'd1;
      if (epoch_retire) begin
        drain_posted <= 1'b0;
        drain_boundary <= start_count;
        epoch <= !epoch;
      end
      else if (!drain_posted & (post_count == drain_boundary)) begin
        drain_posted <= 1'b1;
        drain_issued <= write_issued;
        drain_reached <= '0;
      end
      else if (drain_posted) begin
        drain_reached <= drain_answered;
      end
      for (int s = 0; s < 64; s++)
        if (packet_started[s]) begin
          socket_open[s] <= 1'b1;
          socket_epoch[s] <= epoch ^ epoch_retire;
        end
        else if (epoch_retire & (socket_epoch[s] != epoch)) begin
          socket_open[s] <= 1'b0;
        end
    end

  // a packet granted in this cycle counts as busy before its open bit is set
  assign compl_busy = socket_open | packet_started;

  // clock enable

  logic b_moved;

  assign b_moved = b_count != b_seen;

  assign clock_enable = !rst_n
                      | (|dq_valid)
                      | (|dq_ready)
                      | (|complete_any)
                      | fetch_returned
                      | advance_valid
                      | (packet_count != 3'd0)
                      | head_valid
                      | index_valid
                      | engine_valid
                      | tag_valid
                      | (|beat_busy)
                      | (|dq_credit)
                      | b_moved
                      | (|b_error_lost)
                      | bresp_lost
                      | (|cmp_b_valid)
                      | (|response_valid)
                      | pkt_start_valid
                      | producer_write
                      | (|socket_open)
                      | (|(sock_clear & producer_used));

  logic unused;

  assign unused = ^{cmp_b_error, rs_rdata[255:140], rs_rdata[135:128], rs_rdata[69:0],
                    macro_rdata[0][127:102], macro_rdata[0][79:78], macro_rdata[1][127:102], macro_rdata[1][79:78]};

endmodule
