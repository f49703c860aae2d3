`timescale 1ns/1ps

module reset_xprop_tb;

  localparam realtime RESET_LENGTH = 40ns;
  localparam realtime RUN_AFTER_RESET = 1000ns;

  logic         core_clk = 1'b0;
  logic         core_rst_n;
  logic         pclk = 1'b0;
  logic         presetn;

  logic [511:0] s_axis_tdata = '0;
  logic [63:0]  s_axis_tkeep = '0;
  logic         s_axis_tlast = 1'b0;
  logic [5:0]   s_axis_tuser = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;

  logic [2:0]   m_axi_wr0_awid;
  logic [63:0]  m_axi_wr0_awaddr;
  logic [7:0]   m_axi_wr0_awlen;
  logic [2:0]   m_axi_wr0_awsize;
  logic [1:0]   m_axi_wr0_awburst;
  logic         m_axi_wr0_awvalid;
  logic         m_axi_wr0_awready = 1'b1;
  logic [511:0] m_axi_wr0_wdata;
  logic [63:0]  m_axi_wr0_wstrb;
  logic         m_axi_wr0_wlast;
  logic         m_axi_wr0_wvalid;
  logic         m_axi_wr0_wready = 1'b1;
  logic [2:0]   m_axi_wr0_bid = '0;
  logic [1:0]   m_axi_wr0_bresp = '0;
  logic         m_axi_wr0_bvalid = 1'b0;
  logic         m_axi_wr0_bready;

  logic [2:0]   m_axi_wr1_awid;
  logic [63:0]  m_axi_wr1_awaddr;
  logic [7:0]   m_axi_wr1_awlen;
  logic [2:0]   m_axi_wr1_awsize;
  logic [1:0]   m_axi_wr1_awburst;
  logic         m_axi_wr1_awvalid;
  logic         m_axi_wr1_awready = 1'b1;
  logic [511:0] m_axi_wr1_wdata;
  logic [63:0]  m_axi_wr1_wstrb;
  logic         m_axi_wr1_wlast;
  logic         m_axi_wr1_wvalid;
  logic         m_axi_wr1_wready = 1'b1;
  logic [2:0]   m_axi_wr1_bid = '0;
  logic [1:0]   m_axi_wr1_bresp = '0;
  logic         m_axi_wr1_bvalid = 1'b0;
  logic         m_axi_wr1_bready;

  logic [2:0]   m_axi_rd_arid;
  logic [63:0]  m_axi_rd_araddr;
  logic [7:0]   m_axi_rd_arlen;
  logic [2:0]   m_axi_rd_arsize;
  logic [1:0]   m_axi_rd_arburst;
  logic         m_axi_rd_arvalid;
  logic         m_axi_rd_arready = 1'b1;
  logic [2:0]   m_axi_rd_rid = '0;
  logic [511:0] m_axi_rd_rdata = '0;
  logic [1:0]   m_axi_rd_rresp = '0;
  logic         m_axi_rd_rlast = 1'b0;
  logic         m_axi_rd_rvalid = 1'b0;
  logic         m_axi_rd_rready;

  logic [15:0]  db_data = '0;
  logic         db_valid = 1'b0;
  logic         db_ready;

  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  rxe dut (.*);

  // 1.35 GHz on a 1 ps grid, and pclk offset so that no edges line up
  always #370ps core_clk = ~core_clk;
  initial #1.3ns forever #5ns pclk = ~pclk;

  bit checking = 1'b0;
  int samples;
  int unknown;
  bit checked [string];
  bit seen [string];

  function automatic void check(string name, logic [63:0] value);
    checked[name] = 1'b1;
    if ($isunknown(value)) begin
      unknown++;
      if (!seen.exists(name)) begin
        seen[name] = 1'b1;
        $display("reset xprop: %s is unknown at %0.3f ns", name, $realtime);
      end
    end
  endfunction

  // every output except the address and data buses
  always @(negedge core_clk or negedge pclk)
    if (checking) begin
      samples++;
      check("s_axis_tready", s_axis_tready);
      check("m_axi_wr0_awid", m_axi_wr0_awid);
      check("m_axi_wr0_awlen", m_axi_wr0_awlen);
      check("m_axi_wr0_awsize", m_axi_wr0_awsize);
      check("m_axi_wr0_awburst", m_axi_wr0_awburst);
      check("m_axi_wr0_awvalid", m_axi_wr0_awvalid);
      check("m_axi_wr0_wstrb", m_axi_wr0_wstrb);
      check("m_axi_wr0_wlast", m_axi_wr0_wlast);
      check("m_axi_wr0_wvalid", m_axi_wr0_wvalid);
      check("m_axi_wr0_bready", m_axi_wr0_bready);
      check("m_axi_wr1_awid", m_axi_wr1_awid);
      check("m_axi_wr1_awlen", m_axi_wr1_awlen);
      check("m_axi_wr1_awsize", m_axi_wr1_awsize);
      check("m_axi_wr1_awburst", m_axi_wr1_awburst);
      check("m_axi_wr1_awvalid", m_axi_wr1_awvalid);
      check("m_axi_wr1_wstrb", m_axi_wr1_wstrb);
      check("m_axi_wr1_wlast", m_axi_wr1_wlast);
      check("m_axi_wr1_wvalid", m_axi_wr1_wvalid);
      check("m_axi_wr1_bready", m_axi_wr1_bready);
      check("m_axi_rd_arid", m_axi_rd_arid);
      check("m_axi_rd_arlen", m_axi_rd_arlen);
      check("m_axi_rd_arsize", m_axi_rd_arsize);
      check("m_axi_rd_arburst", m_axi_rd_arburst);
      check("m_axi_rd_arvalid", m_axi_rd_arvalid);
      check("m_axi_rd_rready", m_axi_rd_rready);
      check("db_ready", db_ready);
      check("apb_pready", apb_pready);
      check("apb_pslverr", apb_pslverr);
      check("scan_out", scan_out);
    end

  // both resets from the start at their minimum length, checked from release on
  initial begin
    core_rst_n = 1'b0;
    presetn = 1'b0;
    #RESET_LENGTH;
    core_rst_n = 1'b1;
    presetn = 1'b1;
    checking = 1'b1;
    #RUN_AFTER_RESET;
    $display("reset xprop: %0d control outputs, %0d samples after release, %0d unknown", checked.size(), samples, unknown);
    if (unknown != 0)
      $error("reset xprop: control outputs unknown after reset");
    $finish;
  end

endmodule
