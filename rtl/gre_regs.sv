// ------------------------------------------------------------------
// gre_regs.sv  APB registers, configuration and status crossings
// ------------------------------------------------------------------

module gre_regs (
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        core_clk,
  input  logic        core_reset_n,
  output logic [4:0]  config_ghost_bricks,
  output logic        config_gates_open,
  output logic        config_valid,
  input  logic [1:0]  status_fold_step,
  input  logic [2:0]  status_set0_phase,
  input  logic [2:0]  status_set1_phase,
  input  logic        status_clearing,
  input  logic [15:0] status_dropped,
  input  logic [15:0] status_framing,
  input  logic        status_mbist_done,
  input  logic        status_mbist_fail,
  input  logic [31:0] status_mbist_banks,
  input  logic [1:0]  status_mbist_staging,
  input  logic        test_mode,
  input  logic        test_scan_en,
  input  logic        scan_in,
  output logic        scan_out
);

  localparam logic [31:0] IDENTITY       = 32'h4752_4531;
  localparam int          SNAPSHOT_WIDTH = 42;

  localparam logic [9:0] INDEX_ID            = 10'd0;
  localparam logic [9:0] INDEX_CONFIG        = 10'd1;
  localparam logic [9:0] INDEX_STATUS        = 10'd2;
  localparam logic [9:0] INDEX_DROPPED       = 10'd3;
  localparam logic [9:0] INDEX_FRAMING       = 10'd4;
  localparam logic [9:0] INDEX_MBIST_BANKS   = 10'd5;
  localparam logic [9:0] INDEX_MBIST_STAGING = 10'd6;

  // ------------------------------------------------------------------
  // APB reset
  // ------------------------------------------------------------------

  logic apb_reset_n;

  gre_reset_sync u_apb_reset_sync (
    .clock       (apb_pclk),
    .reset_in_n  (apb_presetn),
    .reset_out_n (apb_reset_n)
  );

  // ------------------------------------------------------------------
  // Crossing synchronizers
  // ------------------------------------------------------------------

  logic config_request;
  logic config_request_core;
  logic config_acknowledge;
  logic config_acknowledge_apb;
  logic config_valid_apb;
  logic snapshot_request;
  logic snapshot_request_core;
  logic snapshot_acknowledge;
  logic snapshot_acknowledge_apb;
  logic core_reset_status;

  gre_sync u_config_request_sync (
    .clock    (core_clk),
    .reset_n  (core_reset_n),
    .data_in  (config_request),
    .data_out (config_request_core)
  );

  gre_sync u_config_acknowledge_sync (
    .clock    (apb_pclk),
    .reset_n  (apb_reset_n),
    .data_in  (config_acknowledge),
    .data_out (config_acknowledge_apb)
  );

  // Resets to 1 so that an APB reset alone starts no transfer
  gre_sync #(
    .RESET_VALUE (1'b1)
  ) u_config_valid_sync (
    .clock    (apb_pclk),
    .reset_n  (apb_reset_n),
    .data_in  (config_valid),
    .data_out (config_valid_apb)
  );

  gre_sync u_snapshot_request_sync (
    .clock    (core_clk),
    .reset_n  (core_reset_n),
    .data_in  (snapshot_request),
    .data_out (snapshot_request_core)
  );

  gre_sync u_snapshot_acknowledge_sync (
    .clock    (apb_pclk),
    .reset_n  (apb_reset_n),
    .data_in  (snapshot_acknowledge),
    .data_out (snapshot_acknowledge_apb)
  );

  // No APB reset, so that CORE_RESET follows the core through an APB
  // reset alone. The core holds status_clearing at 1 during its own reset.
  gre_sync #(
    .RESET_USED (1'b0)
  ) u_clearing_sync (
    .clock    (apb_pclk),
    .reset_n  (1'b1),
    .data_in  (status_clearing),
    .data_out (core_reset_status)
  );

  // ------------------------------------------------------------------
  // Address decode
  // ------------------------------------------------------------------

  logic [9:0] register_index;
  logic       access;
  logic       address_listed;
  logic       access_error;
  logic       write_config;

  assign register_index = apb_paddr[11:2];
  assign access         = apb_psel & apb_penable;
  assign address_listed = register_index <= INDEX_MBIST_STAGING;
  assign access_error   = !address_listed || (apb_pwrite && register_index != INDEX_CONFIG);
  assign write_config   = access & apb_pwrite & (register_index == INDEX_CONFIG);

  // ------------------------------------------------------------------
  // APB side of the configuration and snapshot handshakes
  // ------------------------------------------------------------------

  logic [5:0] config_register;
  logic [5:0] config_transfer;
  logic       config_pending;
  logic       config_start;
  logic       snapshot_load;

  // A core that lost its configuration in a core reset gets the current
  // CONFIG again without a write.
  assign config_start  = !config_request && !config_acknowledge_apb && (config_pending || !config_valid_apb);
  assign snapshot_load = snapshot_request & snapshot_acknowledge_apb;

  // The transfer register has no reset, so an APB reset cannot change the
  // word while the core may be capturing it.
  always_ff @(posedge apb_pclk) begin
    if (test_scan_en) begin
      {config_register, config_transfer, config_pending, config_request, snapshot_request} <= {scan_in, config_register, config_transfer, config_pending, config_request};
    end else if (!apb_reset_n) begin
      config_register  <= '0;
      config_pending   <= 1'b0;
      config_request   <= 1'b0;
      snapshot_request <= 1'b0;
    end else begin
      if (write_config) begin
        config_register <= apb_pwdata[5:0];
      end

      if (config_start) begin
        config_transfer <= config_register;
        config_pending  <= write_config;
        config_request  <= 1'b1;
      end else begin
        config_pending <= config_pending | write_config;
        if (config_acknowledge_apb) begin
          config_request <= 1'b0;
        end
      end

      if (snapshot_load) begin
        snapshot_request <= 1'b0;
      end else if (!snapshot_acknowledge_apb) begin
        snapshot_request <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // APB snapshot copy
  // ------------------------------------------------------------------

  logic                      snapshot_copy_clock;
  logic                      copy_test_enable;
  logic [SNAPSHOT_WIDTH-1:0] snapshot_copy;
  logic [SNAPSHOT_WIDTH-1:0] snapshot_holding;

  assign copy_test_enable = test_mode | config_register[5];

  gre_clock_gate u_snapshot_copy_gate (
    .clock       (apb_pclk),
    .enable      (snapshot_load | core_reset_status),
    .test_enable (copy_test_enable),
    .gated_clock (snapshot_copy_clock)
  );

  // The holding register has not moved since the core sent its
  // acknowledge. The copy is cleared by the core's reset and not by the
  // APB reset, so that an APB reset alone keeps the last snapshot.
  always_ff @(posedge snapshot_copy_clock) begin
    if (test_scan_en) begin
      snapshot_copy <= {snapshot_request, snapshot_copy[SNAPSHOT_WIDTH-1:1]};
    end else if (core_reset_status) begin
      snapshot_copy <= '0;
    end else begin
      snapshot_copy <= snapshot_holding;
    end
  end

  // ------------------------------------------------------------------
  // Read data
  // ------------------------------------------------------------------

  logic [1:0]  copy_fold_step;
  logic [2:0]  copy_set0_phase;
  logic [2:0]  copy_set1_phase;
  logic [15:0] copy_dropped;
  logic [15:0] copy_framing;
  logic        copy_mbist_done;
  logic        copy_mbist_fail;
  logic        core_visible;
  logic [31:0] status_value;
  logic [31:0] read_value;

  assign {copy_mbist_fail, copy_mbist_done, copy_framing, copy_dropped, copy_set1_phase, copy_set0_phase, copy_fold_step} = snapshot_copy;

  // Core fields read 0 while the core is in reset or clearing
  assign core_visible = ~core_reset_status;

  assign status_value = {
    20'd0,
    copy_mbist_fail & core_visible,
    copy_mbist_done & core_visible,
    core_reset_status,
    config_pending | config_request,
    copy_set1_phase & {3{core_visible}},
    copy_set0_phase & {3{core_visible}},
    copy_fold_step & {2{core_visible}}
  };

  // The MBIST flags are read straight from the core, as they are still
  // whenever MBIST_DONE reads 1.
  always_comb begin
    case (register_index)
      INDEX_ID            : read_value = IDENTITY;
      INDEX_CONFIG        : read_value = {26'd0, config_register};
      INDEX_STATUS        : read_value = status_value;
      INDEX_DROPPED       : read_value = {16'd0, copy_dropped & {16{core_visible}}};
      INDEX_FRAMING       : read_value = {16'd0, copy_framing & {16{core_visible}}};
      INDEX_MBIST_BANKS   : read_value = status_mbist_banks & {32{core_visible}};
      INDEX_MBIST_STAGING : read_value = {30'd0, status_mbist_staging & {2{core_visible}}};
      default             : read_value = '0;
    endcase
  end

  // APB outputs
  assign apb_pready  = apb_reset_n;
  assign apb_pslverr = apb_reset_n & access & access_error;
  assign apb_prdata  = (apb_reset_n && access && !apb_pwrite && !access_error) ? read_value : '0;

  // ------------------------------------------------------------------
  // Scan lock-up from the APB segment to the core segment
  // ------------------------------------------------------------------

  logic lockup_q;

  DLLx1_ASAP7_75t_R u_lockup_latch (
    .CLK (apb_pclk),
    .D   (snapshot_copy[0]),
    .Q   (lockup_q)
  );

  // ------------------------------------------------------------------
  // Core side of the handshakes
  // ------------------------------------------------------------------

  logic config_capture;
  logic snapshot_capture;

  assign config_capture   = config_request_core & ~config_acknowledge;
  assign snapshot_capture = snapshot_request_core & ~snapshot_acknowledge;

  // The transfer word has been stable since the request rose
  always_ff @(posedge core_clk) begin
    if (test_scan_en) begin
      {config_acknowledge, config_gates_open, config_ghost_bricks, config_valid, snapshot_acknowledge} <= {lockup_q, config_acknowledge, config_gates_open, config_ghost_bricks, config_valid};
    end else if (!core_reset_n) begin
      config_acknowledge   <= 1'b0;
      config_gates_open    <= 1'b0;
      config_ghost_bricks  <= '0;
      config_valid         <= 1'b0;
      snapshot_acknowledge <= 1'b0;
    end else begin
      config_acknowledge   <= config_request_core;
      snapshot_acknowledge <= snapshot_request_core;
      if (config_capture) begin
        config_gates_open   <= config_transfer[5];
        config_ghost_bricks <= config_transfer[4:0];
        config_valid        <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Core status holding register
  // ------------------------------------------------------------------

  logic snapshot_holding_clock;
  logic holding_test_enable;

  assign holding_test_enable = test_mode | config_gates_open;

  gre_clock_gate u_snapshot_holding_gate (
    .clock       (core_clk),
    .enable      (snapshot_capture),
    .test_enable (holding_test_enable),
    .gated_clock (snapshot_holding_clock)
  );

  // No reset, so a core reset never moves the word that the APB side may
  // be copying. It is always loaded before its first acknowledge.
  always_ff @(posedge snapshot_holding_clock) begin
    if (test_scan_en) begin
      snapshot_holding <= {snapshot_acknowledge, snapshot_holding[SNAPSHOT_WIDTH-1:1]};
    end else begin
      snapshot_holding <= {status_mbist_fail, status_mbist_done, status_framing, status_dropped, status_set1_phase, status_set0_phase, status_fold_step};
    end
  end

  assign scan_out = snapshot_holding[0];

endmodule
