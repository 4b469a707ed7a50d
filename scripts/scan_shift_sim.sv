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
  logic [255:0] spr_brick_data = '0;
  logic [255:0] net_ghost_data = '0;
  logic [255:0] fft_pot_data = '0;
  logic         apb_presetn = 1'b1;

  // Both clock ports carry the 100 MHz tester clock
  `define SIM_CORE_CLOCK scan_clock
  `define SIM_APB_CLOCK  scan_clock
  `include "sim_harness.svh"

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
