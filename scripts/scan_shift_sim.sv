// ------------------------------------------------------------------
// scan_shift_sim.sv  Scan shift bench of the slice and top netlists
// ------------------------------------------------------------------

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic       scan_clock   = 1'b0;
  logic       test_mode    = 1'b1;
  logic       test_scan_en = 1'b1;
  logic [7:0] test_scan_in = '0;
  logic [7:0] test_scan_out;

  // ------------------------------------------------------------------
  // Block under test
  // ------------------------------------------------------------------

`ifdef SCAN_SLICE
  // Inputs off the scan path are left open
  gre_slice dut (
    .core_clk      (scan_clock),
    .core_reset_n  (1'b1),
    .test_mode     (test_mode),
    .test_scan_en  (test_scan_en),
    .test_scan_in  (test_scan_in),
    .test_scan_out (test_scan_out),
    .test_mbist_en (1'b0)
  );
`else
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
  logic         apb_presetn = 1'b1;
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

  // Both clock ports carry the 100 MHz tester clock
  gre_top dut (
    .core_clk         (scan_clock),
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
    .apb_pclk         (scan_clock),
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

`endif

  always #5.0 scan_clock = ~scan_clock;

  // ------------------------------------------------------------------
  // Shift
  // ------------------------------------------------------------------

  // Each chain gets 16 zeros, 16 ones and then bits of its own 32-bit
  // LFSR. Output is sampled at the falling edge, before the next input
  // bit is applied, and both streams go to the log for the checker.
  int          shifts = 9000;
  logic [31:0] lfsr [8];
  logic        next_bit;

  initial begin
    void'($value$plusargs("shifts=%d", shifts));
    for (int chain = 0; chain < 8; chain++) lfsr[chain] = 32'h9E37_79B9 ^ (32'h0101_0101 * (chain + 1));

    for (int cycle = 0; cycle < shifts; cycle++) begin
      @(negedge scan_clock);
      for (int chain = 0; chain < 8; chain++) begin
        if (cycle < 16) begin
          next_bit = 1'b0;
        end else if (cycle < 32) begin
          next_bit = 1'b1;
        end else begin
          next_bit     = lfsr[chain][31];
          lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        end
        $display("SHIFT %0d %0d %b %b", cycle, chain, test_scan_out[chain], next_bit);
        test_scan_in[chain] = next_bit;
      end
    end
    $display("SHIFT DONE %0d", shifts);
    $finish;
  end

endmodule
