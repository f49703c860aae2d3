`timescale 1ns / 1ps

module rxe_tb;

  import rxe_model_pkg::*;
  import rxe_agents_pkg::*;

  localparam real PCLK_PERIOD = 10.0;
  localparam real RESET_LENGTH = 40.0;
  localparam int APB_TIMEOUT = 200;
  localparam int QUIET_EDGES = 64;
  localparam int LATENCY_LIMIT = 7;

  logic core_clk;
  logic pclk;
  logic core_rst_n;
  logic presetn;

  logic [511:0] s_axis_tdata;
  logic [63:0] s_axis_tkeep;
  logic s_axis_tlast;
  logic [5:0] s_axis_tuser;
  logic s_axis_tvalid;
  wire s_axis_tready;

  wire [2:0] awid[2];
  wire [63:0] awaddr[2];
  wire [7:0] awlen[2];
  wire [2:0] awsize[2];
  wire [1:0] awburst[2];
  wire awvalid[2];
  logic awready[2];
  wire [511:0] wdata[2];
  wire [63:0] wstrb[2];
  wire wlast[2];
  wire wvalid[2];
  logic wready[2];
  logic [2:0] bid[2];
  logic [1:0] bresp[2];
  logic bvalid[2];
  wire bready[2];

  wire [2:0] arid;
  wire [63:0] araddr;
  wire [7:0] arlen;
  wire [2:0] arsize;
  wire [1:0] arburst;
  wire arvalid;
  logic arready;
  logic [511:0] rdata;
  logic [1:0] rresp;
  logic rvalid;
  wire rready;

  logic [15:0] db_data;
  logic db_valid;
  wire db_ready;

  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0] apb_pstrb;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  logic scan_en;
  logic scan_mode;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  rxe dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axi_wr0_awid(awid[0]),
    .m_axi_wr0_awaddr(awaddr[0]),
    .m_axi_wr0_awlen(awlen[0]),
    .m_axi_wr0_awsize(awsize[0]),
    .m_axi_wr0_awburst(awburst[0]),
    .m_axi_wr0_awvalid(awvalid[0]),
    .m_axi_wr0_awready(awready[0]),
    .m_axi_wr0_wdata(wdata[0]),
    .m_axi_wr0_wstrb(wstrb[0]),
    .m_axi_wr0_wlast(wlast[0]),
    .m_axi_wr0_wvalid(wvalid[0]),
    .m_axi_wr0_wready(wready[0]),
    .m_axi_wr0_bid(bid[0]),
    .m_axi_wr0_bresp(bresp[0]),
    .m_axi_wr0_bvalid(bvalid[0]),
    .m_axi_wr0_bready(bready[0]),
    .m_axi_wr1_awid(awid[1]),
    .m_axi_wr1_awaddr(awaddr[1]),
    .m_axi_wr1_awlen(awlen[1]),
    .m_axi_wr1_awsize(awsize[1]),
    .m_axi_wr1_awburst(awburst[1]),
    .m_axi_wr1_awvalid(awvalid[1]),
    .m_axi_wr1_awready(awready[1]),
    .m_axi_wr1_wdata(wdata[1]),
    .m_axi_wr1_wstrb(wstrb[1]),
    .m_axi_wr1_wlast(wlast[1]),
    .m_axi_wr1_wvalid(wvalid[1]),
    .m_axi_wr1_wready(wready[1]),
    .m_axi_wr1_bid(bid[1]),
    .m_axi_wr1_bresp(bresp[1]),
    .m_axi_wr1_bvalid(bvalid[1]),
    .m_axi_wr1_bready(bready[1]),
    .m_axi_rd_arid(arid),
    .m_axi_rd_araddr(araddr),
    .m_axi_rd_arlen(arlen),
    .m_axi_rd_arsize(arsize),
    .m_axi_rd_arburst(arburst),
    .m_axi_rd_arvalid(arvalid),
    .m_axi_rd_arready(arready),
    .m_axi_rd_rid(3'd0),
    .m_axi_rd_rdata(rdata),
    .m_axi_rd_rresp(rresp),
    .m_axi_rd_rlast(1'b1),
    .m_axi_rd_rvalid(rvalid),
    .m_axi_rd_rready(rready),
    .db_data(db_data),
    .db_valid(db_valid),
    .db_ready(db_ready),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  rxe_model model;
  rxe_stream_driver stream;
  rxe_doorbell_driver doorbell;
  rxe_write_slave writes[2];
  rxe_read_slave reads;

  string test_name;
  int seed;
  real core_period;
  real pclk_phase;
  longint cycle;
  longint pclk_cycle;

  int core_reset_edges;
  int core_release_edges;
  bit core_reset_seen;
  int apb_reset_edges;
  int apb_release_edges;
  bit apb_reset_seen;
  int apb_resets;

  bit apb_active;
  event apb_started;
  realtime apb_setup_time;

  int quiet_edges;
  bit latency_enabled;
  bit latency_armed;
  longint latency_start;
  rxe_packet latency_packet;
  int latency_checked;
  int latency_worst;

  // frames of each master's AW transfers in order, for the W beats that follow them
  rxe_frame write_order[2][$];
  longint early_last[2][$];
  longint frame_last_w[bit [63:0]];

  longint doorbell_cycle[SOCKETS];
  longint commit_cycle[SOCKETS];
  int read_requests;
  bit [63:0] last_read_address;
  bit beat_open;
  longint beat_cycle;
  int beat_socket;
  int refill_cycles[SOCKETS];

  bit grant_watch;
  longint grant_cycles[$];
  int grant_ids[$];
  bit [63:0] grant_addrs[$];
  int grant_beats[$];

  bit traffic_on;
  int traffic_sockets[$];
  int traffic_max_length;
  int traffic_keep_permille;

  // clocks and resets

  task automatic core_clock();
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  endtask

  task automatic apb_clock();
    #(pclk_phase);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2.0);
    end
  endtask

  // host side

  task automatic drive_host_idle();
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    db_valid = 1'b0;
    arready = 1'b0;
    rvalid = 1'b0;
    for (int m = 0; m < 2; m++) begin
      awready[m] = 1'b0;
      wready[m] = 1'b0;
      bvalid[m] = 1'b0;
    end
  endtask

  always @(negedge core_rst_n) begin
    if (model != null) begin
      stream.reset();
      doorbell.reset();
      writes[0].reset();
      writes[1].reset();
      reads.reset();
      model.core_reset();
    end
    latency_armed = 1'b0;
    for (int m = 0; m < 2; m++) begin
      write_order[m].delete();
      early_last[m].delete();
    end
    drive_host_idle();
  end

  always @(negedge presetn) begin
    apb_resets++;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  end

  always @(negedge core_clk) begin
    if (core_rst_n === 1'b1 && model != null) begin
      s_axis_tvalid = stream.tvalid;
      s_axis_tdata = stream.tdata;
      s_axis_tkeep = stream.tkeep;
      s_axis_tlast = stream.tlast;
      s_axis_tuser = stream.tuser;
      db_valid = doorbell.valid;
      db_data = doorbell.data;
      for (int m = 0; m < 2; m++) begin
        awready[m] = writes[m].awready;
        wready[m] = writes[m].wready;
        bvalid[m] = writes[m].bvalid;
        bid[m] = writes[m].bid;
        bresp[m] = writes[m].bresp;
      end
      arready = reads.arready;
      rvalid = reads.rvalid;
      rdata = reads.rdata;
      rresp = reads.rresp;
    end
  end

  // core domain monitor

  function automatic void reset_checks();
    string high;
    if (core_rst_n !== 1'b1) begin
      core_reset_edges++;
      core_release_edges = 0;
      if (core_reset_edges >= 3) begin
        core_reset_seen = 1'b1;
        high = ports_not_low();
        if (high != "")
          model.fail($sformatf("in core reset:%s", high));
      end
    end else begin
      core_reset_edges = 0;
      core_release_edges++;
      if (core_reset_seen && core_release_edges == 9 &&
          (s_axis_tready !== 1'b1 || db_ready !== 1'b1 || rready !== 1'b1 || bready[0] !== 1'b1 || bready[1] !== 1'b1))
        model.fail($sformatf("8 cycles after core reset: tready %b db_ready %b rready %b bready %b %b", s_axis_tready,
                             db_ready, rready, bready[0], bready[1]));
      if (core_reset_seen && core_release_edges > 9 &&
          (db_ready !== 1'b1 || bready[0] !== 1'b1 || bready[1] !== 1'b1))
        model.fail($sformatf("out of reset: db_ready %b bready %b %b", db_ready, bready[0], bready[1]));
    end
  endfunction

  // the first write address of a packet is timed only when nothing contends: no beat accepted, no AW or W
  // valid and no write outstanding on either master for QUIET_EDGES cycles, and AWREADY high throughout
  function automatic void latency_monitor(bit ready0, bit ready1);
    bit active = stream.started != null;
    bit data_aw = 1'b0;
    bit completion_aw = 1'b0;

    for (int m = 0; m < 2; m++) begin
      if (awvalid[m] === 1'b1 && awid[m] == 3'd7)
        completion_aw = 1'b1;
      else if (awvalid[m] === 1'b1)
        data_aw = 1'b1;
      if (awvalid[m] === 1'b1 || wvalid[m] === 1'b1 || writes[m].open_bursts() != 0 || writes[m].bvalid)
        active = 1'b1;
    end

    if (latency_armed) begin
      if (!ready0 || !ready1 || completion_aw)
        latency_armed = 1'b0;
      else if (data_aw) begin
        int latency = int'(cycle - latency_start);
        int m = awvalid[0] === 1'b1 ? 0 : 1;
        rxe_frame frame = model.find_frame(awaddr[m]);
        latency_checked++;
        if (latency > latency_worst)
          latency_worst = latency;
        if (latency > LATENCY_LIMIT)
          model.fail($sformatf("first write address of %s after %0d cycles", model.describe(latency_packet), latency));
        if (frame == null || frame.rings.socket != latency_packet.socket)
          model.fail($sformatf("first write address %h after %s is not in a frame of its socket", awaddr[m],
                               model.describe(latency_packet)));
        latency_armed = 1'b0;
      end else if (cycle - latency_start >= longint'(LATENCY_LIMIT)) begin
        model.fail($sformatf("no write address within %0d cycles of the first beat of %s", LATENCY_LIMIT,
                             model.describe(latency_packet)));
        latency_armed = 1'b0;
      end
    end

    if (stream.started != null && latency_enabled && quiet_edges >= QUIET_EDGES && stream.started.must_place &&
        ready0 && ready1) begin
      latency_armed = 1'b1;
      latency_start = cycle;
      latency_packet = stream.started;
    end
    quiet_edges = active ? 0 : quiet_edges + 1;
  endfunction

  // handshakes seen at the ports, and the cycles for which each refill beat holds rready low
  function automatic void port_records();
    if (db_valid === 1'b1 && db_ready === 1'b1)
      doorbell_cycle[db_data[15:10]] = cycle;
    if (arvalid === 1'b1 && arready) begin
      read_requests++;
      last_read_address = araddr;
    end
    if (beat_open && rready === 1'b1) begin
      if (beat_socket >= 0)
        refill_cycles[beat_socket] = int'(cycle - beat_cycle);
      beat_open = 1'b0;
    end
    if (rvalid && rready === 1'b1) begin
      beat_open = 1'b1;
      beat_cycle = cycle;
      beat_socket = reads.reads[0].rings != null ? reads.reads[0].rings.socket : -1;
    end
    write_records();
  endfunction

  // the cycle of each frame's last W beat, matched to its AW transfer by the master's order
  function automatic void write_records();
    for (int m = 0; m < 2; m++) begin
      if (awvalid[m] === 1'b1 && awready[m] === 1'b1) begin
        rxe_frame frame = awid[m] == 3'd7 ? null : model.find_frame(awaddr[m]);
        if (early_last[m].size() != 0) begin
          longint done = early_last[m].pop_front();
          if (frame != null)
            frame_last_w[frame.base] = done;
        end else
          write_order[m].push_back(frame);
      end
      if (wvalid[m] === 1'b1 && wready[m] === 1'b1 && wlast[m] === 1'b1) begin
        if (write_order[m].size() == 0)
          early_last[m].push_back(cycle);
        else begin
          rxe_frame frame = write_order[m].pop_front();
          if (frame != null)
            frame_last_w[frame.base] = cycle;
        end
      end
    end
  endfunction

  always @(posedge core_clk) begin
    cycle++;
    if (model != null) begin
      model.cycle = cycle;
      reset_checks();
      if (core_rst_n === 1'b1) begin
        bit ready0;
        bit ready1;
        ready0 = writes[0].awready;
        ready1 = writes[1].awready;
        port_records();
        if (grant_watch && awvalid[0] === 1'b1 && ready0) begin
          grant_cycles.push_back(cycle);
          grant_ids.push_back(int'(awid[0]));
          grant_addrs.push_back(awaddr[0]);
          grant_beats.push_back(int'(awlen[0]) + 1);
        end
        stream.clock(cycle, s_axis_tready);
        doorbell.clock(cycle, db_ready);
        for (int m = 0; m < 2; m++)
          writes[m].clock(cycle, core_reset_seen, awvalid[m], awid[m], awaddr[m], awlen[m], awsize[m], awburst[m], wvalid[m],
                          wdata[m], wstrb[m], wlast[m], bready[m]);
        reads.clock(cycle, core_reset_seen, arvalid, arid, araddr, arlen, arsize, arburst, rready);
        latency_monitor(ready0, ready1);
        model.software_step();
      end
    end
  end

  // apb domain monitor

  always @(posedge pclk) begin
    pclk_cycle++;
    if (presetn !== 1'b1) begin
      apb_reset_edges++;
      apb_release_edges = 0;
      if (apb_reset_edges >= 3) begin
        apb_reset_seen = 1'b1;
        if (apb_pready !== 1'b0 && model != null)
          model.fail($sformatf("apb_pready %b during APB reset", apb_pready));
      end
    end else begin
      apb_reset_edges = 0;
      apb_release_edges++;
      if (apb_reset_seen && apb_release_edges <= 2 && apb_pready !== 1'b0 && model != null)
        model.fail($sformatf("apb_pready %b on pclk edge %0d after APB reset", apb_pready, apb_release_edges));
    end
  end

  always @(posedge pclk)
    if (apb_psel && apb_penable && apb_pwrite && apb_pready === 1'b1 && apb_pslverr === 1'b0 &&
        apb_paddr[11:2] == REG_COMMAND[11:2] && apb_pwdata[8])
      commit_cycle[apb_pwdata[5:0]] = cycle;

  always @(negedge pclk)
    if (!apb_active) begin
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end

  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] value, input bit [3:0] strobes,
                            input bit now, output bit [31:0] data, output bit error, output bit completed);
    int resets;
    int waited = 0;
    data = '0;
    error = 1'b0;
    completed = 1'b0;
    while (apb_active)
      @(posedge pclk);
    apb_active = 1'b1;
    if (!now)
      @(negedge pclk);
    resets = apb_resets;
    if (presetn === 1'b1) begin
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = value;
      apb_pstrb = write ? strobes : 4'h0;
      -> apb_started;
      @(posedge pclk);
      apb_setup_time = $realtime;
      @(negedge pclk);
      if (resets == apb_resets)
        apb_penable = 1'b1;
      while (resets == apb_resets) begin
        @(posedge pclk);
        if (resets != apb_resets)
          break;
        if (apb_pready === 1'b1) begin
          data = apb_prdata;
          error = apb_pslverr === 1'b1;
          completed = 1'b1;
          if (apb_pslverr === 1'bx || (!write && !error && $isunknown(apb_prdata)))
            model.fail($sformatf("APB access to %h ended with pslverr %b prdata %h", address, apb_pslverr, apb_prdata));
          break;
        end
        waited++;
        if (waited > APB_TIMEOUT) begin
          model.fail($sformatf("APB %s of %h not answered in %0d pclk cycles", write ? "write" : "read", address,
                               APB_TIMEOUT));
          break;
        end
      end
    end
    apb_active = 1'b0;
  endtask

  task automatic reg_write(bit [11:0] address, bit [31:0] value, bit [3:0] strobes, bit expect_error);
    bit [31:0] unused;
    bit error;
    bit completed;
    apb_access(1'b1, address, value, strobes, 1'b0, unused, error, completed);
    if (completed && error != expect_error)
      model.fail($sformatf("APB write of %h to %h ended with pslverr %0d, expected %0d", value, address, error,
                           expect_error));
  endtask

  task automatic reg_set(bit [11:0] address, bit [31:0] value);
    reg_write(address, value, 4'hF, 1'b0);
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] value, input bit expect_error);
    bit error;
    bit completed;
    apb_access(1'b0, address, 32'h0, 4'h0, 1'b0, value, error, completed);
    if (completed && error != expect_error)
      model.fail($sformatf("APB read of %h ended with pslverr %0d, expected %0d", address, error, expect_error));
  endtask

  task automatic reg_expect(bit [11:0] address, bit [31:0] expected, string name);
    bit [31:0] value;
    reg_read(address, value, 1'b0);
    if (value != expected)
      model.fail($sformatf("%s reads %h, expected %h", name, value, expected));
  endtask

  // socket configuration

  task automatic write_window(bit [255:0] value);
    for (int w = 0; w < 8; w++)
      if (value[32 * w +: 32] != model.window[32 * w +: 32]) begin
        reg_set(REG_WINDOW + 12'(4 * w), value[32 * w +: 32]);
        model.window[32 * w +: 32] = value[32 * w +: 32];
      end
  endtask

  task automatic command(int socket, bit commit, output bit error);
    bit [31:0] unused;
    bit completed;
    apb_access(1'b1, REG_COMMAND, {23'h0, commit, 2'b00, 6'(socket)}, 4'hF, 1'b0, unused, error, completed);
    if (!completed)
      error = 1'b1;
  endtask

  // software commits a socket only once every doorbell it rang for the socket has been accepted
  task automatic configure(int socket, rxe_config cfg);
    rxe_rings rings = model.prepare_rings(socket, cfg);
    bit error;
    while (model.sockets[socket].doorbell_queued || doorbell.pending(socket))
      @(posedge core_clk);
    write_window(cfg.pack());
    command(socket, 1'b1, error);
    if (error)
      model.fail($sformatf("commit of socket %0d refused", socket));
    else
      model.activate_rings(socket, rings);
  endtask

  task automatic load_window(int socket, output bit [255:0] value);
    bit error;
    command(socket, 1'b0, error);
    if (error)
      model.fail($sformatf("load of socket %0d refused", socket));
    for (int w = 0; w < 8; w++) begin
      bit [31:0] word;
      reg_read(REG_WINDOW + 12'(4 * w), word, 1'b0);
      value[32 * w +: 32] = word;
    end
    model.window = value;
  endtask

  function automatic bit [255:0] config_mask();
    bit [255:0] mask = '1;
    mask[5:0] = '0;
    mask[69:64] = '0;
    return mask;
  endfunction

  task automatic set_enables(bit [63:0] value);
    bit [63:0] previous = model.enable_bits;
    for (int s = 0; s < SOCKETS; s++)
      if (value[s] && !previous[s])
        model.software_enabled(s, 1'b1, cycle);
    if (value[31:0] != previous[31:0])
      reg_set(REG_ENABLE_LO, value[31:0]);
    if (value[63:32] != previous[63:32])
      reg_set(REG_ENABLE_HI, value[63:32]);
    for (int s = 0; s < SOCKETS; s++)
      if (!value[s] && previous[s])
        model.software_enabled(s, 1'b0, cycle);
    for (int s = 0; s < SOCKETS; s++)
      if (value[s] && !previous[s]) begin
        model.enable_completed(s, cycle);
        model.give_frames(s);
      end
  endtask

  task automatic enable_socket(int socket);
    set_enables(model.enable_bits | (64'h1 << socket));
  endtask

  task automatic disable_socket(int socket);
    set_enables(model.enable_bits & ~(64'h1 << socket));
  endtask

  // BUSY must read 1 for a socket that had a transfer outstanding over the whole access
  task automatic read_busy(output bit [63:0] busy);
    for (int half = 0; half < 2; half++) begin
      int open[32];
      int delivered[32];
      bit [31:0] value;
      for (int i = 0; i < 32; i++) begin
        open[i] = model.socket_open[32 * half + i] - model.socket_delivered[32 * half + i];
        delivered[i] = model.socket_delivered[32 * half + i];
      end
      reg_read(half == 0 ? REG_BUSY_LO : REG_BUSY_HI, value, 1'b0);
      for (int i = 0; i < 32; i++)
        if (!value[i] && model.socket_delivered[32 * half + i] - delivered[i] < open[i])
          model.fail($sformatf("BUSY bit of socket %0d is 0 while a transfer is outstanding", 32 * half + i));
        else if (value[i] && !model.ever_enabled[32 * half + i])
          model.fail($sformatf("BUSY bit of socket %0d is 1 although the socket was never enabled", 32 * half + i));
      busy[32 * half +: 32] = value;
    end
  endtask

  task automatic wait_not_busy(bit [63:0] sockets, int polls);
    bit [63:0] busy;
    repeat (polls) begin
      read_busy(busy);
      if ((busy & sockets) == 0)
        return;
    end
    model.fail($sformatf("sockets %h still busy after %0d polls", busy & sockets, polls));
  endtask

  task automatic drain_socket(int socket, int timeout);
    longint start = cycle;
    while (!model.socket_idle(socket)) begin
      @(posedge core_clk);
      if (cycle - start > longint'(timeout)) begin
        model.fail($sformatf("socket %0d not drained in %0d cycles", socket, timeout));
        return;
      end
    end
  endtask

  task automatic retire_socket(int socket);
    disable_socket(socket);
    wait_not_busy(64'h1 << socket, 200);
    drain_socket(socket, 20000);
  endtask

  // traffic generation

  task automatic send(rxe_packet packet);
    stream.queue.push_back(packet);
  endtask

  function automatic rxe_packet make(int socket, int length);
    return model.new_packet(socket, length, KEEP_CLEAN);
  endfunction

  function automatic int random_length(int longest);
    int pick = model.rng.below(100);
    if (pick < 40)
      return model.rng.range(1, 128 < longest ? 128 : longest);
    if (pick < 75)
      return model.rng.range(1, 1600 < longest ? 1600 : longest);
    return model.rng.range(1, longest);
  endfunction

  function automatic keep_mode_t random_keep(int permille);
    if (!model.rng.chance(permille))
      return KEEP_CLEAN;
    return keep_mode_t'(model.rng.range(1, 3));
  endfunction

  task automatic traffic_source();
    forever begin
      @(posedge core_clk);
      if (traffic_on && core_rst_n === 1'b1 && stream.queue.size() < 4 && traffic_sockets.size() != 0) begin
        int socket = traffic_sockets[model.rng.below(traffic_sockets.size())];
        send(model.new_packet(socket, random_length(traffic_max_length), random_keep(traffic_keep_permille)));
      end
    end
  endtask

  task automatic wait_stream(int timeout);
    longint start = cycle;
    while (!stream.idle()) begin
      @(posedge core_clk);
      if (cycle - (stream.last_accept_cycle > start ? stream.last_accept_cycle : start) > longint'(timeout)) begin
        model.fail($sformatf("no beat accepted for %0d cycles (%0d packets left)", timeout, stream.queue.size()));
        return;
      end
    end
  endtask

  function automatic bit host_idle();
    return stream.idle() && !doorbell.valid && model.doorbell_queue.size() == 0 && writes[0].idle() &&
           writes[1].idle() && reads.idle() && model.take_queue.size() == 0 && awvalid[0] !== 1'b1 &&
           awvalid[1] !== 1'b1 && wvalid[0] !== 1'b1 && wvalid[1] !== 1'b1 && arvalid !== 1'b1;
  endfunction

  task automatic wait_quiet(int timeout);
    longint start = cycle;
    int calm = 0;
    while (calm < 300) begin
      @(posedge core_clk);
      calm = host_idle() ? calm + 1 : 0;
      if (cycle - start > longint'(timeout)) begin
        model.fail($sformatf("no quiet state within %0d cycles", timeout));
        return;
      end
    end
  endtask

  task automatic check_counters(string where);
    bit [31:0] value;
    reg_read(REG_DROPPED, value, 1'b0);
    if (value != 32'(model.dropped))
      model.fail($sformatf("%s: DROPPED %0d, expected %0d", where, value, model.dropped));
    reg_read(REG_TRUNCATED, value, 1'b0);
    if (value != 32'(model.truncated))
      model.fail($sformatf("%s: TRUNCATED %0d, expected %0d", where, value, model.truncated));
    reg_read(REG_KEEP_ERRORS, value, 1'b0);
    if (value < 32'(model.keep_min) || value > 32'(model.keep_max))
      model.fail($sformatf("%s: KEEP_ERRORS %0d, expected %0d to %0d", where, value, model.keep_min, model.keep_max));
  endtask

  task automatic checkpoint(string where);
    wait_stream(20000);
    wait_quiet(50000);
    model.resolve_waiting();
    model.check_rotation();
    check_counters(where);
  endtask

  // both resets start high and fall 0.1 ns later, so that the falling edge clears the synchronizers from any
  // start state
  task automatic startup();
    bit [31:0] id;
    #0.1;
    core_rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_LENGTH);
    presetn = 1'b1;
    core_rst_n = 1'b1;
    wait_core_ready(20);
    reg_read(REG_ID, id, 1'b0);
    if (id[31:8] != ID_TAG || id[7:0] < 2 || id[7:0] > 5)
      model.fail($sformatf("ID reads %h", id));
    else
      model.lanes = int'(id[7:0]);
  endtask

  task automatic wait_core_ready(int polls);
    bit [31:0] status;
    repeat (polls) begin
      reg_read(REG_STATUS, status, 1'b0);
      if (status[0])
        return;
    end
    model.fail($sformatf("STATUS.core_ready not set after %0d reads", polls));
  endtask

  function automatic void set_slaves(int ready_permille, int b_min, int b_max, int read_min, int read_max);
    for (int m = 0; m < 2; m++) begin
      writes[m].aw_ready_permille = ready_permille;
      writes[m].w_ready_permille = ready_permille;
      writes[m].b_latency_min = b_min;
      writes[m].b_latency_max = b_max;
    end
    reads.ar_ready_permille = ready_permille;
    reads.latency_min = read_min;
    reads.latency_max = read_max;
  endfunction

  function automatic real rate(rxe_packet packets[$], int first, int last, bit per_beat);
    longint span = packets[last].arrival_cycle - packets[first].arrival_cycle;
    longint units = 0;
    for (int i = first; i < last; i++)
      if (per_beat)
        units += longint'(packets[i].beats);
      else
        units++;
    return real'(span) / real'(units);
  endfunction

  task automatic finish_test(bit [31:0] error_status);
    bit [31:0] value;
    checkpoint("end");
    reg_read(REG_ERROR_STATUS, value, 1'b0);
    if (value != error_status)
      model.fail($sformatf("ERROR_STATUS reads %h, expected %h", value, error_status));
    reg_expect(REG_READ_ERROR_LO, model.read_error_bits[31:0], "READ_ERROR_LO");
    reg_expect(REG_READ_ERROR_HI, model.read_error_bits[63:32], "READ_ERROR_HI");
    reg_expect(REG_ENABLE_LO, model.enable_bits[31:0], "ENABLE_LO");
    reg_expect(REG_ENABLE_HI, model.enable_bits[63:32], "ENABLE_HI");
    set_enables(64'h0);
    wait_not_busy('1, 100);
    for (int s = 0; s < SOCKETS; s++)
      if (model.sockets[s].entries.size() != 0)
        model.fail($sformatf("socket %0d has %0d completion entries written beyond a gap", s,
                             model.sockets[s].entries.size()));
    model.check_post_order();
    conclude();
  endtask

  task automatic conclude();
    $display("FIGURE cycles %0d", cycle);
    $display("packets posted %0d, frames %0d, dropped since reset %0d, latency checks %0d", model.packets_posted,
             model.frames_posted, model.dropped, latency_checked);
    $display("lane rotation judged on %0d packets, least start spacing margin %0d cycles", model.rotation_checked,
             model.spacing_margin);
    if (model.rotation_checked == 0)
      model.fail("no packet was judged for its lane");
    if (model.errors == 0)
      $display("BENCH PASS");
    else begin
      $display("first error: %s", model.first_error);
      $display("BENCH FAIL with %0d errors", model.errors);
      $error("bench failed");
    end
    $finish;
  endtask

  // sustained workload

  task automatic test_workload();
    rxe_packet short_packets[$];
    rxe_packet long_packets[$];
    rxe_packet mixed_packets[$];
    real per_packet;
    real per_beat_long;
    real per_beat_mixed;
    real per_beat_lane;
    real per_beat;
    real share;

    set_slaves(1000, 60, 160, 150, 250);
    for (int s = 0; s < SOCKETS; s++)
      configure(s, model.random_config(s % 4 == 3 ? 1 : 2, 2, 8, 8, 16));
    set_enables('1);
    wait_cycles(1500);
    for (int s = 0; s < SOCKETS; s++)
      model.sockets[s].strict = 1'b1;

    // cycles per packet: first-beat acceptance times of 64-byte packets, skipping the first 500
    for (int i = 0; i < 3000; i++)
      short_packets.push_back(make(i % SOCKETS, 64));
    // cycles per beat: acceptance times over the beats of 1,500-byte packets, then 1,500/64 pairs
    for (int i = 0; i < 400; i++)
      long_packets.push_back(make(model.rng.below(SOCKETS), 1500));
    for (int i = 0; i < 700; i++)
      mixed_packets.push_back(make(model.rng.below(SOCKETS), i % 2 == 0 ? 1500 : 64));
    foreach (short_packets[i])
      send(short_packets[i]);
    foreach (long_packets[i])
      send(long_packets[i]);
    foreach (mixed_packets[i])
      send(mixed_packets[i]);
    wait_stream(20000);

    per_packet = rate(short_packets, 500, short_packets.size() - 1, 1'b0);
    per_beat_long = rate(long_packets, 40, long_packets.size() - 1, 1'b1);
    per_beat_mixed = rate(mixed_packets, 80, mixed_packets.size() - 1, 1'b1);
    $display("FIGURE cycles_per_packet %0.3f", per_packet);
    $display("FIGURE cycles_per_beat_1500 %0.3f", per_beat_long);
    $display("FIGURE cycles_per_beat_mix %0.3f", per_beat_mixed);
    $display("FIGURE traffic_start_ns %0.1f", real'(short_packets[0].arrival_cycle) * core_period);
    $display("FIGURE traffic_end_ns %0.1f", real'(stream.last_accept_cycle) * core_period);

    checkpoint("workload");
    if (model.dropped != 0 || model.truncated != 0)
      model.fail($sformatf("workload dropped %0d and truncated %0d packets", model.dropped, model.truncated));

    // both slaves answer alike, so a lane taking the master with fewer W beats queued keeps the two near even
    share = real'(writes[0].lane_beats) / real'(writes[0].lane_beats + writes[1].lane_beats);
    $display("FIGURE master0_beat_share %0.3f", share);
    if (share < 0.4 || share > 0.6)
      model.fail($sformatf("master 0 took %0d and master 1 %0d packet data beats", writes[0].lane_beats,
                           writes[1].lane_beats));

    case_one_lane_long(per_beat_lane);
    per_beat = per_beat_long > per_beat_mixed ? per_beat_long : per_beat_mixed;
    per_beat = per_beat_lane > per_beat ? per_beat_lane : per_beat;
    $display("FIGURE cycles_per_beat_lane0 %0.3f", per_beat_lane);
    $display("FIGURE cycles_per_beat %0.3f", per_beat);
    if (per_beat > 1.0005)
      model.fail($sformatf("%0.3f cycles a stream beat, one beat a cycle expected", per_beat));

    // each socket in turn takes the last packet, then must read idle once disabled
    for (int s = 0; s < SOCKETS; s++) begin
      send(make(s, 64));
      wait_stream(20000);
      wait_quiet(20000);
      retire_socket(s);
    end
    finish_test(32'h0);
  endtask

  // one 1,500-byte packet then LANES - 1 of 64 bytes, so that strict rotation gives lane 0 every long packet. At
  // LANES = 2 this is the alternating 1,500/64 mix, but the workload run is built at four lanes only
  task automatic case_one_lane_long(output real per_beat);
    rxe_packet packets[$];

    set_slaves(1000, 40, 40, 150, 250);
    for (int s = 0; s < 16; s++) begin
      retire_socket(s);
      configure(s, model.random_config(2, 0, 8, 8, 16));
      enable_socket(s);
    end
    wait_cycles(1500);
    checkpoint("one lane long, setup");
    for (int s = 0; s < 16; s++)
      model.sockets[s].strict = 1'b1;

    for (int i = 0; i < (model.lanes - model.rotation_count % model.lanes) % model.lanes; i++)
      send(make(model.rng.below(16), 64));
    for (int i = 0; i < 800; i++) begin
      packets.push_back(make(model.rng.below(16), i % model.lanes == 0 ? 1500 : 64));
      send(packets[i]);
    end
    wait_stream(20000);
    per_beat = rate(packets, 80, packets.size() - 1, 1'b1);
    checkpoint("one lane long");
    foreach (packets[i])
      if (i % model.lanes == 0 && packets[i].lane != 0)
        model.fail($sformatf("%s placed by lane %0d, lane 0 intended", model.describe(packets[i]), packets[i].lane));
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // slow host reads

  task automatic test_refill();
    rxe_packet single[$];
    int posted = 0;
    longint span;
    real per_round_trip;
    int latency = 1000;

    set_slaves(1000, 40, 80, latency, latency);
    for (int s = 0; s < SOCKETS; s++)
      configure(s, model.random_config(2, 0, 6, 6, 16));
    set_enables('1);
    wait_cycles(3 * latency + 500);
    for (int s = 0; s < SOCKETS; s++)
      model.sockets[s].strict = 1'b1;
    for (int i = 0; i < 3000; i++)
      send(make(i % SOCKETS, 64));
    checkpoint("64 sockets");
    $display("FIGURE refill_dropped %0d", model.dropped);

    // one socket alone: frames placed per read round trip once its cache has run dry
    model.sockets[0].strict = 1'b0;
    for (int i = 0; i < 2500; i++) begin
      single.push_back(make(0, 64));
      send(single[i]);
    end
    checkpoint("one socket");
    for (int i = 400; i < single.size(); i++)
      if (single[i].state == PACKET_POSTED)
        posted++;
    span = single[single.size() - 1].arrival_cycle - single[400].arrival_cycle;
    per_round_trip = real'(posted) * real'(latency) / real'(span);
    $display("FIGURE socket_frames_per_read_latency %0.2f", per_round_trip);
    if (posted == 0 || per_round_trip > 16.0 + 16.0 * real'(latency) / real'(span))
      model.fail($sformatf("one socket placed %0d frames in %0d cycles", posted, span));
    finish_test(32'h0);
  endtask

  // slow write responses

  task automatic test_backlog();
    bit [63:0] busy;

    set_slaves(1000, 2000, 2000, 100, 100);
    for (int s = 0; s < 16; s++)
      configure(s, model.random_config(0, 2, 8, 8, 16));
    set_enables(64'hFFFF);
    wait_cycles(600);
    for (int s = 0; s < 16; s++)
      model.sockets[s].strict = 1'b1;
    for (int i = 0; i < 1400; i++)
      send(make(i % 16, 64));

    // busy status under load, which must stay clear for the sockets never enabled
    wait_cycles(2000);
    repeat (3) begin
      read_busy(busy);
      if (busy[15:0] == 16'h0)
        model.fail("no BUSY bit set while 16 sockets wait for write responses");
    end
    checkpoint("backlog");
    $display("FIGURE peak_pending_descriptors %0d", model.peak_pending);
    if (model.peak_pending < 384)
      model.fail($sformatf("only %0d descriptors pending at the peak, 384 expected", model.peak_pending));
    case_grant_order();
    case_held_responses();
    finish_test(32'h0);
  endtask

  // write master 0 address order

  // master 1 is loaded first, so that every lane then takes master 0. A packet of six frames keeps its lane placing
  // on master 0 while WREADY of master 0 is low, and a packet for each other lane goes to master 1 with WREADY low
  // there. Each of these retires with four W beats still queued on master 1 (the first also fills the W port and its
  // skid entry). The six-frame packet then drains and waits for its write responses, a long packet fills the address
  // port of master 0 while AWREADY is low and keeps its lane waiting, and the completion writer and a packet for each
  // other lane queue behind it. The last of these starts at equal loads and takes master 0 on the tie.
  task automatic case_grant_order();
    rxe_packet early;
    rxe_packet lead;
    rxe_packet held[$];
    int lines[int];
    int seen[int];
    int first = -1;
    int writes_expected;
    int writes_seen = 0;
    int previous = -1;
    bit [7:0] lanes_held = '0;

    set_slaves(1000, 200, 200, 20, 40);
    for (int s = 40; s < 46; s++)
      configure(s, model.random_config(s == 41 ? 1 : 0, 0, 6, 6, 16));
    set_enables(model.enable_bits | 64'h3F << 40);
    wait_cycles(400);

    // load on master 1
    for (int m = 0; m < 2; m++)
      writes[m].hold_b = 1'b1;
    writes[0].w_ready_permille = 0;
    early = make(40, 5 * 512 + 100);
    send(early);
    wait_stream(2000);
    wait_cycles(200);
    writes[1].w_ready_permille = 0;
    for (int i = 0; i < model.lanes - 1; i++) begin
      send(make(45, i == 0 ? 384 : 256));
      wait_stream(2000);
      wait_cycles(60);
    end
    writes[0].w_ready_permille = 1000;
    wait_cycles(200);

    // every lane waits at master 0
    writes[0].aw_ready_permille = 0;
    wait_cycles(4);
    lead = make(41, 1024);
    send(lead);
    wait_stream(2000);
    wait_cycles(100);
    writes[0].hold_b = 1'b0;
    wait_cycles(300);
    for (int i = 0; i < model.lanes - 1; i++) begin
      held.push_back(make(42 + i, 384));
      send(held[i]);
      wait_stream(2000);
      wait_cycles(60);
    end
    writes[1].w_ready_permille = 1000;
    wait_cycles(100);

    grant_cycles.delete();
    grant_ids.delete();
    grant_addrs.delete();
    grant_beats.delete();
    grant_watch = 1'b1;
    writes[0].aw_ready_permille = 1000;
    wait_cycles(200);
    grant_watch = 1'b0;
    writes[1].hold_b = 1'b0;

    // the lane and beat count of every burst in the window
    held.push_back(lead);
    foreach (held[i]) begin
      lines[held[i].socket] = (held[i].length + 63) / 64;
      seen[held[i].socket] = 0;
    end
    writes_expected = (model.frames_needed(early, model.sockets[40].rings) + 3) / 4;
    foreach (grant_ids[j])
      if (grant_ids[j] == 7) begin
        writes_seen++;
        if (first < 0)
          first = j;
      end else begin
        rxe_frame frame = model.find_frame(grant_addrs[j]);
        int socket = frame == null ? -1 : frame.rings.socket;
        if (lines.exists(socket)) begin
          seen[socket] += grant_beats[j];
          lanes_held[grant_ids[j]] = 1'b1;
          if (first < 0 && socket != lead.socket)
            model.fail($sformatf("grant order: lane %0d burst for socket %0d went ahead of the completion write",
                                 grant_ids[j], socket));
        end
      end
    if (writes_seen != writes_expected || first < 1)
      model.fail($sformatf("grant order: %0d completion writes from position %0d, %0d expected after a lane burst",
                           writes_seen, first, writes_expected));
    foreach (lines[s])
      if (seen[s] != lines[s])
        model.fail($sformatf("grant order: socket %0d got %0d of its %0d beats addressed in the window", s, seen[s],
                             lines[s]));
    if (lanes_held != 8'((1 << model.lanes) - 1))
      model.fail($sformatf("grant order: lanes %b had a burst waiting, every lane expected", lanes_held));

    // the lane granted last ahead of the completion writer sets the round robin's start
    for (int j = 0; j < first; j++)
      if (grant_ids[j] != 7)
        previous = grant_ids[j];
    for (int j = first + 1; j < grant_ids.size(); j++) begin
      bit [7:0] waiting = '0;
      bit write_later = 1'b0;
      int expected = -1;
      for (int k = j; k < grant_ids.size(); k++)
        if (grant_ids[k] == 7)
          write_later = 1'b1;
        else
          waiting[grant_ids[k]] = 1'b1;
      if (grant_ids[j] == 7) begin
        if (grant_ids[j - 1] == 7 && grant_cycles[j] == grant_cycles[j - 1] + 1 && waiting != 0)
          model.fail($sformatf("grant order: completion writes in cycles %0d and %0d while lanes %b waited",
                               grant_cycles[j - 1], grant_cycles[j], waiting));
        continue;
      end
      if (grant_ids[j - 1] != 7 && write_later)
        model.fail($sformatf("grant order: lane %0d granted in cycle %0d after lane %0d while a completion write waited",
                             grant_ids[j], grant_cycles[j], grant_ids[j - 1]));
      for (int step = 1; step <= model.lanes && expected < 0; step++)
        if (waiting[(previous + step) % model.lanes])
          expected = (previous + step) % model.lanes;
      if (grant_ids[j] != expected)
        model.fail($sformatf("grant order: lane %0d granted in cycle %0d after lane %0d, lane %0d expected (%b waiting)",
                             grant_ids[j], grant_cycles[j], previous, expected, waiting));
      previous = grant_ids[j];
    end
    $display("grant order: %0d transfers on master 0 after AWREADY rose, completion writes at position %0d of them",
             grant_ids.size(), first);
    checkpoint("grant order");
  endtask

  // held write responses

  // no write response comes from the first packet on, so the block stops once every lane has reached its limit of
  // unanswered bursts on a master. The stream keeps offering 9,600-byte packets until the block holds it
  task automatic case_held_responses();
    int first = 16;
    int sockets = 24;
    int taken;
    int bursts;
    int highest[2] = '{0, 0};
    longint start = cycle;
    longint calm_since;
    longint last_accept;

    set_slaves(1000, 10, 10, 0, 0);
    for (int s = first; s < first + sockets; s++)
      configure(s, model.random_config(3, 0, 7, 8, 16));
    set_enables(model.enable_bits | ((64'h1 << sockets) - 64'h1) << first);

    // full fill caches
    for (int s = first; s < first + sockets; s++) begin
      int cached = 0;
      while (cached < 16 && cycle - start < 20000) begin
        @(posedge core_clk);
        cached = 0;
        foreach (model.sockets[s].fill_order[i])
          if (model.sockets[s].fill_order[i].delivered)
            cached++;
      end
      if (cached < 16)
        model.fail($sformatf("held responses: socket %0d cached %0d frames, 16 expected", s, cached));
      model.sockets[s].strict = 1'b1;
    end
    wait_quiet(20000);

    for (int m = 0; m < 2; m++)
      writes[m].hold_b = 1'b1;
    taken = model.arrivals;
    bursts = writes[0].burst_count + writes[1].burst_count;
    last_accept = stream.last_accept_cycle;
    start = cycle;
    calm_since = cycle;
    for (int i = 0; i < 120; i++)
      send(make(first + i % sockets, MAX_LENGTH));

    // the block has stopped once no beat and no write address was taken for 1,000 cycles
    while (cycle - calm_since < 1000 && cycle - start < 40000) begin
      @(posedge core_clk);
      if (writes[0].burst_count + writes[1].burst_count != bursts || stream.last_accept_cycle != last_accept) begin
        bursts = writes[0].burst_count + writes[1].burst_count;
        last_accept = stream.last_accept_cycle;
        calm_since = cycle;
      end
    end
    taken = model.arrivals - taken;
    if (stream.idle() || s_axis_tready !== 1'b0)
      model.fail($sformatf("held responses: the stream was not held after %0d packets (tready %b)", taken,
                           s_axis_tready));

    // with every response held the counts only rise, so the last ones are the highest. Each master carries stopped
    // lanes, and a lane stops with exactly 127 bursts unanswered there
    for (int m = 0; m < 2; m++) begin
      string counts = "";
      for (int id = 0; id < model.lanes; id++) begin
        counts = {counts, $sformatf(" %0d", writes[m].outstanding[id])};
        if (writes[m].outstanding[id] > highest[m])
          highest[m] = writes[m].outstanding[id];
      end
      $display("held responses: master %0d bursts without a response by lane:%s", m, counts);
    end
    $display("held responses: %0d packets taken, stopped at cycle %0d", taken, calm_since);
    $display("FIGURE held_responses_per_id %0d", highest[0] > highest[1] ? highest[0] : highest[1]);
    for (int m = 0; m < 2; m++)
      if (highest[m] != MAX_RESPONSES_PER_ID)
        model.fail($sformatf("held responses: lanes stopped at %0d bursts without a response on master %0d, %0d expected",
                             highest[m], m, MAX_RESPONSES_PER_ID));

    stream.queue.delete();
    for (int m = 0; m < 2; m++)
      writes[m].hold_b = 1'b0;
    checkpoint("held responses");
    for (int s = first; s < first + sockets; s++)
      model.sockets[s].strict = 1'b0;
  endtask

  // ring placement and wrap

  task automatic test_rings();
    rxe_packet burst[$];
    int wrapped[6] = '{0, 1, 2, 3, 4, 5};
    set_slaves(800, 20, 400, 20, 40);
    model.junk_low_bits = 1'b1;
    model.placement = PLACE_RANDOM;
    configure(0, model.random_config(0, 63, 7, 6, 16));
    model.placement = PLACE_PAGE_START;
    configure(1, model.random_config(1, 2, 9, 8, 16));
    configure(5, model.random_config(0, 0, 10, 10, 16));
    model.placement = PLACE_PAGE_END;
    configure(2, model.random_config(2, 0, 6, 5, 12));
    configure(3, model.random_config(3, 100, 3, 2, 8));
    model.placement = PLACE_RANDOM;
    configure(4, model.random_config(0, 7, 6, 4, 16));
    model.sockets[4].take_interval = 40;
    set_enables(64'h3F);
    wait_cycles(400);

    // one socket across lanes
    for (int i = 0; i < 120; i++)
      send(make(0, model.rng.range(1500, 2000)));
    wait_stream(20000);

    for (int i = 0; i < 500; i++)
      burst.push_back(make(1, model.rng.range(64, 300)));
    for (int i = 0; i < 80; i++)
      burst.push_back(make(2, model.rng.range(1, 4000)));
    for (int i = 0; i < 40; i++)
      burst.push_back(make(3, model.rng.range(1, 9600)));
    for (int i = 0; i < 100; i++)
      burst.push_back(make(4, model.rng.range(1, 200)));
    for (int i = burst.size() - 1; i > 0; i--) begin
      int j = model.rng.below(i + 1);
      rxe_packet held = burst[i];
      burst[i] = burst[j];
      burst[j] = held;
    end
    foreach (burst[i])
      send(burst[i]);
    wait_stream(20000);

    // one-beat packets of socket 5 below its refill rate, enough to wrap both 1,024-entry rings
    stream.gap_permille = 900;
    for (int i = 0; i < 1100; i++)
      send(make(5, model.rng.range(1, 64)));
    wait_stream(20000);
    stream.gap_permille = 0;
    checkpoint("rings");
    foreach (wrapped[i])
      if (model.sockets[wrapped[i]].frames_posted <= model.sockets[wrapped[i]].rings.comp_entries)
        model.fail($sformatf("socket %0d posted %0d frames, too few to wrap its completion ring", wrapped[i],
                             model.sockets[wrapped[i]].frames_posted));
    finish_test(32'h0);
  endtask

  // frame placement

  task automatic test_frames();
    int frame_codes[16] = '{0, 0, 0, 1, 1, 1, 2, 2, 2, 3, 3, 3, 0, 3, 0, 1};
    int headrooms[16] = '{0, 2, 63, 0, 2, 63, 0, 2, 63, 0, 2, 63, 511, 4095, 63, 64};
    int probe[6] = '{1, 64, 65, 200, 1500, 9000};
    rxe_packet over[$];
    rxe_packet cut;
    rxe_packet starved[$];
    rxe_packet refed;
    real per_packet;
    int dropped_before;

    set_slaves(1000, 10, 30, 10, 30);
    for (int s = 0; s < 16; s++)
      configure(s, model.random_config(frame_codes[s], headrooms[s], 6, 6, 16));
    configure(20, model.random_config(1, 0, 6, 6, 16));
    configure(21, model.random_config(0, 0, 6, 6, 16));
    configure(22, model.random_config(1, 5, 6, 6, 16));
    configure(23, model.random_config(1, 5, 6, 6, 16));
    for (int s = 24; s < 32; s++)
      configure(s, model.random_config(2, 63, 6, 6, 16));
    model.sockets[20].give_budget = 0;
    model.sockets[21].give_budget = 3;
    set_enables(64'hFF70_FFFF);
    wait_cycles(800);
    for (int s = 0; s < 32; s++)
      model.sockets[s].strict = s < 16 || s == 22 || s >= 24;

    latency_enabled = 1'b1;
    for (int s = 0; s < 16; s++) begin
      send(make(s, probe[s % 6]));
      wait_cycles(300);
    end
    latency_enabled = 1'b0;
    $display("FIGURE first_write_latency %0d", latency_worst);
    if (latency_checked < 16)
      model.fail($sformatf("first write latency measured on %0d of 16 packets", latency_checked));

    set_slaves(900, 10, 60, 10, 30);
    for (int s = 0; s < 16; s++) begin
      rxe_rings rings = model.sockets[s].rings;
      int room = rings.frame_size - rings.headroom;
      int lengths[13] = '{1, 63, 64, 65, room - 1, room, room + 1, rings.frame_size + room,
                          2 * rings.frame_size + room + 1, 9599, 9600, 9601, 12000};
      foreach (lengths[i])
        if (lengths[i] >= 1) begin
          rxe_packet packet = make(s, lengths[i]);
          if (lengths[i] > MAX_LENGTH)
            over.push_back(packet);
          send(packet);
          wait_cycles(lengths[i] / 32);
        end
    end

    send(model.new_packet(22, 300, KEEP_MIDDLE));
    send(model.new_packet(22, 130, KEEP_HOLE));
    send(model.new_packet(22, 192, KEEP_ZERO));
    send(model.new_packet(22, 10, KEEP_HOLE));
    send(model.new_packet(22, 64, KEEP_ZERO));
    send(make(22, 700));
    checkpoint("placement");
    foreach (over[i])
      if (over[i].state != PACKET_POSTED || over[i].frames_used != model.frames_needed(over[i], model.sockets[over[i].socket].rings))
        model.fail($sformatf("%s placed in %0d frames", model.describe(over[i]), over[i].frames_used));

    // drops at the first beat
    dropped_before = model.dropped;
    for (int i = 0; i < 4; i++) begin
      starved.push_back(make(20, model.rng.range(1, 3000)));
      send(starved[i]);
    end
    for (int i = 0; i < 2; i++) begin
      starved.push_back(make(23, model.rng.range(1, 3000)));
      send(starved[i + 4]);
    end

    // cache empty mid-packet
    cut = make(21, 4000);
    send(cut);
    wait_cycles(200);
    for (int i = 0; i < 2; i++) begin
      starved.push_back(make(21, 100));
      send(starved[i + 6]);
    end
    checkpoint("starved sockets");
    if (model.dropped - dropped_before != 8)
      model.fail($sformatf("%0d packets dropped, 8 expected", model.dropped - dropped_before));
    foreach (starved[i])
      if (starved[i].state != PACKET_DROPPED)
        model.fail($sformatf("%s was not dropped", model.describe(starved[i])));
    if (cut.state != PACKET_POSTED || cut.frames_used != 3)
      model.fail($sformatf("%s posted in %0d frames, 3 expected", model.describe(cut), cut.frames_used));

    model.sockets[21].give_budget = -1;
    model.give_frames(21);
    wait_cycles(400);
    refed = make(21, 1000);
    send(refed);
    checkpoint("refilled socket");
    if (refed.state != PACKET_POSTED || refed.frames_used != 2)
      model.fail($sformatf("%s posted in %0d frames after the refill", model.describe(refed), refed.frames_used));

    case_three_beats(per_packet);
    $display("FIGURE cycles_per_packet_three_beats %0.3f", per_packet);
    if (per_packet > 2.0005)
      model.fail($sformatf("three-beat packets at %0.3f cycles a packet with no write stall, 2.0 expected", per_packet));
    case_late_continuation();
    finish_test(32'h0);
  endtask

  // three-beat packets with no write stall, at the full rate of one packet every two cycles from any start state
  localparam int THREE_BEAT_STARTS = 8;

  task automatic case_three_beats(output real worst);
    int lengths[3] = '{66, 90, 128};
    rxe_packet packets[$];
    int slow = 0;
    int groups = 0;

    worst = 0.0;
    for (int s = 48; s < 64; s++)
      configure(s, model.random_config(0, 63, 6, 6, 8));
    set_enables(model.enable_bits | 64'hFFFF << 48);
    set_three_beat_slaves();
    wait_cycles(800);
    for (int s = 48; s < 64; s++)
      model.sockets[s].strict = 1'b1;

    for (int start = 1; start <= THREE_BEAT_STARTS; start++) begin
      three_beat_start(start);
      for (int pass = 0; pass < 2; pass++) begin
        foreach (lengths[l]) begin
          real per_packet;
          packets.delete();
          for (int i = 0; i < 1200; i++) begin
            packets.push_back(make(48 + i % 16, lengths[l]));
            send(packets[i]);
          end
          wait_stream(20000);
          per_packet = rate(packets, 200, 1100, 1'b0);
          $display("three-beat packets of %0d bytes, start seed %0d, pass %0d: %0.4f cycles a packet", lengths[l],
                   start, pass, per_packet);
          groups++;
          if (per_packet > 2.0005)
            slow++;
          if (per_packet > worst)
            worst = per_packet;
        end
        if (pass == 0)
          wait_cycles(1500);
      end
      checkpoint($sformatf("three-beat packets, start seed %0d", start));
    end
    $display("three-beat groups above 2.0005 cycles a packet: %0d of %0d", slow, groups);
    for (int s = 48; s < 64; s++)
      model.sockets[s].strict = 1'b0;
  endtask

  // R 1 cycle after its AR and B 40 cycles after the burst's last W beat, because an agent raises a response in the
  // cycle after its latency has run out
  function automatic void set_three_beat_slaves();
    set_slaves(1000, 39, 39, 0, 0);
  endfunction

  // set-up traffic drawn from its own seed on the frames run's sockets 0 to 15, while W stalls on either master come
  // and go. The groups follow once it has been taken, so each start has the lanes last on different masters and
  // bursts queued
  task automatic three_beat_start(int start_seed);
    rxe_random draw = new(64'(start_seed));
    int count = draw.range(4, 40);
    int stalls = 0;

    repeat (count)
      send(make(draw.below(16), draw.chance(500) ? draw.range(1, 128) : draw.range(129, 1600)));
    while (!stream.idle()) begin
      int hold = draw.range(8, 64);
      for (int m = 0; m < 2; m++)
        writes[m].w_ready_permille = draw.chance(500) ? 1000 : draw.range(200, 900);
      if (writes[0].w_ready_permille < 1000 || writes[1].w_ready_permille < 1000)
        stalls++;
      for (int i = 0; i < hold && !stream.idle(); i++)
        @(posedge core_clk);
    end
    set_three_beat_slaves();
    $display("start seed %0d: %0d set-up packets, %0d stall periods", start_seed, count, stalls);
  endtask

  // continuation behind a long dropped packet

  // a frame written by this bench, found by its socket and fill entry
  function automatic rxe_frame written_frame(int socket, int fill_seq);
    foreach (model.sockets[socket].rings.frames[i]) begin
      rxe_frame frame = model.sockets[socket].rings.frames[i];
      if (frame.fill_seq == fill_seq && frame_last_w.exists(frame.base))
        return frame;
    end
    return null;
  endfunction

  // A of socket R is closed before its lane starts it, and its end record waits behind a dropped 9,600-byte packet.
  // The check takes the rule that a lane asks for its continuation in the cycle it starts a packet that it knows to
  // be longer than the first frame, and that such a request is served before later headers, so A must take fill
  // entry 2 or 3 ahead of the headers of C and D. With the request served within LANES cycles and the lane's next
  // AW raised as soon as its previous one is granted, A's second frame's AW is due by the time the single beat of
  // its first frame is written, and CONTINUE_LIMIT allows the master's round robin and the AW register on top.
  localparam int CONTINUE_LIMIT = 8;

  task automatic case_late_continuation();
    int starved_socket = 40;
    int header_socket = 41;
    int long_socket = 42;
    int bulk_socket = 43;
    rxe_packet x;
    rxe_packet a;
    rxe_packet dropped;
    rxe_frame first;
    rxe_frame second;
    int gap;

    set_slaves(1000, 5, 20, 10, 30);
    configure(starved_socket, model.random_config(0, 0, 6, 6, 16));
    configure(header_socket, model.random_config(0, 480, 6, 6, 16));
    configure(long_socket, model.random_config(2, 2033, 6, 6, 16));
    configure(bulk_socket, model.random_config(1, 0, 6, 6, 16));
    model.sockets[starved_socket].give_budget = 2;
    model.sockets[header_socket].give_budget = 2;
    model.sockets[long_socket].give_budget = 6;
    set_enables(model.enable_bits | 64'hF << 40);
    wait_cycles(600);
    checkpoint("late continuation, setup");

    x = make(starved_socket, 1367);
    send(x);
    for (int i = 0; i < 3; i++)
      send(make(bulk_socket, 900));
    send(make(header_socket, 108));
    for (int i = 0; i < 3; i++)
      send(make(bulk_socket, 64));
    send(make(starved_socket, 33));
    dropped = make(starved_socket, 9600);
    send(dropped);
    send(make(starved_socket, 33));
    a = make(long_socket, 197);
    send(a);
    send(make(starved_socket, 33));
    send(make(long_socket, 1979));
    for (int i = 0; i < 2; i++)
      send(make(bulk_socket, 64));
    send(make(long_socket, 64));
    send(make(long_socket, 64));

    while (x.arrival < 0)
      @(posedge core_clk);
    for (int m = 0; m < 2; m++)
      writes[m].w_ready_permille = 0;
    wait_cycles(200);
    for (int m = 0; m < 2; m++)
      writes[m].w_ready_permille = 1000;
    checkpoint("late continuation");

    if (x.state != PACKET_POSTED || x.frames_used != 2 || dropped.state != PACKET_DROPPED)
      model.fail($sformatf("late continuation: %s posted in %0d frames and %s %s, 2 frames and a drop intended",
                           model.describe(x), x.frames_used, model.describe(dropped),
                           dropped.state == PACKET_DROPPED ? "dropped" : "not dropped"));
    if (a.state != PACKET_POSTED || a.frames_used != 2) begin
      model.fail($sformatf("late continuation: %s posted in %0d frames, 2 expected", model.describe(a), a.frames_used));
      return;
    end
    first = written_frame(long_socket, a.fill_seqs[0]);
    second = written_frame(long_socket, a.fill_seqs[1]);
    gap = first == null || second == null ? 1 << 20 : int'(second.first_aw_cycle - frame_last_w[first.base]);
    $display("late continuation: %s in fill entries %0d and %0d, second frame's first AW %0d cycles after the first frame's last W beat",
             model.describe(a), a.fill_seqs[0], a.fill_seqs[1], gap);
    if (a.fill_seqs[0] != 0)
      model.fail($sformatf("late continuation: %s started in fill entry %0d, 0 intended", model.describe(a),
                           a.fill_seqs[0]));
    if (a.fill_seqs[1] < 2 || a.fill_seqs[1] > 3)
      model.fail($sformatf("late continuation: %s continued in fill entry %0d, 2 or 3 expected ahead of later headers",
                           model.describe(a), a.fill_seqs[1]));
    if (gap > CONTINUE_LIMIT)
      model.fail($sformatf("late continuation: second frame of %s addressed %0d cycles after its first frame's last W beat, at most %0d expected",
                           model.describe(a), gap, CONTINUE_LIMIT));
    for (int s = starved_socket; s <= bulk_socket; s++)
      retire_socket(s);
  endtask

  // registers and socket life cycle

  task automatic test_lifecycle();
    bit [31:0] value;
    bit [255:0] window;
    bit [255:0] committed;
    bit error;
    int unmapped[7] = '{'h018, 'h01C, 'h038, 'h0FC, 'h124, 'h200, 'hFFC};
    bit [63:0] busy;
    int reads_before;
    longint start;

    set_slaves(850, 5, 120, 20, 80);
    model.junk_low_bits = 1'b1;
    model.junk_spare_bits = 1'b1;

    reg_expect(REG_ID + 12'h3, {ID_TAG, 8'(model.lanes)}, "ID at offset 3");
    reg_expect(REG_STATUS, 32'h1, "STATUS");
    foreach (unmapped[i]) begin
      reg_read(12'(unmapped[i]), value, 1'b1);
      reg_write(12'(unmapped[i]), 32'hFFFF_FFFF, 4'hF, 1'b1);
    end
    reg_expect(REG_ENABLE_LO, 32'h0, "ENABLE_LO after writes to unmapped addresses");
    reg_expect(REG_ENABLE_HI, 32'h0, "ENABLE_HI after writes to unmapped addresses");
    reg_expect(REG_COMMAND, 32'h0, "COMMAND");
    for (int w = 0; w < 8; w++)
      reg_expect(REG_WINDOW + 12'(4 * w), 32'h0, "window after reset");

    // window strobes
    window = model.rng.word();
    for (int w = 0; w < 8; w++) begin
      bit [3:0] strobes = 4'(model.rng.range(1, 15));
      bit [31:0] merged = model.window[32 * w +: 32];
      for (int b = 0; b < 4; b++)
        if (strobes[b])
          merged[8 * b +: 8] = window[32 * w + 8 * b +: 8];
      reg_write(REG_WINDOW + 12'(4 * w) + 12'(model.rng.below(4)), window[32 * w +: 32], strobes, 1'b0);
      model.window[32 * w +: 32] = merged;
    end
    for (int w = 0; w < 8; w++)
      reg_expect(REG_WINDOW + 12'(4 * w), model.window[32 * w +: 32], "window word");

    // refused commits
    for (int s = 8; s < 24; s++)
      configure(s, model.random_config(model.rng.below(4), model.rng.below(200), model.rng.range(4, 8),
                                       model.rng.range(3, 8), 16));
    committed = model.sockets[10].rings.cfg.pack();
    for (int i = 0; i < 6; i++) begin
      bit [255:0] bad = committed;
      case (i)
        0: bad[131:128] = 4'd2;
        1: bad[131:128] = 4'd11;
        2: bad[139:136] = 4'd1;
        3: bad[139:136] = 4'd11;
        4: begin
          bad[145:144] = 2'd0;
          bad[171:160] = 12'(model.rng.range(512, 4095));
        end
        default: bad[180:176] = 5'd17;
      endcase
      write_window(bad);
      command(10, 1'b1, error);
      if (!error)
        model.fail($sformatf("commit of an invalid window (case %0d) accepted", i));
    end
    write_window(model.rng.word());
    load_window(10, window);
    if ((window & config_mask()) != (committed & config_mask()))
      model.fail($sformatf("socket 10 loads %h, committed %h", window, committed));

    // enable strobes
    for (int s = 16; s < 24; s++)
      model.software_enabled(s, 1'b1, cycle);
    reg_write(REG_ENABLE_LO, 32'hFFFF_FFFF, 4'b0100, 1'b0);
    reg_expect(REG_ENABLE_LO, 32'h00FF_0000, "ENABLE_LO after a one-byte write");
    for (int s = 16; s < 24; s++) begin
      model.enable_completed(s, cycle);
      model.give_frames(s);
    end
    command(16, 1'b1, error);
    if (!error)
      model.fail("commit of an enabled socket accepted");
    load_window(16, window);
    if ((window & config_mask()) != (model.sockets[16].rings.cfg.pack() & config_mask()))
      model.fail("socket 16 configuration changed by a refused commit");

    // discarded doorbell
    configure(12, model.random_config(1, 0, 6, 6, 16));
    model.sockets[12].enabled = 1'b1;
    model.give_frames(12);
    model.sockets[12].enabled = 1'b0;
    doorbell.forced.push_back(model.doorbell_value(12));
    model.doorbell_queue.delete();
    wait_cycles(100);
    reads_before = model.sockets[12].read_count;
    model.sockets[12].give_budget = 0;
    enable_socket(12);
    wait_cycles(600);
    if (model.sockets[12].read_count != reads_before)
      model.fail("refill read after a doorbell that came while the socket was disabled");
    model.sockets[12].give_budget = -1;
    model.ring_doorbell(12);
    wait_cycles(300);
    if (model.sockets[12].read_count == reads_before)
      model.fail("no refill read after the doorbell of an enabled socket");

    // watermark 0
    configure(13, model.random_config(1, 0, 6, 6, 0));
    enable_socket(13);

    // recommit in mid-traffic
    for (int s = 0; s < 8; s++)
      configure(s, model.random_config(model.rng.below(4), model.rng.below(100), 7, 6, model.rng.range(1, 16)));
    set_enables(model.enable_bits | 64'hFF);
    traffic_sockets = '{0, 1, 2, 3, 4, 5, 6, 7, 12, 13, 16, 17};
    traffic_max_length = 3000;
    traffic_on = 1'b1;
    wait_cycles(3000);

    for (int m = 0; m < 2; m++)
      writes[m].hold_b = 1'b1;
    send(make(3, 1000));
    start = cycle;
    while (model.socket_open[3] == model.socket_delivered[3] && cycle - start < 3000)
      @(posedge core_clk);
    if (model.socket_open[3] == model.socket_delivered[3])
      model.fail("a packet to socket 3 caused no write while write responses were held");
    disable_socket(3);
    read_busy(busy);
    command(3, 1'b1, error);
    if (!error)
      model.fail("commit of a busy socket accepted");
    for (int m = 0; m < 2; m++)
      writes[m].hold_b = 1'b0;
    wait_not_busy(64'h8, 200);
    drain_socket(3, 20000);
    configure(3, model.random_config(3, 1000, 5, 5, 9));
    enable_socket(3);
    wait_cycles(2000);

    retire_socket(5);
    configure(5, model.random_config(0, 300, 8, 3, 16));
    enable_socket(5);
    wait_cycles(2000);

    // refill read error
    retire_socket(6);
    configure(6, model.random_config(2, 0, 6, 6, 16));
    reads.error_socket = 6;
    enable_socket(6);
    wait_cycles(400);
    if (!model.sockets[6].read_error)
      model.fail("no refill read of socket 6 to fail");
    wait_cycles(100);
    reg_expect(REG_ENABLE_LO, model.enable_bits[31:0], "ENABLE_LO after a read error");
    reg_expect(REG_READ_ERROR_LO, 32'h40, "READ_ERROR_LO");
    reg_write(REG_READ_ERROR_LO, 32'h40, 4'b1110, 1'b0);
    reg_expect(REG_READ_ERROR_LO, 32'h40, "READ_ERROR_LO after a write without its byte");
    reg_write(REG_READ_ERROR_LO, 32'h40, 4'b0001, 1'b0);
    model.read_error_bits[6] = 1'b0;
    reg_expect(REG_READ_ERROR_LO, 32'h0, "READ_ERROR_LO after clearing");
    wait_not_busy(64'h40, 200);
    drain_socket(6, 20000);
    configure(6, model.random_config(2, 0, 6, 6, 16));
    enable_socket(6);
    wait_cycles(2000);

    traffic_on = 1'b0;
    finish_test(32'h0);
  endtask

  // error responses

  task automatic test_errors();
    bit [31:0] value;
    rxe_packet victim;

    set_slaves(800, 5, 150, 20, 150);
    for (int m = 0; m < 2; m++) begin
      writes[m].data_error_permille = 20;
      writes[m].completion_error_permille = 40;
    end
    for (int s = 0; s < 8; s++)
      configure(s, model.random_config(model.rng.below(4), model.rng.below(80), 7, 7, 16));
    configure(8, model.random_config(0, 0, 6, 6, 16));
    set_enables(64'h1FF);
    wait_cycles(500);
    traffic_sockets = '{0, 1, 2, 3, 4, 5, 6, 7};
    traffic_max_length = 4000;
    traffic_keep_permille = 40;
    traffic_on = 1'b1;
    wait_cycles(12000);
    traffic_on = 1'b0;
    checkpoint("error responses");
    if (writes[0].data_errors_sent + writes[1].data_errors_sent == 0)
      model.fail("no data write error response was sent");

    // five error responses ahead of one post
    for (int m = 0; m < 2; m++) begin
      writes[m].data_error_permille = 0;
      writes[m].forced_data_errors = 1000;
    end
    model.bresp_lost_possible = 1'b1;
    victim = make(8, 9600);
    send(victim);
    checkpoint("lost error responses");
    for (int m = 0; m < 2; m++)
      writes[m].forced_data_errors = 0;
    if (victim.state != PACKET_POSTED)
      model.fail($sformatf("%s was not posted", model.describe(victim)));
    reg_expect(REG_ERROR_STATUS, 32'h1, "ERROR_STATUS after five error responses");
    reg_write(REG_ERROR_STATUS, 32'h0, 4'hF, 1'b0);
    reg_write(REG_ERROR_STATUS, 32'h1, 4'h0, 1'b0);
    reg_expect(REG_ERROR_STATUS, 32'h1, "ERROR_STATUS after writes that clear nothing");
    reg_write(REG_ERROR_STATUS, 32'h1, 4'h1, 1'b0);
    reg_expect(REG_ERROR_STATUS, 32'h0, "ERROR_STATUS after clearing");
    model.bresp_lost_possible = 1'b0;

    traffic_keep_permille = 0;
    for (int i = 0; i < 200; i++)
      send(model.new_packet(model.rng.below(8), model.rng.range(1, 2000), keep_mode_t'(model.rng.range(0, 3))));
    finish_test(32'h0);
  endtask

  // random traffic

  task automatic recover_socket(int socket);
    rxe_config cfg = model.random_config(model.rng.below(4), 0, model.rng.range(3, 10), model.rng.range(2, 10),
                                         model.rng.range(1, 16));
    cfg.headroom = model.rng.chance(300) ? model.rng.below(cfg.frame_size()) : model.rng.below(128);
    model.placement = placement_t'(model.rng.below(3));
    if (model.enable_bits[socket])
      retire_socket(socket);
    else begin
      wait_not_busy(64'h1 << socket, 200);
      drain_socket(socket, 20000);
    end
    if (model.read_error_bits[socket]) begin
      reg_write(socket < 32 ? REG_READ_ERROR_LO : REG_READ_ERROR_HI, 32'h1 << (socket % 32), 4'hF, 1'b0);
      model.read_error_bits[socket] = 1'b0;
    end
    configure(socket, cfg);
    enable_socket(socket);
  endtask

  task automatic test_stress();
    int sockets = 32;
    longint deadline;

    set_slaves(model.rng.range(600, 900), 1, model.rng.range(50, 300), 10, model.rng.range(50, 400));
    for (int m = 0; m < 2; m++) begin
      writes[m].b_valid_permille = 700;
      writes[m].data_error_permille = 5;
      writes[m].completion_error_permille = 10;
    end
    reads.r_valid_permille = 800;
    stream.gap_permille = 100;
    doorbell.gap_permille = 200;
    model.take_permille = 700;
    model.junk_low_bits = 1'b1;
    model.junk_spare_bits = 1'b1;
    for (int s = 0; s < sockets; s++)
      recover_socket(s);
    wait_cycles(500);

    for (int s = 0; s < sockets + 4; s++)
      traffic_sockets.push_back(s);
    traffic_max_length = 12000;
    traffic_keep_permille = 20;
    traffic_on = 1'b1;
    deadline = cycle + 24000;
    while (cycle < deadline) begin
      int victim = model.rng.below(sockets);
      wait_cycles(model.rng.range(1000, 3000));
      if (model.rng.chance(300)) begin
        reads.error_socket = victim;
        wait_cycles(600);
        if (reads.error_socket >= 0) begin
          reads.error_socket = -1;
          wait_cycles(200);
        end
      end
      recover_socket(victim);
    end
    traffic_on = 1'b0;
    finish_test(32'h0);
  endtask

  // doorbell in flight across a recommit

  task automatic hold_doorbell_across_disable(int socket, output longint idle_at);
    int queued[$];
    configure(socket, model.random_config(0, 0, 6, 6, 16));
    model.sockets[socket].give_budget = 0;
    enable_socket(socket);
    wait_cycles(200);

    doorbell.hold = 1'b1;
    model.sockets[socket].give_budget = 1;
    model.give_frames(socket);
    if (model.sockets[socket].produced != 1)
      model.fail($sformatf("socket %0d holds %0d frames on its fill ring, 1 expected", socket,
                           model.sockets[socket].produced));

    // the held doorbell keeps producer index 1, where a queued one would carry the index current when it is sent
    queued = model.doorbell_queue.find_first_index(entry) with (entry == socket);
    if (queued.size() != 0)
      model.doorbell_queue.delete(queued[0]);
    doorbell.forced.push_back(model.doorbell_value(socket));
    wait_cycles(100);
    disable_socket(socket);
    wait_not_busy(64'h1 << socket, 200);
    idle_at = cycle;
    drain_socket(socket, 20000);
  endtask

  task automatic case_late_doorbell();
    int socket = 2;
    int victim = 3;
    rxe_config fresh;
    rxe_rings rings;
    rxe_packet packets[$];
    longint idle_at;
    longint start;
    int requests;
    int flagged = 0;
    bit error;
    string expected;

    set_slaves(1000, 10, 40, 20, 40);
    hold_doorbell_across_disable(socket, idle_at);

    // software waits for the doorbell before it commits and enables, and the block discards the doorbell. It is
    // held for longer than the commit and the enable take, so a commit that did not wait would be enabled first.
    requests = read_requests;
    fork
      begin
        configure(socket, model.random_config(1, 64, 6, 5, 16));
        model.sockets[socket].give_budget = 0;
        enable_socket(socket);
      end
      begin
        wait_cycles(1500);
        doorbell.hold = 1'b0;
      end
    join

    // no read of the new ring before software rings for it
    wait_cycles(600);
    if (read_requests != requests)
      model.fail($sformatf("%0d refill reads after the commit of socket %0d with no doorbell for its new ring",
                           read_requests - requests, socket));

    // the commit is recorded at the APB port, so it is judged once the access has surely ended
    $display("FIGURE late_doorbell_after_idle_cycles %0d", doorbell_cycle[socket] - idle_at);
    $display("FIGURE late_doorbell_before_commit_cycles %0d", commit_cycle[socket] - doorbell_cycle[socket]);
    if (doorbell_cycle[socket] <= idle_at)
      model.fail($sformatf("doorbell of socket %0d accepted at cycle %0d, not after BUSY read 0 at cycle %0d", socket,
                           doorbell_cycle[socket], idle_at));
    if (commit_cycle[socket] <= doorbell_cycle[socket])
      model.fail($sformatf("socket %0d committed at cycle %0d, not after its doorbell at cycle %0d", socket,
                           commit_cycle[socket], doorbell_cycle[socket]));

    // the new ring from entry 0
    rings = model.sockets[socket].rings;
    model.sockets[socket].give_budget = -1;
    model.give_frames(socket);
    start = cycle;
    while (read_requests == requests && cycle - start < 2000)
      @(posedge core_clk);
    if (read_requests == requests)
      model.fail($sformatf("no refill read of socket %0d after its doorbell", socket));
    else if (last_read_address != rings.fill_base)
      model.fail($sformatf("first refill read of socket %0d at %h, expected entry 0 of its new ring at %h", socket,
                           last_read_address, rings.fill_base));
    wait_cycles(300);
    model.sockets[socket].strict = 1'b1;
    for (int i = 0; i < 40; i++) begin
      packets.push_back(make(socket, model.rng.range(1, 2500)));
      send(packets[i]);
    end
    checkpoint("new configuration");
    model.sockets[socket].strict = 1'b0;
    foreach (packets[i])
      if (packets[i].state != PACKET_POSTED)
        model.fail($sformatf("%s was not posted on the new configuration", model.describe(packets[i])));
    if (model.sockets[socket].frames_posted <= rings.comp_entries)
      model.fail($sformatf("socket %0d posted %0d frames, too few to wrap its completion ring", socket,
                           model.sockets[socket].frames_posted));

    // the rule broken on purpose, with the commit and the enable ahead of the doorbell, which the bench must see
    // turn into a read of an entry that software never wrote
    hold_doorbell_across_disable(victim, idle_at);
    fresh = model.random_config(0, 0, 6, 6, 16);
    rings = model.prepare_rings(victim, fresh);
    write_window(fresh.pack());
    command(victim, 1'b1, error);
    if (error)
      model.fail($sformatf("commit of socket %0d refused", victim));
    model.activate_rings(victim, rings);
    model.sockets[victim].give_budget = 0;
    enable_socket(victim);
    requests = read_requests;
    model.capture = 1'b1;
    doorbell.hold = 1'b0;
    wait_cycles(400);
    model.capture = 1'b0;
    $display("FIGURE broken_rule_reads_of_new_ring %0d", read_requests - requests);
    if (read_requests == requests || last_read_address != rings.fill_base)
      model.fail($sformatf("no read of entry 0 of socket %0d's new ring after a doorbell accepted past its commit",
                           victim));
    expected = $sformatf("socket %0d refill read with no unread entry", victim);
    foreach (model.captured[i])
      if (model.captured[i].substr(0, expected.len() - 1) == expected)
        flagged++;
      else
        model.fail(model.captured[i]);
    model.captured.delete();
    if (flagged == 0)
      model.fail($sformatf("the model did not flag the read of socket %0d's unwritten fill entry", victim));
    retire_socket(victim);
    retire_socket(socket);
  endtask

  // grant read and refill write in the same fill cache bank

  // socket 1 holds one entry in bank 0 when its packet needs a second frame, and socket 0's beat of eight entries
  // from position 0 is released at the read port a given delay after that packet's first beat
  task automatic bank_trial(int delay);
    rxe_packet spanning;
    rxe_packet singles[$];
    rxe_packet extra;
    longint start;

    configure(0, model.random_config(0, 0, 6, 6, 16));
    configure(1, model.random_config(0, 0, 6, 6, 16));
    model.sockets[0].give_budget = 0;
    model.sockets[1].give_budget = 5;
    refill_cycles[0] = 0;
    refill_cycles[1] = 0;
    set_enables(model.enable_bits | 64'h3);
    wait_cycles(200);
    if (refill_cycles[1] == 0)
      model.fail($sformatf("delay %0d: refill beat of socket 1 not seen at the read port", delay));
    for (int i = 0; i < 3; i++)
      send(make(1, model.rng.range(1, 512)));
    wait_stream(20000);
    wait_quiet(20000);

    reads.hold = 1'b1;
    model.sockets[0].give_budget = 8;
    model.give_frames(0);
    start = cycle;
    while (model.sockets[0].reads_open == 0 && cycle - start < 1000)
      @(posedge core_clk);
    if (model.sockets[0].reads_open == 0)
      model.fail("no refill read of socket 0 after its doorbell");
    wait_cycles(60);

    spanning = make(1, 1000);
    send(spanning);
    start = cycle;
    while (spanning.arrival < 0 && cycle - start < 1000)
      @(posedge core_clk);
    while (cycle < spanning.arrival_cycle + longint'(delay))
      @(posedge core_clk);
    reads.hold = 1'b0;
    wait_stream(20000);
    wait_quiet(20000);

    // with two beat registers in the fetcher, rready no longer shows how long the allocator writes a beat, so the
    // collision itself is not seen from the ports
    if (refill_cycles[0] == 0)
      model.fail($sformatf("delay %0d: refill beat of socket 0 not seen at the read port", delay));

    // every entry of the beat granted once, in fill order, and nothing after them
    for (int i = 0; i < 8; i++) begin
      singles.push_back(make(0, model.rng.range(1, 512)));
      send(singles[i]);
    end
    extra = make(0, 64);
    send(extra);
    checkpoint($sformatf("bank trial %0d", delay));
    if (spanning.state != PACKET_POSTED || spanning.fill_seqs.size() != 2 || spanning.fill_seqs[0] != 3 ||
        spanning.fill_seqs[1] != 4)
      model.fail($sformatf("delay %0d: %s not posted in fill entries 3 and 4", delay, model.describe(spanning)));
    foreach (singles[i])
      if (singles[i].state != PACKET_POSTED || singles[i].fill_seqs.size() != 1 || singles[i].fill_seqs[0] != i)
        model.fail($sformatf("delay %0d: %s not posted in fill entry %0d", delay, model.describe(singles[i]), i));
    if (extra.state != PACKET_DROPPED)
      model.fail($sformatf("delay %0d: %s not dropped after the beat's eight entries", delay, model.describe(extra)));
    retire_socket(0);
    retire_socket(1);
  endtask

  task automatic case_bank_conflict();
    set_slaves(1000, 10, 30, 20, 20);
    for (int delay = 0; delay < 16; delay++)
      bank_trial(delay);
  endtask

  // reset tests

  task automatic pulse_core_reset(real length);
    core_rst_n = 1'b0;
    #(length);
    core_rst_n = 1'b1;
  endtask

  task automatic offer_now(rxe_packet packet, bit [15:0] bell);
    stream.offer(packet);
    s_axis_tvalid = stream.tvalid;
    s_axis_tdata = stream.tdata;
    s_axis_tkeep = stream.tkeep;
    s_axis_tlast = stream.tlast;
    s_axis_tuser = stream.tuser;
    doorbell.valid = 1'b1;
    doorbell.data = bell;
    db_valid = 1'b1;
    db_data = bell;
  endtask

  // a read whose setup edge comes seven pclk periods after the release must see core_ready
  task automatic poll_core_ready(realtime released);
    bit [31:0] value;
    do begin
      reg_read(REG_STATUS, value, 1'b0);
      if (!value[0] && apb_setup_time - released > 7.0 * PCLK_PERIOD)
        model.fail($sformatf("STATUS.core_ready still 0 in a read set up %0.1f ns after a core reset",
                             apb_setup_time - released));
    end while (!value[0] && $realtime - released < 40.0 * PCLK_PERIOD);
  endtask

  task automatic check_cleared();
    reg_expect(REG_ENABLE_LO, 32'h0, "ENABLE_LO after a core reset");
    reg_expect(REG_ENABLE_HI, 32'h0, "ENABLE_HI after a core reset");
    reg_expect(REG_TRUNCATED, 32'h0, "TRUNCATED after a core reset");
    reg_expect(REG_KEEP_ERRORS, 32'h0, "KEEP_ERRORS after a core reset");
    reg_expect(REG_ERROR_STATUS, 32'h0, "ERROR_STATUS after a core reset");
    reg_expect(REG_READ_ERROR_LO, 32'h0, "READ_ERROR_LO after a core reset");
    reg_expect(REG_BUSY_LO, 32'h0, "BUSY_LO after a core reset");
    for (int w = 0; w < 8; w++)
      reg_expect(REG_WINDOW + 12'(4 * w), 32'h0, "window after a core reset");
  endtask

  task automatic setup_reset_traffic();
    int reads_before = model.sockets[1].read_count;
    for (int s = 0; s < 8; s++)
      configure(s, model.random_config(model.rng.below(4), model.rng.below(70), 6, 6, 16));
    model.sockets[1].give_budget = 0;
    set_enables(64'hFF);
    wait_cycles(300);
    if (model.sockets[1].read_count != reads_before)
      model.fail("socket 1 read its fill ring without a doorbell since it was enabled");
    model.sockets[1].give_budget = -1;
    model.give_frames(1);
    traffic_on = 1'b1;
  endtask

  task automatic test_resets();
    bit [31:0] value;
    bit [31:0] data;
    bit error;
    bit completed;
    bit [255:0] window;
    realtime released;
    int okay = 0;
    int refused = 0;
    int span;
    longint start;

    set_slaves(900, 5, 80, 20, 60);
    traffic_sockets = '{0, 1, 2, 3, 4, 5, 6, 7, 9};
    traffic_max_length = 2500;
    setup_reset_traffic();
    wait_cycles(2000);

    // core reset in mid-traffic
    traffic_on = 1'b0;
    pulse_core_reset(RESET_LENGTH);
    released = $realtime;
    offer_now(make(9, 100), {6'd1, 10'd8});
    apb_access(1'b0, REG_STATUS, 32'h0, 4'h0, 1'b1, value, error, completed);
    if (!completed || error)
      model.fail("STATUS read in the first cycle after a core reset failed");
    poll_core_ready(released);
    wait_cycles(40);
    check_cleared();
    reg_expect(REG_DROPPED, 32'h1, "DROPPED after a packet in the first cycle after a core reset");
    model.resolve_waiting();
    load_window(2, window);
    if ((window & config_mask()) != (model.sockets[2].rings.cfg.pack() & config_mask()))
      model.fail($sformatf("socket 2 loads %h after a core reset, committed %h", window,
                           model.sockets[2].rings.cfg.pack()));
    setup_reset_traffic();
    wait_cycles(2000);

    // APB reset in mid-traffic
    fork
      reg_set(REG_WINDOW + 12'h14, 32'hA5A5_0F0F);
      begin
        #(PCLK_PERIOD * (1.5 + model.rng.below(4)));
        presetn = 1'b0;
        #(RESET_LENGTH);
        presetn = 1'b1;
      end
    join
    apb_access(1'b0, REG_ENABLE_LO, 32'h0, 4'h0, 1'b1, data, error, completed);
    if (!completed || error || data != model.enable_bits[31:0])
      model.fail($sformatf("ENABLE_LO in the first cycle after an APB reset: %h pslverr %0d", data, error));
    reg_read(REG_WINDOW + 12'h14, value, 1'b0);
    if (value != model.window[191:160] && value != 32'hA5A5_0F0F)
      model.fail($sformatf("window word 5 reads %h after an APB reset during its write", value));
    model.window[191:160] = value;
    wait_cycles(2000);

    // both resets together in mid-traffic
    traffic_on = 1'b0;
    fork
      pulse_core_reset(RESET_LENGTH);
      begin
        presetn = 1'b0;
        #(RESET_LENGTH + (seed % 2 == 0 ? 3.0 : 0.0));
        presetn = 1'b1;
      end
    join
    apb_access(1'b0, REG_ID, 32'h0, 4'h0, 1'b1, data, error, completed);
    if (!completed || error || data != {ID_TAG, 8'(model.lanes)})
      model.fail($sformatf("ID in the first cycle after both resets: %h pslverr %0d", data, error));
    wait_core_ready(20);
    wait_cycles(40);
    model.resolve_waiting();
    setup_reset_traffic();
    wait_cycles(1500);

    // accesses during a core reset
    traffic_on = 1'b0;
    fork
      pulse_core_reset(5.0 * RESET_LENGTH);
      begin
        #(1.0);
        reg_read(REG_WINDOW, value, 1'b1);
        reg_write(REG_ENABLE_LO, 32'hFF, 4'hF, 1'b1);
        #(4.0 * PCLK_PERIOD);
        reg_read(REG_STATUS, value, 1'b0);
        if (core_rst_n === 1'b0 && value[0])
          model.fail("STATUS.core_ready set while the core is in reset");
        reg_expect(REG_ID, {ID_TAG, 8'(model.lanes)}, "ID during a core reset");
      end
    join
    if (core_rst_n !== 1'b1)
      @(posedge core_rst_n);
    apb_access(1'b0, REG_WINDOW, 32'h0, 4'h0, 1'b1, data, error, completed);
    if (!completed || (!error && data != 32'h0))
      model.fail($sformatf("window read in the first cycle after a core reset: %h pslverr %0d", data, error));
    wait_core_ready(20);
    wait_cycles(40);
    model.resolve_waiting();
    checkpoint("resets in traffic");

    // core reset in each access cycle
    start = pclk_cycle;
    reg_set(REG_WINDOW + 12'h10, 32'h0000_0606);
    span = int'(pclk_cycle - start) + 1;
    for (int k = 0; k <= span; k++)
      for (int variant = 0; variant < 3; variant++) begin
        bit [31:0] pattern = model.rng.next()[31:0];
        rxe_config old_config = model.random_config(1, 0, 6, 6, 16);
        rxe_config new_config = model.random_config(2, 8, 5, 5, 12);
        rxe_rings rings;
        real offset = PCLK_PERIOD * (real'(k) + (variant == 1 ? 0.7 : 0.3));
        if (variant < 2) begin
          reg_set(REG_WINDOW + 12'h18, pattern);
          model.window[223:192] = pattern;
          fork
            apb_access(1'b0, REG_WINDOW + 12'h18, 32'h0, 4'h0, 1'b0, data, error, completed);
            begin
              @(apb_started);
              #(offset);
              pulse_core_reset(RESET_LENGTH);
            end
          join
          if (!completed)
            model.fail("window read not completed around a core reset");
          else if (!error && data != pattern)
            model.fail($sformatf("window read ended OKAY with %h, written %h, core reset %0.1f ns into it", data,
                                 pattern, offset));
        end else begin
          configure(9, old_config);
          rings = model.prepare_rings(9, new_config);
          write_window(new_config.pack());
          fork
            apb_access(1'b1, REG_COMMAND, 32'h109, 4'hF, 1'b0, data, error, completed);
            begin
              @(apb_started);
              #(offset);
              pulse_core_reset(RESET_LENGTH);
            end
          join
          wait_core_ready(20);
          load_window(9, window);
          if (!completed)
            model.fail("commit not completed around a core reset");
          else if (!error && (window & config_mask()) != (new_config.pack() & config_mask()))
            model.fail($sformatf("commit ended OKAY but socket 9 loads %h, core reset %0.1f ns into it", window,
                                 offset));
          else if ((window & config_mask()) != (new_config.pack() & config_mask()) &&
                   (window & config_mask()) != (old_config.pack() & config_mask()))
            model.fail($sformatf("socket 9 loads %h, neither configuration", window));
        end
        if (completed && error)
          refused++;
        else if (completed)
          okay++;
        wait_core_ready(20);
      end
    $display("core reset during an access: %0d ended OKAY, %0d with PSLVERR", okay, refused);

    case_reset_entry();
    setup_reset_traffic();
    wait_cycles(1500);
    traffic_on = 1'b0;
    finish_test(32'h0);
  endtask

  // readies and valids at the assertion of core reset

  function automatic string ports_not_low();
    string high = "";
    if (s_axis_tready !== 1'b0)
      high = {high, $sformatf(" s_axis_tready=%b", s_axis_tready)};
    if (db_ready !== 1'b0)
      high = {high, $sformatf(" db_ready=%b", db_ready)};
    if (rready !== 1'b0)
      high = {high, $sformatf(" rready=%b", rready)};
    if (arvalid !== 1'b0)
      high = {high, $sformatf(" arvalid=%b", arvalid)};
    for (int m = 0; m < 2; m++) begin
      if (bready[m] !== 1'b0)
        high = {high, $sformatf(" bready%0d=%b", m, bready[m])};
      if (awvalid[m] !== 1'b0)
        high = {high, $sformatf(" awvalid%0d=%b", m, awvalid[m])};
      if (wvalid[m] !== 1'b0)
        high = {high, $sformatf(" wvalid%0d=%b", m, wvalid[m])};
    end
    return high;
  endfunction

  // core_rst_n falls between two edges while AW, W and AR transfers wait at the ports. The ports are sampled just
  // after the fall and just before the first edge after it, which is the value a peer takes at that edge
  task automatic case_reset_entry();
    int address_waits = 0;
    int read_waits = 0;
    int late = 0;
    for (int k = 0; k < 12; k++) begin
      real fall = core_period * (0.15 + 0.05 * real'(k));
      string after_fall;
      string at_edge;
      string after_edge;

      setup_reset_traffic();
      wait_cycles(500);
      for (int m = 0; m < 2; m++) begin
        writes[m].aw_ready_permille = 0;
        writes[m].w_ready_permille = 0;
      end
      reads.ar_ready_permille = 0;
      wait_cycles(60 + 5 * k);

      @(posedge core_clk);
      #(fall);
      if (awvalid[0] === 1'b1 || awvalid[1] === 1'b1)
        address_waits++;
      if (arvalid === 1'b1)
        read_waits++;
      traffic_on = 1'b0;
      core_rst_n = 1'b0;
      #(0.01);
      after_fall = ports_not_low();
      #(core_period - fall - 0.03);
      at_edge = ports_not_low();
      @(posedge core_clk);
      #(0.01);
      after_edge = ports_not_low();
      if (after_fall != "" || at_edge != "" || after_edge != "")
        late++;
      if (after_fall != "")
        model.fail($sformatf("reset entry %0d: not low just after core_rst_n fell:%s", k, after_fall));
      if (at_edge != "")
        model.fail($sformatf("reset entry %0d: not low at the first core_clk edge after core_rst_n fell:%s", k,
                             at_edge));
      if (after_edge != "")
        model.fail($sformatf("reset entry %0d: not low after the first core_clk edge in reset:%s", k, after_edge));
      #(RESET_LENGTH);
      core_rst_n = 1'b1;
      set_slaves(900, 5, 80, 20, 60);
      wait_core_ready(20);
      wait_cycles(40);
      model.resolve_waiting();
    end
    $display("reset entry: %0d of 12 resets with a port not low, %0d with an AW waiting, %0d with an AR waiting", late,
             address_waits, read_waits);
    if (address_waits < 3 || read_waits < 3)
      model.fail($sformatf("reset entry: AW waiting in %0d and AR waiting in %0d of 12 resets, 3 of each needed",
                           address_waits, read_waits));
  endtask

  // test selection

  initial begin
    core_rst_n = 1'b1;
    presetn = 1'b1;
    core_clk = 1'b0;
    pclk = 1'b0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tuser = '0;
    db_data = '0;
    rdata = '0;
    rresp = '0;
    for (int m = 0; m < 2; m++) begin
      bid[m] = '0;
      bresp[m] = '0;
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_pstrb = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    drive_host_idle();

    cycle = 0;
    pclk_cycle = 0;
    core_reset_edges = 0;
    core_release_edges = 0;
    core_reset_seen = 1'b0;
    apb_reset_edges = 0;
    apb_release_edges = 0;
    apb_reset_seen = 1'b0;
    apb_resets = 0;
    apb_active = 1'b0;
    apb_setup_time = 0.0;
    quiet_edges = 0;
    latency_enabled = 1'b0;
    latency_armed = 1'b0;
    latency_checked = 0;
    latency_worst = 0;
    traffic_on = 1'b0;
    grant_watch = 1'b0;
    traffic_max_length = 1500;
    traffic_keep_permille = 0;
    for (int s = 0; s < SOCKETS; s++) begin
      doorbell_cycle[s] = -1;
      commit_cycle[s] = -1;
      refill_cycles[s] = 0;
    end
    read_requests = 0;
    beat_open = 1'b0;

    core_period = 0.7407;
    seed = 1;
    test_name = "workload";
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    pclk_phase = 1.3 + 0.77 * (seed % 11);

    model = new(64'(seed) * 64'h1_0000_0001 + 64'(test_name.len()));
    void'($value$plusargs("error_limit=%d", model.error_limit));
    stream = new(model);
    doorbell = new(model);
    writes[0] = new(model, 0);
    writes[1] = new(model, 1);
    reads = new(model);

    fork
      core_clock();
      apb_clock();
      traffic_source();
      begin
        #(1000.0 * test_limit_us());
        $display("ERROR watchdog: test %s still running after %0d us", test_name, test_limit_us());
        model.fail("watchdog");
        conclude();
      end
    join_none

    startup();
    case (test_name)
      "workload": test_workload();
      "refill": test_refill();
      "backlog": test_backlog();
      // the two protocol-model cases leave their sockets disabled and drained, ahead of the ring cases
      "rings": begin
        case_late_doorbell();
        case_bank_conflict();
        test_rings();
      end
      "frames": test_frames();
      "lifecycle": test_lifecycle();
      "errors": test_errors();
      "stress": test_stress();
      "resets": test_resets();
      default: begin
        model.fail($sformatf("unknown test %s", test_name));
        conclude();
      end
    endcase
  end

  function automatic int test_limit_us();
    case (test_name)
      "workload": return 200;
      "refill", "stress": return 150;
      "frames": return 200;
      default: return 100;
    endcase
  endfunction

endmodule
