// ------------------------------------------------------------------
// gre_top.sv  Grid redistribution engine top level
// ------------------------------------------------------------------

module gre_top (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         spr_brick_valid,
  output logic         spr_brick_ready,
  input  logic [255:0] spr_brick_data,
  input  logic         spr_brick_last,

  input  logic         net_ghost_valid,
  output logic         net_ghost_ready,
  input  logic [255:0] net_ghost_data,
  input  logic         net_ghost_last,
  input  logic [1:0]   net_ghost_step,
  output logic         net_ghost_credit,

  output logic         net_halo_valid,
  input  logic         net_halo_ready,
  output logic [255:0] net_halo_data,
  output logic         net_halo_last,
  output logic [2:0]   net_halo_dest,
  output logic [5:0]   net_halo_index,

  input  logic         fft_req_valid,
  output logic         fft_req_ready,
  input  logic [1:0]   fft_req_axis,
  input  logic [6:0]   fft_req_pair,
  output logic         fft_pencil_valid,
  input  logic         fft_pencil_ready,
  output logic [255:0] fft_pencil_data,
  output logic         fft_pencil_last,
  input  logic         fft_pot_valid,
  output logic         fft_pot_ready,
  input  logic [255:0] fft_pot_data,
  input  logic         fft_pot_last,
  input  logic [1:0]   fft_pot_axis,
  input  logic [6:0]   fft_pot_pair,

  output logic         itp_brick_valid,
  input  logic         itp_brick_ready,
  output logic [255:0] itp_brick_data,
  output logic         itp_brick_last,

  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         test_mode,
  input  logic         test_scan_en,
  input  logic [7:0]   test_scan_in,
  output logic [7:0]   test_scan_out,
  input  logic         test_mbist_en,
  output logic         test_mbist_done,
  output logic         test_mbist_fail
);

  // ------------------------------------------------------------------
  // Core reset and port enable
  // ------------------------------------------------------------------

  logic core_reset_n;
  logic port_enable;
  logic slice_reset_q;
  logic mbist_enable_q;

  gre_reset_sync u_core_reset_sync (
    .clock       (core_clk),
    .reset_in_n  (core_rst_n),
    .reset_out_n (core_reset_n)
  );

  // The synchronizer asserts asynchronously, so every handshake output
  // falls as soon as core_rst_n falls.
  assign port_enable = core_reset_n & ~test_mode & ~mbist_enable_q;

  // ------------------------------------------------------------------
  // Scan chain links
  // ------------------------------------------------------------------

  logic [7:0]      regs_scan;
  logic [7:0]      ingress_scan;
  logic [7:0]      staging_scan;
  logic [7:0]      gather_scan;
  logic [7:0]      mbist_scan;
  logic [7:0]      top_scan;
  logic [4:0][7:0] slice_scan;
  logic            regs_scan_out;
  logic [7:0]      chain_end_scan;
  logic [7:0]      gather_end_scan;
  logic            mbist_scan_out;
  logic            gather_tail_scan;
  logic            ingress_tail_scan;
  logic            staging_tail_scan;

  assign regs_scan  = {test_scan_in[7:1], regs_scan_out};
  assign mbist_scan = {gather_scan[7:2], mbist_scan_out, gather_scan[0]};

  // ------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------

  logic [4:0]  config_ghost_bricks;
  logic        config_gates_open;
  logic        config_valid;
  logic [1:0]  fold_step;
  logic [2:0]  set0_phase;
  logic [2:0]  set1_phase;
  logic        status_clearing;
  logic [15:0] status_dropped;
  logic [15:0] status_framing;
  logic        mbist_done_q;
  logic        mbist_fail_q;
  logic [1:0]  staging_fail;
  logic [3:0][7:0] slice_fail_q;

  gre_regs u_regs (
    .apb_pclk             (apb_pclk),
    .apb_presetn          (apb_presetn),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_paddr            (apb_paddr),
    .apb_pwdata           (apb_pwdata),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .core_clk             (core_clk),
    .core_reset_n         (core_reset_n),
    .config_ghost_bricks  (config_ghost_bricks),
    .config_gates_open    (config_gates_open),
    .config_valid         (config_valid),
    .status_fold_step     (fold_step),
    .status_set0_phase    (set0_phase),
    .status_set1_phase    (set1_phase),
    .status_clearing      (status_clearing),
    .status_dropped       (status_dropped),
    .status_framing       (status_framing),
    .status_mbist_done    (mbist_done_q),
    .status_mbist_fail    (mbist_fail_q),
    .status_mbist_banks   (slice_fail_q),
    .status_mbist_staging (staging_fail),
    .test_mode            (test_mode),
    .test_scan_en         (test_scan_en),
    .scan_in              (test_scan_in[0]),
    .scan_out             (regs_scan_out)
  );

  // Clock gate test enable
  logic gate_test_enable;

  assign gate_test_enable = test_mode | config_gates_open;

  // ------------------------------------------------------------------
  // Ingress and staging
  // ------------------------------------------------------------------

  logic              engine_running;
  logic              classify_enable;
  logic              fold_start;
  logic              fold_active;
  logic              fill_start;
  logic              fill_active;
  logic              fill_set;
  logic              fold_complete;
  logic              fill_complete;
  logic              spr_ready_raw;
  logic              net_ready_raw;
  logic              net_credit_raw;
  logic              pot_ready_raw;
  logic              stage_write_valid;
  logic [255:0]      stage_write_data;
  logic              stage_write_ready;
  logic              stage_write_brick;
  logic              stage_read_valid;
  logic [255:0]      stage_read_data;
  logic [9:0]        stage_read_position;
  logic              stage_read_take;
  logic [3:0]        write_valid;
  logic [3:0]        write_op;
  logic [3:0]        write_set;
  logic [3:0][1:0]   write_axis;
  logic [3:0][6:0]   write_index;
  logic [3:0][1:0]   write_part;
  logic [3:0][255:0] write_data;

  gre_ingress u_ingress (
    .clock               (core_clk),
    .reset_n             (core_reset_n),
    .test_mode           (gate_test_enable),
    .test_scan_en        (test_scan_en),
    .scan_in             (regs_scan),
    .scan_out            (ingress_scan),
    .tail_scan_in        (slice_scan[4][2]),
    .tail_scan_out       (ingress_tail_scan),
    .port_enable         (port_enable),
    .spr_brick_valid     (spr_brick_valid),
    .spr_brick_ready     (spr_ready_raw),
    .spr_brick_data      (spr_brick_data),
    .spr_brick_last      (spr_brick_last),
    .net_ghost_valid     (net_ghost_valid),
    .net_ghost_ready     (net_ready_raw),
    .net_ghost_data      (net_ghost_data),
    .net_ghost_last      (net_ghost_last),
    .net_ghost_step      (net_ghost_step),
    .net_ghost_credit    (net_credit_raw),
    .fft_pot_valid       (fft_pot_valid),
    .fft_pot_ready       (pot_ready_raw),
    .fft_pot_data        (fft_pot_data),
    .fft_pot_last        (fft_pot_last),
    .fft_pot_axis        (fft_pot_axis),
    .fft_pot_pair        (fft_pot_pair),
    .engine_running      (engine_running),
    .classify_enable     (classify_enable),
    .fold_start          (fold_start),
    .fold_active         (fold_active),
    .fold_step           (fold_step),
    .fill_start          (fill_start),
    .fill_active         (fill_active),
    .fill_set            (fill_set),
    .config_ghost_bricks (config_ghost_bricks),
    .fold_complete       (fold_complete),
    .fill_complete       (fill_complete),
    .stage_write_valid   (stage_write_valid),
    .stage_write_data    (stage_write_data),
    .stage_write_ready   (stage_write_ready),
    .stage_write_brick   (stage_write_brick),
    .stage_read_valid    (stage_read_valid),
    .stage_read_data     (stage_read_data),
    .stage_read_position (stage_read_position),
    .stage_read_take     (stage_read_take),
    .write_valid         (write_valid),
    .write_op            (write_op),
    .write_set           (write_set),
    .write_axis          (write_axis),
    .write_index         (write_index),
    .write_part          (write_part),
    .write_data          (write_data),
    .status_dropped      (status_dropped),
    .status_framing      (status_framing)
  );

  logic              bist_select;
  logic              bist_write;
  logic [7:0]        bist_address;
  logic [255:0]      bist_write_data;
  logic [1:0][255:0] bist_read_data;

  gre_staging u_staging (
    .clock           (core_clk),
    .reset_n         (core_reset_n),
    .test_mode       (gate_test_enable),
    .test_mbist_en   (mbist_enable_q),
    .test_scan_en    (test_scan_en),
    .scan_in         (ingress_scan),
    .scan_out        (staging_scan),
    .tail_scan_in    (slice_scan[4][1]),
    .tail_scan_out   (staging_tail_scan),
    .write_valid     (stage_write_valid),
    .write_data      (stage_write_data),
    .write_ready     (stage_write_ready),
    .write_brick     (stage_write_brick),
    .read_valid      (stage_read_valid),
    .read_data       (stage_read_data),
    .read_position   (stage_read_position),
    .read_take       (stage_read_take),
    .bist_select     (bist_select),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data),
    .bist_read_data  (bist_read_data)
  );

  // ------------------------------------------------------------------
  // Gather
  // ------------------------------------------------------------------

  logic              req_ready_raw;
  logic              pencil_valid_raw;
  logic              brick_valid_raw;
  logic              halo_valid_raw;
  logic [3:0]        read_valid;
  logic [3:0]        read_op;
  logic [3:0]        read_set;
  logic [3:0][1:0]   read_axis;
  logic [3:0][6:0]   read_index;
  logic [3:0]        read_credit;
  logic [3:0]        result_valid;
  logic [3:0]        result_kind;
  logic [3:0][255:0] result_data;
  logic [3:0]        result_clear_done;
  logic [3:0]        result_unfold_done;
  logic [3:0]        halo_valid;
  logic [3:0][2:0]   halo_face;
  logic [3:0][5:0]   halo_index;
  logic [3:0][255:0] halo_data;
  logic [3:0]        halo_credit;

  // The chains' outputs are held low unless test_mode is set, so that in
  // the functional and BIST modes the scan outputs do not toggle and carry
  // no path from the chains' last registers (top_place_10: -76.3 ps at
  // test_scan_out against its half period outside in func).
  assign test_scan_out = gather_end_scan & {8{test_mode}};

  gre_gather u_gather (
    .clock              (core_clk),
    .reset_n            (core_reset_n),
    .test_mode          (gate_test_enable),
    .test_scan_en       (test_scan_en),
    .scan_in            (staging_scan),
    .scan_out           (gather_scan),
    .tail_scan_in       (slice_scan[4][4]),
    .tail_scan_out      (gather_tail_scan),
    .end_scan_in        (chain_end_scan),
    .end_scan_out       (gather_end_scan),
    .port_enable        (port_enable),
    .fft_req_valid      (fft_req_valid),
    .fft_req_ready      (req_ready_raw),
    .fft_req_axis       (fft_req_axis),
    .fft_req_pair       (fft_req_pair),
    .fft_pencil_valid   (pencil_valid_raw),
    .fft_pencil_ready   (fft_pencil_ready),
    .fft_pencil_data    (fft_pencil_data),
    .fft_pencil_last    (fft_pencil_last),
    .itp_brick_valid    (brick_valid_raw),
    .itp_brick_ready    (itp_brick_ready),
    .itp_brick_data     (itp_brick_data),
    .itp_brick_last     (itp_brick_last),
    .net_halo_valid     (halo_valid_raw),
    .net_halo_ready     (net_halo_ready),
    .net_halo_data      (net_halo_data),
    .net_halo_last      (net_halo_last),
    .net_halo_dest      (net_halo_dest),
    .net_halo_index     (net_halo_index),
    .config_valid       (config_valid),
    .engine_running     (engine_running),
    .classify_enable    (classify_enable),
    .fold_start         (fold_start),
    .fold_active        (fold_active),
    .fold_step          (fold_step),
    .fill_start         (fill_start),
    .fill_active        (fill_active),
    .fill_set           (fill_set),
    .fold_complete      (fold_complete),
    .fill_complete      (fill_complete),
    .status_set0_phase  (set0_phase),
    .status_set1_phase  (set1_phase),
    .status_clearing    (status_clearing),
    .read_valid         (read_valid),
    .read_op            (read_op),
    .read_set           (read_set),
    .read_axis          (read_axis),
    .read_index         (read_index),
    .read_credit        (read_credit),
    .result_valid       (result_valid),
    .result_kind        (result_kind),
    .result_data        (result_data),
    .result_clear_done  (result_clear_done),
    .result_unfold_done (result_unfold_done),
    .halo_valid         (halo_valid),
    .halo_face          (halo_face),
    .halo_index         (halo_index),
    .halo_data          (halo_data),
    .halo_credit        (halo_credit)
  );

  // ------------------------------------------------------------------
  // Handshake outputs
  // ------------------------------------------------------------------

  // Each pin edge has its own copy of the reset synchronizer, so that the
  // gate in front of a port is not timed through the core reset tree. A
  // copy may release one cycle apart from the core reset, while every
  // gated output is still held low by the clear that follows the reset.
  logic [2:0] edge_reset_n;
  logic [2:0] edge_enable;

  for (genvar e = 0; e < 3; e++) begin : g_edge_reset
    gre_reset_sync u_sync (
      .clock       (core_clk),
      .reset_in_n  (core_rst_n),
      .reset_out_n (edge_reset_n[e])
    );

    assign edge_enable[e] = edge_reset_n[e] & ~test_mode & ~mbist_enable_q;
  end

  // West
  assign spr_brick_ready  = spr_ready_raw & edge_enable[0];
  assign itp_brick_valid  = brick_valid_raw & edge_enable[0];

  // South
  assign net_ghost_ready  = net_ready_raw & edge_enable[1];
  assign net_ghost_credit = net_credit_raw & edge_enable[1];
  assign net_halo_valid   = halo_valid_raw & edge_enable[1];

  // Notch
  assign fft_pot_ready    = pot_ready_raw & edge_enable[2];
  assign fft_req_ready    = req_ready_raw & edge_enable[2];
  assign fft_pencil_valid = pencil_valid_raw & edge_enable[2];

  // ------------------------------------------------------------------
  // Memory BIST
  // ------------------------------------------------------------------

  logic            staging_done;
  logic [3:0]      slice_mbist_done;
  logic [3:0][7:0] slice_mbist_fail;
  logic [3:0]      slice_done_q;

  gre_mbist u_mbist (
    .clock           (core_clk),
    .reset_n         (core_reset_n),
    .test_mbist_en   (mbist_enable_q),
    .bist_select     (bist_select),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data),
    .bist_read_data  (bist_read_data),
    .done            (staging_done),
    .fail            (staging_fail),
    .test_scan_en    (test_scan_en),
    .scan_in         (gather_scan[1]),
    .scan_out        (mbist_scan_out)
  );

  // ------------------------------------------------------------------
  // Top registers
  // ------------------------------------------------------------------

  // The BIST enable is registered at the port and has no reset, so that
  // it follows the port during a core reset too.
  always_ff @(posedge core_clk) begin
    if (test_scan_en) begin
      mbist_enable_q <= mbist_scan[7];
    end else begin
      mbist_enable_q <= test_mbist_en;
    end
  end

  always_ff @(posedge core_clk) begin
    if (test_scan_en) begin
      {slice_reset_q, slice_done_q, mbist_done_q, mbist_fail_q} <= {mbist_scan[3], slice_reset_q, slice_done_q, mbist_done_q};
      {slice_fail_q[0], slice_fail_q[1]}                         <= {mbist_scan[4], slice_fail_q[0], slice_fail_q[1][7:1]};
      {slice_fail_q[2], slice_fail_q[3]}                         <= {mbist_scan[5], slice_fail_q[2], slice_fail_q[3][7:1]};
    end else if (!core_reset_n) begin
      slice_reset_q <= 1'b0;
      slice_done_q  <= 4'd0;
      slice_fail_q  <= '0;
      mbist_done_q  <= 1'b0;
      mbist_fail_q  <= 1'b0;
    end else begin
      slice_reset_q <= 1'b1;
      slice_done_q  <= slice_mbist_done;
      slice_fail_q  <= slice_mbist_fail;
      mbist_done_q  <= staging_done & (&slice_done_q);
      mbist_fail_q  <= (|staging_fail) | (|slice_fail_q);
    end
  end

  assign test_mbist_done = mbist_done_q;
  assign test_mbist_fail = mbist_fail_q;

  assign top_scan      = {mbist_enable_q, mbist_scan[6], slice_fail_q[3][0], slice_fail_q[1][0], mbist_fail_q, mbist_scan[2:0]};
  // The chains pass slices 3, 2, 1 and 0 in turn, so that they leave
  // slice 0 beside the test ports at the north end of the west arm.
  assign slice_scan[0] = top_scan;

  // ------------------------------------------------------------------
  // Slices
  // ------------------------------------------------------------------

  gre_slice u_slice_0 (
    .core_clk           (core_clk),
    .core_reset_n       (slice_reset_q),
    .config_slice       (2'd0),
    .write_valid        (write_valid[0]),
    .write_op           (write_op[0]),
    .write_set          (write_set[0]),
    .write_axis         (write_axis[0]),
    .write_index        (write_index[0]),
    .write_part         (write_part[0]),
    .write_data         (write_data[0]),
    .read_valid         (read_valid[0]),
    .read_op            (read_op[0]),
    .read_set           (read_set[0]),
    .read_axis          (read_axis[0]),
    .read_index         (read_index[0]),
    .read_credit        (read_credit[0]),
    .result_valid       (result_valid[0]),
    .result_kind        (result_kind[0]),
    .result_data        (result_data[0]),
    .result_clear_done  (result_clear_done[0]),
    .result_unfold_done (result_unfold_done[0]),
    .halo_valid         (halo_valid[0]),
    .halo_face          (halo_face[0]),
    .halo_index         (halo_index[0]),
    .halo_data          (halo_data[0]),
    .halo_credit        (halo_credit[0]),
    .test_mode          (gate_test_enable),
    .test_scan_en       (test_scan_en),
    .test_scan_in       (slice_scan[3]),
    .test_scan_out      (slice_scan[4]),
    .test_mbist_en      (mbist_enable_q),
    .test_mbist_done    (slice_mbist_done[0]),
    .test_mbist_fail    (slice_mbist_fail[0])
  );

  gre_slice u_slice_1 (
    .core_clk           (core_clk),
    .core_reset_n       (slice_reset_q),
    .config_slice       (2'd1),
    .write_valid        (write_valid[1]),
    .write_op           (write_op[1]),
    .write_set          (write_set[1]),
    .write_axis         (write_axis[1]),
    .write_index        (write_index[1]),
    .write_part         (write_part[1]),
    .write_data         (write_data[1]),
    .read_valid         (read_valid[1]),
    .read_op            (read_op[1]),
    .read_set           (read_set[1]),
    .read_axis          (read_axis[1]),
    .read_index         (read_index[1]),
    .read_credit        (read_credit[1]),
    .result_valid       (result_valid[1]),
    .result_kind        (result_kind[1]),
    .result_data        (result_data[1]),
    .result_clear_done  (result_clear_done[1]),
    .result_unfold_done (result_unfold_done[1]),
    .halo_valid         (halo_valid[1]),
    .halo_face          (halo_face[1]),
    .halo_index         (halo_index[1]),
    .halo_data          (halo_data[1]),
    .halo_credit        (halo_credit[1]),
    .test_mode          (gate_test_enable),
    .test_scan_en       (test_scan_en),
    .test_scan_in       (slice_scan[2]),
    .test_scan_out      (slice_scan[3]),
    .test_mbist_en      (mbist_enable_q),
    .test_mbist_done    (slice_mbist_done[1]),
    .test_mbist_fail    (slice_mbist_fail[1])
  );

  gre_slice u_slice_2 (
    .core_clk           (core_clk),
    .core_reset_n       (slice_reset_q),
    .config_slice       (2'd2),
    .write_valid        (write_valid[2]),
    .write_op           (write_op[2]),
    .write_set          (write_set[2]),
    .write_axis         (write_axis[2]),
    .write_index        (write_index[2]),
    .write_part         (write_part[2]),
    .write_data         (write_data[2]),
    .read_valid         (read_valid[2]),
    .read_op            (read_op[2]),
    .read_set           (read_set[2]),
    .read_axis          (read_axis[2]),
    .read_index         (read_index[2]),
    .read_credit        (read_credit[2]),
    .result_valid       (result_valid[2]),
    .result_kind        (result_kind[2]),
    .result_data        (result_data[2]),
    .result_clear_done  (result_clear_done[2]),
    .result_unfold_done (result_unfold_done[2]),
    .halo_valid         (halo_valid[2]),
    .halo_face          (halo_face[2]),
    .halo_index         (halo_index[2]),
    .halo_data          (halo_data[2]),
    .halo_credit        (halo_credit[2]),
    .test_mode          (gate_test_enable),
    .test_scan_en       (test_scan_en),
    .test_scan_in       (slice_scan[1]),
    .test_scan_out      (slice_scan[2]),
    .test_mbist_en      (mbist_enable_q),
    .test_mbist_done    (slice_mbist_done[2]),
    .test_mbist_fail    (slice_mbist_fail[2])
  );

  gre_slice u_slice_3 (
    .core_clk           (core_clk),
    .core_reset_n       (slice_reset_q),
    .config_slice       (2'd3),
    .write_valid        (write_valid[3]),
    .write_op           (write_op[3]),
    .write_set          (write_set[3]),
    .write_axis         (write_axis[3]),
    .write_index        (write_index[3]),
    .write_part         (write_part[3]),
    .write_data         (write_data[3]),
    .read_valid         (read_valid[3]),
    .read_op            (read_op[3]),
    .read_set           (read_set[3]),
    .read_axis          (read_axis[3]),
    .read_index         (read_index[3]),
    .read_credit        (read_credit[3]),
    .result_valid       (result_valid[3]),
    .result_kind        (result_kind[3]),
    .result_data        (result_data[3]),
    .result_clear_done  (result_clear_done[3]),
    .result_unfold_done (result_unfold_done[3]),
    .halo_valid         (halo_valid[3]),
    .halo_face          (halo_face[3]),
    .halo_index         (halo_index[3]),
    .halo_data          (halo_data[3]),
    .halo_credit        (halo_credit[3]),
    .test_mode          (gate_test_enable),
    .test_scan_en       (test_scan_en),
    .test_scan_in       (slice_scan[0]),
    .test_scan_out      (slice_scan[1]),
    .test_mbist_en      (mbist_enable_q),
    .test_mbist_done    (slice_mbist_done[3]),
    .test_mbist_fail    (slice_mbist_fail[3])
  );

  // The early decision registers of the top end chains 1, 2 and 4, after
  // the slices, so that the places of the other registers stay as they were.
  // The gather's second output entries then end all eight chains.
  assign chain_end_scan = {slice_scan[4][7:5], gather_tail_scan, slice_scan[4][3], ingress_tail_scan, staging_tail_scan,
                           slice_scan[4][0]};

endmodule
