module rxe_ring_state (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             rs_fill_req,
  input  logic [5:0]       rs_fill_socket,
  output logic             rs_fill_gnt,
  output logic             rs_fill_rsp,
  input  logic             rs_cmp_req,
  input  logic [5:0]       rs_cmp_socket,
  output logic             rs_cmp_gnt,
  output logic             rs_cmp_rsp,
  output logic [255:0]     rs_rdata,

  output logic [63:0]      sock_enable,
  output logic [63:0][1:0] sock_fsize,
  output logic [63:0][11:0] sock_headroom,
  output logic [63:0][4:0] sock_watermark,
  output logic [63:0]      sock_clear,
  input  logic [63:0]      compl_busy,
  input  logic [63:0]      refill_busy,

  input  logic             read_error_valid,
  input  logic [5:0]       read_error_socket,
  input  logic [31:0]      dropped_count,
  input  logic [31:0]      truncated_count,
  input  logic [31:0]      keep_error_count,
  input  logic             bresp_lost,

  input  logic             reg_valid,
  input  logic             reg_write,
  input  logic [11:0]      reg_addr,
  input  logic [31:0]      reg_wdata,
  input  logic [3:0]       reg_strb,
  output logic             reg_done,
  output logic [31:0]      reg_rdata,
  output logic             reg_error
);

  logic gated_clk;
  logic clock_enable;

  rxe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  logic         load_issued;
  logic         load_return;
  logic         commit_return;
  logic [255:0] macro_rdata;

  // register decode

  logic [9:0]  word;
  logic [31:0] byte_mask;
  logic        select_dropped;
  logic        select_truncated;
  logic        select_keep_errors;
  logic        select_error_status;
  logic        select_enable_low;
  logic        select_enable_high;
  logic        select_busy_low;
  logic        select_busy_high;
  logic        select_read_error_low;
  logic        select_read_error_high;
  logic        select_window;
  logic        select_command;
  logic        mapped;

  assign word = reg_addr[11:2];
  assign byte_mask = {{8{reg_strb[3]}}, {8{reg_strb[2]}}, {8{reg_strb[1]}}, {8{reg_strb[0]}}};

  assign select_dropped = word == 10'h002;
  assign select_truncated = word == 10'h003;
  assign select_keep_errors = word == 10'h004;
  assign select_error_status = word == 10'h005;
  assign select_enable_low = word == 10'h008;
  assign select_enable_high = word == 10'h009;
  assign select_busy_low = word == 10'h00a;
  assign select_busy_high = word == 10'h00b;
  assign select_read_error_low = word == 10'h00c;
  assign select_read_error_high = word == 10'h00d;
  assign select_window = word[9:3] == 7'h08;
  assign select_command = word == 10'h048;

  assign mapped = select_dropped | select_truncated | select_keep_errors | select_error_status
                | select_enable_low | select_enable_high | select_busy_low | select_busy_high
                | select_read_error_low | select_read_error_high | select_window | select_command;

  // status and enables

  logic [63:0]       sock_busy;
  logic [63:0]       read_error;
  logic              error_status;
  logic [7:0][31:0]  window;
  logic [63:0]       error_hit;
  logic              write_access;
  logic [63:0]       enable_write;
  logic [63:0]       enable_mask;
  logic [63:0]       read_error_clear;

  logic [63:0]       socket_held;

  // refill busy is registered here, together with the enable, so a socket is cleared only
  // after its enable has been low for a cycle; that covers a read committed as the enable fell
  assign sock_clear = ~sock_enable & ~socket_held & ~compl_busy;
  assign sock_busy = compl_busy | (sock_enable & refill_busy) | (~sock_enable & socket_held);
  assign write_access = reg_valid & reg_write;
  assign error_hit = read_error_valid ? (64'd1 << read_error_socket) : 64'd0;
  assign enable_write = {reg_wdata, reg_wdata};
  assign enable_mask = {select_enable_high ? byte_mask : 32'd0, select_enable_low ? byte_mask : 32'd0};
  assign read_error_clear = {select_read_error_high ? reg_wdata & byte_mask : 32'd0, select_read_error_low ? reg_wdata & byte_mask : 32'd0};

  always_ff @(posedge gated_clk)
    if (!rst_n) begin
      sock_enable <= '0;
      socket_held <= '0;
      read_error <= '0;
      error_status <= 1'b0;
    end
    else begin
      socket_held <= sock_enable | refill_busy;
      if (write_access)
        sock_enable <= ((sock_enable & ~enable_mask) | (enable_write & enable_mask)) & ~error_hit;
      else
        sock_enable <= sock_enable & ~error_hit;
      if (write_access)
        read_error <= (read_error & ~read_error_clear) | error_hit;
      else
        read_error <= read_error | error_hit;
      if (bresp_lost)
        error_status <= 1'b1;
      else if (write_access & select_error_status & reg_strb[0] & reg_wdata[0])
        error_status <= 1'b0;
    end

  // configuration window

  always_ff @(posedge gated_clk)
    if (!rst_n)
      window <= '0;
    else if (load_return)
      window <= macro_rdata;
    else if (write_access & select_window)
      window[word[2:0]] <= (window[word[2:0]] & ~byte_mask) | (reg_wdata & byte_mask);

  // commit checks

  logic [5:0]  command_socket;
  logic        command_commit;
  logic        fields_valid;
  logic        headroom_valid;
  logic        commit_refused;

  assign command_socket = reg_wdata[5:0];
  assign command_commit = reg_wdata[8];

  always_comb
    case (window[4][17:16])
      2'd0: headroom_valid = window[5][11:9] == 3'd0;
      2'd1: headroom_valid = window[5][11:10] == 2'd0;
      2'd2: headroom_valid = !window[5][11];
      default: headroom_valid = 1'b1;
    endcase

  assign fields_valid = (window[4][3:0] >= 4'd3) & (window[4][3:0] <= 4'd10)
                      & (window[4][11:8] >= 4'd2) & (window[4][11:8] <= 4'd10)
                      & headroom_valid
                      & (window[5][20:16] <= 5'd16);

  assign commit_refused = sock_enable[command_socket] | socket_held[command_socket] | compl_busy[command_socket] | !fields_valid;

  // register access sequencing

  logic        command_pending;
  logic        pending_commit;
  logic [5:0]  pending_socket;
  logic        command_urgent;
  logic        command_grant;
  logic        commit_done;
  logic        command_accepted;
  logic [31:0] read_value;

  assign commit_done = command_grant & pending_commit;

  always_comb begin
    read_value = '0;
    if (select_dropped)
      read_value = dropped_count;
    if (select_truncated)
      read_value = truncated_count;
    if (select_keep_errors)
      read_value = keep_error_count;
    if (select_error_status)
      read_value = {31'd0, error_status};
    if (select_enable_low)
      read_value = sock_enable[31:0];
    if (select_enable_high)
      read_value = sock_enable[63:32];
    if (select_busy_low)
      read_value = sock_busy[31:0];
    if (select_busy_high)
      read_value = sock_busy[63:32];
    if (select_read_error_low)
      read_value = read_error[31:0];
    if (select_read_error_high)
      read_value = read_error[63:32];
    if (select_window)
      read_value = window[word[2:0]];
  end

  assign command_accepted = write_access & select_command & !(command_commit & commit_refused);

  always_ff @(posedge gated_clk)
    if (!rst_n) begin
      pending_commit <= 1'b0;
      pending_socket <= '0;
    end
    else if (command_accepted) begin
      pending_commit <= command_commit;
      pending_socket <= command_socket;
    end

  always_ff @(posedge gated_clk)
    if (reg_valid)
      reg_rdata <= reg_write ? 32'd0 : read_value;

  always_ff @(posedge gated_clk)
    if (!rst_n) begin
      command_pending <= 1'b0;
      command_urgent <= 1'b0;
      reg_done <= 1'b0;
      reg_error <= 1'b0;
    end
    else begin
      reg_done <= 1'b0;
      if (command_accepted) begin
        command_pending <= 1'b1;
      end
      else if (reg_valid) begin
        reg_done <= 1'b1;
        reg_error <= !mapped | (write_access & select_command);
      end
      else if (load_return | commit_return) begin
        reg_done <= 1'b1;
        reg_error <= 1'b0;
      end
      if (command_grant)
        command_pending <= 1'b0;
      command_urgent <= command_pending & !command_grant;
    end

  // configuration macro: completion reads, then refill reads, then commands

  logic         access_ce;
  logic         access_we;
  logic [5:0]   access_addr;
  logic         compl_issued;
  logic         fill_issued;
  logic         command_first;

  assign command_first = command_pending & command_urgent;
  assign rs_cmp_gnt = rs_cmp_req & !command_first;
  assign rs_fill_gnt = rs_fill_req & !rs_cmp_req & !command_first;
  assign command_grant = command_pending & (command_urgent | (!rs_cmp_req & !rs_fill_req));

  // the macro is driven from flops a cycle after the grant, and its output is the response
  // data, so no 256-bit holding register is needed for the two-cycle response
  always_ff @(posedge gated_clk)
    if (!rst_n) begin
      access_ce <= 1'b0;
      access_we <= 1'b0;
      access_addr <= '0;
    end
    else begin
      access_ce <= rs_cmp_gnt | rs_fill_gnt | command_grant;
      access_we <= commit_done;
      if (rs_cmp_gnt)
        access_addr <= rs_cmp_socket;
      else if (rs_fill_gnt)
        access_addr <= rs_fill_socket;
      else
        access_addr <= pending_socket;
    end

  rxe_sram_64x256 u_config (
    .clk   (clk),
    .ce    (access_ce),
    .we    (access_we),
    .addr  (access_addr),
    .wdata (window),
    .rdata (macro_rdata)
  );

  assign rs_rdata = macro_rdata;

  always_ff @(posedge gated_clk)
    if (!rst_n) begin
      compl_issued <= 1'b0;
      fill_issued <= 1'b0;
      load_issued <= 1'b0;
      load_return <= 1'b0;
      commit_return <= 1'b0;
      rs_cmp_rsp <= 1'b0;
      rs_fill_rsp <= 1'b0;
    end
    else begin
      compl_issued <= rs_cmp_gnt;
      fill_issued <= rs_fill_gnt;
      load_issued <= command_grant & !pending_commit;
      load_return <= load_issued;
      commit_return <= commit_done;
      rs_cmp_rsp <= compl_issued;
      rs_fill_rsp <= fill_issued;
    end

  // per-socket configuration flops, one clock gate a socket in place of 19 load muxes

  logic [1:0]  commit_fsize;
  logic [11:0] commit_headroom;
  logic [4:0]  commit_watermark;

  assign commit_fsize = rst_n ? window[4][17:16] : 2'd0;
  assign commit_headroom = rst_n ? window[5][11:0] : 12'd0;
  assign commit_watermark = rst_n ? window[5][20:16] : 5'd0;

  for (genvar s = 0; s < 64; s++) begin : g_socket
    logic        socket_clk;
    logic [1:0]  fsize;
    logic [11:0] headroom;
    logic [4:0]  watermark;

    rxe_clock_gate u_socket_gate (
      .clk         (gated_clk),
      .enable      (!rst_n | (commit_return & (pending_socket == 6'(s)))),
      .test_enable (scan_en),
      .gated_clk   (socket_clk)
    );

    always_ff @(posedge socket_clk) begin
      fsize <= commit_fsize;
      headroom <= commit_headroom;
      watermark <= commit_watermark;
    end

    assign sock_fsize[s] = fsize;
    assign sock_headroom[s] = headroom;
    assign sock_watermark[s] = watermark;
  end

  // clock enable

  assign clock_enable = !rst_n
                      | reg_valid
                      | reg_done
                      | command_pending
                      | command_urgent
                      | rs_cmp_req
                      | rs_fill_req
                      | access_ce
                      | compl_issued
                      | fill_issued
                      | load_issued
                      | load_return
                      | commit_return
                      | rs_cmp_rsp
                      | rs_fill_rsp
                      | read_error_valid
                      | bresp_lost
                      | (|(socket_held & ~sock_enable));

  logic unused;

  assign unused = ^reg_addr[1:0];

endmodule
