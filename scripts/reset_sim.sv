// ------------------------------------------------------------------
// reset_sim.sv  Four-state reset bench of gre_top
// ------------------------------------------------------------------

module reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ------------------------------------------------------------------
  // Ports of the engine
  // ------------------------------------------------------------------

  logic         core_clk = 1'b0;
  logic         core_rst_n;
  logic         spr_brick_valid = 1'b0;
  logic         spr_brick_ready;
  logic [255:0] spr_brick_data;
  logic         spr_brick_last = 1'b0;
  logic         net_ghost_valid = 1'b0;
  logic         net_ghost_ready;
  logic [255:0] net_ghost_data;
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
  logic [255:0] fft_pot_data;
  logic         fft_pot_last = 1'b0;
  logic [1:0]   fft_pot_axis = '0;
  logic [6:0]   fft_pot_pair = '0;
  logic         itp_brick_valid;
  logic         itp_brick_ready = 1'b0;
  logic [255:0] itp_brick_data;
  logic         itp_brick_last;
  logic         apb_pclk = 1'b0;
  logic         apb_presetn;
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
  // Clocks and inputs
  // ------------------------------------------------------------------

  always #0.4545 core_clk = ~core_clk;
  always #5.0    apb_pclk = ~apb_pclk;

  // Data and sideband inputs are zero, or unknown with +unknown_data,
  // while every valid, select and test input is held low.
  initial begin
    spr_brick_data = '0;
    net_ghost_data = '0;
    fft_pot_data   = '0;
    if ($test$plusargs("unknown_data")) begin
      spr_brick_data = 'x;
      spr_brick_last = 'x;
      net_ghost_data = 'x;
      net_ghost_last = 'x;
      net_ghost_step = 'x;
      fft_req_axis   = 'x;
      fft_req_pair   = 'x;
      fft_pot_data   = 'x;
      fft_pot_last   = 'x;
      fft_pot_axis   = 'x;
      fft_pot_pair   = 'x;
      apb_paddr      = 'x;
      apb_pwdata     = 'x;
      apb_pwrite     = 'x;
    end
  end

  // ------------------------------------------------------------------
  // Output checks
  // ------------------------------------------------------------------

  int errors        = 0;
  int core_checks   = 0;
  int apb_checks    = 0;
  bit core_checking = 1'b0;
  bit apb_checking  = 1'b0;

  // The first unknown sample of each output is listed, the rest counted
  task automatic unknown(input string name, input string phase, input string value, inout int count);
    errors++;
    if (count == 0) $display("RESET UNKNOWN %s at %0.3f ns in the %s checks, value %s", name, $realtime, phase, value);
    count++;
  endtask

  `include "reset_sim_outputs.svh"

  always @(negedge core_clk) begin
    if (core_checking) begin
      core_checks++;
      check_core_outputs("core");
    end
  end

  always @(negedge apb_pclk) begin
    if (apb_checking) begin
      apb_checks++;
      check_apb_outputs("apb");
    end
  end

  // ------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------

  // Both resets are asynchronous and active low. They start unknown and
  // fall 1 ns in, so that every register starts unknown. Checks start
  // once the reset has passed the two-stage synchronizers and one more
  // register stage in each domain, and go on through the release, which
  // falls away from any clock edge, and the cycles that follow.
  int hold_ns      = 400;
  int run_cycles   = 400;
  int settle_edges = 4;

  initial begin
    real release_ns;
    void'($value$plusargs("hold_ns=%d", hold_ns));
    void'($value$plusargs("run_cycles=%d", run_cycles));
    core_rst_n  = 1'bx;
    apb_presetn = 1'bx;
    #1.0;
    core_rst_n  = 1'b0;
    apb_presetn = 1'b0;

    fork
      begin
        repeat (settle_edges) @(posedge core_clk);
        #0.1;
        core_checking = 1'b1;
        $display("RESET core checks from %0.3f ns", $realtime);
      end
      begin
        repeat (settle_edges) @(posedge apb_pclk);
        #0.1;
        apb_checking = 1'b1;
        $display("RESET apb checks from %0.3f ns", $realtime);
      end
      #(hold_ns + 0.2);
    join
    release_ns  = $realtime;
    core_rst_n  = 1'b1;
    apb_presetn = 1'b1;
    $display("RESET released at %0.3f ns", release_ns);

    repeat (run_cycles) @(posedge core_clk);
    repeat (4) @(posedge apb_pclk);
    report_unknown();
    report_data_outputs();
    $display("RESET END errors %0d core_checks %0d apb_checks %0d", errors, core_checks, apb_checks);
    $finish;
  end

endmodule
