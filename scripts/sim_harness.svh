// ------------------------------------------------------------------
// sim_harness.svh  gre_top ports and instance of the netlist benches
// ------------------------------------------------------------------

// Each bench declares the clocks, resets, scan ports and 256-bit data
// inputs before this file, because their starting values differ. A bench
// that drives both clock ports from one clock names it in SIM_CORE_CLOCK
// and SIM_APB_CLOCK.
`ifndef SIM_CORE_CLOCK
`define SIM_CORE_CLOCK core_clk
`endif
`ifndef SIM_APB_CLOCK
`define SIM_APB_CLOCK apb_pclk
`endif

  logic         spr_brick_valid = 1'b0;
  logic         spr_brick_ready;
  logic         spr_brick_last = 1'b0;
  logic         net_ghost_valid = 1'b0;
  logic         net_ghost_ready;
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
  logic         fft_pot_last = 1'b0;
  logic [1:0]   fft_pot_axis = '0;
  logic [6:0]   fft_pot_pair = '0;
  logic         itp_brick_valid;
  logic         itp_brick_ready = 1'b0;
  logic [255:0] itp_brick_data;
  logic         itp_brick_last;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         test_mbist_en = 1'b0;
  logic         test_mbist_done;
  logic         test_mbist_fail;

  gre_top dut (
    .core_clk         (`SIM_CORE_CLOCK),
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
    .apb_pclk         (`SIM_APB_CLOCK),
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

`undef SIM_CORE_CLOCK
`undef SIM_APB_CLOCK
