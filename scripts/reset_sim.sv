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
  logic [255:0] spr_brick_data;
  logic [255:0] net_ghost_data;
  logic [255:0] fft_pot_data;
  logic         apb_pclk = 1'b0;
  logic         apb_presetn;
  logic         test_mode = 1'b0;
  logic         test_scan_en = 1'b0;
  logic [7:0]   test_scan_in = '0;
  logic [7:0]   test_scan_out;

  `include "sim_harness.svh"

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
