// ------------------------------------------------------------------
// gre_tb.sv  Self-checking top-level bench of gre_top
// ------------------------------------------------------------------

module gre_tb;

  import gre_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

`ifdef GRE_HALO_QUEUE_DEPTH
  localparam int QUEUE_DEPTH = `GRE_HALO_QUEUE_DEPTH;
`else
  localparam int QUEUE_DEPTH = 8;
`endif

  // March C- is ten accesses per word. The 256-word staging memories set the
  // pace at 2,560 cycles, doubled for a read that is compared one cycle late.
  localparam int MBIST_BOUND  = 2 * 10 * 256 + 64;
  localparam int SCAN_LIMIT   = 16384;
  localparam int VIRUS_WINDOW = 512;
  localparam int SLICE_WINDOW = 128;

  // Edges from a fold beat's port transfer to the slice's input register,
  // and from that register's pencil command to the beat's port transfer
  localparam int FOLD_TO_SLICE   = 2;
  localparam int SLICE_TO_PENCIL = 6;

  // ------------------------------------------------------------------
  // Ports of the engine
  // ------------------------------------------------------------------

  logic         core_clk;
  logic         core_rst_n = 1'b1;
  logic         spr_brick_valid = 1'b0;
  logic         spr_brick_ready;
  logic [255:0] spr_brick_data = '0;
  logic         spr_brick_last = 1'b0;
  logic         net_ghost_valid = 1'b0;
  logic         net_ghost_ready;
  logic [255:0] net_ghost_data = '0;
  logic         net_ghost_last = 1'b0;
  logic [1:0]   net_ghost_step = '0;
  logic         net_ghost_credit;
  logic         net_halo_valid;
  logic         net_halo_ready = 1'b0;
  logic [255:0] net_halo_data;
  logic         net_halo_last;
  logic [2:0]   net_halo_dest;
  logic [5:0]   net_halo_index;
  logic         fft_req_valid = 1'b0;
  logic         fft_req_ready;
  logic [1:0]   fft_req_axis = '0;
  logic [6:0]   fft_req_pair = '0;
  logic         fft_pencil_valid;
  logic         fft_pencil_ready = 1'b0;
  logic [255:0] fft_pencil_data;
  logic         fft_pencil_last;
  logic         fft_pot_valid = 1'b0;
  logic         fft_pot_ready;
  logic [255:0] fft_pot_data = '0;
  logic         fft_pot_last = 1'b0;
  logic [1:0]   fft_pot_axis = '0;
  logic [6:0]   fft_pot_pair = '0;
  logic         itp_brick_valid;
  logic         itp_brick_ready = 1'b0;
  logic [255:0] itp_brick_data;
  logic         itp_brick_last;
  logic         apb_pclk = 1'b0;
  logic         apb_presetn = 1'b1;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         test_mode = 1'b0;
  logic         test_scan_en = 1'b0;
  logic [7:0]   test_scan_in = '0;
  logic [7:0]   test_scan_out;
  logic         test_mbist_en = 1'b0;
  logic         test_mbist_done;
  logic         test_mbist_fail;

  gre_top dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .spr_brick_valid  (spr_brick_valid),
    .spr_brick_ready  (spr_brick_ready),
    .spr_brick_data   (spr_brick_data),
    .spr_brick_last   (spr_brick_last),
    .net_ghost_valid  (net_ghost_valid),
    .net_ghost_ready  (net_ghost_ready),
    .net_ghost_data   (net_ghost_data),
    .net_ghost_last   (net_ghost_last),
    .net_ghost_step   (net_ghost_step),
    .net_ghost_credit (net_ghost_credit),
    .net_halo_valid   (net_halo_valid),
    .net_halo_ready   (net_halo_ready),
    .net_halo_data    (net_halo_data),
    .net_halo_last    (net_halo_last),
    .net_halo_dest    (net_halo_dest),
    .net_halo_index   (net_halo_index),
    .fft_req_valid    (fft_req_valid),
    .fft_req_ready    (fft_req_ready),
    .fft_req_axis     (fft_req_axis),
    .fft_req_pair     (fft_req_pair),
    .fft_pencil_valid (fft_pencil_valid),
    .fft_pencil_ready (fft_pencil_ready),
    .fft_pencil_data  (fft_pencil_data),
    .fft_pencil_last  (fft_pencil_last),
    .fft_pot_valid    (fft_pot_valid),
    .fft_pot_ready    (fft_pot_ready),
    .fft_pot_data     (fft_pot_data),
    .fft_pot_last     (fft_pot_last),
    .fft_pot_axis     (fft_pot_axis),
    .fft_pot_pair     (fft_pot_pair),
    .itp_brick_valid  (itp_brick_valid),
    .itp_brick_ready  (itp_brick_ready),
    .itp_brick_data   (itp_brick_data),
    .itp_brick_last   (itp_brick_last),
    .apb_pclk         (apb_pclk),
    .apb_presetn      (apb_presetn),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .test_mode        (test_mode),
    .test_scan_en     (test_scan_en),
    .test_scan_in     (test_scan_in),
    .test_scan_out    (test_scan_out),
    .test_mbist_en    (test_mbist_en),
    .test_mbist_done  (test_mbist_done),
    .test_mbist_fail  (test_mbist_fail)
  );

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------

  real  period_ns = 0.909;
  real  high_ns;
  logic core_clk_run = 1'b0;
  bit   scan_clocks  = 1'b0;

  // In scan shift both clock ports carry the same 100 MHz tester clock
  assign core_clk = scan_clocks ? apb_pclk : core_clk_run;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns);
      core_clk_run = 1'b1;
      #(high_ns);
      core_clk_run = 1'b0;
    end
  end

  initial begin
    forever begin
      #5.0;
      apb_pclk = 1'b1;
      #5.0;
      apb_pclk = 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Model, errors and end of run
  // ------------------------------------------------------------------

  gre_model model = new();
  int       errors = 0;
  string    test_name;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %0t %s", $time, message);
  endfunction

  task automatic finish_run();
    if (model.pencil_queue.size() != 0)
      fail($sformatf("%0d pencil beats never came", model.pencil_queue.size()));
    $display("Beats checked: local %0d, ghost %0d, requests %0d, potential %0d, pencil %0d, brick %0d, halo %0d, cycles %0d",
             local_total, ghost_total, request_total, pot_total, pencil_total, itp_total, halo_total, edge_count);
    if (errors == 0 && model.error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d bench errors, %0d model errors in %s", errors, model.error_count, test_name);
    end
    $finish;
  endtask

  always @(posedge core_clk) begin
    if (errors + model.error_count >= 20) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  end

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  // ------------------------------------------------------------------
  // Stimulus queues and knobs
  // ------------------------------------------------------------------

  typedef struct {
    beat_t      data;
    bit         last;
    logic [1:0] step;
  } beat_item_t;

  typedef struct {
    logic [1:0] axis;
    logic [6:0] pair;
  } request_item_t;

  typedef struct {
    beat_t      data;
    bit         last;
    logic [1:0] axis;
    logic [6:0] pair;
  } pot_item_t;

  typedef struct {
    longint first;
    longint last;
  } span_t;

  beat_item_t    spr_queue     [$];
  beat_item_t    ghost_queue   [$];
  request_item_t request_queue [$];
  pot_item_t     pot_queue     [$];

  int spr_valid_pct     = 100;
  int ghost_valid_pct   = 100;
  int request_valid_pct = 100;
  int pot_valid_pct     = 100;
  int pencil_ready_pct  = 100;
  int itp_ready_pct     = 100;
  int halo_ready_pct    = 100;
  bit pencil_hold_low   = 1'b0;
  bit itp_hold_low      = 1'b0;
  bit halo_hold_low     = 1'b0;
  bit check_pencil_timing = 1'b0;

  // ------------------------------------------------------------------
  // Core-side bookkeeping
  // ------------------------------------------------------------------

  longint edge_count        = 0;
  bit     mbist_enable_seen = 1'b0;
  bit     credit_due        = 1'b0;
  longint pulse_edge        = 0;
  bit     checks_on         = 1'b0;
  bit     quiet_checks_on   = 1'b0;
  int     generation        = 0;
  longint last_request_edge = -100;
  longint first_request_edge = 0;
  int     local_total       = 0;
  longint local_edge        = 0;
  longint release_edge      = 0;
  int     ghost_total       = 0;
  int     request_total     = 0;
  int     pot_total         = 0;
  int     pencil_total      = 0;
  int     itp_total         = 0;
  int     halo_total        = 0;

  bit         pencil_held      = 1'b0;
  beat_t      pencil_held_data = '0;
  bit         pencil_held_last = 1'b0;
  bit         itp_held         = 1'b0;
  beat_t      itp_held_data    = '0;
  bit         itp_held_last    = 1'b0;
  bit         halo_held        = 1'b0;
  beat_t      halo_held_data   = '0;
  bit         halo_held_last   = 1'b0;
  logic [2:0] halo_held_dest   = '0;
  logic [5:0] halo_held_index  = '0;

  longint ghost_first   = 0;
  longint itp_first     = 0;
  span_t  ghost_spans [$];
  span_t  itp_spans   [$];
  longint itp_last_edge = 0;

  // Round-robin measurement while local and ghost beats share a slice
  bit     measure_overlap = 1'b0;
  bit     overlap_started = 1'b0;
  int     overlap_cycles  = 0;
  int     overlap_local   = 0;
  int     overlap_ghost   = 0;

  // Power virus window, with the ghost and local transfers of each edge
  bit     virus_armed      = 1'b0;
  bit     virus_open       = 1'b0;
  bit     virus_closed     = 1'b0;
  longint virus_start_edge = 0;
  real    virus_start_ns   = 0.0;
  real    virus_end_ns     = 0.0;
  int     virus_ghost      = 0;
  int     virus_pencil     = 0;
  int     virus_ghost_outcome [longint];
  int     virus_ghost_step    [longint];
  int     virus_local_beat    [longint];

  // GATES_OPEN taken, and the last CONFIG write
  longint gates_edge        = -1;
  longint config_write_edge = -1;

  // Per-slice virus windows, on the edges of each slice's input register
  bit     slice_armed           = 1'b0;
  longint slice_window_edge [4] = '{-1, -1, -1, -1};
  longint slice_fold_edges  [4][$];
  longint slice_pencil_edges[4][$];
  int     pencil_slice [$];
  real    virus_edge_ns [longint];

  function automatic void clear_held();
    pencil_held = 1'b0;
    itp_held    = 1'b0;
    halo_held   = 1'b0;
  endfunction

  function automatic void check_streams_quiet(string why);
    if (spr_brick_ready || net_ghost_ready || fft_req_ready || fft_pot_ready
        || fft_pencil_valid || itp_brick_valid || net_halo_valid)
      fail($sformatf("stream valid or ready high %s (spr_ready %0b ghost_ready %0b req_ready %0b pot_ready %0b pencil_valid %0b itp_valid %0b halo_valid %0b)",
                     why, spr_brick_ready, net_ghost_ready, fft_req_ready, fft_pot_ready,
                     fft_pencil_valid, itp_brick_valid, net_halo_valid));
  endfunction

  function automatic int current_local_count();
    if (model.fold_step < 0 || !model.steps.exists(model.fold_step)) return BRICK_BEATS;
    return model.steps[model.fold_step].local_count;
  endfunction

  function automatic int current_itp_count();
    if (!model.steps.exists(model.unfold_step)) return 0;
    return model.steps[model.unfold_step].itp_count;
  endfunction

  function automatic void note_fold(int beat);
    if (beat >= 0 && beat < BRICK_BEATS) slice_fold_edges[beat >> 7].push_back(edge_count + FOLD_TO_SLICE);
  endfunction

  // Output streams and the rules of every run
  function automatic void monitor_cycle();
    bit     spr_xfer;
    bit     ghost_xfer;
    bit     request_xfer;
    bit     pot_xfer;
    bit     pencil_xfer;
    bit     itp_xfer;
    bit     halo_xfer;
    bit     ideal;
    int     waiting;
    int     count;
    int     beat;
    int     slice;

    if (core_rst_n !== 1'b1) begin
      if (checks_on) begin
        check_streams_quiet("while core_rst_n is low");
        if (net_ghost_credit) fail("net_ghost_credit high while core_rst_n is low");
      end
      clear_held();
      return;
    end

    // The streams are low from the first edge at which test_mbist_en is 1,
    // so they are checked from the edge after it. A transfer at that first
    // edge still counts.
    if (test_mode === 1'b1 || (test_mbist_en === 1'b1 && mbist_enable_seen)) begin
      if (checks_on || quiet_checks_on) check_streams_quiet("while test_mode is 1 or after an edge with test_mbist_en at 1");
      clear_held();
      return;
    end

    if (!checks_on) return;

    spr_xfer     = spr_brick_valid && spr_brick_ready;
    ghost_xfer   = net_ghost_valid && net_ghost_ready;
    request_xfer = fft_req_valid && fft_req_ready;
    pot_xfer     = fft_pot_valid && fft_pot_ready;
    pencil_xfer  = fft_pencil_valid && fft_pencil_ready;
    itp_xfer     = itp_brick_valid && itp_brick_ready;
    halo_xfer    = net_halo_valid && net_halo_ready;

    // Valid held until ready. With GATES_OPEN the brick and halo payloads
    // may change while valid is high.
    if (pencil_held && (!fft_pencil_valid || fft_pencil_data !== pencil_held_data || fft_pencil_last !== pencil_held_last))
      fail("fft_pencil beat changed or withdrawn before its transfer");
    if (itp_held && (!itp_brick_valid
                     || (!model.payload_unchecked && (itp_brick_data !== itp_held_data || itp_brick_last !== itp_held_last))))
      fail("itp_brick beat changed or withdrawn before its transfer");
    if (halo_held && (!net_halo_valid
                      || (!model.payload_unchecked && (net_halo_data !== halo_held_data || net_halo_last !== halo_held_last
                                                       || net_halo_dest !== halo_held_dest || net_halo_index !== halo_held_index))))
      fail("net_halo beat changed or withdrawn before its transfer");
    pencil_held      = fft_pencil_valid && !fft_pencil_ready;
    pencil_held_data = fft_pencil_data;
    pencil_held_last = fft_pencil_last;
    itp_held         = itp_brick_valid && !itp_brick_ready;
    itp_held_data    = itp_brick_data;
    itp_held_last    = itp_brick_last;
    halo_held        = net_halo_valid && !net_halo_ready;
    halo_held_data   = net_halo_data;
    halo_held_last   = net_halo_last;
    halo_held_dest   = net_halo_dest;
    halo_held_index  = net_halo_index;

    // Round robin of one slice
    if (measure_overlap && spr_brick_valid && net_ghost_valid && current_local_count() < BRICK_BEATS
        && (current_local_count() >> 7) == (model.ghost_beat >> 7)) begin
      if (spr_xfer || ghost_xfer) overlap_started = 1'b1;
      if (overlap_started) begin
        overlap_cycles++;
        overlap_local += spr_xfer;
        overlap_ghost += ghost_xfer;
      end
    end

    if (slice_armed) virus_edge_ns[edge_count] = $realtime;

    // One credit pulse for every fold, in the cycle in which
    // spr_brick_ready rises for the fold's local brick
    if (net_ghost_credit && !credit_due) fail("net_ghost_credit pulsed with no new fold");
    if (net_ghost_credit && credit_due && !spr_brick_ready) fail("net_ghost_credit pulsed while spr_brick_ready is low");
    if (spr_brick_ready && credit_due) begin
      if (!net_ghost_credit) fail("spr_brick_ready rose for a new fold without a net_ghost_credit pulse");
      credit_due = 1'b0;
    end
    if (net_ghost_credit) begin
      model.credit_pulse();
      pulse_edge = edge_count;
    end

    // Local brick
    if (spr_xfer) begin
      model.local_beat(spr_brick_data, spr_brick_last);
      if (spr_queue.size() > 0) void'(spr_queue.pop_front());
      local_total++;
      local_edge = edge_count;
      if (model.local_index == BRICK_BEATS - 1) credit_due = 1'b1;
      if (slice_armed) note_fold(model.local_index);
    end

    // Ghost bricks
    if (ghost_xfer) begin
      beat = model.ghost_beat;
      if (beat == 0) ghost_first = edge_count;
      if (beat == BRICK_BEATS - 1) ghost_spans.push_back('{ghost_first, edge_count});
      model.ghost_beat_in(net_ghost_data, net_ghost_last, net_ghost_step);
      if (slice_armed && model.ghost_outcome == gre_model::OUTCOME_FOLD) note_fold(beat);
      if (ghost_queue.size() > 0) void'(ghost_queue.pop_front());
      ghost_total++;
    end

    // Power virus window: the 512 cycles that follow the pulse of fold 1
    if (virus_armed) begin
      if (ghost_xfer) begin
        virus_ghost_outcome[edge_count] = model.ghost_outcome;
        virus_ghost_step[edge_count]    = model.ghost_brick_step;
      end
      if (spr_xfer) virus_local_beat[edge_count] = model.local_index;
      if (!virus_open && net_ghost_credit && model.pulses == 2) begin
        virus_open       = 1'b1;
        virus_start_edge = edge_count;
        virus_start_ns   = $realtime;
        if (model.staged_into != 1) fail("fold 1 started without the staged brick of step 1");
      end else if (virus_open && !virus_closed) begin
        virus_ghost  += ghost_xfer;
        virus_pencil += pencil_xfer;
        if (net_ghost_credit) fail("fold 2 started inside the virus window");
        if (edge_count - virus_start_edge == VIRUS_WINDOW) begin
          virus_closed = 1'b1;
          virus_end_ns = $realtime;
        end
      end
    end

    // Pencil requests: interface section 3.4. The queue holds the beats of
    // earlier requests that had not been transferred by the edge before.
    if (request_xfer) begin
      waiting = model.pencil_queue.size();
      if (edge_count - last_request_edge <= 3)
        fail($sformatf("pencil request accepted %0d cycles after the previous one", edge_count - last_request_edge));
      if (waiting > 7)
        fail($sformatf("pencil request accepted with %0d earlier beats not transferred", waiting));
      last_request_edge = edge_count;
    end

    if (fft_pencil_valid && model.pencil_queue.size() == 0)
      fail("fft_pencil_valid high with no requested beat outstanding");
    if (check_pencil_timing) begin
      ideal = fft_pencil_ready && model.pencil_queue.size() > 0 && model.pencil_queue[0].ready_edge <= edge_count;
      if (ideal != pencil_xfer)
        fail($sformatf("fft_pencil transfer %0b where seven-cycle pipeline gives %0b (request %0d beat %0d due at edge %0d, now %0d)",
                       pencil_xfer, ideal,
                       model.pencil_queue.size() ? model.pencil_queue[0].request : -1,
                       model.pencil_queue.size() ? model.pencil_queue[0].part : -1,
                       model.pencil_queue.size() ? model.pencil_queue[0].ready_edge : -1, edge_count));
    end
    if (pencil_xfer) begin
      model.pencil_beat_out(fft_pencil_data, fft_pencil_last);
      pencil_total++;
      slice = (pencil_slice.size() > 0) ? pencil_slice.pop_front() : -1;
      if (slice_armed && slice >= 0) slice_pencil_edges[slice].push_back(edge_count - SLICE_TO_PENCIL);
    end

    // An x-axis pair lies in slice p[6:5]
    if (request_xfer) begin
      model.pencil_request(fft_req_axis, fft_req_pair, edge_count);
      request_total++;
      slice = (fft_req_axis == 2'd0) ? int'(fft_req_pair[6:5]) : -1;
      repeat (4) pencil_slice.push_back(slice);
      if (slice_armed && slice >= 0 && slice_window_edge[slice] < 0) slice_window_edge[slice] = edge_count + 1;
      if (request_queue.size() > 0) void'(request_queue.pop_front());
    end

    // Potential fill
    if (pot_xfer) begin
      model.pot_beat_in(fft_pot_data, fft_pot_last, fft_pot_axis, fft_pot_pair);
      pot_total++;
      if (pot_queue.size() > 0) void'(pot_queue.pop_front());
    end

    // Potential brick and halo
    if (itp_xfer) begin
      count = current_itp_count();
      if (count == 0) itp_first = edge_count;
      if (count == BRICK_BEATS - 1) itp_spans.push_back('{itp_first, edge_count});
      model.itp_beat_out(itp_brick_data, itp_brick_last);
      itp_last_edge = edge_count;
      itp_total++;
    end
    if (halo_xfer) begin
      model.halo_beat_out(net_halo_data, net_halo_last, net_halo_dest, net_halo_index);
      halo_total++;
    end
  endfunction

  // Next values of the bench's outputs, after this edge's transfers
  function automatic void drive_cycle();
    bit spr_hold;
    bit ghost_hold;
    bit request_hold;
    bit pot_hold;

    fft_pencil_ready <= !pencil_hold_low && chance(pencil_ready_pct);
    itp_brick_ready  <= !itp_hold_low && chance(itp_ready_pct);
    net_halo_ready   <= !halo_hold_low && chance(halo_ready_pct);

    if (core_rst_n !== 1'b1) begin
      spr_brick_valid <= 1'b0;
      net_ghost_valid <= 1'b0;
      fft_req_valid   <= 1'b0;
      fft_pot_valid   <= 1'b0;
      return;
    end

    spr_hold     = spr_brick_valid && !spr_brick_ready;
    ghost_hold   = net_ghost_valid && !net_ghost_ready;
    request_hold = fft_req_valid && !fft_req_ready;
    pot_hold     = fft_pot_valid && !fft_pot_ready;

    if (!spr_hold) begin
      if (spr_queue.size() > 0 && chance(spr_valid_pct)) begin
        spr_brick_valid <= 1'b1;
        spr_brick_data  <= spr_queue[0].data;
        spr_brick_last  <= spr_queue[0].last;
      end else begin
        spr_brick_valid <= 1'b0;
      end
    end

    if (!ghost_hold) begin
      if (ghost_queue.size() > 0 && chance(ghost_valid_pct)) begin
        net_ghost_valid <= 1'b1;
        net_ghost_data  <= ghost_queue[0].data;
        net_ghost_last  <= ghost_queue[0].last;
        net_ghost_step  <= ghost_queue[0].step;
      end else begin
        net_ghost_valid <= 1'b0;
      end
    end

    if (!request_hold) begin
      if (request_queue.size() > 0 && chance(request_valid_pct)) begin
        fft_req_valid <= 1'b1;
        fft_req_axis  <= request_queue[0].axis;
        fft_req_pair  <= request_queue[0].pair;
      end else begin
        fft_req_valid <= 1'b0;
      end
    end

    if (!pot_hold) begin
      if (pot_queue.size() > 0 && chance(pot_valid_pct)) begin
        fft_pot_valid <= 1'b1;
        fft_pot_data  <= pot_queue[0].data;
        fft_pot_last  <= pot_queue[0].last;
        fft_pot_axis  <= pot_queue[0].axis;
        fft_pot_pair  <= pot_queue[0].pair;
      end else begin
        fft_pot_valid <= 1'b0;
      end
    end
  endfunction

  always @(posedge core_clk) begin
    edge_count++;
    monitor_cycle();
    drive_cycle();
    mbist_enable_seen = (test_mbist_en === 1'b1);
  end

  // ------------------------------------------------------------------
  // Resets seen by the model
  // ------------------------------------------------------------------

  always @(negedge core_rst_n) begin
    checks_on = 1'b1;
    generation++;
    model.core_reset();
    spr_queue.delete();
    ghost_queue.delete();
    request_queue.delete();
    pot_queue.delete();
    pencil_slice.delete();
    clear_held();
    credit_due        = 1'b0;
    last_request_edge = -100;
    #0.01;
    check_streams_quiet("just after core_rst_n fell");
    if (net_ghost_credit) fail("net_ghost_credit high just after core_rst_n fell");
  end

  always @(posedge core_rst_n) begin
    if (checks_on) model.core_release();
    credit_due = 1'b1;
  end

  // ------------------------------------------------------------------
  // APB master and APB-side rules
  // ------------------------------------------------------------------

  bit apb_checks_on = 1'b0;
  bit apb_busy      = 1'b0;
  int apb_waits = 0;

  always @(posedge apb_pclk) begin
    if (apb_checks_on && apb_presetn !== 1'b1 && (apb_pready || apb_pslverr || apb_prdata != 32'h0))
      fail($sformatf("APB outputs not low while apb_presetn is low (pready %0b pslverr %0b prdata %h)",
                     apb_pready, apb_pslverr, apb_prdata));
  end

  always @(negedge apb_presetn) begin
    apb_checks_on = 1'b1;
    model.apb_reset();
  end

  // Setup phase, then access phase until PREADY. Inputs change 1 ns after
  // the rising edge and outputs are sampled at the falling edge, where they
  // are settled for the completing edge.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit error);
    int waits;
    while (apb_busy) @(posedge apb_pclk);
    apb_busy = 1'b1;
    @(posedge apb_pclk);
    #1.0;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write_data;
    @(posedge apb_pclk);
    #1.0;
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(negedge apb_pclk);
      if (apb_pready === 1'b1) break;
      waits++;
      if (waits > 16) begin
        fail($sformatf("APB access to %h never completed", address));
        break;
      end
    end
    read_data = apb_prdata;
    error     = apb_pslverr;
    apb_waits = waits;
    @(posedge apb_pclk);
    #1.0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_busy    = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(1'b0, address, 32'h0, data, error);
    if (apb_waits != 0) fail($sformatf("APB read of %h took %0d wait states", address, apb_waits));
    if (error) fail($sformatf("APB read of %h completed with PSLVERR", address));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    apb_access(1'b1, address, data, unused, error);
    if (apb_waits != 0) fail($sformatf("APB write of %h took %0d wait states", address, apb_waits));
    if (error) fail($sformatf("APB write of %h completed with PSLVERR", address));
    if (address[11:2] == ADDR_CONFIG[11:2]) begin
      model.apb_write_config(data);
      config_write_edge = edge_count;
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected) fail($sformatf("%s reads %h, expected %h", name, data, expected));
  endtask

  task automatic apb_expect_error(input bit write, input logic [11:0] address);
    logic [31:0] data;
    bit          error;
    apb_access(write, address, 32'hFFFF_FFFF, data, error);
    if (apb_waits != 0) fail($sformatf("APB access to %h took %0d wait states", address, apb_waits));
    if (!error) fail($sformatf("APB %s of %h completed without PSLVERR", write ? "write" : "read", address));
    if (!write && data !== 32'h0) fail($sformatf("APB read of unmapped %h returned %h", address, data));
  endtask

  // APB reset alone, low for the given number of APB cycles. Reads follow
  // back to back from a setup phase in the first cycle after the release,
  // and only the first may take a wait state.
  task automatic apb_reset_reads(input int low_cycles, input logic [11:0] address [$], input logic [31:0] expected [$],
                                 input string where);
    logic [31:0] data;
    int          waits;
    while (apb_busy) @(posedge apb_pclk);
    apb_busy = 1'b1;
    @(posedge apb_pclk);
    #1.0;
    apb_presetn = 1'b0;
    repeat (low_cycles) @(posedge apb_pclk);
    #3.0;
    apb_presetn = 1'b1;
    foreach (address[i]) begin
      apb_psel    = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite  = 1'b0;
      apb_paddr   = address[i];
      @(posedge apb_pclk);
      #1.0;
      apb_penable = 1'b1;
      waits = 0;
      forever begin
        @(negedge apb_pclk);
        if (apb_pready === 1'b1 || waits > 16) break;
        waits++;
      end
      data = apb_prdata;
      if (waits > ((i == 0) ? 1 : 0))
        fail($sformatf("%s: read %0d of %h after an APB reset of %0d cycles took %0d wait states",
                       where, i + 1, address[i], low_cycles, waits));
      if (data !== expected[i])
        fail($sformatf("%s: read %0d of %h after an APB reset of %0d cycles gives %h, expected %h",
                       where, i + 1, address[i], low_cycles, data, expected[i]));
      @(posedge apb_pclk);
      #1.0;
    end
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_busy    = 1'b0;
  endtask

  task automatic apb_settle();
    repeat (16) @(posedge apb_pclk);
  endtask

  task automatic expect_status(input string where);
    logic [31:0] data;
    apb_settle();
    apb_read(ADDR_STATUS, data);
    if (data !== model.status_value(1'b0))
      fail($sformatf("STATUS %s reads %h, model expects %h", where, data, model.status_value(1'b0)));
  endtask

  // The core has taken CONFIG once CONFIG_PENDING reads 0
  task automatic write_config(input int value);
    logic [31:0] data;
    int          polls;
    apb_write(ADDR_CONFIG, value);
    polls = 0;
    do begin
      apb_read(ADDR_STATUS, data);
      polls++;
    end while (data[8] && polls < 40);
    if (data[8]) fail("STATUS.CONFIG_PENDING stays 1 after a CONFIG write");
    model.config_taken();
  endtask

  // ------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------

  function automatic beat_t random_beat();
    beat_t data;
    for (int lane = 0; lane < 8; lane++) data[32*lane +: 32] = $urandom();
    return data;
  endfunction

  // Each point holds a tag and its own place, {z, y, x}
  function automatic beat_t coded_brick_beat(int tag, int beat);
    beat_t data;
    for (int lane = 0; lane < 8; lane++) data[32*lane +: 32] = {tag[7:0], 12'h000, 12'(brick_point(beat, lane))};
    return data;
  endfunction

  function automatic beat_t coded_pencil_beat(int tag, int axis, int pair, int part);
    beat_t data;
    for (int lane = 0; lane < 8; lane++) data[32*lane +: 32] = {tag[7:0], 12'h000, 12'(pencil_point(axis, pair, part, lane))};
    return data;
  endfunction

  function automatic void push_local(bit coded = 1'b0, int tag = 0, int wrong_last = -1);
    beat_item_t item;
    for (int beat = 0; beat < BRICK_BEATS; beat++) begin
      item.data = coded ? coded_brick_beat(tag, beat) : random_beat();
      item.last = (beat == BRICK_BEATS - 1) ^ (beat == wrong_last);
      item.step = '0;
      spr_queue.push_back(item);
    end
  endfunction

  // A scrambled brick changes net_ghost_step after its first beat, which
  // the engine must ignore.
  function automatic void push_ghost(int step, bit scramble = 1'b0, int wrong_last = -1, bit every_last_wrong = 1'b0);
    beat_item_t item;
    for (int beat = 0; beat < BRICK_BEATS; beat++) begin
      item.data = random_beat();
      item.last = (beat == BRICK_BEATS - 1) ^ (beat == wrong_last) ^ every_last_wrong;
      item.step = (scramble && beat > 0) ? 2'($urandom()) : 2'(step);
      ghost_queue.push_back(item);
    end
  endfunction

  function automatic void shuffle_pairs(ref int order [128]);
    int other;
    int keep;
    foreach (order[i]) order[i] = i;
    for (int i = 127; i > 0; i--) begin
      other        = $urandom_range(i);
      keep         = order[i];
      order[i]     = order[other];
      order[other] = keep;
    end
  endfunction

  // Mode 0 is the 128 pairs of one axis in order, mode 1 any axis and pair
  function automatic void push_requests(int mode, int axis = 0);
    request_item_t item;
    for (int i = 0; i < PAIR_COUNT; i++) begin
      item.axis = (mode == 0) ? 2'(axis) : 2'($urandom_range(3));
      item.pair = (mode == 0) ? 7'(i) : 7'($urandom_range(127));
      request_queue.push_back(item);
    end
  endfunction

  function automatic void push_fill(int axis, bit coded = 1'b0, int tag = 0, bit shuffle = 1'b1, int wrong_last = -1);
    pot_item_t item;
    int        order [128];
    if (shuffle) shuffle_pairs(order);
    else foreach (order[i]) order[i] = i;
    for (int i = 0; i < PAIR_COUNT; i++) begin
      for (int part = 0; part < 4; part++) begin
        item.data = coded ? coded_pencil_beat(tag, axis & 3, order[i], part) : random_beat();
        item.last = (part == 3) ^ (4 * i + part == wrong_last);
        item.axis = 2'(axis);
        item.pair = 7'(order[i]);
        pot_queue.push_back(item);
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // Waits
  // ------------------------------------------------------------------

  task automatic give_up(input string what);
    fail($sformatf("timed out waiting for %s", what));
    finish_run();
  endtask

  task automatic wait_steps(input int count, input int timeout = 30000);
    longint start;
    start = edge_count;
    while (model.steps_complete() < count) begin
      @(posedge core_clk);
      if (edge_count - start > timeout)
        give_up($sformatf("%0d complete steps (%0d complete, fold %0d, drain %0d, fill %0d, unfold %0d)",
                          count, model.steps_complete(), model.fold_step, model.drain_step,
                          model.fill_step, model.unfold_step));
    end
  endtask

  task automatic wait_fold_started(input int number, input int timeout = 30000);
    longint start;
    start = edge_count;
    while (!model.fold_started(number)) begin
      @(posedge core_clk);
      if (edge_count - start > timeout) give_up($sformatf("the fold of step %0d", number));
    end
  endtask

  // A credit that no queued ghost brick can use up
  task automatic wait_credit(input int timeout = 5000);
    longint start;
    start = edge_count;
    while (!model.credit_outstanding || ghost_queue.size() > 0) begin
      @(posedge core_clk);
      if (edge_count - start > timeout) give_up("net_ghost_credit");
    end
  endtask

  task automatic wait_ghost_idle(input int timeout = 20000);
    longint start;
    start = edge_count;
    while (ghost_queue.size() > 0) begin
      @(posedge core_clk);
      if (edge_count - start > timeout) give_up("the ghost queue to drain");
    end
  endtask

  task automatic wait_local_idle(input int timeout = 20000);
    longint start;
    start = edge_count;
    while (spr_queue.size() > 0) begin
      @(posedge core_clk);
      if (edge_count - start > timeout) give_up("the local queue to drain");
    end
  endtask

  task automatic wait_requests_done(input int timeout = 20000);
    longint start;
    start = edge_count;
    while (request_queue.size() > 0 || model.pencil_queue.size() > 0) begin
      @(posedge core_clk);
      if (edge_count - start > timeout) give_up("the pencil requests");
    end
  endtask

  task automatic wait_pot_idle(input int timeout = 20000);
    longint start;
    start = edge_count;
    while (pot_queue.size() > 0) begin
      @(posedge core_clk);
      if (edge_count - start > timeout) give_up("the potential queue to drain");
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // ------------------------------------------------------------------
  // Steps
  // ------------------------------------------------------------------

  // Ghost bricks of step n go out once its fold is seen to run, so that
  // each is added directly.
  task automatic spawn_ghosts(input int number, input int count);
    int owner;
    owner = generation;
    fork
      begin
        if (number > 0) begin
          while (!model.fold_started(number) && generation == owner) @(posedge core_clk);
        end
        if (generation == owner) repeat (count) push_ghost(number);
      end
    join_none
  endtask

  task automatic queue_step(input int number, input int ghosts, input int request_mode = 1);
    push_local();
    if (ghosts > 0) spawn_ghosts(number, ghosts);
    push_requests(request_mode, $urandom_range(3));
    push_fill($urandom_range(3));
  endtask

  // Both resets fall, the APB side comes back first and sets CONFIG, and
  // the core leaves reset with that value.
  task automatic start_up(input int ghost_bricks, input bit check_in_reset = 1'b0, input bit leave_scan = 1'b0);
    #2.0;
    core_rst_n  = 1'b0;
    apb_presetn = 1'b0;
    if (leave_scan) begin
      scan_clocks = 1'b0;
      #40.0;
      test_mode = 1'b0;
    end
    #31.0;
    apb_presetn = 1'b1;
    apb_write(ADDR_CONFIG, ghost_bricks);
    if (check_in_reset) begin
      apb_expect(ADDR_STATUS, 32'h0000_0300, "STATUS in core reset after a CONFIG write");
      apb_expect(ADDR_DROPPED, 32'h0, "DROPPED in core reset");
      apb_expect(ADDR_FRAMING, 32'h0, "FRAMING in core reset");
    end
    repeat (3) @(posedge apb_pclk);
    @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b1;
  endtask

  task automatic core_reset_pulse(input int cycles, input int ghost_bricks);
    @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b0;
    apb_write(ADDR_CONFIG, ghost_bricks);
    wait_cycles(cycles);
    #0.3;
    core_rst_n = 1'b1;
  endtask

  task automatic report_rate(input string name, input span_t span, input int beats);
    real rate;
    rate = 8.0 * beats / real'(span.last - span.first + 1);
    $display("FIGURE %s %0.3f", name, rate);
  endtask

  // ------------------------------------------------------------------
  // Scan access
  // ------------------------------------------------------------------

  // Places count from test_scan_in, in the chain order of the RTL at the
  // default queue depth. The gather's second output entries end every
  // chain, after all the places below. Each slice adds one segment to every chain. The
  // chains pass slice 3 first, and a place in slice s lies 3 - s segments
  // after its place in slice 3.
  localparam int SCAN_CHAINS          = 8;
  localparam int SCAN_LONGEST         = 4490;
  localparam int SCAN_LENGTH   [8]    = '{4461, 4312, 4309, 4424, 4295, 4411, 4437, 4490};
  localparam int SLICE_SEGMENT [8]    = '{669, 654, 652, 665, 648, 647, 645, 660};

  // Top: staging BIST controller, and the write channel registers of
  // slices 0 to 3 in order, 32 data bits on each chain and the beat fields
  // of slice s after its data on chain s
  localparam int STAGE_BIST_CHAIN     = 1;
  localparam int STAGE_BIST_PLACE     = 1613;
  localparam int STAGE_BIST_BITS      = 18;
  localparam int WRITE_PLACE   [8]    = '{300, 192, 192, 192, 192, 335, 192, 229};
  localparam int WRITE_FIELD_BITS     = 13;

  // Slice 3: BIST controller, bank write enable of set c[0] and lane c/2
  // on chain c, clear after reset, the halo-copy queue pointers and its
  // reserved and present counts
  localparam int SLICE_BIST_CHAIN     = 7;
  localparam int SLICE_BIST_PLACE     = 2059;
  localparam int SLICE_BIST_BITS      = 22;
  localparam int BANK_ENABLE_PLACE [8] = '{1927, 1839, 1819, 1908, 1839, 1981, 1999, 1984};
  localparam int CLEAR_CHAIN          = 3;
  localparam int CLEAR_PLACE          = 1994;
  localparam int QUEUE_POINTER_CHAIN  = 7;
  localparam int QUEUE_POINTER_PLACE  = 2429;
  localparam int QUEUE_COUNT_CHAIN    = 5;
  localparam int QUEUE_COUNT_PLACE    = 2398;

  bit scan_image [SCAN_CHAINS][SCAN_LONGEST];
  bit scan_patch [int];

  function automatic int slice_place(int chain, int place, int slice);
    return place + (3 - slice) * SLICE_SEGMENT[chain];
  endfunction

  // Most significant bit first, nearest test_scan_in
  function automatic logic [63:0] scan_field(int chain, int place, int width);
    logic [63:0] value;
    value = '0;
    for (int i = 0; i < width; i++) value = {value[62:0], scan_image[chain][place + i]};
    return value;
  endfunction

  function automatic void scan_set(int chain, int place, int width, logic [63:0] value);
    for (int i = 0; i < width; i++) scan_patch[chain * SCAN_LONGEST + place + i] = value[width - 1 - i];
  endfunction

  function automatic logic [STAGE_BIST_BITS-1:0] stage_bist_state();
    return STAGE_BIST_BITS'(scan_field(STAGE_BIST_CHAIN, STAGE_BIST_PLACE, STAGE_BIST_BITS));
  endfunction

  function automatic logic [SLICE_BIST_BITS-1:0] slice_bist_state(int slice);
    return SLICE_BIST_BITS'(scan_field(SLICE_BIST_CHAIN, slice_place(SLICE_BIST_CHAIN, SLICE_BIST_PLACE, slice), SLICE_BIST_BITS));
  endfunction

  // Every chain shifts for the length of the longest and takes back what
  // it shifts out, so the state returns with only the patched places
  // changed. scan_image holds the state from before the shift. The shift
  // writes the memories, whose pins come from shifting registers.
  task automatic scan_rotate();
    int place;
    if (QUEUE_DEPTH != 8) fail($sformatf("scan map holds for queue depth 8, not %0d", QUEUE_DEPTH));
    @(negedge apb_pclk);
    scan_clocks  = 1'b1;
    test_mode    = 1'b1;
    test_scan_en = 1'b1;
    for (int k = 0; k < SCAN_LONGEST; k++) begin
      if (k > 0) @(negedge apb_pclk);
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        if (k < SCAN_LENGTH[chain]) scan_image[chain][SCAN_LENGTH[chain] - 1 - k] = test_scan_out[chain];
        place = SCAN_LONGEST - 1 - k;
        if (place >= SCAN_LENGTH[chain])
          test_scan_in[chain] = 1'b0;
        else if (scan_patch.exists(chain * SCAN_LONGEST + place))
          test_scan_in[chain] = scan_patch[chain * SCAN_LONGEST + place];
        else
          test_scan_in[chain] = scan_image[chain][place];
      end
    end
    @(posedge apb_pclk);
    scan_patch.delete();
  endtask

  // Shift stops at a falling tester edge, and the core clock changes over
  // while both clocks are low, so that no edge is lost or added.
  task automatic scan_leave();
    @(negedge apb_pclk);
    test_scan_en = 1'b0;
    @(negedge core_clk_run);
    scan_clocks = 1'b0;
    test_mode   = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // Runs
  // ------------------------------------------------------------------

  // Every point of the brick, every axis read and written
  task automatic test_mapping();
    start_up(0);
    for (int step = 0; step < 3; step++) begin
      push_local(1'b1, 8'hC0 + step);
      push_requests(0, step);
      push_fill((step + 1) % 3, 1'b1, 8'hE0 + step, 1'b0);
    end
    wait_steps(3, 40000);
    if (local_total != 3 * BRICK_BEATS) fail($sformatf("%0d local beats taken", local_total));
  endtask

  task automatic test_fold();
    real local_rate;
    real ghost_rate;
    start_up(2);

    // Local and ghost brick from the same edge, same beat index, same slice
    measure_overlap = 1'b1;
    push_local();
    push_ghost(0);
    push_ghost(0);
    push_requests(1);
    push_fill(0);
    wait_ghost_idle();
    measure_overlap = 1'b0;
    local_rate = 8.0 * overlap_local / real'(overlap_cycles);
    ghost_rate = 8.0 * overlap_ghost / real'(overlap_cycles);
    $display("FIGURE fold_shared_local_points_per_cycle %0.3f", local_rate);
    $display("FIGURE fold_shared_ghost_points_per_cycle %0.3f", ghost_rate);
    if (overlap_cycles < 900) fail($sformatf("local and ghost beats shared a slice for only %0d cycles", overlap_cycles));
    if (local_rate < 3.75 || local_rate > 4.25 || ghost_rate < 3.75 || ghost_rate > 4.25)
      fail($sformatf("round robin gives %0.3f and %0.3f points per cycle, expected 4 each", local_rate, ghost_rate));
    if (ghost_spans.size() == 2) begin
      report_rate("fold_alone_ghost_points_per_cycle", ghost_spans[1], BRICK_BEATS);
      if (8.0 * BRICK_BEATS / real'(ghost_spans[1].last - ghost_spans[1].first + 1) < 7.9)
        fail("a ghost brick alone in its slices moved below 8 points per cycle");
    end else begin
      fail($sformatf("%0d ghost bricks completed, expected 2", ghost_spans.size()));
    end

    // Second and third steps, set 0 used again by step 2
    queue_step(1, 2);
    queue_step(2, 2);
    wait_steps(3, 40000);
  endtask

  task automatic test_staging();
    start_up(2);

    // Fold 0: one direct brick, one staged, two dropped
    push_local();
    push_local();
    push_ghost(0);
    wait_credit();
    push_ghost(1, 1'b1);
    push_ghost(1);
    push_ghost(2);
    wait_ghost_idle();
    wait_cycles(20);
    if (model.credit_outstanding) fail("credit outstanding after the staged brick");
    apb_settle();
    apb_expect(ADDR_DROPPED, 32'd2, "DROPPED after two discarded bricks");
    push_requests(1);
    push_fill($urandom_range(3));
    push_ghost(0, 1'b1);

    // Fold 1 replays the staged brick, CONFIG falls to 1 for fold 2
    wait_fold_started(1);
    write_config(1);
    wait_credit();

    // Slow neighbour: step 2 fills staging while fold 1 lacks a brick
    push_ghost(2, 1'b1);
    wait_ghost_idle();
    wait_cycles(300);
    if (model.folded(1)) fail("model folded step 1 without its last ghost brick");
    push_ghost(1);
    push_requests(1);
    push_fill($urandom_range(3));

    // Fold 2 takes the staged brick as its one ghost brick
    wait_credit();
    write_config(0);
    push_ghost(3);
    push_ghost(3);
    for (int step = 2; step < 4; step++) begin
      push_local();
      push_requests(1);
      push_fill($urandom_range(3));
    end

    // Fold 3 captures 0 and discards the staged brick
    wait_fold_started(3);
    push_ghost(3);
    wait_steps(4, 60000);
    if (model.dropped != 5) fail($sformatf("model counted %0d dropped bricks, scenario makes 5", model.dropped));
    apb_settle();
    apb_expect(ADDR_DROPPED, 32'(model.dropped), "DROPPED at the end");

    test_credit_offsets();
  endtask

  task automatic wait_pulses(input int count, input int timeout = 30000);
    longint start;
    start = edge_count;
    while (model.pulses < count) begin
      @(posedge core_clk);
      if (edge_count - start > timeout) give_up($sformatf("net_ghost_credit pulse %0d", count - 1));
    end
  endtask

  // Local beat 511 of a step and the first beat of a ghost brick, pushed
  // offset edges apart (ghost later for a positive offset), so that they
  // are transferred that many edges apart with every ready high
  task automatic release_last_local(input beat_item_t last_beat, input int ghost_step, input int offset);
    int local_at;
    int ghost_at;
    local_at = (offset < 0) ? -offset : 0;
    ghost_at = (offset < 0) ? 0 : offset;
    for (int e = 0; e <= local_at || e <= ghost_at; e++) begin
      @(posedge core_clk);
      #0.1;
      if (e == local_at) spr_queue.push_back(last_beat);
      if (e == ghost_at) push_ghost(ghost_step);
    end
  endtask

  // A sender that keeps the credit rules with GHOST_BRICKS = 1. It counts
  // pulses, and after pulse n sends the one brick of step n + 1 that the
  // credit admits. The bench holds back the last local beat of step n, which
  // lets fold n + 1 start, and moves the credited brick around that start.
  task automatic test_credit_offsets();
    beat_item_t last_beat;
    int         latency;
    int         offset;
    int         shift [$];
    int         seen [$];
    int         earliest;
    int         latest;
    longint     start;

    start_up(1);
    wait_pulses(1);
    push_ghost(0);
    push_local();
    last_beat = spr_queue.pop_back();
    push_requests(1);
    push_fill($urandom_range(3));
    wait_ghost_idle();
    wait_local_idle();

    // The step-1 brick against the credit of pulse 0 is put on the port
    // five cycles after fold 1 has started
    @(posedge core_clk);
    #0.1;
    spr_queue.push_back(last_beat);
    wait_pulses(2);
    wait_cycles(3);
    push_ghost(1);
    latency = int'(pulse_edge - local_edge);

    // Folds 1 to 5, each with a brick of its own step sent after its pulse
    for (int step = 1; step <= 5; step++) begin
      wait_pulses(step + 1);
      push_local();
      push_requests(1);
      push_fill($urandom_range(3));
      if (step > 1) push_ghost(step);
    end
    wait_steps(6, 60000);
    if (model.dropped != 0) fail($sformatf("model counted %0d dropped bricks from a sender that keeps the credit rules", model.dropped));

    // Fold n + 1 starts latency - 1 edges after the last local beat of step
    // n. The credited brick of step n + 1 starts shift edges from that start.
    shift = '{-6, -4, -3, -2, -1, 0, 1, 2, 4};
    for (int i = 0; i < shift.size(); i++) begin
      int step;
      step = 6 + i;
      wait_pulses(step + 1);
      push_local();
      last_beat = spr_queue.pop_back();
      push_requests(1);
      push_fill($urandom_range(3));
      if (i == 0) push_ghost(step);
      start = edge_count;
      while (!(spr_queue.size() == 0 && ghost_queue.size() == 0 && model.steps_complete() >= step)) begin
        @(posedge core_clk);
        if (edge_count - start > 30000) give_up($sformatf("step %0d before its last local beat", step - 1));
      end
      offset = latency - 1 + shift[i];
      release_last_local(last_beat, step + 1, offset);
      start = edge_count;
      while (model.pulses < step + 2 || ghost_queue.size() > 0) begin
        @(posedge core_clk);
        if (edge_count - start > 30000) give_up($sformatf("pulse %0d and the credited brick of step %0d", step + 1, step + 1));
      end
      seen.push_back(int'(ghost_spans[ghost_spans.size() - 1].first - pulse_edge + 1));
      if (model.dropped != 0)
        fail($sformatf("credited brick of step %0d, %0d edges from its fold start, was discarded", step + 1, seen[i]));
    end
    push_local();
    push_requests(1);
    push_fill($urandom_range(3));
    wait_steps(7 + shift.size(), 80000);

    earliest = seen[0];
    latest   = seen[0];
    $write("Pulse %0d edges after the last local beat. Credited bricks started at these edges from their fold start:", latency);
    foreach (seen[i]) begin
      $write(" %0d", seen[i]);
      if (seen[i] < earliest) earliest = seen[i];
      if (seen[i] > latest) latest = seen[i];
    end
    $write("\n");
    if (earliest > -4 || latest < 2)
      fail($sformatf("credited bricks started from %0d to %0d edges around the fold start, not from -4 to 2", earliest, latest));
    apb_settle();
    apb_expect(ADDR_DROPPED, 32'h0, "DROPPED after the credited bricks");
  endtask

  task automatic test_backpressure();
    start_up(1);
    spr_valid_pct     = 70;
    ghost_valid_pct   = 70;
    request_valid_pct = 60;
    pot_valid_pct     = 70;
    pencil_ready_pct  = 60;
    itp_ready_pct     = 60;
    halo_ready_pct    = 50;
    fork
      begin
        for (int i = 0; i < 6; i++) begin
          wait_cycles(700);
          halo_hold_low = 1'b1;
          wait_cycles(500);
          halo_hold_low = 1'b0;
        end
      end
      begin
        for (int i = 0; i < 8; i++) begin
          wait_cycles(600);
          pencil_hold_low = 1'b1;
          wait_cycles(300);
          pencil_hold_low = 1'b0;
        end
      end
    join_none
    for (int step = 0; step < 3; step++) queue_step(step, 1);
    wait_steps(3, 60000);
    halo_hold_low   = 1'b0;
    pencil_hold_low = 1'b0;
  endtask

  task automatic test_pencil();
    real interval;
    start_up(0);
    check_pencil_timing = 1'b1;
    for (int step = 0; step < 3; step++) begin
      push_local();
      push_requests(1);
      push_fill($urandom_range(3));
    end

    // Every ready high for the first set, random fft_pencil_ready after it
    while (request_total == 0) @(posedge core_clk);
    first_request_edge = last_request_edge;
    while (request_total < PAIR_COUNT) @(posedge core_clk);
    interval = real'(last_request_edge - first_request_edge) / real'(PAIR_COUNT - 1);
    $display("FIGURE pencil_request_interval %0.3f", interval);
    if (interval > 4.05) fail($sformatf("pencil requests one every %0.3f cycles with every ready high, expected 4", interval));
    pencil_ready_pct = 75;
    wait_steps(3, 60000);
  endtask

  task automatic test_core_reset();
    int accepted_before;
    start_up(1);
    pencil_ready_pct = 60;
    itp_ready_pct    = 60;
    halo_ready_pct   = 40;
    for (int step = 0; step < 3; step++) queue_step(step, 1);

    // Unfold of step 0 and drain of step 1 both running
    begin
      longint start;
      start = edge_count;
      while (!(model.steps.exists(1) && model.steps[1].requests > 0 && model.pencil_queue.size() > 0
               && current_itp_count() > 64 && model.unfold_step == 0)) begin
        @(posedge core_clk);
        if (edge_count - start > 30000) give_up("unfold of step 0 during the drain of step 1");
      end
    end
    if (!(net_ghost_valid || spr_brick_valid)) fail("no local or ghost beat offered when the reset falls");

    // Reset alone, APB working through it
    @(posedge core_clk);
    #0.4;
    core_rst_n = 1'b0;
    apb_expect(ADDR_STATUS, 32'h0000_0200, "STATUS during core reset");
    apb_expect(ADDR_DROPPED, 32'h0, "DROPPED during core reset");
    apb_expect(ADDR_FRAMING, 32'h0, "FRAMING during core reset");
    apb_write(ADDR_CONFIG, 2);
    apb_expect(ADDR_CONFIG, 32'd2, "CONFIG written during core reset");
    apb_expect(ADDR_STATUS, 32'h0000_0300, "STATUS after a CONFIG write in core reset");
    @(posedge core_clk);
    #0.3;
    core_rst_n   = 1'b1;
    release_edge = edge_count;

    // A beat in the first cycle after the reset, two ghost bricks from CONFIG
    pencil_ready_pct = 100;
    itp_ready_pct    = 100;
    halo_ready_pct   = 100;
    accepted_before  = local_total;
    push_local();
    push_ghost(0);
    push_ghost(0);
    push_requests(1);
    push_fill($urandom_range(3));
    @(posedge core_clk);
    #0.1;
    if (!spr_brick_valid || !net_ghost_valid) fail("local and ghost beats not offered in the first cycle after the reset");
    while (local_total == accepted_before) @(posedge core_clk);
    $display("FIGURE reset_to_first_local_cycles %0d", local_edge - release_edge);
    if (local_edge - release_edge < 129)
      fail($sformatf("first local beat taken %0d edges after core_rst_n rose, before the 128-cycle clear", local_edge - release_edge));
    repeat (40) @(posedge apb_pclk);
    apb_expect(ADDR_STATUS, 32'h0000_0004, "STATUS after the clear");
    wait_steps(1, 30000);
    if (local_total - accepted_before != BRICK_BEATS) fail("local beats after the reset do not make one brick");
    queue_step(1, 2);
    wait_steps(2, 30000);
  endtask

  task automatic test_apb_reset();
    logic [31:0] data;
    logic [31:0] status;
    int          edges;
    start_up(2);
    push_local();
    push_ghost(0);
    push_requests(1);
    push_fill($urandom_range(3));

    // An access in progress when the reset falls
    while (current_local_count() < 200) @(posedge core_clk);
    while (apb_busy) @(posedge apb_pclk);
    apb_busy = 1'b1;
    @(posedge apb_pclk);
    #1.0;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = ADDR_ID;
    @(posedge apb_pclk);
    #1.0;
    apb_penable = 1'b1;
    #1.0;
    apb_presetn = 1'b0;
    repeat (2) @(posedge apb_pclk);
    #1.0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    repeat (4) @(posedge apb_pclk);
    if (model.folded(0)) fail("fold 0 finished during the APB reset; the scenario needs it running");

    // Access from the first cycle after the release
    #3.0;
    apb_presetn = 1'b1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = ADDR_ID;
    @(posedge apb_pclk);
    #1.0;
    apb_penable = 1'b1;
    edges = 1;
    forever begin
      @(negedge apb_pclk);
      if (apb_pready === 1'b1 || edges > 8) break;
      @(posedge apb_pclk);
      edges++;
    end
    data = apb_prdata;
    @(posedge apb_pclk);
    edges++;
    $display("FIGURE apb_release_access_edges %0d", edges);
    if (edges > 3) fail($sformatf("access started at the APB reset release completed %0d edges after it", edges));
    else if (data !== ID_VALUE) fail($sformatf("ID read after the APB reset gives %h", data));
    #1.0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_busy    = 1'b0;

    // Registers back at reset values, the core keeps its configuration
    apb_expect(ADDR_CONFIG, 32'h0, "CONFIG after the APB reset");
    apb_read(ADDR_STATUS, data);
    if (data[8]) fail("STATUS.CONFIG_PENDING set after the APB reset");
    push_ghost(0);
    queue_step(1, 2);
    wait_fold_started(1);
    write_config(1);
    queue_step(2, 1);
    wait_steps(3, 50000);
    apb_expect(ADDR_CONFIG, 32'd1, "CONFIG after a write");

    // Core at rest in fold 0 with no local beat, one brick discarded with
    // every _last wrong. An APB reset alone must not hide the core's values.
    start_up(1);
    wait_cycles(200);
    push_ghost(2, 1'b0, -1, 1'b1);
    wait_ghost_idle();
    wait_cycles(50);
    status = model.status_value(1'b0);
    if (status !== 32'h0000_0004 || model.dropped != 1 || model.framing != BRICK_BEATS)
      fail($sformatf("model has STATUS %h, DROPPED %0d and FRAMING %0d, the scenario makes 004, 1 and 512",
                     status, model.dropped, model.framing));
    apb_settle();
    apb_expect(ADDR_STATUS, status, "STATUS before the APB reset");
    apb_expect(ADDR_DROPPED, 32'(model.dropped), "DROPPED before the APB reset");
    apb_expect(ADDR_FRAMING, 32'(model.framing), "FRAMING before the APB reset");
    for (int low = 2; low <= 10; low++)
      apb_reset_reads(low, '{ADDR_STATUS, ADDR_DROPPED, ADDR_FRAMING, ADDR_STATUS, ADDR_CONFIG},
                      '{status, 32'(model.dropped), 32'(model.framing), status, 32'h0}, "core at rest");

    // The same after a BIST run, with test_mbist_done still high
    @(posedge core_clk);
    #0.1;
    test_mbist_en = 1'b1;
    edges = 0;
    while (test_mbist_done !== 1'b1 && edges <= MBIST_BOUND) begin
      @(posedge core_clk);
      edges++;
    end
    if (test_mbist_done !== 1'b1) fail($sformatf("test_mbist_done not high within %0d cycles", MBIST_BOUND));
    status = model.status_value(1'b0) | 32'h0000_0400;
    apb_settle();
    apb_expect(ADDR_STATUS, status, "STATUS after the BIST run");
    for (int low = 2; low <= 10; low += 4)
      apb_reset_reads(low, '{ADDR_STATUS, ADDR_MBIST_BANKS, ADDR_MBIST_STAGING, ADDR_DROPPED, ADDR_FRAMING, ADDR_STATUS},
                      '{status, 32'h0, 32'h0, 32'(model.dropped), 32'(model.framing), status}, "after a BIST run");

    // Back to operation through a core reset
    @(posedge core_clk);
    #0.1;
    test_mbist_en = 1'b0;
    wait_cycles(20);
    core_reset_pulse(40, 1);
    queue_step(0, 1);
    wait_steps(1, 30000);
  endtask

  task automatic test_regs();
    start_up(0, 1'b1);
    wait_cycles(200);
    apb_settle();

    // Identity, reset values and the address decode
    apb_expect(ADDR_ID, ID_VALUE, "ID");
    apb_expect(ADDR_DROPPED, 32'h0, "DROPPED after reset");
    apb_expect(ADDR_FRAMING, 32'h0, "FRAMING after reset");
    apb_expect(ADDR_MBIST_BANKS, 32'h0, "MBIST_BANKS after reset");
    apb_expect(ADDR_MBIST_STAGING, 32'h0, "MBIST_STAGING after reset");
    expect_status("after the clear");
    apb_write(ADDR_CONFIG, 32'hFFFF_FFE5);
    apb_expect(ADDR_CONFIG, 32'h0000_0025, "CONFIG after writing FFFFFFE5");
    apb_expect(12'h006, 32'h0000_0025, "CONFIG through byte address 006");

    // GATES_OPEN has reached the core. It is cleared there before the core
    // reset that must follow, so that no transfer after the reset carries
    // it. Fold 0 captures GHOST_BRICKS = 0 again.
    write_config(0);
    core_reset_pulse(40, 0);
    wait_cycles(200);
    write_config(1);
    apb_expect(ADDR_CONFIG, 32'h0000_0001, "CONFIG after writing 1");

    // Errors
    apb_expect_error(1'b0, 12'h01C);
    apb_expect_error(1'b0, 12'h020);
    apb_expect_error(1'b0, 12'h400);
    apb_expect_error(1'b0, 12'hFFC);
    apb_expect_error(1'b1, 12'h01C);
    apb_expect_error(1'b1, 12'h800);
    apb_expect_error(1'b1, ADDR_ID);
    apb_expect_error(1'b1, ADDR_STATUS);
    apb_expect_error(1'b1, ADDR_DROPPED);
    apb_expect_error(1'b1, ADDR_FRAMING);
    apb_expect_error(1'b1, ADDR_MBIST_BANKS);
    apb_expect_error(1'b1, ADDR_MBIST_STAGING);
    apb_expect(ADDR_ID, ID_VALUE, "ID after a write");
    apb_expect(ADDR_MBIST_BANKS, 32'h0, "MBIST_BANKS after a write");
    apb_expect(ADDR_CONFIG, 32'h0000_0001, "CONFIG after the errors");

    // Fold 0 captured 0: a ghost brick of step 0 is beyond GHOST_BRICKS and
    // one of step 2 is two steps ahead. Framing errors on every input.
    push_ghost(0, 1'b0, 5);
    push_ghost(2);
    wait_ghost_idle();
    push_local(1'b0, 0, 100);
    wait_local_idle();
    wait_cycles(100);
    expect_status("with set 0 in DRAIN and set 1 in FOLD");
    if (model.set_phase(0) != PHASE_DRAIN || model.set_phase(1) != PHASE_FOLD) fail("scenario did not reach DRAIN and FOLD");
    apb_expect(ADDR_DROPPED, 32'd2, "DROPPED after two discarded bricks");
    push_requests(1);
    wait_requests_done();
    wait_cycles(50);
    expect_status("with set 0 in FILL");
    itp_hold_low = 1'b1;
    push_fill($urandom_range(3), 1'b0, 0, 1'b1, 9);
    wait_pot_idle();
    wait_cycles(100);
    expect_status("with set 0 in UNFOLD");
    itp_hold_low = 1'b0;
    wait_steps(1, 20000);
    wait_cycles(200);
    expect_status("with set 0 FREE again");
    apb_expect(ADDR_FRAMING, 32'(model.framing), "FRAMING after framing errors");
    if (model.framing != 3) fail($sformatf("model counted %0d framing errors, scenario makes 3", model.framing));

    // Step 1 with the one ghost brick it captured
    spawn_ghosts(1, 1);
    push_local();
    push_requests(1);
    push_fill($urandom_range(3));
    wait_steps(2, 30000);
    apb_expect(ADDR_DROPPED, 32'd2, "DROPPED at the end");
  endtask

  // Running and done of every BIST controller, and its fail flags
  function automatic void check_bist_finished(logic [1:0] stage_fail, logic [7:0] slice_fail);
    logic [STAGE_BIST_BITS-1:0] stage;
    logic [SLICE_BIST_BITS-1:0] slice_state;
    stage = stage_bist_state();
    if (stage[17:16] !== 2'b01 || stage[1:0] !== stage_fail)
      fail($sformatf("staging BIST controller has running %b, done %b, fail %b, expected 0, 1, %b",
                     stage[17], stage[16], stage[1:0], stage_fail));
    for (int slice = 0; slice < 4; slice++) begin
      slice_state = slice_bist_state(slice);
      if (slice_state[21:20] !== 2'b01 || slice_state[7:0] !== slice_fail)
        fail($sformatf("slice %0d BIST controller has running %b, done %b, fail %b, expected 0, 1, %b",
                       slice, slice_state[21], slice_state[20], slice_state[7:0], slice_fail));
    end
  endfunction

  task automatic test_mbist();
    logic [31:0]                data;
    logic [31:0]                status;
    longint                     start;
    longint                     done_edge;
    logic [STAGE_BIST_BITS-1:0] expect_stage;
    logic [SLICE_BIST_BITS-1:0] expect_slice;
    int                         accepted;
    start_up(0);
    wait_cycles(200);

    // BIST raised while the local brick moves at full rate. The beat at the
    // first edge that sees test_mbist_en at 1 is still transferred.
    push_local();
    while (local_total < 100) @(posedge core_clk);
    #0.1;
    test_mbist_en = 1'b1;
    start    = edge_count;
    accepted = local_total;
    @(posedge core_clk);
    #0.1;
    if (local_total != accepted + 1)
      fail($sformatf("%0d local beats transferred at the first edge with test_mbist_en at 1, expected 1", local_total - accepted));
    accepted = local_total;

    // Every input stream offers a beat during the BIST
    push_ghost(0);
    push_requests(1);
    push_fill(0);
    while (test_mbist_done !== 1'b1) begin
      @(posedge core_clk);
      if (edge_count - start > MBIST_BOUND) begin
        fail($sformatf("test_mbist_done not high within %0d cycles", MBIST_BOUND));
        break;
      end
    end
    done_edge = edge_count;
    $display("FIGURE mbist_cycles %0d", done_edge - start);
    if (done_edge - start < 10 * 256)
      fail($sformatf("test_mbist_done rose after %0d cycles, fewer than the 2,560 accesses of March C- on 256 words",
                     done_edge - start));
    for (int i = 0; i < 300; i++) begin
      @(posedge core_clk);
      if (test_mbist_done !== 1'b1) fail("test_mbist_done fell while test_mbist_en is high");
      if (test_mbist_fail !== 1'b0) fail("test_mbist_fail high with fault-free memories");
    end
    apb_settle();
    apb_read(ADDR_STATUS, data);
    if (data[10] !== 1'b1) fail($sformatf("STATUS.MBIST_DONE reads 0 after the BIST (STATUS %h)", data));
    if (data[11] !== 1'b0) fail($sformatf("STATUS.MBIST_FAIL reads 1 after the BIST (STATUS %h)", data));
    apb_expect(ADDR_MBIST_BANKS, 32'h0, "MBIST_BANKS after the BIST");
    apb_expect(ADDR_MBIST_STAGING, 32'h0, "MBIST_STAGING after the BIST");
    if (local_total != accepted || ghost_total != 0) fail("input beats accepted during the BIST");

    // Faults: scan puts every controller at word 0 of up r1 w0 over memories
    // that the BIST left at zero, so every memory must fail.
    scan_set(STAGE_BIST_CHAIN, STAGE_BIST_PLACE, STAGE_BIST_BITS, {1'b1, 1'b0, 3'd2, 8'd0, 1'b0, 1'b0, 1'b0, 2'b00});
    for (int slice = 0; slice < 4; slice++)
      scan_set(SLICE_BIST_CHAIN, slice_place(SLICE_BIST_CHAIN, SLICE_BIST_PLACE, slice), SLICE_BIST_BITS,
               {1'b1, 1'b0, 3'd2, 7'd0, 1'b0, 1'b0, 8'h00});
    scan_rotate();
    check_bist_finished(2'b00, 8'h00);
    scan_leave();
    wait_cycles(8);
    start = edge_count;
    while (test_mbist_done !== 1'b1) begin
      @(posedge core_clk);
      if (edge_count - start > MBIST_BOUND) begin
        fail("test_mbist_done not high after the faulty March");
        break;
      end
    end
    wait_cycles(4);
    if (test_mbist_fail !== 1'b1) fail("test_mbist_fail low after memories failed their reads");
    apb_settle();
    apb_read(ADDR_STATUS, data);
    if (data[11:10] !== 2'b11) fail($sformatf("STATUS.MBIST_FAIL and MBIST_DONE read %b after failed reads (STATUS %h)", data[11:10], data));
    apb_expect(ADDR_MBIST_BANKS, 32'hFFFF_FFFF, "MBIST_BANKS after failed reads in every bank");
    apb_expect(ADDR_MBIST_STAGING, 32'h3, "MBIST_STAGING after failed reads in both memories");

    // An APB reset alone keeps the fail flags and STATUS readable
    status = model.status_value(1'b0) | 32'h0000_0C00;
    apb_expect(ADDR_STATUS, status, "STATUS after failed reads");
    apb_reset_reads(3, '{ADDR_STATUS, ADDR_MBIST_BANKS, ADDR_MBIST_STAGING, ADDR_STATUS},
                    '{status, 32'hFFFF_FFFF, 32'h3, status}, "after failed reads");
    apb_reset_reads(9, '{ADDR_MBIST_BANKS, ADDR_MBIST_STAGING, ADDR_STATUS},
                    '{32'hFFFF_FFFF, 32'h3, status}, "after failed reads");
    apb_reset_reads(6, '{ADDR_MBIST_STAGING, ADDR_STATUS}, '{32'h3, status}, "after failed reads");

    // A finished controller holds its state while test_mbist_en stays high
    expect_stage = {1'b0, 1'b1, 3'd1, 8'd0, 1'b0, 1'b0, 1'b1, 2'b11};
    expect_slice = {1'b0, 1'b1, 3'd1, 7'd0, 1'b0, 1'b1, 8'hFF};
    scan_set(STAGE_BIST_CHAIN, STAGE_BIST_PLACE, STAGE_BIST_BITS, expect_stage);
    for (int slice = 0; slice < 4; slice++)
      scan_set(SLICE_BIST_CHAIN, slice_place(SLICE_BIST_CHAIN, SLICE_BIST_PLACE, slice), SLICE_BIST_BITS, expect_slice);
    scan_rotate();
    check_bist_finished(2'b11, 8'hFF);
    scan_leave();
    wait_cycles(20);
    scan_rotate();
    if (stage_bist_state() !== expect_stage)
      fail($sformatf("staging BIST controller went from %b to %b while finished", expect_stage, stage_bist_state()));
    for (int slice = 0; slice < 4; slice++)
      if (slice_bist_state(slice) !== expect_slice)
        fail($sformatf("slice %0d BIST controller went from %b to %b while finished", slice, expect_slice, slice_bist_state(slice)));
    scan_leave();

    // Back to operation through a core reset
    @(posedge core_clk);
    #0.1;
    test_mbist_en = 1'b0;
    wait_cycles(20);
    core_reset_pulse(40, 1);
    queue_step(0, 1);
    wait_steps(1, 30000);
  endtask

  // The bench cannot see the staging memories. It checks at the ports the
  // conditions under which both are selected in every window cycle: a beat
  // of a staged brick enters at every edge, and the brick that fold 1
  // replays at one beat per cycle from its pulse has its next beat staged
  // and its slice free of local beats.
  function automatic void check_virus_staging();
    int     written;
    int     beat;
    longint at;
    for (at = virus_start_edge - 2; at <= virus_start_edge + VIRUS_WINDOW; at++)
      if (!virus_ghost_outcome.exists(at) || virus_ghost_outcome[at] != gre_model::OUTCOME_STAGE)
        fail($sformatf("no staged ghost beat transferred at edge %0d, %0d from the virus window start",
                       at, at - virus_start_edge));
    written = 0;
    foreach (virus_ghost_step[at]) begin
      if (virus_ghost_step[at] == 1 && virus_ghost_outcome[at] == gre_model::OUTCOME_STAGE) begin
        beat = written;
        written++;
        if (at + 2 > virus_start_edge + beat)
          fail($sformatf("staged beat %0d of step 1 transferred at edge %0d, too late for its replay at edge %0d",
                         beat, at, virus_start_edge + beat));
      end
    end
    if (written != BRICK_BEATS) fail($sformatf("%0d beats of step 1 staged, expected a whole brick", written));
    foreach (virus_local_beat[at]) begin
      beat = int'(at + 1 - virus_start_edge);
      for (int near = beat - 1; near <= beat + 1; near++)
        if (near >= 0 && near < BRICK_BEATS && (near >> 7) == (virus_local_beat[at] >> 7))
          fail($sformatf("local beat %0d at edge %0d shares slice %0d with replayed beat %0d",
                         virus_local_beat[at], at, near >> 7, near));
    end
  endfunction

  // Each slice window starts at the slice's first x-axis pencil command and
  // must hold a fold beat and a pencil beat of that slice at every edge.
  task automatic report_slice_windows();
    longint first;
    int     folded;
    int     served;
    for (int s = 0; s < 4; s++) begin
      first = slice_window_edge[s];
      if (first < 0 || !virus_edge_ns.exists(first + SLICE_WINDOW)) begin
        fail($sformatf("virus window of slice %0d never opened or never closed", s));
        continue;
      end
      folded = 0;
      served = 0;
      foreach (slice_fold_edges[s][i]) folded += (slice_fold_edges[s][i] >= first && slice_fold_edges[s][i] < first + SLICE_WINDOW);
      foreach (slice_pencil_edges[s][i]) served += (slice_pencil_edges[s][i] >= first && slice_pencil_edges[s][i] < first + SLICE_WINDOW);
      $display("FIGURE virus_slice%0d_start_ns %0.3f", s, virus_edge_ns[first]);
      $display("FIGURE virus_slice%0d_end_ns %0.3f", s, virus_edge_ns[first + SLICE_WINDOW]);
      $display("FIGURE virus_slice%0d_fold_points_per_cycle %0.3f", s, 8.0 * folded / real'(SLICE_WINDOW));
      $display("FIGURE virus_slice%0d_pencil_points_per_cycle %0.3f", s, 8.0 * served / real'(SLICE_WINDOW));
      if (folded != SLICE_WINDOW || served != SLICE_WINDOW)
        fail($sformatf("virus window of slice %0d holds %0d fold beats and %0d pencil beats of the slice, expected %0d each",
                       s, folded, served, SLICE_WINDOW));
    end
  endtask

  task automatic test_virus();
    beat_item_t  last_beat;
    logic [31:0] data;
    real         ghost_rate;
    real         pencil_rate;
    int          polls;
    int          resets;
    start_up(1);
    resets = generation;
    check_pencil_timing = 1'b1;

    // GATES_OPEN reaches the core once fold 0 runs. Ghost outcomes stay
    // defined with it, since every beat carries its fields and the pins
    // hold through gaps.
    wait_pulses(1);
    apb_write(ADDR_CONFIG, 32'h0000_0021);
    polls = 0;
    do begin
      apb_read(ADDR_STATUS, data);
      polls++;
    end while (data[8] && polls < 40);
    if (data[8]) fail("STATUS.CONFIG_PENDING stays 1 after writing GATES_OPEN");
    apb_expect(ADDR_CONFIG, 32'h0000_0021, "CONFIG with GATES_OPEN");
    model.config_taken();
    gates_edge = edge_count;

    // Fold 0 from one direct brick and the local brick, whose last beat is
    // held back. Set 0 drains at random from its first cycle.
    push_ghost(0);
    push_local();
    last_beat = spr_queue.pop_back();
    push_requests(1);
    push_fill($urandom_range(3));
    wait_ghost_idle();
    wait_local_idle();

    // The step-1 brick is staged against pulse 0, and the last local beat
    // of step 0 lets fold 1 start with about 256 of its beats staged. The
    // step-2 brick follows on the port against pulse 1, so that staging is
    // written while fold 1 replays. The window is the 512 cycles after
    // pulse 1.
    virus_armed = 1'b1;
    push_ghost(1);
    while (ghost_queue.size() > 268) @(posedge core_clk);
    #0.1;
    spr_queue.push_back(last_beat);
    wait_pulses(2);
    push_ghost(2);

    // The local brick of step 1 follows the replay one slice behind
    wait_cycles(126);
    push_local();
    push_fill($urandom_range(3));

    // Fold 2 replays the step-2 brick, and the local brick follows it one
    // slice behind. The x pairs of set 1 are requested slice by slice one
    // edge after it, so that both reach slice s in the same 128 cycles.
    wait_pulses(3, 40000);
    push_ghost(3);
    slice_armed = 1'b1;
    wait_cycles(128);
    push_local();
    wait_cycles(1);
    push_requests(0, 0);
    wait_requests_done();
    wait_cycles(20);
    slice_armed = 1'b0;

    // GATES_OPEN held from before the window to after the slice windows
    apb_read(ADDR_STATUS, data);
    if (data[8]) fail("STATUS.CONFIG_PENDING set after the virus windows");
    apb_expect(ADDR_CONFIG, 32'h0000_0021, "CONFIG after the virus windows");
    if (gates_edge < 0 || gates_edge >= virus_start_edge)
      fail($sformatf("GATES_OPEN taken at edge %0d, not before the virus window at edge %0d", gates_edge, virus_start_edge));
    if (config_write_edge >= gates_edge || generation != resets)
      fail("CONFIG written or the core reset while the virus windows were open");

    if (!virus_closed) begin
      fail("virus window never closed");
    end else begin
      check_virus_staging();
      ghost_rate  = 8.0 * virus_ghost / real'(VIRUS_WINDOW);
      pencil_rate = 8.0 * virus_pencil / real'(VIRUS_WINDOW);
      $display("FIGURE ghost_points_per_cycle %0.3f", ghost_rate);
      $display("FIGURE pencil_points_per_cycle %0.3f", pencil_rate);
      $display("FIGURE virus_start_ns %0.3f", virus_start_ns);
      $display("FIGURE virus_end_ns %0.3f", virus_end_ns);
      if (ghost_rate < 7.9 || pencil_rate < 7.9)
        fail($sformatf("virus window moves %0.3f ghost and %0.3f pencil points per cycle, below 7.9", ghost_rate, pencil_rate));
    end
    report_slice_windows();

    // GATES_OPEN cleared in the core, then a core reset before one checked step
    write_config(1);
    core_reset_pulse(40, 1);
    queue_step(0, 1);
    wait_steps(1, 30000);
  endtask

  task automatic test_halo();
    int     stalled;
    int     beats;
    int     least;
    start_up(0);
    queue_step(0, 0);
    push_local();

    // Whole brick at full rate, with no pencil reads taking result slots
    wait_steps(1, 30000);
    push_requests(1);
    if (itp_spans.size() < 1) give_up("the first potential brick");
    report_rate("itp_points_per_cycle", itp_spans[0], BRICK_BEATS);
    if (8.0 * BRICK_BEATS / real'(itp_spans[0].last - itp_spans[0].first + 1) < 7.9)
      fail("itp_brick below 8 points per cycle with net_halo_ready high");

    // Halo blocked: the brick stops only behind a full halo-copy queue
    halo_hold_low = 1'b1;
    push_fill($urandom_range(3));
    stalled = 0;
    while (stalled < 400) begin
      @(posedge core_clk);
      if (model.unfold_step == 1 && current_itp_count() > 0 && edge_count - itp_last_edge > 1) stalled++;
      else stalled = 0;
      if (model.unfold_step > 1) begin
        fail("itp_brick sent the whole brick with net_halo_ready low");
        break;
      end
    end
    beats = current_itp_count();
    least = 0;
    while (least < BRICK_BEATS && model.halo_groups_started(least + 1) <= QUEUE_DEPTH) least++;
    $display("FIGURE halo_queue_depth %0d", QUEUE_DEPTH);
    $display("FIGURE halo_stall_floor %0d", least);
    $display("FIGURE halo_stall_beats %0d", beats);
    if (beats < least)
      fail($sformatf("itp_brick stopped after %0d beats, before %0d halo groups filled the queue (%0d beats)",
                     beats, QUEUE_DEPTH, least));
    halo_hold_low = 1'b0;
    wait_steps(2, 30000);
  endtask

  // Each chain gets a 32-bit marker followed by random bits. The marker's
  // place at test_scan_out gives the chain length, and the bits after it
  // must come out intact for one chain length.
  task automatic test_scan();
    logic [31:0] marker  [8];
    logic [31:0] history [8];
    bit          sent    [8][$];
    int          length  [8];
    bit          found   [8];
    int          checked [8];
    int          offset;
    int          mismatches;
    bit          done;
    bit          next_bit;
    logic [5:0]  pointers;
    beat_t       last_beat [4];
    beat_t       held;
    logic [12:0] fields;
    logic [7:0]  counts;
    int          place;

    quiet_checks_on = 1'b1;
    test_mode       = 1'b1;
    test_scan_en    = 1'b1;
    scan_clocks     = 1'b1;
    for (int i = 0; i < 8; i++) begin
      marker[i]  = {1'b0, 1'b1, 30'($urandom())};
      history[i] = '0;
      found[i]   = 1'b0;
      checked[i] = 0;
      length[i]  = 0;
    end

    mismatches = 0;
    for (int cycle = 0; cycle < SCAN_LIMIT; cycle++) begin
      @(negedge apb_pclk);

      // Output of the shifts so far
      for (int i = 0; i < 8; i++) begin
        history[i] = {history[i][30:0], test_scan_out[i]};
        if (found[i]) begin
          offset = cycle - length[i];
          if (offset >= 32 && offset < 32 + length[i]) begin
            if (test_scan_out[i] !== sent[i][offset]) begin
              if (mismatches < 8) fail($sformatf("scan chain %0d pattern bit %0d came out %0b", i, offset - 32, test_scan_out[i]));
              mismatches++;
            end
            checked[i]++;
          end
        end else if (cycle >= 32 && history[i] === marker[i]) begin
          found[i]  = 1'b1;
          length[i] = cycle - 31;
        end
      end

      // Next input bit
      for (int i = 0; i < 8; i++) begin
        next_bit = (cycle < 32) ? marker[i][31 - cycle] : 1'($urandom());
        sent[i].push_back(next_bit);
        test_scan_in[i] = next_bit;
      end

      done = 1'b1;
      for (int i = 0; i < 8; i++) if (!found[i] || checked[i] < length[i]) done = 1'b0;
      if (done) break;
    end

    for (int i = 0; i < 8; i++) begin
      if (!found[i]) fail($sformatf("scan chain %0d gave no marker within %0d shifts", i, SCAN_LIMIT));
      else if (checked[i] < length[i]) fail($sformatf("scan chain %0d checked %0d of %0d bits", i, checked[i], length[i]));
      else if (QUEUE_DEPTH == 8 && length[i] != SCAN_LENGTH[i])
        fail($sformatf("scan chain %0d is %0d bits, the scan map has %0d", i, length[i], SCAN_LENGTH[i]));
      $display("FIGURE scan_chain_%0d_length %0d", i, length[i]);
    end

    // Leave scan under reset, then one correct step. Both resets fall and
    // reach every register before test_mode falls, so that no cycle of
    // operation sees the shifted state.
    @(negedge apb_pclk);
    test_scan_en = 1'b0;
    @(negedge apb_pclk);
    start_up(1, 1'b0, 1'b1);

    // Queue pointers of every slice moved to an odd entry, so that beats
    // with two halo groups start there. The shift has written the banks,
    // so the clear after reset starts again.
    wait_cycles(4);
    for (int slice = 0; slice < 4; slice++) begin
      scan_set(QUEUE_POINTER_CHAIN, slice_place(QUEUE_POINTER_CHAIN, QUEUE_POINTER_PLACE, slice), 6, {2{3'(2 * slice + 1)}});
      scan_set(CLEAR_CHAIN, slice_place(CLEAR_CHAIN, CLEAR_PLACE, slice), 10, {1'b1, 7'd0, 1'b0, 1'b0});
    end
    scan_rotate();
    for (int slice = 0; slice < 4; slice++) begin
      pointers = 6'(scan_field(QUEUE_POINTER_CHAIN, slice_place(QUEUE_POINTER_CHAIN, QUEUE_POINTER_PLACE, slice), 6));
      if (pointers !== 6'd0) fail($sformatf("slice %0d halo queue pointers are %b after reset", slice, pointers));
    end
    scan_leave();
    queue_step(0, 1);
    wait_steps(1, 30000);

    // The write channel register of an idle slice holds the slice's last
    // beat: local beat 128 s + 127 of step 1, in set 1 at index 127.
    push_local();
    for (int slice = 0; slice < 4; slice++) last_beat[slice] = spr_queue[128 * slice + 127].data;
    wait_local_idle();
    wait_cycles(20);
    scan_rotate();
    for (int slice = 0; slice < 4; slice++) begin
      for (int chain = 0; chain < 8; chain++) begin
        place = WRITE_PLACE[chain];
        for (int earlier = 0; earlier < slice; earlier++) place += 32 + ((earlier == chain) ? WRITE_FIELD_BITS : 0);
        held[32 * chain +: 32] = 32'(scan_field(chain, place, 32));
        if (chain == slice) fields = 13'(scan_field(chain, place + 32, WRITE_FIELD_BITS));
      end
      if (held !== last_beat[slice])
        fail($sformatf("slice %0d write channel holds %h, its last beat was %h", slice, held, last_beat[slice]));
      if (fields !== {1'b0, 1'b1, 2'd0, 7'd127, 2'd0})
        fail($sformatf("slice %0d write channel holds op %b set %b axis %0d index %0d part %0d, expected a fold beat of set 1 at index 127",
                       slice, fields[12], fields[11], fields[10:9], fields[8:2], fields[1:0]));
    end

    // No bank write enable is set while the core is in reset
    core_rst_n = 1'b0;
    @(negedge apb_pclk);
    test_scan_en = 1'b0;
    repeat (8) @(negedge apb_pclk);
    scan_rotate();
    for (int slice = 0; slice < 4; slice++)
      for (int chain = 0; chain < 8; chain++)
        if (scan_image[chain][slice_place(chain, BANK_ENABLE_PLACE[chain], slice)] !== 1'b0)
          fail($sformatf("slice %0d bank write enable of set %0d lane %0d is 1 in reset", slice, chain % 2, chain / 2));
    @(negedge apb_pclk);
    test_scan_en = 1'b0;
    start_up(1, 1'b0, 1'b1);

    // net_halo_ready falls once slice 0 has read its brick beats. Its z face
    // reads then need room for one group each and fill the halo-copy queue.
    queue_step(0, 1);
    while (!(model.unfold_step == 0 && current_itp_count() >= 128)) begin
      @(posedge core_clk);
      if (model.steps_complete() > 0) give_up("brick beat 128 of step 0");
    end
    halo_hold_low = 1'b1;
    wait_cycles(300);
    scan_rotate();
    counts = 8'(scan_field(QUEUE_COUNT_CHAIN, slice_place(QUEUE_COUNT_CHAIN, QUEUE_COUNT_PLACE, 0), 8));
    if (counts !== {4'(QUEUE_DEPTH), 4'(QUEUE_DEPTH)})
      fail($sformatf("slice 0 halo-copy queue has %0d groups reserved and %0d present with net_halo_ready low, expected %0d",
                     counts[7:4], counts[3:0], QUEUE_DEPTH));

    // The shift has written the banks, so a reset and a new step follow
    halo_hold_low = 1'b0;
    @(negedge apb_pclk);
    test_scan_en = 1'b0;
    start_up(1, 1'b0, 1'b1);
    queue_step(0, 1);
    wait_steps(1, 30000);
  endtask

  // ------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------

  initial begin
    real limit_ns;
    $timeformat(-9, 3, " ns", 12);
    if (!$value$plusargs("test=%s", test_name)) test_name = "virus";
    limit_ns = (test_name == "scan" || test_name == "mbist") ? 500000.0 : 150000.0;
    fork
      begin
        #(limit_ns);
        $display("BENCH FAIL watchdog after %0.0f ns in %s", limit_ns, test_name);
        $finish;
      end
    join_none
    case (test_name)
      "mapping":      test_mapping();
      "fold":         test_fold();
      "staging":      test_staging();
      "backpressure": test_backpressure();
      "pencil":       test_pencil();
      "core_reset":   test_core_reset();
      "apb_reset":    test_apb_reset();
      "regs":         test_regs();
      "mbist":        test_mbist();
      "virus":        test_virus();
      "halo":         test_halo();
      "scan":         test_scan();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(50);
    finish_run();
  end

endmodule
