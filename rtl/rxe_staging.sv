module rxe_staging #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  stage_wr_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]            stage_wr_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [511:0]          stage_wr_data,
  input  logic [9:0]            stage_wr_ptr,
  output logic [9:0]            stage_rel_ptr,

  input  logic [LANES-1:0]      rd_req,
  input  logic [LANES-1:0][9:0] rd_addr,
  output logic [LANES-1:0]      rd_gnt,
  output logic [LANES-1:0]      rd_valid,
  output logic [LANES-1:0]      rd_bank,
  output logic [1:0][511:0]     rd_data,

  input  logic [LANES-1:0]      discard_valid,
  input  logic [LANES-1:0][9:0] discard_addr,

  input  logic                  drop_valid,
  input  logic [8:0]            drop_first,
  input  logic [8:0]            drop_last
);

  logic gated_clk;
  logic gate_enable;

  logic [1:0]                 bank_write;
  logic [1:0][LANES-1:0]      bank_request;
  logic [1:0]                 bank_read;
  logic [1:0][LANES-1:0]      bank_pick;
  logic [LANES-1:0][8:0]      lane_distance;
  logic [LANES-1:0][LANES-1:0] lane_older;
  logic [1:0][7:0]            bank_row;
  logic [1:0]                 bank_ce;

  logic [1:0]                 read_done;
  logic [1:0][7:0]            read_done_row;

  logic [511:0]               consumed;
  logic [511:0]               consumed_set;
  logic [511:0]               release_onehot;
  logic [511:0]               clear_first;
  logic [511:0]               clear_second;
  logic                       first_guard;
  logic                       second_guard;
  logic                       first_ready;
  logic                       second_ready;

  logic                       drop_pending;
  logic [8:0]                 drop_start;
  logic [8:0]                 drop_end;
  logic [15:0]                drop_start_group;
  logic [15:0]                drop_end_group;
  logic [15:0]                drop_inner_group;
  logic [31:0]                drop_start_tail;
  logic [31:0]                drop_end_head;
  logic                       drop_one_group;
  logic [511:0]               drop_range;

  rxe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // read scheduler, oldest beat first in each bank
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_write[b] = stage_wr_valid & (stage_wr_addr[0] == 1'(b));
      for (int i = 0; i < LANES; i++)
        bank_request[b][i] = rd_req[i] & (rd_addr[i][0] == 1'(b)) & ~bank_write[b];
    end
  end

  // the order is taken from the addresses of the cycle before, which keep their order while lanes read on;
  // only a lane that has just started a packet can be misplaced, for one cycle
  always_comb begin
    for (int i = 0; i < LANES; i++)
      lane_distance[i] = rd_addr[i][8:0] - stage_rel_ptr[8:0];
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      lane_older <= '0;
    end
    else begin
      for (int i = 0; i < LANES; i++)
        for (int j = i + 1; j < LANES; j++) begin
          lane_older[i][j] <= lane_distance[i] <= lane_distance[j];
          lane_older[j][i] <= lane_distance[i] > lane_distance[j];
        end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int i = 0; i < LANES; i++) begin
        bank_pick[b][i] = bank_request[b][i];
        for (int j = 0; j < LANES; j++)
          if (j != i)
            bank_pick[b][i] = bank_pick[b][i] & (~bank_request[b][j] | lane_older[i][j]);
      end
      bank_read[b] = |bank_request[b];
    end
  end

  assign rd_gnt = bank_pick[0] | bank_pick[1];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_ce[b] = bank_write[b] | bank_read[b];
      bank_row[b] = stage_wr_addr[8:1] & {8{bank_write[b]}};
      for (int i = 0; i < LANES; i++)
        bank_row[b] = bank_row[b] | (rd_addr[i][8:1] & {8{bank_pick[b][i]}});
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      rd_valid <= '0;
      rd_bank <= '0;
      read_done <= '0;
    end
    else begin
      rd_valid <= rd_gnt;
      for (int i = 0; i < LANES; i++) begin
        if (rd_gnt[i])
          rd_bank[i] <= rd_addr[i][0];
      end
      read_done <= bank_read;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int b = 0; b < 2; b++) begin
      if (bank_read[b])
        read_done_row[b] <= bank_row[b];
    end
  end

  // macros, bank b column c holds bits 64c+63:64c
  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar c = 0; c < 8; c++) begin : g_column
      rxe_sram_256x64 u_sram (
        .clk   (clk),
        .ce    (bank_ce[b]),
        .we    (bank_write[b]),
        .addr  (bank_row[b]),
        .wdata (stage_wr_data[64*c +: 64]),
        .rdata (rd_data[b][64*c +: 64])
      );
    end
  end

  // consumed beats
  always_comb begin
    consumed_set = '0;
    for (int b = 0; b < 2; b++) begin
      if (read_done[b])
        consumed_set[{read_done_row[b], 1'(b)}] = 1'b1;
    end
    for (int i = 0; i < LANES; i++) begin
      if (discard_valid[i])
        consumed_set[discard_addr[i][8:0]] = 1'b1;
    end
  end

  // release, two beats a cycle in order
  assign first_guard = stage_rel_ptr != stage_wr_ptr;
  assign second_guard = first_guard & (stage_rel_ptr + 10'd1 != stage_wr_ptr);
  assign release_onehot = 512'd1 << stage_rel_ptr[8:0];
  assign clear_first = release_onehot & consumed & {512{first_guard}};
  assign clear_second = {clear_first[510:0], clear_first[511]} & consumed & {512{second_guard}};
  assign first_ready = |clear_first;
  assign second_ready = |clear_second;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      consumed <= '0;
      stage_rel_ptr <= '0;
    end
    else begin
      consumed <= (consumed & ~clear_first & ~clear_second) | consumed_set | drop_range;
      stage_rel_ptr <= stage_rel_ptr + 10'(first_ready) + 10'(second_ready);
    end
  end

  // dropped packets
  // the whole packet is marked in the cycle after its end record, so that the end records behind it never
  // wait; the group terms are exact for ranges below 482 beats, and a packet has at most 150

  always_ff @(posedge gated_clk) begin
    if (!rst_n)
      drop_pending <= 1'b0;
    else
      drop_pending <= drop_valid;
  end

  always_ff @(posedge gated_clk) begin
    if (drop_valid) begin
      drop_start <= drop_first;
      drop_end <= drop_last;
    end
  end

  // 32-beat groups: inner ones whole, the first from its start, the last up to its end
  assign drop_one_group = drop_start[8:5] == drop_end[8:5];

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      drop_start_group[g] = drop_pending & (drop_start[8:5] == 4'(g));
      drop_end_group[g] = drop_pending & ~drop_one_group & (drop_end[8:5] == 4'(g));
      drop_inner_group[g] = drop_pending & (4'(g) != drop_start[8:5])
                          & (4'(4'(g) - drop_start[8:5]) < 4'(drop_end[8:5] - drop_start[8:5]));
    end
    for (int b = 0; b < 32; b++) begin
      drop_start_tail[b] = (5'(b) >= drop_start[4:0]) & (~drop_one_group | (5'(b) <= drop_end[4:0]));
      drop_end_head[b] = 5'(b) <= drop_end[4:0];
    end
    for (int g = 0; g < 16; g++)
      for (int b = 0; b < 32; b++)
        drop_range[32 * g + b] = drop_inner_group[g] | (drop_start_group[g] & drop_start_tail[b])
                               | (drop_end_group[g] & drop_end_head[b]);
  end

  assign gate_enable = ~rst_n | (|rd_req) | (|rd_valid) | (|read_done) | (|discard_valid) | drop_valid | drop_pending | first_ready;

endmodule
