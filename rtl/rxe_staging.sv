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
  output logic                  drop_ready,
  input  logic [9:0]            drop_first,
  input  logic [9:0]            drop_last
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  logic gated_clk;
  logic gate_enable;

  logic [1:0]                 bank_write;
  logic [1:0][LANES-1:0]      bank_request;
  logic [1:0]                 bank_read;
  logic [1:0][LANE_BITS-1:0]  bank_winner;
  logic [1:0][LANE_BITS-1:0]  bank_last;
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

  logic                       walk_busy;
  logic                       walk_at_last;
  logic [9:0]                 walk_pointer;
  logic [9:0]                 walk_last;
  logic                       drop_accept;

  rxe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // read scheduler, one round robin per bank
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_write[b] = stage_wr_valid & (stage_wr_addr[0] == 1'(b));
      for (int i = 0; i < LANES; i++)
        bank_request[b][i] = rd_req[i] & (rd_addr[i][0] == 1'(b)) & ~bank_write[b];
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_read[b] = 1'b0;
      bank_winner[b] = '0;
      for (int i = 0; i < LANES; i++) begin
        if (!bank_read[b] && bank_request[b][i] && i > int'(bank_last[b])) begin
          bank_read[b] = 1'b1;
          bank_winner[b] = LANE_BITS'(i);
        end
      end
      for (int i = 0; i < LANES; i++) begin
        if (!bank_read[b] && bank_request[b][i] && i <= int'(bank_last[b])) begin
          bank_read[b] = 1'b1;
          bank_winner[b] = LANE_BITS'(i);
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++)
      rd_gnt[i] = (bank_read[0] & (bank_winner[0] == LANE_BITS'(i))) | (bank_read[1] & (bank_winner[1] == LANE_BITS'(i)));
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_ce[b] = bank_write[b] | bank_read[b];
      bank_row[b] = bank_write[b] ? stage_wr_addr[8:1] : rd_addr[bank_winner[b]][8:1];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      bank_last <= '0;
      rd_valid <= '0;
      rd_bank <= '0;
      read_done <= '0;
    end
    else begin
      for (int b = 0; b < 2; b++) begin
        if (bank_read[b])
          bank_last[b] <= bank_winner[b];
      end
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
    if (walk_busy)
      consumed_set[walk_pointer[8:0]] = 1'b1;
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
      consumed <= (consumed & ~clear_first & ~clear_second) | consumed_set;
      stage_rel_ptr <= stage_rel_ptr + 10'(first_ready) + 10'(second_ready);
    end
  end

  // drop walker
  assign drop_ready = ~walk_busy | walk_at_last;
  assign drop_accept = drop_valid & drop_ready;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      walk_busy <= 1'b0;
      walk_at_last <= 1'b0;
      walk_pointer <= '0;
      walk_last <= '0;
    end
    else if (drop_accept) begin
      walk_busy <= 1'b1;
      walk_at_last <= drop_first == drop_last;
      walk_pointer <= drop_first;
      walk_last <= drop_last;
    end
    else if (walk_busy & walk_at_last) begin
      walk_busy <= 1'b0;
    end
    else if (walk_busy) begin
      walk_pointer <= walk_pointer + 10'd1;
      walk_at_last <= walk_pointer + 10'd1 == walk_last;
    end
  end

  assign gate_enable = ~rst_n | (|rd_req) | (|rd_valid) | (|read_done) | (|discard_valid) | drop_valid | walk_busy | first_ready;

endmodule
