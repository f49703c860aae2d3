module rxe_stream_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [511:0] s_axis_tdata,
  input  logic [63:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [5:0]   s_axis_tuser,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic         stage_wr_valid,
  output logic [9:0]   stage_wr_addr,
  output logic [511:0] stage_wr_data,
  output logic [9:0]   stage_wr_ptr,
  output logic         stage_open,
  output logic [9:0]   stage_open_first,
  input  logic [9:0]   stage_rel_ptr,

  output logic         hdr_valid,
  input  logic         hdr_ready,
  output logic [5:0]   hdr_socket,
  output logic [9:0]   hdr_first,
  output logic         hdr_single,
  output logic [6:0]   hdr_length,
  output logic         hdr_error,

  output logic         end_valid,
  input  logic         end_ready,
  output logic [9:0]   end_last,
  output logic [13:0]  end_length,
  output logic         end_truncated,
  output logic         end_error,

  output logic [31:0]  keep_error_count
);

  localparam int QUEUE_DEPTH = 16;
  localparam int HEADER_BITS = 25;
  localparam int END_BITS = 26;
  localparam logic [7:0] LAST_BEAT_INDEX = 8'd149;

  function automatic logic [2:0] top_of_eight(input logic [7:0] bits);
    top_of_eight = 3'd0;
    for (int i = 1; i < 8; i++) begin
      if (bits[i])
        top_of_eight = 3'(i);
    end
  endfunction

  logic gated_clk;
  logic gate_enable;

  logic         in_valid;
  logic [511:0] in_data;
  logic [63:0]  in_keep;
  logic         in_last;
  logic [5:0]   in_socket;

  logic         discarding;
  logic [9:0]   write_pointer;
  logic [7:0]   beat_count;
  logic         packet_error;

  logic         accept;
  logic         beat_write;
  logic         first_beat;
  logic         at_limit;
  logic         beat_close;
  logic         beat_truncate;
  logic         beat_error;
  logic         error_total;
  logic         keep_contiguous;
  logic [7:0]   group_any;
  logic [7:0][2:0] group_top;
  logic [2:0]   top_group;
  logic [5:0]   top_index;
  logic [5:0]   last_index;
  logic [6:0]   last_length;
  logic [13:0]  packet_length;

  logic [9:0]   staging_used;
  logic         tready_next;

  logic [QUEUE_DEPTH-1:0][HEADER_BITS-1:0] header_store;
  logic [3:0]   header_write_index;
  logic [3:0]   header_read_index;
  logic [4:0]   header_stored;
  logic         header_push;
  logic [HEADER_BITS-1:0] header_entry;
  logic         header_pop;
  logic         header_head_free;
  logic         header_from_store;
  logic         header_bypass;
  logic         header_store_write;

  logic [QUEUE_DEPTH-1:0][END_BITS-1:0] end_store;
  logic [3:0]   end_write_index;
  logic [3:0]   end_read_index;
  logic [4:0]   end_stored;
  logic         end_push;
  logic [END_BITS-1:0] end_entry;
  logic         end_pop;
  logic         end_head_free;
  logic         end_from_store;
  logic         end_bypass;
  logic         end_store_write;

  rxe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  assign accept = s_axis_tvalid & s_axis_tready;

  // input register
  // the beat fields load on every enabled edge and are read only under in_valid
  always_ff @(posedge gated_clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= accept;
  end

  always_ff @(posedge gated_clk) begin
    in_data <= s_axis_tdata;
    in_keep <= s_axis_tkeep;
    in_last <= s_axis_tlast;
    in_socket <= s_axis_tuser;
  end

  // tkeep check and last beat length
  assign keep_contiguous = &(in_keep[62:0] | ~in_keep[63:1]);

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |in_keep[8*g +: 8];
      group_top[g] = top_of_eight(in_keep[8*g +: 8]);
    end
  end

  assign top_group = top_of_eight(group_any);
  assign top_index = (|group_any) ? {top_group, group_top[top_group]} : 6'd63;

  assign beat_error = in_last ? ~(in_keep[0] & keep_contiguous) : ~(&in_keep);
  assign last_index = in_last ? top_index : 6'd63;
  assign last_length = {1'b0, last_index} + 7'd1;
  assign packet_length = {beat_count, 6'd0} + {7'd0, last_length};

  // packet state
  assign first_beat = ~stage_open;
  assign beat_write = in_valid & ~discarding;
  assign at_limit = beat_count == LAST_BEAT_INDEX;
  assign beat_close = in_last | at_limit;
  assign beat_truncate = at_limit & ~in_last;
  assign error_total = packet_error | beat_error;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      stage_open <= 1'b0;
      stage_open_first <= '0;
      beat_count <= '0;
      packet_error <= 1'b0;
      discarding <= 1'b0;
    end
    else begin
      if (beat_write) begin
        write_pointer <= write_pointer + 10'd1;
        if (first_beat)
          stage_open_first <= write_pointer;
        if (beat_close) begin
          stage_open <= 1'b0;
          beat_count <= '0;
          packet_error <= 1'b0;
        end
        else begin
          stage_open <= 1'b1;
          beat_count <= beat_count + 8'd1;
          packet_error <= error_total;
        end
      end

      // beats past the 9,600-byte limit are dropped up to tlast
      if (in_valid & discarding & in_last)
        discarding <= 1'b0;
      else if (beat_write & beat_truncate)
        discarding <= 1'b1;
    end
  end

  assign stage_wr_valid = beat_write;
  assign stage_wr_addr = write_pointer;
  assign stage_wr_data = in_data;
  assign stage_wr_ptr = write_pointer;

  // keep error counter
  always_ff @(posedge gated_clk) begin
    if (!rst_n)
      keep_error_count <= '0;
    else if (beat_write & beat_close & error_total)
      keep_error_count <= keep_error_count + 32'd1;
  end

  // header queue
  assign header_push = beat_write & first_beat;
  assign header_entry = {in_socket, write_pointer, in_last, last_length, beat_error};
  assign header_pop = hdr_valid & hdr_ready;
  assign header_head_free = ~hdr_valid | header_pop;
  assign header_from_store = header_head_free & (header_stored != 5'd0);
  assign header_bypass = header_head_free & (header_stored == 5'd0) & header_push;
  assign header_store_write = header_push & ~header_bypass;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      hdr_valid <= 1'b0;
      header_write_index <= '0;
      header_read_index <= '0;
      header_stored <= '0;
    end
    else begin
      if (header_head_free)
        hdr_valid <= header_from_store | header_bypass;
      if (header_store_write)
        header_write_index <= header_write_index + 4'd1;
      if (header_from_store)
        header_read_index <= header_read_index + 4'd1;
      header_stored <= header_stored + 5'(header_store_write) - 5'(header_from_store);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (header_store_write)
      header_store[header_write_index] <= header_entry;
    if (header_from_store)
      {hdr_socket, hdr_first, hdr_single, hdr_length, hdr_error} <= header_store[header_read_index];
    else if (header_bypass)
      {hdr_socket, hdr_first, hdr_single, hdr_length, hdr_error} <= header_entry;
  end

  // end queue
  assign end_push = beat_write & beat_close;
  assign end_entry = {write_pointer, packet_length, beat_truncate, error_total};
  assign end_pop = end_valid & end_ready;
  assign end_head_free = ~end_valid | end_pop;
  assign end_from_store = end_head_free & (end_stored != 5'd0);
  assign end_bypass = end_head_free & (end_stored == 5'd0) & end_push;
  assign end_store_write = end_push & ~end_bypass;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      end_valid <= 1'b0;
      end_write_index <= '0;
      end_read_index <= '0;
      end_stored <= '0;
    end
    else begin
      if (end_head_free)
        end_valid <= end_from_store | end_bypass;
      if (end_store_write)
        end_write_index <= end_write_index + 4'd1;
      if (end_from_store)
        end_read_index <= end_read_index + 4'd1;
      end_stored <= end_stored + 5'(end_store_write) - 5'(end_from_store);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (end_store_write)
      end_store[end_write_index] <= end_entry;
    if (end_from_store)
      {end_last, end_length, end_truncated, end_error} <= end_store[end_read_index];
    else if (end_bypass)
      {end_last, end_length, end_truncated, end_error} <= end_entry;
  end

  // flow control
  // three beats can still arrive after tready is computed: the one in the input register,
  // one accepted now and one in the next cycle
  // at four lanes the allocator takes a header every two cycles, so 16 entries still
  // absorb a run of minimum-size packets without starving it
  assign staging_used = write_pointer - stage_rel_ptr;
  assign tready_next = (staging_used <= 10'd508) & (header_stored <= 5'd12) & (end_stored <= 5'd12);

  always_ff @(posedge gated_clk) begin
    if (!rst_n)
      s_axis_tready <= 1'b0;
    else
      s_axis_tready <= tready_next;
  end

  assign gate_enable = ~rst_n | accept | in_valid | header_pop | end_pop | (tready_next ^ s_axis_tready);

endmodule
