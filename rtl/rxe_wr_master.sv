module rxe_wr_master #(
  parameter int LANES = 4,
  parameter int MASTER = 0
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic [LANES-1:0]         aw_req,
  input  logic [LANES-1:0]         aw_master,
  input  logic [LANES-1:0][63:0]   aw_addr,
  input  logic [LANES-1:0][2:0]    aw_len,
  input  logic [LANES-1:0]         aw_started,
  output logic [LANES-1:0]         aw_gnt,
  input  logic [LANES-1:0]         w_valid,
  input  logic [LANES-1:0]         w_master,
  input  logic [LANES-1:0][511:0]  w_data,
  input  logic [LANES-1:0][63:0]   w_strb,
  input  logic [LANES-1:0]         w_last,
  output logic [LANES-1:0]         w_ready,
  output logic [7:0]               w_queued,
  output logic [LANES-1:0][7:0]    b_count,
  output logic [LANES-1:0]         b_error_valid,
  output logic [LANES-1:0][7:0]    b_error_count,
  input  logic [LANES-1:0]         b_error_pop,
  output logic                     b_error_lost,

  input  logic                     cmp_aw_req,
  input  logic                     cmp_aw_master,
  input  logic [63:0]              cmp_aw_addr,
  output logic                     cmp_aw_gnt,
  input  logic                     cmp_w_valid,
  input  logic [511:0]             cmp_w_data,
  input  logic [63:0]              cmp_w_strb,
  output logic                     cmp_w_ready,
  output logic                     cmp_b_valid,
  output logic                     cmp_b_error,

  output logic [2:0]               awid,
  output logic [63:0]              awaddr,
  output logic [7:0]               awlen,
  output logic [2:0]               awsize,
  output logic [1:0]               awburst,
  output logic                     awvalid,
  input  logic                     awready,
  output logic [511:0]             wdata,
  output logic [63:0]              wstrb,
  output logic                     wlast,
  output logic                     wvalid,
  input  logic                     wready,
  input  logic [2:0]               bid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]               bresp,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                     bvalid,
  output logic                     bready
);

  localparam int SOURCES = LANES + 1;
  localparam int ORDER_DEPTH = 16;

  logic gated_clk;
  logic gate_enable;

  rxe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // address arbitration, round robin per burst

  logic [SOURCES-1:0] request;
  logic [SOURCES-1:0] granted;
  logic [LANES-1:0]   above_last;
  logic [SOURCES-1:0] pick;
  logic [SOURCES-1:0] grant;
  logic [SOURCES-1:0] candidate;
  logic               lower;
  logic               aw_load;
  logic               aw_hold_valid;
  logic               order_room;
  logic               w_idle;
  logic [2:0]         pick_source;
  logic [2:0]         pick_id;
  logic [63:0]        pick_addr;
  logic [2:0]         pick_len;
  logic [2:0]         aw_out_len;
  logic [2:0]         granted_source;
  logic [2:0]         granted_len;

  // a lane changes its request at the edge after it sees the grant, so it is ignored for that cycle.
  // the completion writer already shows its next write in that cycle, so its request is not masked.
  // a lane's burst waits for its first beat to be read, unless the master has nothing else to send
  always_comb begin
    for (int i = 0; i < LANES; i++)
      request[i] = aw_req[i] & (aw_started[i] | w_idle) & (aw_master[i] == 1'(MASTER)) & ~granted[i];
    request[LANES] = cmp_aw_req & (cmp_aw_master == 1'(MASTER));
  end

  // a completion write goes first, because its data is already waiting while a lane's data follows
  // its address by a few cycles, but not twice in a row while a lane waits
  always_comb begin
    if (request[LANES] & ~(granted[LANES] & (|request[LANES-1:0])))
      candidate = {1'b1, {LANES{1'b0}}};
    else if (|(request[LANES-1:0] & above_last))
      candidate = {1'b0, request[LANES-1:0] & above_last};
    else
      candidate = request;
    lower = '0;
    pick_source = '0;
    for (int k = 0; k < SOURCES; k++) begin
      pick[k] = candidate[k] & ~lower;
      lower = lower | candidate[k];
      pick_source = pick_source | (3'(k) & {3{pick[k]}});
    end
  end

  assign grant = pick & {SOURCES{~aw_hold_valid & order_room}};

  always_comb begin
    pick_id = pick[LANES] ? 3'd7 : 3'd0;
    pick_addr = cmp_aw_addr & {64{pick[LANES]}};
    pick_len = 3'd0;
    for (int i = 0; i < LANES; i++) begin
      pick_id = pick_id | (3'(i) & {3{pick[i]}});
      pick_addr = pick_addr | (aw_addr[i] & {64{pick[i]}});
      pick_len = pick_len | (aw_len[i] & {3{pick[i]}});
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      granted <= '0;
      above_last <= '0;
    end
    else begin
      granted <= grant;
      if (|grant) begin
        granted_source <= pick_source;
        granted_len <= pick_len;
      end
      if (|grant[LANES-1:0])
        for (int i = 0; i < LANES; i++)
          above_last[i] <= i > int'(pick_source);
    end
  end

  assign aw_gnt = granted[LANES-1:0];
  assign cmp_aw_gnt = granted[LANES];

  // address port register with its skid entry
  logic [2:0]  aw_hold_id;
  logic [63:0] aw_hold_addr;
  logic [2:0]  aw_hold_len;
  logic        aw_clk;
  logic        aw_hold_clk;

  assign aw_load = ~awvalid | awready;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      awvalid <= 1'b0;
      aw_hold_valid <= 1'b0;
    end
    else begin
      aw_hold_valid <= ~aw_load & (aw_hold_valid | (|grant));
      if (aw_load)
        awvalid <= aw_hold_valid | (|grant);
    end
  end

  // the fields load on the port handshake alone and the grant only sets valid, to keep the
  // arbitration off the clock gate enables
  rxe_clock_gate u_aw_gate (
    .clk         (gated_clk),
    .enable      (aw_load),
    .test_enable (scan_en),
    .gated_clk   (aw_clk)
  );

  rxe_clock_gate u_aw_hold_gate (
    .clk         (gated_clk),
    .enable      (~aw_hold_valid),
    .test_enable (scan_en),
    .gated_clk   (aw_hold_clk)
  );

  always_ff @(posedge aw_clk) begin
    awid <= aw_hold_valid ? aw_hold_id : pick_id;
    awaddr <= aw_hold_valid ? aw_hold_addr : pick_addr;
    aw_out_len <= aw_hold_valid ? aw_hold_len : pick_len;
  end

  always_ff @(posedge aw_hold_clk) begin
    aw_hold_id <= pick_id;
    aw_hold_addr <= pick_addr;
    aw_hold_len <= pick_len;
  end

  assign awlen = {5'd0, aw_out_len};
  assign awsize = 3'd6;
  assign awburst = 2'b01;

  // burst order for the data channel

  logic [ORDER_DEPTH-1:0][2:0] order_owner;
  logic [3:0]                  order_write;
  logic [3:0]                  order_read;
  logic [4:0]                  order_count;
  logic                        order_push;
  logic                        order_pop;
  logic [3:0]                  order_read_next;
  logic [4:0]                  order_count_next;
  logic [2:0]                  head_next;

  logic [SOURCES-1:0]          select;
  logic [SOURCES-1:0]          source_valid;
  logic                        transfer;
  logic [511:0]                in_data;
  logic [63:0]                 in_strobe;
  logic                        in_last;

  logic                        main_load;
  logic                        hold_valid;
  logic                        hold_next;
  logic [511:0]                hold_data;
  logic [63:0]                 hold_strobe;
  logic                        hold_last;
  logic                        w_clk;
  logic                        w_hold_clk;

  // a grant reaches the order queue a cycle later, so one entry is kept for it
  assign order_room = order_count < 5'(ORDER_DEPTH - 1);
  assign order_push = |granted;
  assign w_idle = (order_count == 5'd0) & ~(|granted);

  always_comb begin
    for (int i = 0; i < LANES; i++)
      source_valid[i] = w_valid[i] & (w_master[i] == 1'(MASTER));
    source_valid[LANES] = cmp_w_valid;
  end

  assign transfer = |(select & source_valid);

  always_comb begin
    in_data = select[LANES] ? cmp_w_data : '0;
    in_strobe = select[LANES] ? cmp_w_strb : '0;
    in_last = select[LANES];
    for (int i = 0; i < LANES; i++) begin
      in_data = in_data | (w_data[i] & {512{select[i]}});
      in_strobe = in_strobe | (w_strb[i] & {64{select[i]}});
      in_last = in_last | (w_last[i] & select[i]);
    end
  end

  assign order_pop = transfer & in_last;
  assign order_read_next = order_read + 4'(order_pop);
  assign order_count_next = order_count + 5'(order_push) - 5'(order_pop);
  assign head_next = ((order_count - 5'(order_pop)) == 5'd0) ? granted_source : order_owner[order_read_next];

  assign main_load = ~wvalid | wready;
  assign hold_next = ~main_load & (hold_valid | transfer);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      order_write <= '0;
      order_read <= '0;
      order_count <= '0;
      select <= '0;
      w_queued <= '0;
    end
    else begin
      if (order_push)
        order_write <= order_write + 4'd1;
      order_read <= order_read_next;
      order_count <= order_count_next;
      for (int k = 0; k < SOURCES; k++)
        select[k] <= (order_count_next != 5'd0) & ~hold_next & (head_next == 3'(k));
      w_queued <= w_queued + (|granted ? {5'd0, granted_len} + 8'd1 : 8'd0) - 8'(transfer);
    end
  end

  always_ff @(posedge gated_clk)
    if (order_push)
      order_owner[order_write] <= granted_source;

  assign w_ready = select[LANES-1:0];
  assign cmp_w_ready = select[LANES];

  // data port register with its skid entry
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      wvalid <= 1'b0;
      wlast <= 1'b0;
      hold_valid <= 1'b0;
    end
    else begin
      hold_valid <= hold_next;
      if (main_load) begin
        wvalid <= hold_valid | transfer;
        if (hold_valid | transfer)
          wlast <= hold_valid ? hold_last : in_last;
      end
    end
  end

  // the select is empty while the skid entry is full, so the port data is the selected source
  // or'ed with the entry
  rxe_clock_gate u_w_gate (
    .clk         (gated_clk),
    .enable      (~rst_n | main_load & (hold_valid | transfer)),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  rxe_clock_gate u_w_hold_gate (
    .clk         (gated_clk),
    .enable      (~hold_valid & transfer),
    .test_enable (scan_en),
    .gated_clk   (w_hold_clk)
  );

  always_ff @(posedge w_clk) begin
    wdata <= in_data | (hold_data & {512{hold_valid}});
    if (!rst_n)
      wstrb <= '0;
    else
      wstrb <= in_strobe | (hold_strobe & {64{hold_valid}});
  end

  always_ff @(posedge w_hold_clk) begin
    hold_data <= in_data;
    hold_strobe <= in_strobe;
    hold_last <= in_last;
  end

  // write responses

  logic                  response_valid;
  logic [2:0]            response_id;
  logic                  response_error;
  logic [LANES-1:0]      error_push;
  logic [LANES-1:0]      error_pop;
  logic [LANES-1:0]      error_full;
  logic [LANES-1:0][3:0] error_valid;
  logic [LANES-1:0][3:0] error_kept;
  logic [LANES-1:0][3:0] error_slot;
  logic [LANES-1:0][3:0][7:0] error_value;
  logic [LANES-1:0][7:0] count_next;

  // b is taken on the free clock, so that bvalid, which arrives late from the port, feeds no clock gate
  // enable; the gate opens on the registered response instead
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bready <= 1'b0;
      response_valid <= 1'b0;
    end
    else begin
      bready <= 1'b1;
      response_valid <= bvalid & bready;
    end
  end

  always_ff @(posedge clk) begin
    if (bvalid & bready) begin
      response_id <= bid;
      response_error <= bresp[1];
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      count_next[i] = b_count[i] + 8'd1;
      error_push[i] = response_valid & (response_id == 3'(i)) & response_error;
      error_pop[i] = b_error_pop[i] & error_valid[i][0];
      error_kept[i] = error_pop[i] ? {1'b0, error_valid[i][3:1]} : error_valid[i];
      error_slot[i] = ~error_kept[i] & {error_kept[i][2:0], 1'b1};
      error_full[i] = error_push[i] & error_kept[i][3];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      b_count <= '0;
      error_valid <= '0;
      b_error_lost <= 1'b0;
      cmp_b_valid <= 1'b0;
      cmp_b_error <= 1'b0;
    end
    else begin
      for (int i = 0; i < LANES; i++) begin
        if (response_valid & (response_id == 3'(i)))
          b_count[i] <= count_next[i];
        error_valid[i] <= error_kept[i] | (error_slot[i] & {4{error_push[i]}});
      end
      b_error_lost <= |error_full;
      cmp_b_valid <= response_valid & (response_id == 3'd7);
      if (response_valid & (response_id == 3'd7))
        cmp_b_error <= response_error;
    end
  end

  // each entry holds the lane's count including the failing response
  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < LANES; i++) begin
      for (int e = 0; e < 4; e++) begin
        if (error_pop[i] & (e < 3) & error_valid[i][(e + 1) % 4])
          error_value[i][e] <= error_value[i][(e + 1) % 4];
        else if (error_push[i] & error_slot[i][e])
          error_value[i][e] <= count_next[i];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      b_error_valid[i] = error_valid[i][0];
      b_error_count[i] = error_value[i][0];
    end
  end

  // requests count only when they are for this master, so the clock stops while the other master works
  assign gate_enable = ~rst_n | ~bready | (|request) | response_valid
                     | (|granted) | awvalid | (order_count != 5'd0) | wvalid | hold_valid
                     | (|error_pop) | b_error_lost | cmp_b_valid;

  always_ff @(posedge gated_clk)
    if (rst_n)
      assert (!(order_pop & (order_count == 5'd0)));

endmodule
