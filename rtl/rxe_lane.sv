module rxe_lane #(
  parameter int LANES = 4,
  parameter int LANE = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic [9:0]         stage_wr_ptr,
  input  logic               stage_open,
  input  logic [9:0]         stage_open_first,

  output logic               rd_req,
  output logic [9:0]         rd_addr,
  input  logic               rd_gnt,
  input  logic               rd_valid,
  input  logic               rd_bank,
  input  logic [1:0][511:0]  rd_data,
  output logic               discard_valid,
  output logic [9:0]         discard_addr,

  output logic               lane_free,
  input  logic               start_valid,
  input  logic [5:0]         start_socket,
  input  logic [9:0]         start_first,
  input  logic [1:0]         start_fsize,
  input  logic [11:0]        start_headroom,
  input  logic               start_single,
  input  logic [6:0]         start_length,
  input  logic               start_error,
  input  logic [63:0]        grant_frame,
  output logic               cont_req,
  output logic [5:0]         cont_socket,
  input  logic               cont_done,
  input  logic               cont_ok,
  input  logic               end_lane_valid,
  input  logic [9:0]         end_last,
  input  logic [13:0]        end_length,
  input  logic               end_truncated,
  input  logic               end_error,

  output logic               aw_req,
  output logic               aw_master,
  output logic [63:0]        aw_addr,
  output logic [2:0]         aw_len,
  output logic               aw_started,
  input  logic [1:0]         aw_gnt,
  output logic               w_valid,
  output logic               w_master,
  output logic [511:0]       w_data,
  output logic [63:0]        w_strb,
  output logic               w_last,
  input  logic [1:0]         w_ready,
  input  logic [1:0][7:0]    w_queued,
  input  logic [1:0][7:0]    b_count,
  output logic               placing,
  output logic               placing_master,
  input  logic [1:0][2:0]    placing_count,

  output logic               dq_valid,
  input  logic               dq_ready,
  output logic [127:0]       dq_data,
  output logic               dq_rewrite,
  input  logic               dq_credit
);

  localparam logic [8:0] QUEUE_CREDITS = 9'(512 / LANES);
  localparam int FIFO_DEPTH = 4;
  localparam logic [2:0] TOKEN_CREDITS = 3'(FIFO_DEPTH);

  typedef struct packed {
    logic [5:0]  socket;
    logic [9:0]  first;
    logic [1:0]  fsize;
    logic [11:0] headroom;
    logic        single;
    logic        error;
    logic        truncated;
    logic        end_seen;
    logic        last_known;
    logic [8:0]  in_beats;
    logic [13:0] length;
    logic [8:0]  out_beats;
    logic [5:0]  end_byte;
  } packet_t;

  typedef enum logic [1:0] {
    FATE_OPEN,
    FATE_CONTINUED,
    FATE_REFUSED,
    FATE_ENDED
  } fate_t;

  function automatic packet_t with_end(input packet_t packet, input logic [9:0] last,
                                       input logic [13:0] length, input logic truncated,
                                       input logic error);
    packet_t result;
    result = packet;
    result.end_seen = 1'b1;
    result.truncated = packet.truncated | truncated;
    result.error = packet.error | error;
    if (!packet.single) begin
      result.last_known = 1'b1;
      result.in_beats = 9'(last - packet.first) + 9'd1;
      result.length = length;
      result.out_beats = 9'((length + {8'd0, packet.headroom[5:0]} + 14'd63) >> 6);
      result.end_byte = length[5:0] + packet.headroom[5:0] - 6'd1;
    end
    return result;
  endfunction

  logic gated_clk;
  logic gate_enable;

  rxe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // input snapshots; a start enables the clock, so a new packet never sees one left from an idle spell

  logic [9:0]      write_ptr;
  logic            open_now;
  logic [9:0]      open_first;
  logic [1:0][7:0] queued;
  logic [1:0][7:0] responses;
  logic            end_held;
  logic [9:0]      end_held_last;
  logic [13:0]     end_held_length;
  logic            end_held_truncated;
  logic            end_held_error;
  logic            credit_back;
  logic            cont_answer;
  logic            cont_granted;
  logic [63:0]     next_frame;

  always_ff @(posedge gated_clk) begin
    write_ptr <= stage_wr_ptr;
    open_now <= stage_open;
    open_first <= stage_open_first;
    queued <= w_queued;
    responses <= b_count;
    if (end_lane_valid) begin
      end_held_last <= end_last;
      end_held_length <= end_length;
      end_held_truncated <= end_truncated;
      end_held_error <= end_error;
    end
    if (cont_done) begin
      cont_granted <= cont_ok;
      next_frame <= grant_frame;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      end_held <= 1'b0;
      credit_back <= 1'b0;
      cont_answer <= 1'b0;
    end
    else begin
      end_held <= end_lane_valid;
      credit_back <= dq_credit;
      cont_answer <= cont_done;
    end
  end

  // packet slots

  packet_t     current;
  packet_t     current_next;
  packet_t     waiting;
  packet_t     waiting_next;
  packet_t     started;
  logic [63:0] waiting_frame;
  logic        current_valid;
  logic        waiting_valid;
  logic        fresh;
  logic [2:0]  gap;
  logic        retire;
  logic        load;
  logic        load_waiting;
  logic        load_start;
  logic        end_to_current;
  logic        end_to_waiting;

  always_comb begin
    started.socket = start_socket;
    started.first = start_first;
    started.fsize = start_fsize;
    started.headroom = start_headroom;
    started.single = start_single;
    started.error = start_error;
    started.truncated = 1'b0;
    started.end_seen = 1'b0;
    started.last_known = start_single;
    started.in_beats = 9'(start_single);
    started.length = 14'(start_length);
    started.out_beats = 9'd0;
    started.end_byte = 6'd0;
  end

  assign end_to_current = end_held & current_valid & ~current.end_seen;
  assign end_to_waiting = end_held & ~end_to_current;
  assign waiting_next = end_to_waiting ? with_end(waiting, end_held_last, end_held_length, end_held_truncated, end_held_error) : waiting;

  assign load = (~current_valid | retire) & (gap == 3'd0) & (waiting_valid | start_valid);
  assign load_waiting = load & waiting_valid;
  assign load_start = load & ~waiting_valid;

  // single-beat packets fix their output beats in their first cycle
  logic [6:0] single_reach;
  logic       single_two;

  assign single_reach = {1'b0, current.headroom[5:0]} + current.length[6:0];
  assign single_two = single_reach > 7'd64;

  always_comb begin
    current_next = current;
    if (end_to_current)
      current_next = with_end(current, end_held_last, end_held_length, end_held_truncated, end_held_error);
    if (fresh & current.single) begin
      current_next.out_beats = single_two ? 9'd2 : 9'd1;
      current_next.end_byte = single_reach[5:0] - 6'd1;
    end
    if (load_waiting)
      current_next = waiting_next;
    else if (load_start)
      current_next = started;
  end

  always_ff @(posedge gated_clk) begin
    current <= current_next;
    if (start_valid & ~load_start) begin
      waiting <= started;
      waiting_frame <= grant_frame;
    end
    else begin
      waiting <= waiting_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      waiting_valid <= 1'b0;
      lane_free <= 1'b1;
      fresh <= 1'b0;
      gap <= '0;
    end
    else begin
      current_valid <= load | (current_valid & ~retire);
      waiting_valid <= (waiting_valid & ~load_waiting) | (start_valid & ~load_start);
      lane_free <= ~((waiting_valid & ~load_waiting) | (start_valid & ~load_start));
      fresh <= load;
      if (load)
        gap <= 3'd7;
      else if (gap != 3'd0)
        gap <= gap - 3'd1;
    end
  end

  // beats written and owned

  logic [9:0] written;
  logic       own_open;
  logic       reached_end;
  logic [8:0] in_ready;
  logic [8:0] out_ready;
  logic       complete;

  assign written = write_ptr - current.first;
  assign own_open = open_now & (open_first == current.first);
  assign reached_end = written >= {1'b0, current.in_beats};

  always_ff @(posedge gated_clk) begin
    if (load) begin
      in_ready <= '0;
      out_ready <= '0;
      complete <= 1'b0;
    end
    else if (current.last_known & ~complete) begin
      in_ready <= reached_end ? current.in_beats : written[8:0];
      complete <= reached_end;
      if (!reached_end)
        out_ready <= written[8:0];
      else if (fresh & current.single)
        out_ready <= single_two ? 9'd2 : 9'd1;
      else
        out_ready <= current.out_beats;
    end
    else if (own_open & ~complete) begin
      in_ready <= written[8:0];
      out_ready <= written[8:0];
    end
  end

  // frame geometry

  logic [8:0]  frame_beats;
  logic [5:0]  headroom_beats;
  logic [5:0]  frame_last_beat;
  logic [12:0] frame_bytes;

  assign frame_beats = 9'd8 << current.fsize;
  assign headroom_beats = current.headroom[11:6];
  assign frame_last_beat = 6'(frame_beats - 9'd1);
  assign frame_bytes = 13'd512 << current.fsize;

  // write address engine

  logic            master;
  logic            fresh_master;
  logic [1:0][7:0] bursts;
  logic [1:0]      stall;
  logic [8:0]      aw_next;
  logic [5:0]      aw_offset;
  logic [63:0]     aw_frame;
  logic [8:0]      frame_end;
  logic [4:0]      frame_index;
  logic            offset_advance;
  logic            aw_taken;
  logic            aw_room;
  logic            spare_valid;
  logic            spare_master;
  logic [63:0]     spare_addr;
  logic [2:0]      spare_len;
  logic            raise_master;
  logic [2:0]      raise_len;
  logic [2:0]      raised_len;
  logic            raise_to_head;
  logic            raise_to_spare;
  logic            spare_to_head;
  logic [1:0][1:0] waiting_bursts;
  logic [1:0][7:0] pending_bursts;
  logic [1:0]      pending_full;
  logic [1:0]      pending_last;
  logic [2:0]      unread_bursts;

  logic            fresh_raise;
  logic            fresh_pair;
  logic [8:0]      left;
  logic [8:0]      frame_left;
  logic [8:0]      span;
  logic [2:0]      general_len;
  logic [8:0]      aw_step_end;
  logic [8:0]      general_end;
  logic            general_raise;
  logic            raise;

  logic [3:0][2:0] burst_len;
  logic [1:0]      burst_write;
  logic [1:0]      burst_read;
  logic [2:0]      burst_count;
  logic [2:0]      burst_beat;
  logic            burst_room;

  fate_t           fate;
  logic            desc_done;
  logic            next_valid;
  logic            switch_frame;
  logic            refused;

  // a lane that started a few cycles ago has no burst granted yet, so every lane placing a packet weighs four beats
  logic [1:0][8:0] master_load;

  assign master_load[0] = {1'b0, queued[0]} + {4'd0, placing_count[0], 2'd0};
  assign master_load[1] = {1'b0, queued[1]} + {4'd0, placing_count[1], 2'd0};
  assign fresh_master = master_load[1] < master_load[0];
  assign placing = current_valid & ~fresh;
  assign placing_master = master;
  assign burst_room = burst_count != 3'd4;
  assign aw_taken = aw_req & aw_gnt[aw_master];
  assign aw_room = ~spare_valid | aw_taken;

  // first burst, one or two beats, straight from the start registers
  assign fresh_pair = (headroom_beats != frame_last_beat) & (current.single ? single_two : (written[9:1] != 9'd0));
  assign fresh_raise = current_valid & fresh & (written != 10'd0) & ~stall[fresh_master] & burst_room & aw_room;

  // later bursts, up to eight beats that are ready and inside the frame
  assign left = out_ready - aw_next;
  assign frame_left = frame_end - aw_next;
  assign span = (left < frame_left) ? left : frame_left;
  assign general_len = (span > 9'd8) ? 3'd7 : 3'(span - 9'd1);
  assign aw_step_end = aw_next + 9'd8;

  always_comb begin
    if (out_ready <= frame_end && out_ready <= aw_step_end)
      general_end = out_ready;
    else if (frame_end <= aw_step_end)
      general_end = frame_end;
    else
      general_end = aw_step_end;
  end

  // the first burst may run ahead of the tracked count, so compare rather than test the difference.
  // the offset of a raise is ready two cycles after the raise before
  assign general_raise = current_valid & ~fresh & aw_room & ~offset_advance & ~stall[master] & burst_room
                       & (out_ready > aw_next) & (frame_left != 9'd0);
  assign raise = fresh_raise | general_raise;
  assign raise_master = fresh ? fresh_master : master;
  assign raise_len = fresh ? {2'd0, fresh_pair} : general_len;

  assign switch_frame = current_valid & ~fresh & (aw_next == frame_end) & next_valid & desc_done;

  // address requests, the one offered to the master and a spare behind it, so that the lane can raise its
  // next burst while the master waits for the first beat of the one before
  assign raise_to_head = raise & (~aw_req | aw_taken) & ~spare_valid;
  assign raise_to_spare = raise & ~raise_to_head;
  assign spare_to_head = aw_taken & spare_valid;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      waiting_bursts[m] = 2'(aw_req & (aw_master == 1'(m))) + 2'(spare_valid & (spare_master == 1'(m)));
      pending_bursts[m] = 8'(bursts[m] - responses[m]) + {6'd0, waiting_bursts[m]};
      pending_full[m] = pending_bursts[m] >= 8'd127;
      pending_last[m] = pending_bursts[m] == 8'd126;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      aw_req <= 1'b0;
      aw_master <= 1'b0;
      aw_len <= '0;
      spare_valid <= 1'b0;
      spare_master <= 1'b0;
      spare_len <= '0;
      raised_len <= '0;
      bursts <= '0;
      stall <= '0;
    end
    else begin
      aw_req <= raise_to_head | spare_to_head | (aw_req & ~aw_taken);
      spare_valid <= raise_to_spare | (spare_valid & ~aw_taken);
      if (spare_to_head) begin
        aw_master <= spare_master;
        aw_len <= spare_len;
      end
      else if (raise_to_head) begin
        aw_master <= raise_master;
        aw_len <= raise_len;
      end
      if (raise_to_spare) begin
        spare_master <= raise_master;
        spare_len <= raise_len;
      end
      if (raise)
        raised_len <= raise_len;
      if (aw_taken)
        bursts[aw_master] <= bursts[aw_master] + 8'd1;
      // the flag is read a cycle late, so it counts this cycle's raise as well
      for (int m = 0; m < 2; m++)
        stall[m] <= pending_full[m] | (pending_last[m] & raise & (raise_master == 1'(m)));
    end
  end

  always_ff @(posedge gated_clk) begin
    if (spare_to_head)
      aw_addr <= spare_addr;
    else if (raise_to_head)
      aw_addr <= aw_frame | {52'd0, aw_offset, 6'd0};
    if (raise_to_spare)
      spare_addr <= aw_frame | {52'd0, aw_offset, 6'd0};
  end

  always_ff @(posedge gated_clk) begin
    if (load) begin
      aw_next <= '0;
      aw_offset <= load_waiting ? waiting.headroom[11:6] : start_headroom[11:6];
      aw_frame <= load_waiting ? waiting_frame : grant_frame;
      frame_index <= '0;
      offset_advance <= 1'b0;
    end
    else begin
      offset_advance <= raise;
      if (fresh) begin
        master <= fresh_master;
        frame_end <= frame_beats - {3'd0, headroom_beats};
      end
      if (fresh_raise)
        aw_next <= fresh_pair ? 9'd2 : 9'd1;
      else if (general_raise)
        aw_next <= general_end;
      if (switch_frame) begin
        aw_frame <= next_frame;
        aw_offset <= '0;
        frame_end <= frame_end + frame_beats;
        frame_index <= frame_index + 5'd1;
      end
      else if (offset_advance) begin
        aw_offset <= aw_offset + {3'd0, raised_len} + 6'd1;
      end
    end
  end

  // frame fate, continuation and descriptors

  logic        more_beyond;
  logic        first_overflow;
  logic        ends_here;
  logic        ask;
  logic        produce;
  logic [8:0]  dq_credits;
  logic        dq_room;
  logic        dq_out_valid;
  logic        dq_empty;
  logic        record_hold;
  logic        rewrite_push;
  logic [13:0] bytes_done;
  logic [12:0] capacity;
  logic [12:0] desc_length;
  logic [63:0] desc_address;
  logic [5:0]  dq_socket;
  logic        dq_continued;
  logic [12:0] dq_length;
  logic [63:0] dq_address;
  logic [12:0] head_length;
  logic        head_continued;
  logic [5:0]  record_socket;
  logic        record_master;
  logic [7:0]  record_target;
  logic [4:0]  record_frames;
  logic        record_truncated;
  logic        record_error;
  logic [15:0] record_fields;
  logic [5:0]  skid_socket;
  logic        skid_continued;
  logic [12:0] skid_length;
  logic [63:0] skid_address;

  // a packet of two or more beats always overflows a first frame of one output beat, so the lane asks
  // before it writes that beat, without waiting for the end record
  always_ff @(posedge gated_clk) begin
    if (fresh)
      first_overflow <= ~current.single & (headroom_beats == frame_last_beat);
    else if (switch_frame)
      first_overflow <= 1'b0;
  end

  assign more_beyond = first_overflow | (current.last_known ? (current.out_beats > frame_end) : (in_ready >= frame_end));
  assign ends_here = current.last_known & (current.out_beats <= frame_end);
  assign ask = current_valid & ~fresh & (fate == FATE_OPEN) & ~cont_req & ~cont_answer & ~ends_here & more_beyond;

  assign produce = current_valid & ~fresh & (fate != FATE_OPEN) & ~desc_done & (dq_credits != 9'd0) & dq_room & ~record_hold;
  assign rewrite_push = record_hold & dq_room;

  assign capacity = (frame_index == 5'd0) ? frame_bytes - {1'b0, current.headroom} : frame_bytes;
  assign desc_length = (fate == FATE_ENDED) ? 13'(current.length - bytes_done) : capacity;
  assign desc_address = (frame_index == 5'd0) ? aw_frame | {52'd0, current.headroom} : aw_frame;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      cont_req <= 1'b0;
      dq_credits <= QUEUE_CREDITS;
    end
    else begin
      if (ask)
        cont_req <= 1'b1;
      else if (cont_done)
        cont_req <= 1'b0;
      dq_credits <= dq_credits - 9'(produce) + 9'(credit_back);
    end
  end

  always_ff @(posedge gated_clk)
    if (ask)
      cont_socket <= current.socket;

  always_ff @(posedge gated_clk) begin
    if (load) begin
      fate <= FATE_OPEN;
      desc_done <= 1'b0;
      next_valid <= 1'b0;
      refused <= 1'b0;
      bytes_done <= '0;
    end
    else begin
      if (switch_frame) begin
        fate <= FATE_OPEN;
        desc_done <= 1'b0;
        next_valid <= 1'b0;
      end
      else if (fate == FATE_OPEN && current_valid && !fresh) begin
        if (ends_here) begin
          fate <= FATE_ENDED;
        end
        else if (cont_answer) begin
          fate <= cont_granted ? FATE_CONTINUED : FATE_REFUSED;
          next_valid <= cont_granted;
          refused <= ~cont_granted;
        end
      end
      if (produce) begin
        desc_done <= 1'b1;
        bytes_done <= bytes_done + 14'(capacity);
      end
    end
  end

  // first entry, kept for the rewrite that closes the packet
  always_ff @(posedge gated_clk)
    if (produce & (frame_index == 5'd0)) begin
      head_length <= desc_length;
      head_continued <= fate == FATE_CONTINUED;
    end

  // a rewrite carries the record in the address bits, which the completion writer does not store for it
  assign record_fields = {record_master, record_target, record_frames, record_truncated, record_error};
  assign skid_socket = record_hold ? record_socket : current.socket;
  assign skid_continued = record_hold ? head_continued : fate == FATE_CONTINUED;
  assign skid_length = record_hold ? head_length : desc_length;
  assign skid_address = {desc_address[63:16], record_hold ? record_fields : desc_address[15:0]};

  rxe_skid #(
    .WIDTH (85)
  ) u_dq_skid (
    .clk       (gated_clk),
    .rst_n     (rst_n),
    .in_valid  (produce | rewrite_push),
    .in_ready  (dq_room),
    .in_data   ({record_hold, skid_socket, skid_continued, skid_length, skid_address}),
    .out_valid (dq_out_valid),
    .out_ready (dq_ready),
    .out_data  ({dq_rewrite, dq_socket, dq_continued, dq_length, dq_address})
  );

  // phase, truncated and error stay 0 for the completion writer to stamp
  assign dq_valid = dq_out_valid;
  assign dq_data = {26'd0, dq_address[15:0] & {16{dq_rewrite}}, dq_socket, 2'b00, dq_continued, dq_length, dq_address};
  assign dq_empty = ~dq_out_valid & dq_room;

  // staging reads, discards and the closing beat

  logic [8:0]  read_index;
  logic [8:0]  read_index_next;
  logic [2:0]  credits;
  logic        flush_done;
  logic        flush_token;
  logic        this_flush;
  logic        next_flush;
  logic        read_this;
  logic        read_next;
  logic        flush_issue;
  logic        discard_issue;
  logic        token;
  logic        token_burst_last;
  logic        reads_done;
  logic        fifo_pop;
  logic        credit_one;
  logic        credit_two;

  logic        meta_first;
  logic        meta_last;
  logic [5:0]  meta_shift;
  logic [5:0]  meta_end;
  logic        meta_burst_last;
  logic        meta_master;

  // a beat leaving the fifo frees its credit for a read in the same cycle
  assign credit_one = (credits != 3'd0) | fifo_pop;
  assign credit_two = (credits >= 3'd2) | ((credits != 3'd0) & fifo_pop);

  assign read_index_next = read_index + 9'd1;
  assign this_flush = current.last_known & (read_index == current.in_beats);
  assign next_flush = current.last_known & (read_index_next == current.in_beats);
  // a burst can cover a beat before the lane knows whether it is the last, whose strobes need the length
  // a burst raised now covers the next beat by the time the request is seen
  assign read_this = ((read_index < aw_next) | general_raise) & credit_one & ~this_flush
                   & (current.last_known | (read_index < in_ready) | (read_index == 9'd0));
  assign read_next = (read_index_next < aw_next) & credit_two & ~next_flush
                   & (current.last_known | (read_index_next < in_ready));

  assign flush_issue = current_valid & ~fresh & ~rd_req & this_flush & ~flush_done
                     & ((read_index < aw_next) | general_raise) & credit_one;
  assign discard_issue = current_valid & ~fresh & ~rd_req & refused
                       & (read_index >= frame_end) & (read_index < in_ready);
  assign token = (rd_req & rd_gnt) | flush_issue;
  // a closing beat can leave in the cycle its burst is raised, before the length is stored
  assign token_burst_last = burst_beat == ((burst_count == 3'd0) ? general_len : burst_len[burst_read]);

  assign reads_done = current.last_known & ~rd_req & (read_index == current.in_beats)
                    & (flush_done | refused | (current.out_beats == current.in_beats));

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      rd_req <= 1'b0;
      discard_valid <= 1'b0;
      flush_token <= 1'b0;
      credits <= TOKEN_CREDITS;
    end
    else begin
      if (fresh)
        rd_req <= fresh_raise & credit_one;
      else if (rd_req)
        rd_req <= ~rd_gnt | read_next;
      else
        rd_req <= current_valid & read_this;
      discard_valid <= discard_issue;
      flush_token <= flush_issue;
      credits <= credits - 3'(token) + 3'(fifo_pop);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (load) begin
      read_index <= '0;
      rd_addr <= load_waiting ? waiting.first : start_first;
      flush_done <= 1'b0;
    end
    else begin
      if ((rd_req & rd_gnt) | discard_issue) begin
        read_index <= read_index_next;
        rd_addr <= rd_addr + 10'd1;
      end
      if (flush_issue)
        flush_done <= 1'b1;
    end
  end

  always_ff @(posedge gated_clk)
    if (discard_issue)
      discard_addr <= rd_addr;

  always_ff @(posedge gated_clk) begin
    if (token) begin
      meta_first <= read_index == 9'd0;
      meta_last <= current.last_known & (read_index_next == current.out_beats);
      meta_shift <= current.headroom[5:0];
      meta_end <= current.end_byte;
      meta_burst_last <= token_burst_last;
      meta_master <= master;
    end
  end

  // burst lengths, consumed beat by beat as tokens leave
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      burst_write <= '0;
      burst_read <= '0;
      burst_count <= '0;
      burst_beat <= '0;
    end
    else begin
      if (raise)
        burst_write <= burst_write + 2'd1;
      if (token & token_burst_last)
        burst_read <= burst_read + 2'd1;
      burst_count <= burst_count + 3'(raise) - 3'(token & token_burst_last);
      if (token)
        burst_beat <= token_burst_last ? 3'd0 : burst_beat + 3'd1;
    end
  end

  always_ff @(posedge gated_clk)
    if (raise)
      burst_len[burst_write] <= fresh ? {2'd0, fresh_pair} : general_len;

  // the offered request is the oldest one waiting, so its first beat is read once fewer bursts lack a read
  // than are waiting. the master fixes its w order at the grant, and a burst granted ahead of its data would
  // hold w
  assign unread_bursts = burst_count - 3'(burst_beat != 3'd0);
  assign aw_started = {2'd0, aw_req} + {2'd0, spare_valid} > unread_bursts;

  // rotation and output fifo

  logic         rotated_valid;
  logic [511:0] rotated_data;
  logic [5:0]   rotated_low;
  logic [5:0]   rotated_high;
  logic         rotated_last;
  logic         rotated_master;

  rxe_lane_rotator u_rotator (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_valid      (rd_valid | flush_token),
    .in_flush      (flush_token),
    .in_first      (meta_first),
    .in_last       (meta_last),
    .in_shift      (meta_shift),
    .in_end        (meta_end),
    .in_burst_last (meta_burst_last),
    .in_master     (meta_master),
    .in_bank       (rd_bank),
    .in_data       (rd_data),
    .out_valid     (rotated_valid),
    .out_data      (rotated_data),
    .out_low       (rotated_low),
    .out_high      (rotated_high),
    .out_last      (rotated_last),
    .out_master    (rotated_master)
  );

  // the read credits reserve a slot for every beat in flight, so the rotator never waits
  logic [FIFO_DEPTH-1:0]          fifo_valid;
  logic [FIFO_DEPTH-1:0]          fifo_kept;
  logic [FIFO_DEPTH-1:0]          fifo_slot;
  logic [FIFO_DEPTH-1:0]          fifo_last;
  logic [FIFO_DEPTH-1:0]          fifo_master;
  logic [FIFO_DEPTH-1:0]          fifo_write;
  logic [FIFO_DEPTH-1:0]          fifo_read;
  logic [FIFO_DEPTH-1:0][511:0]   fifo_data;
  logic [FIFO_DEPTH-1:0][5:0]     fifo_low;
  logic [FIFO_DEPTH-1:0][5:0]     fifo_high;
  logic [5:0]                     head_low;
  logic [5:0]                     head_high;

  assign fifo_pop = fifo_valid[0] & w_ready[fifo_master[0]];
  assign fifo_kept = fifo_pop ? {1'b0, fifo_valid[FIFO_DEPTH-1:1]} : fifo_valid;
  assign fifo_slot = ~fifo_kept & {fifo_kept[FIFO_DEPTH-2:0], 1'b1};

  // head flags shift down so that valid, master and last leave from flops
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      fifo_valid <= '0;
      fifo_last <= '0;
      fifo_master <= '0;
      fifo_write <= FIFO_DEPTH'(1);
      fifo_read <= FIFO_DEPTH'(1);
    end
    else begin
      fifo_valid <= fifo_kept | (fifo_slot & {FIFO_DEPTH{rotated_valid}});
      for (int i = 0; i < FIFO_DEPTH; i++) begin
        if (fifo_pop & (i < FIFO_DEPTH - 1) & fifo_valid[(i + 1) % FIFO_DEPTH]) begin
          fifo_last[i] <= fifo_last[(i + 1) % FIFO_DEPTH];
          fifo_master[i] <= fifo_master[(i + 1) % FIFO_DEPTH];
        end
        else if (rotated_valid & fifo_slot[i]) begin
          fifo_last[i] <= rotated_last;
          fifo_master[i] <= rotated_master;
        end
      end
      if (rotated_valid)
        fifo_write <= {fifo_write[FIFO_DEPTH-2:0], fifo_write[FIFO_DEPTH-1]};
      if (fifo_pop)
        fifo_read <= {fifo_read[FIFO_DEPTH-2:0], fifo_read[FIFO_DEPTH-1]};
    end
  end

  // data and strobe bounds stay in place, one clock gate an entry
  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_entry
    logic         entry_clk;
    logic [511:0] entry_data;
    logic [5:0]   entry_low;
    logic [5:0]   entry_high;

    rxe_clock_gate u_entry_gate (
      .clk         (gated_clk),
      .enable      (rotated_valid & fifo_write[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= rotated_data;
      entry_low <= rotated_low;
      entry_high <= rotated_high;
    end

    assign fifo_data[e] = entry_data;
    assign fifo_low[e] = entry_low;
    assign fifo_high[e] = entry_high;
  end

  always_comb begin
    w_data = '0;
    head_low = '0;
    head_high = '0;
    for (int e = 0; e < FIFO_DEPTH; e++) begin
      w_data = w_data | (fifo_data[e] & {512{fifo_read[e]}});
      head_low = head_low | (fifo_low[e] & {6{fifo_read[e]}});
      head_high = head_high | (fifo_high[e] & {6{fifo_read[e]}});
    end
    for (int j = 0; j < 64; j++)
      w_strb[j] = (6'(j) >= head_low) & (6'(j) <= head_high);
  end

  assign w_valid = fifo_valid[0];
  assign w_master = fifo_master[0];
  assign w_last = fifo_last[0];

  // packet record, written back into the first entry

  logic aw_done;
  logic finished;
  logic settled;
  logic last_read;

  // the last bursts may still wait for their grants, which the record's target counts
  assign aw_done = aw_next == (refused ? frame_end : current.out_beats);

  // every term holds once true, so the slot load sees registers and the last read's grant alone
  assign retire = finished | (last_read & rd_gnt);

  // a settled packet retires with the grant of its last beat, two cycles ahead of finished
  assign last_read = settled & rd_req & current.last_known & (read_index_next == current.in_beats)
                   & (current.out_beats == current.in_beats);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      finished <= 1'b0;
      settled <= 1'b0;
      record_hold <= 1'b0;
    end
    else begin
      finished <= current_valid & ~fresh & ~retire & reads_done & aw_done & desc_done
                & ((fate == FATE_ENDED) | (fate == FATE_REFUSED)) & current.end_seen & ~record_hold;
      settled <= current_valid & ~fresh & ~retire & aw_done & desc_done & (fate == FATE_ENDED)
               & current.end_seen & ~record_hold;
      if (retire)
        record_hold <= 1'b1;
      else if (rewrite_push)
        record_hold <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (retire) begin
      record_socket <= current.socket;
      record_master <= master;
      record_target <= bursts[master] + {6'd0, waiting_bursts[master]};
      record_frames <= frame_index + 5'd1;
      record_truncated <= current.truncated | refused;
      record_error <= current.error;
    end
  end

  assign gate_enable = ~rst_n | start_valid | end_lane_valid | cont_done | dq_credit
                     | current_valid | waiting_valid | end_held | credit_back | cont_answer
                     | (gap != 3'd0) | (credits != TOKEN_CREDITS) | flush_token | aw_req | spare_valid | cont_req
                     | discard_valid | record_hold | ~dq_empty;

  always_ff @(posedge gated_clk) begin
    if (rst_n) begin
      assert (!(start_valid & waiting_valid));
      assert (!(end_held & ~end_to_current & ~waiting_valid));
      assert (!(rd_valid & flush_token));
      assert (!(load & (burst_count != 3'(token & token_burst_last))));
      assert (!(rotated_valid & fifo_valid[FIFO_DEPTH-1] & ~fifo_pop));
    end
  end

endmodule
