module rxe_apb #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        scan_en,
  input  logic        scan_mode,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        reg_valid,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  output logic [3:0]  reg_strb,
  input  logic        reg_done,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  typedef enum logic [2:0] {
    APB_IDLE,
    APB_ACCESS,
    APB_WAIT,
    APB_DONE,
    APB_HOLD
  } apb_state_t;

  typedef enum logic [1:0] {
    CORE_DRAIN,
    CORE_IDLE,
    CORE_BUSY,
    CORE_ACK
  } core_state_t;

  logic apb_rst_n;
  logic apb_clk;
  logic apb_enable;
  logic core_clk;
  logic core_enable;

  logic request;
  logic acknowledge;
  logic acknowledge_sync;
  logic core_ready;
  logic core_ready_sync;
  logic request_sync;

  rxe_reset_sync u_preset_sync (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .scan_mode (scan_mode),
    .rst_out_n (apb_rst_n)
  );

  rxe_clock_gate u_apb_clock_gate (
    .clk         (pclk),
    .enable      (apb_enable),
    .test_enable (scan_en),
    .gated_clk   (apb_clk)
  );

  rxe_clock_gate u_core_clock_gate (
    .clk         (clk),
    .enable      (core_enable),
    .test_enable (scan_en),
    .gated_clk   (core_clk)
  );

  // synchronizers sample on the free-running clocks so their flags are current when a gate opens

  rxe_sync #(.WIDTH(2)) u_apb_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     ({acknowledge, core_ready}),
    .q     ({acknowledge_sync, core_ready_sync})
  );

  rxe_sync #(.WIDTH(1)) u_core_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // apb port registers

  logic        psel_q;
  logic        penable_q;
  logic        pwrite_q;
  logic [11:0] paddr_q;
  logic [31:0] pwdata_q;
  logic [3:0]  pstrb_q;

  always_ff @(posedge apb_clk)
    if (!apb_rst_n) begin
      psel_q <= 1'b0;
      penable_q <= 1'b0;
    end
    else begin
      psel_q <= apb_psel;
      penable_q <= apb_penable;
    end

  always_ff @(posedge apb_clk) begin
    pwrite_q <= apb_pwrite;
    paddr_q <= apb_paddr;
    pwdata_q <= apb_pwdata;
    pstrb_q <= apb_pstrb;
  end

  // apb side

  apb_state_t  apb_state;
  logic [1:0]  apb_settle;
  logic        local_access;
  logic        launch;
  logic [31:0] local_data;
  logic        request_write;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  logic [3:0]  request_strb;
  logic [31:0] held_rdata;
  logic        held_error;

  assign local_access = paddr_q[11:3] == 9'd0;
  assign local_data = paddr_q[2] ? {31'd0, core_ready_sync} : {24'h525845, 8'(LANES)};
  assign launch = (apb_state == APB_ACCESS) & penable_q & !local_access & core_ready_sync & !request & !acknowledge_sync;

  // kept off presetn so that a request already raised is carried out as issued
  always_ff @(posedge apb_clk)
    if (launch) begin
      request_write <= pwrite_q;
      request_addr <= paddr_q;
      request_wdata <= pwdata_q;
      request_strb <= pstrb_q;
    end

  always_ff @(posedge apb_clk)
    if (!apb_rst_n) begin
      apb_state <= APB_IDLE;
      apb_settle <= '0;
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end
    else begin
      if (apb_settle != 2'd2)
        apb_settle <= apb_settle + 2'd1;
      apb_pready <= 1'b0;
      case (apb_state)
        APB_IDLE:
          if (psel_q & (apb_settle == 2'd2))
            apb_state <= APB_ACCESS;
        APB_ACCESS:
          if (penable_q & (local_access | !core_ready_sync)) begin
            apb_pready <= 1'b1;
            apb_pslverr <= !local_access;
            apb_prdata <= (local_access & !pwrite_q) ? local_data : 32'd0;
            apb_state <= APB_DONE;
          end
          else if (launch) begin
            request <= 1'b1;
            apb_state <= APB_WAIT;
          end
        APB_WAIT:
          if (acknowledge_sync) begin
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= held_error;
            apb_prdata <= held_rdata;
            apb_state <= APB_DONE;
          end
          else if (!core_ready_sync) begin
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= '0;
            apb_state <= APB_DONE;
          end
        // the port registers still show the finished access for one more cycle
        APB_DONE:
          apb_state <= APB_HOLD;
        default:
          apb_state <= APB_IDLE;
      endcase
    end

  assign apb_enable = !apb_rst_n
                    | apb_psel
                    | psel_q
                    | (apb_state != APB_IDLE)
                    | (apb_settle != 2'd2)
                    | request
                    | acknowledge_sync
                    | apb_pready;

  // core side

  core_state_t core_state;
  logic [1:0]  core_settle;

  always_ff @(posedge core_clk)
    if (core_state == CORE_IDLE & request_sync) begin
      reg_write <= request_write;
      reg_addr <= request_addr;
      reg_wdata <= request_wdata;
      reg_strb <= request_strb;
    end

  // kept off the core reset so that an acknowledged access completes with its data
  always_ff @(posedge core_clk)
    if (core_state == CORE_BUSY & reg_done) begin
      held_rdata <= reg_rdata;
      held_error <= reg_error;
    end

  // a request raised before the reset is ignored until it has been seen low
  always_ff @(posedge core_clk)
    if (!rst_n) begin
      core_state <= CORE_DRAIN;
      core_settle <= '0;
      core_ready <= 1'b0;
      acknowledge <= 1'b0;
      reg_valid <= 1'b0;
    end
    else begin
      if (core_settle != 2'd2)
        core_settle <= core_settle + 2'd1;
      reg_valid <= 1'b0;
      case (core_state)
        CORE_DRAIN:
          if ((core_settle == 2'd2) & !request_sync) begin
            core_ready <= 1'b1;
            core_state <= CORE_IDLE;
          end
        CORE_IDLE:
          if (request_sync) begin
            reg_valid <= 1'b1;
            core_state <= CORE_BUSY;
          end
        CORE_BUSY:
          if (reg_done) begin
            acknowledge <= 1'b1;
            core_state <= CORE_ACK;
          end
        default:
          if (!request_sync) begin
            acknowledge <= 1'b0;
            core_state <= CORE_IDLE;
          end
      endcase
    end

  assign core_enable = !rst_n
                     | request_sync
                     | (core_state != CORE_IDLE)
                     | reg_valid;

endmodule
