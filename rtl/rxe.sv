module rxe #(
  parameter int LANES = 4
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic [511:0] s_axis_tdata,
  input  logic [63:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [5:0]   s_axis_tuser,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [2:0]   m_axi_wr0_awid,
  output logic [63:0]  m_axi_wr0_awaddr,
  output logic [7:0]   m_axi_wr0_awlen,
  output logic [2:0]   m_axi_wr0_awsize,
  output logic [1:0]   m_axi_wr0_awburst,
  output logic         m_axi_wr0_awvalid,
  input  logic         m_axi_wr0_awready,
  output logic [511:0] m_axi_wr0_wdata,
  output logic [63:0]  m_axi_wr0_wstrb,
  output logic         m_axi_wr0_wlast,
  output logic         m_axi_wr0_wvalid,
  input  logic         m_axi_wr0_wready,
  input  logic [2:0]   m_axi_wr0_bid,
  input  logic [1:0]   m_axi_wr0_bresp,
  input  logic         m_axi_wr0_bvalid,
  output logic         m_axi_wr0_bready,

  output logic [2:0]   m_axi_wr1_awid,
  output logic [63:0]  m_axi_wr1_awaddr,
  output logic [7:0]   m_axi_wr1_awlen,
  output logic [2:0]   m_axi_wr1_awsize,
  output logic [1:0]   m_axi_wr1_awburst,
  output logic         m_axi_wr1_awvalid,
  input  logic         m_axi_wr1_awready,
  output logic [511:0] m_axi_wr1_wdata,
  output logic [63:0]  m_axi_wr1_wstrb,
  output logic         m_axi_wr1_wlast,
  output logic         m_axi_wr1_wvalid,
  input  logic         m_axi_wr1_wready,
  input  logic [2:0]   m_axi_wr1_bid,
  input  logic [1:0]   m_axi_wr1_bresp,
  input  logic         m_axi_wr1_bvalid,
  output logic         m_axi_wr1_bready,

  output logic [2:0]   m_axi_rd_arid,
  output logic [63:0]  m_axi_rd_araddr,
  output logic [7:0]   m_axi_rd_arlen,
  output logic [2:0]   m_axi_rd_arsize,
  output logic [1:0]   m_axi_rd_arburst,
  output logic         m_axi_rd_arvalid,
  input  logic         m_axi_rd_arready,
  input  logic [2:0]   m_axi_rd_rid,
  input  logic [511:0] m_axi_rd_rdata,
  input  logic [1:0]   m_axi_rd_rresp,
  input  logic         m_axi_rd_rlast,
  input  logic         m_axi_rd_rvalid,
  output logic         m_axi_rd_rready,

  input  logic [15:0]  db_data,
  input  logic         db_valid,
  output logic         db_ready,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic core_rst_n_sync;

  rxe_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n_sync)
  );

  // tied low until the chains are stitched after placement
  assign scan_out = '0;

  // handshake outputs fall with the reset itself, ahead of the first edge that clears their flops
  logic stream_tready;
  logic refill_arvalid;
  logic refill_rready;
  logic doorbell_ready;

  assign s_axis_tready = stream_tready & core_rst_n_sync;
  assign m_axi_rd_arvalid = refill_arvalid & core_rst_n_sync;
  assign m_axi_rd_rready = refill_rready & core_rst_n_sync;
  assign db_ready = doorbell_ready & core_rst_n_sync;

  // stream input to staging, allocator and lanes

  logic         stage_wr_valid;
  logic [9:0]   stage_wr_addr;
  logic [511:0] stage_wr_data;
  logic [9:0]   stage_wr_ptr;
  logic         stage_open;
  logic [9:0]   stage_open_first;
  logic [9:0]   stage_rel_ptr;
  logic         hdr_valid;
  logic         hdr_ready;
  logic [5:0]   hdr_socket;
  logic [9:0]   hdr_first;
  logic         hdr_single;
  logic [6:0]   hdr_length;
  logic         hdr_error;
  logic         end_valid;
  logic         end_ready;
  logic [9:0]   end_last;
  logic [13:0]  end_length;
  logic         end_truncated;
  logic         end_error;
  logic [31:0]  truncated_count;
  logic [31:0]  keep_error_count;

  // staging to lanes and allocator

  logic [LANES-1:0]      rd_req;
  logic [LANES-1:0][9:0] rd_addr;
  logic [LANES-1:0]      rd_gnt;
  logic [LANES-1:0]      rd_valid;
  logic [LANES-1:0]      rd_bank;
  logic [1:0][511:0]     rd_data;
  logic [LANES-1:0]      discard_valid;
  logic [LANES-1:0][9:0] discard_addr;
  logic                  drop_valid;
  logic [8:0]            drop_first;

  // allocator to lanes

  logic [LANES-1:0]      lane_free;
  logic [LANES-1:0]      start_valid;
  logic [5:0]            start_socket;
  logic [9:0]            start_first;
  logic [1:0]            start_fsize;
  logic [11:0]           start_headroom;
  logic                  start_single;
  logic [6:0]            start_length;
  logic                  start_error;
  logic [63:0]           grant_frame;
  logic [LANES-1:0]      cont_req;
  logic [LANES-1:0][5:0] cont_socket;
  logic [LANES-1:0]      cont_done;
  logic                  cont_ok;
  logic [LANES-1:0]      end_lane_valid;
  logic                  pkt_start_valid;
  logic [5:0]            pkt_start_socket;
  logic [31:0]           dropped_count;

  // allocator, fill cache, refill and doorbell

  logic [3:0]       fc_ce;
  logic [3:0]       fc_we;
  logic [3:0][7:0]  fc_addr;
  logic [3:0][63:0] fc_wdata;
  logic [3:0][63:0] fc_rdata;
  logic             fill_valid;
  logic             fill_ready;
  logic [5:0]       fill_socket;
  logic [3:0]       fill_count;
  logic [2:0]       fill_first;
  logic [7:0][63:0] fill_data;
  logic             fill_done_valid;
  logic [5:0]       fill_done_socket;
  logic [3:0]       fill_done_count;
  logic [63:0][4:0] sock_count;
  logic [63:0][9:0] fill_producer;
  logic             read_error_valid;
  logic [5:0]       read_error_socket;
  logic [63:0]      refill_busy;

  // lanes, write masters and completion writer

  logic [LANES-1:0]             aw_req;
  logic [LANES-1:0]             aw_master;
  logic [LANES-1:0][63:0]       aw_addr;
  logic [LANES-1:0][2:0]        aw_len;
  logic [LANES-1:0]             aw_started;
  logic [1:0][LANES-1:0]        aw_gnt;
  logic [LANES-1:0]             w_valid;
  logic [LANES-1:0]             w_master;
  logic [LANES-1:0][511:0]      w_data;
  logic [LANES-1:0][63:0]       w_strb;
  logic [LANES-1:0]             w_last;
  logic [LANES-1:0]             placing;
  logic [LANES-1:0]             placing_master;
  logic [1:0][2:0]              placing_count;
  logic [1:0][LANES-1:0]        w_ready;
  logic [1:0][7:0]              w_queued;
  logic [1:0][LANES-1:0][7:0]   b_count;
  logic [1:0][LANES-1:0]        b_error_valid;
  logic [1:0][LANES-1:0][7:0]   b_error_count;
  logic [1:0][LANES-1:0]        b_error_pop;
  logic [1:0]                   b_error_lost;
  logic                         cmp_aw_req;
  logic                         cmp_aw_master;
  logic [63:0]                  cmp_aw_addr;
  logic [1:0]                   cmp_aw_gnt;
  logic [1:0]                   cmp_w_valid;
  logic [1:0][511:0]            cmp_w_data;
  logic [1:0][63:0]             cmp_w_strb;
  logic [1:0]                   cmp_w_ready;
  logic [1:0]                   cmp_b_valid;
  logic [1:0]                   cmp_b_error;
  logic [LANES-1:0]             dq_valid;
  logic [LANES-1:0]             dq_ready;
  logic [LANES-1:0][127:0]      dq_data;
  logic [LANES-1:0]             dq_rewrite;
  logic [LANES-1:0]             dq_credit;
  logic [63:0]                  compl_busy;
  logic                         bresp_lost;

  // ring state and register access

  logic             rs_fill_req;
  logic [5:0]       rs_fill_socket;
  logic             rs_fill_gnt;
  logic             rs_fill_rsp;
  logic             rs_cmp_req;
  logic [5:0]       rs_cmp_socket;
  logic             rs_cmp_gnt;
  logic             rs_cmp_rsp;
  logic [255:0]     rs_rdata;
  logic [63:0]      sock_enable;
  logic [63:0][1:0] sock_fsize;
  logic [63:0][11:0] sock_headroom;
  logic [63:0][4:0] sock_watermark;
  logic [63:0]      sock_clear;
  logic             reg_valid;
  logic             reg_write;
  logic [11:0]      reg_addr;
  logic [31:0]      reg_wdata;
  logic [3:0]       reg_strb;
  logic             reg_done;
  logic [31:0]      reg_rdata;
  logic             reg_error;

  rxe_stream_in u_stream_in (
    .clk              (core_clk),
    .rst_n            (core_rst_n_sync),
    .scan_en          (scan_en),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tkeep     (s_axis_tkeep),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tuser     (s_axis_tuser),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (stream_tready),
    .stage_wr_valid   (stage_wr_valid),
    .stage_wr_addr    (stage_wr_addr),
    .stage_wr_data    (stage_wr_data),
    .stage_wr_ptr     (stage_wr_ptr),
    .stage_open       (stage_open),
    .stage_open_first (stage_open_first),
    .stage_rel_ptr    (stage_rel_ptr),
    .hdr_valid        (hdr_valid),
    .hdr_ready        (hdr_ready),
    .hdr_socket       (hdr_socket),
    .hdr_first        (hdr_first),
    .hdr_single       (hdr_single),
    .hdr_length       (hdr_length),
    .hdr_error        (hdr_error),
    .end_valid        (end_valid),
    .end_ready        (end_ready),
    .end_last         (end_last),
    .end_length       (end_length),
    .end_truncated    (end_truncated),
    .end_error        (end_error),
    .keep_error_count (keep_error_count)
  );

  rxe_staging #(
    .LANES (LANES)
  ) u_staging (
    .clk            (core_clk),
    .rst_n          (core_rst_n_sync),
    .scan_en        (scan_en),
    .stage_wr_valid (stage_wr_valid),
    .stage_wr_addr  (stage_wr_addr),
    .stage_wr_data  (stage_wr_data),
    .stage_wr_ptr   (stage_wr_ptr),
    .stage_rel_ptr  (stage_rel_ptr),
    .rd_req         (rd_req),
    .rd_addr        (rd_addr),
    .rd_gnt         (rd_gnt),
    .rd_valid       (rd_valid),
    .rd_bank        (rd_bank),
    .rd_data        (rd_data),
    .discard_valid  (discard_valid),
    .discard_addr   (discard_addr),
    .drop_valid     (drop_valid),
    .drop_first     (drop_first),
    .drop_last      (end_last[8:0])
  );

  rxe_alloc #(
    .LANES (LANES)
  ) u_alloc (
    .clk              (core_clk),
    .rst_n            (core_rst_n_sync),
    .scan_en          (scan_en),
    .hdr_valid        (hdr_valid),
    .hdr_ready        (hdr_ready),
    .hdr_socket       (hdr_socket),
    .hdr_first        (hdr_first),
    .hdr_single       (hdr_single),
    .hdr_length       (hdr_length),
    .hdr_error        (hdr_error),
    .end_valid        (end_valid),
    .end_ready        (end_ready),
    .drop_valid       (drop_valid),
    .drop_first       (drop_first),
    .lane_free        (lane_free),
    .start_valid      (start_valid),
    .start_socket     (start_socket),
    .start_first      (start_first),
    .start_fsize      (start_fsize),
    .start_headroom   (start_headroom),
    .start_single     (start_single),
    .start_length     (start_length),
    .start_error      (start_error),
    .grant_frame      (grant_frame),
    .cont_req         (cont_req),
    .cont_socket      (cont_socket),
    .cont_done        (cont_done),
    .cont_ok          (cont_ok),
    .end_lane_valid   (end_lane_valid),
    .pkt_start_valid  (pkt_start_valid),
    .pkt_start_socket (pkt_start_socket),
    .dropped_count    (dropped_count),
    .fc_ce            (fc_ce),
    .fc_we            (fc_we),
    .fc_addr          (fc_addr),
    .fc_wdata         (fc_wdata),
    .fc_rdata         (fc_rdata),
    .fill_valid       (fill_valid),
    .fill_ready       (fill_ready),
    .fill_socket      (fill_socket),
    .fill_count       (fill_count),
    .fill_first       (fill_first),
    .fill_data        (fill_data),
    .fill_done_valid  (fill_done_valid),
    .fill_done_socket (fill_done_socket),
    .fill_done_count  (fill_done_count),
    .sock_count       (sock_count),
    .sock_enable      (sock_enable),
    .sock_fsize       (sock_fsize),
    .sock_headroom    (sock_headroom),
    .sock_clear       (sock_clear)
  );

  rxe_fill_cache u_fill_cache (
    .clk      (core_clk),
    .rst_n    (core_rst_n_sync),
    .scan_en  (scan_en),
    .fc_ce    (fc_ce),
    .fc_we    (fc_we),
    .fc_addr  (fc_addr),
    .fc_wdata (fc_wdata),
    .fc_rdata (fc_rdata)
  );

  rxe_refill u_refill (
    .clk               (core_clk),
    .rst_n             (core_rst_n_sync),
    .scan_en           (scan_en),
    .m_axi_rd_arid     (m_axi_rd_arid),
    .m_axi_rd_araddr   (m_axi_rd_araddr),
    .m_axi_rd_arlen    (m_axi_rd_arlen),
    .m_axi_rd_arsize   (m_axi_rd_arsize),
    .m_axi_rd_arburst  (m_axi_rd_arburst),
    .m_axi_rd_arvalid  (refill_arvalid),
    .m_axi_rd_arready  (m_axi_rd_arready),
    .m_axi_rd_rid      (m_axi_rd_rid),
    .m_axi_rd_rdata    (m_axi_rd_rdata),
    .m_axi_rd_rresp    (m_axi_rd_rresp),
    .m_axi_rd_rlast    (m_axi_rd_rlast),
    .m_axi_rd_rvalid   (m_axi_rd_rvalid),
    .m_axi_rd_rready   (refill_rready),
    .fill_valid        (fill_valid),
    .fill_ready        (fill_ready),
    .fill_socket       (fill_socket),
    .fill_count        (fill_count),
    .fill_first        (fill_first),
    .fill_data         (fill_data),
    .fill_done_valid   (fill_done_valid),
    .fill_done_socket  (fill_done_socket),
    .fill_done_count   (fill_done_count),
    .sock_count        (sock_count),
    .fill_producer     (fill_producer),
    .sock_enable       (sock_enable),
    .sock_watermark    (sock_watermark),
    .sock_clear        (sock_clear),
    .read_error_valid  (read_error_valid),
    .read_error_socket (read_error_socket),
    .refill_busy       (refill_busy),
    .rs_fill_req       (rs_fill_req),
    .rs_fill_socket    (rs_fill_socket),
    .rs_fill_gnt       (rs_fill_gnt),
    .rs_fill_rsp       (rs_fill_rsp),
    .rs_rdata          (rs_rdata)
  );

  rxe_doorbell u_doorbell (
    .clk           (core_clk),
    .rst_n         (core_rst_n_sync),
    .scan_en       (scan_en),
    .db_data       (db_data),
    .db_valid      (db_valid),
    .db_ready      (doorbell_ready),
    .sock_enable   (sock_enable),
    .sock_clear    (sock_clear),
    .fill_producer (fill_producer)
  );

  // lanes placing a packet on each write master
  always_comb begin
    placing_count = '0;
    for (int i = 0; i < LANES; i++) begin
      placing_count[0] = placing_count[0] + {2'd0, placing[i] & ~placing_master[i]};
      placing_count[1] = placing_count[1] + {2'd0, placing[i] & placing_master[i]};
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    rxe_lane #(
      .LANES (LANES),
      .LANE  (i)
    ) u_lane (
      .clk              (core_clk),
      .rst_n            (core_rst_n_sync),
      .scan_en          (scan_en),
      .stage_wr_ptr     (stage_wr_ptr),
      .stage_open       (stage_open),
      .stage_open_first (stage_open_first),
      .rd_req           (rd_req[i]),
      .rd_addr          (rd_addr[i]),
      .rd_gnt           (rd_gnt[i]),
      .rd_valid         (rd_valid[i]),
      .rd_bank          (rd_bank[i]),
      .rd_data          (rd_data),
      .discard_valid    (discard_valid[i]),
      .discard_addr     (discard_addr[i]),
      .lane_free        (lane_free[i]),
      .start_valid      (start_valid[i]),
      .start_socket     (start_socket),
      .start_first      (start_first),
      .start_fsize      (start_fsize),
      .start_headroom   (start_headroom),
      .start_single     (start_single),
      .start_length     (start_length),
      .start_error      (start_error),
      .grant_frame      (grant_frame),
      .cont_req         (cont_req[i]),
      .cont_socket      (cont_socket[i]),
      .cont_done        (cont_done[i]),
      .cont_ok          (cont_ok),
      .end_lane_valid   (end_lane_valid[i]),
      .end_last         (end_last),
      .end_length       (end_length),
      .end_truncated    (end_truncated),
      .end_error        (end_error),
      .aw_req           (aw_req[i]),
      .aw_master        (aw_master[i]),
      .aw_addr          (aw_addr[i]),
      .aw_len           (aw_len[i]),
      .aw_started       (aw_started[i]),
      .aw_gnt           ({aw_gnt[1][i], aw_gnt[0][i]}),
      .w_valid          (w_valid[i]),
      .w_master         (w_master[i]),
      .w_data           (w_data[i]),
      .w_strb           (w_strb[i]),
      .w_last           (w_last[i]),
      .w_ready          ({w_ready[1][i], w_ready[0][i]}),
      .w_queued         (w_queued),
      .b_count          ({b_count[1][i], b_count[0][i]}),
      .placing          (placing[i]),
      .placing_master   (placing_master[i]),
      .placing_count    (placing_count),
      .dq_valid         (dq_valid[i]),
      .dq_ready         (dq_ready[i]),
      .dq_data          (dq_data[i]),
      .dq_rewrite       (dq_rewrite[i]),
      .dq_credit        (dq_credit[i])
    );
  end

  logic [1:0][2:0]   master_awid;
  logic [1:0][63:0]  master_awaddr;
  logic [1:0][7:0]   master_awlen;
  logic [1:0][2:0]   master_awsize;
  logic [1:0][1:0]   master_awburst;
  logic [1:0]        master_awvalid;
  logic [1:0]        master_awready;
  logic [1:0][511:0] master_wdata;
  logic [1:0][63:0]  master_wstrb;
  logic [1:0]        master_wlast;
  logic [1:0]        master_wvalid;
  logic [1:0]        master_wready;
  logic [1:0][2:0]   master_bid;
  logic [1:0][1:0]   master_bresp;
  logic [1:0]        master_bvalid;
  logic [1:0]        master_bready;

  assign master_awready = {m_axi_wr1_awready, m_axi_wr0_awready};
  assign master_wready = {m_axi_wr1_wready, m_axi_wr0_wready};
  assign master_bid = {m_axi_wr1_bid, m_axi_wr0_bid};
  assign master_bresp = {m_axi_wr1_bresp, m_axi_wr0_bresp};
  assign master_bvalid = {m_axi_wr1_bvalid, m_axi_wr0_bvalid};

  assign m_axi_wr0_awid = master_awid[0];
  assign m_axi_wr0_awaddr = master_awaddr[0];
  assign m_axi_wr0_awlen = master_awlen[0];
  assign m_axi_wr0_awsize = master_awsize[0];
  assign m_axi_wr0_awburst = master_awburst[0];
  assign m_axi_wr0_awvalid = master_awvalid[0] & core_rst_n_sync;
  assign m_axi_wr0_wdata = master_wdata[0];
  assign m_axi_wr0_wstrb = master_wstrb[0];
  assign m_axi_wr0_wlast = master_wlast[0];
  assign m_axi_wr0_wvalid = master_wvalid[0] & core_rst_n_sync;
  assign m_axi_wr0_bready = master_bready[0] & core_rst_n_sync;

  assign m_axi_wr1_awid = master_awid[1];
  assign m_axi_wr1_awaddr = master_awaddr[1];
  assign m_axi_wr1_awlen = master_awlen[1];
  assign m_axi_wr1_awsize = master_awsize[1];
  assign m_axi_wr1_awburst = master_awburst[1];
  assign m_axi_wr1_awvalid = master_awvalid[1] & core_rst_n_sync;
  assign m_axi_wr1_wdata = master_wdata[1];
  assign m_axi_wr1_wstrb = master_wstrb[1];
  assign m_axi_wr1_wlast = master_wlast[1];
  assign m_axi_wr1_wvalid = master_wvalid[1] & core_rst_n_sync;
  assign m_axi_wr1_bready = master_bready[1] & core_rst_n_sync;

  for (genvar j = 0; j < 2; j++) begin : g_wr
    rxe_wr_master #(
      .LANES  (LANES),
      .MASTER (j)
    ) u_wr_master (
      .clk             (core_clk),
      .rst_n           (core_rst_n_sync),
      .scan_en         (scan_en),
      .awid            (master_awid[j]),
      .awaddr          (master_awaddr[j]),
      .awlen           (master_awlen[j]),
      .awsize          (master_awsize[j]),
      .awburst         (master_awburst[j]),
      .awvalid         (master_awvalid[j]),
      .awready         (master_awready[j]),
      .wdata           (master_wdata[j]),
      .wstrb           (master_wstrb[j]),
      .wlast           (master_wlast[j]),
      .wvalid          (master_wvalid[j]),
      .wready          (master_wready[j]),
      .bid             (master_bid[j]),
      .bresp           (master_bresp[j]),
      .bvalid          (master_bvalid[j]),
      .bready          (master_bready[j]),
      .aw_req          (aw_req),
      .aw_master       (aw_master),
      .aw_addr         (aw_addr),
      .aw_len          (aw_len),
      .aw_started      (aw_started),
      .aw_gnt          (aw_gnt[j]),
      .w_valid         (w_valid),
      .w_master        (w_master),
      .w_data          (w_data),
      .w_strb          (w_strb),
      .w_last          (w_last),
      .w_ready         (w_ready[j]),
      .w_queued        (w_queued[j]),
      .b_count         (b_count[j]),
      .b_error_valid   (b_error_valid[j]),
      .b_error_count   (b_error_count[j]),
      .b_error_pop     (b_error_pop[j]),
      .b_error_lost    (b_error_lost[j]),
      .cmp_aw_req      (cmp_aw_req),
      .cmp_aw_master   (cmp_aw_master),
      .cmp_aw_addr     (cmp_aw_addr),
      .cmp_aw_gnt      (cmp_aw_gnt[j]),
      .cmp_w_valid     (cmp_w_valid[j]),
      .cmp_w_data      (cmp_w_data[j]),
      .cmp_w_strb      (cmp_w_strb[j]),
      .cmp_w_ready     (cmp_w_ready[j]),
      .cmp_b_valid     (cmp_b_valid[j]),
      .cmp_b_error     (cmp_b_error[j])
    );
  end

  rxe_compl #(
    .LANES (LANES)
  ) u_compl (
    .clk              (core_clk),
    .rst_n            (core_rst_n_sync),
    .scan_en          (scan_en),
    .dq_valid         (dq_valid),
    .dq_ready         (dq_ready),
    .dq_data          (dq_data),
    .dq_rewrite       (dq_rewrite),
    .dq_credit        (dq_credit),
    .b_count          (b_count),
    .b_error_valid    (b_error_valid),
    .b_error_count    (b_error_count),
    .b_error_pop      (b_error_pop),
    .b_error_lost     (b_error_lost),
    .w_queued         (w_queued),
    .cmp_aw_req       (cmp_aw_req),
    .cmp_aw_master    (cmp_aw_master),
    .cmp_aw_addr      (cmp_aw_addr),
    .cmp_aw_gnt       (cmp_aw_gnt),
    .cmp_w_valid      (cmp_w_valid),
    .cmp_w_data       (cmp_w_data),
    .cmp_w_strb       (cmp_w_strb),
    .cmp_w_ready      (cmp_w_ready),
    .cmp_b_valid      (cmp_b_valid),
    .cmp_b_error      (cmp_b_error),
    .rs_cmp_req       (rs_cmp_req),
    .rs_cmp_socket    (rs_cmp_socket),
    .rs_cmp_gnt       (rs_cmp_gnt),
    .rs_cmp_rsp       (rs_cmp_rsp),
    .rs_rdata         (rs_rdata),
    .pkt_start_valid  (pkt_start_valid),
    .pkt_start_socket (pkt_start_socket),
    .sock_clear       (sock_clear),
    .truncated_count  (truncated_count),
    .compl_busy       (compl_busy),
    .bresp_lost       (bresp_lost)
  );

  rxe_ring_state u_ring_state (
    .clk               (core_clk),
    .rst_n             (core_rst_n_sync),
    .scan_en           (scan_en),
    .rs_fill_req       (rs_fill_req),
    .rs_fill_socket    (rs_fill_socket),
    .rs_fill_gnt       (rs_fill_gnt),
    .rs_fill_rsp       (rs_fill_rsp),
    .rs_cmp_req        (rs_cmp_req),
    .rs_cmp_socket     (rs_cmp_socket),
    .rs_cmp_gnt        (rs_cmp_gnt),
    .rs_cmp_rsp        (rs_cmp_rsp),
    .rs_rdata          (rs_rdata),
    .sock_enable       (sock_enable),
    .sock_fsize        (sock_fsize),
    .sock_headroom     (sock_headroom),
    .sock_watermark    (sock_watermark),
    .sock_clear        (sock_clear),
    .compl_busy        (compl_busy),
    .refill_busy       (refill_busy),
    .read_error_valid  (read_error_valid),
    .read_error_socket (read_error_socket),
    .dropped_count     (dropped_count),
    .truncated_count   (truncated_count),
    .keep_error_count  (keep_error_count),
    .bresp_lost        (bresp_lost),
    .reg_valid         (reg_valid),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_strb          (reg_strb),
    .reg_done          (reg_done),
    .reg_rdata         (reg_rdata),
    .reg_error         (reg_error)
  );

  rxe_apb #(
    .LANES (LANES)
  ) u_apb (
    .clk         (core_clk),
    .rst_n       (core_rst_n_sync),
    .pclk        (pclk),
    .presetn     (presetn),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .reg_valid   (reg_valid),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_strb    (reg_strb),
    .reg_done    (reg_done),
    .reg_rdata   (reg_rdata),
    .reg_error   (reg_error)
  );

  logic unused;

  assign unused = ^scan_in;

endmodule
