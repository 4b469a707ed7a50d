// ------------------------------------------------------------------
// mbist_sim.sv  Memory BIST bench of the gre_top netlist
// ------------------------------------------------------------------

module mbist_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ------------------------------------------------------------------
  // Ports of the engine
  // ------------------------------------------------------------------

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic [255:0] spr_brick_data = '0;
  logic [255:0] net_ghost_data = '0;
  logic [255:0] fft_pot_data = '0;
  logic         apb_pclk = 1'b0;
  logic         apb_presetn = 1'b0;
  logic         test_mode = 1'b0;
  logic         test_scan_en = 1'b0;
  logic [7:0]   test_scan_in = '0;
  logic [7:0]   test_scan_out;

  `include "sim_harness.svh"

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------

  always #0.4545 core_clk = ~core_clk;
  always #5.0    apb_pclk = ~apb_pclk;

  longint edge_count = 0;
  bit     counting   = 1'b0;
  int     errors     = 0;

  always @(posedge core_clk) edge_count++;

  function automatic void fail(string message);
    errors++;
    $display("MBIST ERROR %0.3f ns %s", $realtime, message);
  endfunction

  // ------------------------------------------------------------------
  // APB master
  // ------------------------------------------------------------------

  // Inputs change 1 ns after the rising edge, outputs are sampled at the
  // falling edge of the access phase.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data);
    int waits;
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
    if (apb_pslverr !== 1'b0) fail($sformatf("APB access to %h completed with PSLVERR %b", address, apb_pslverr));
    @(posedge apb_pclk);
    #1.0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                            input string name);
    logic [31:0] data;
    apb_access(1'b0, address, 32'h0, data);
    $display("MBIST APB %s %h", name, data);
    if ((data & mask) !== expected) fail($sformatf("%s reads %h, expected %h under mask %h", name, data, expected, mask));
  endtask

  // ------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------

  // March C- is ten accesses per word. The 256-word staging memories set
  // the pace at 2,560 cycles, doubled for a read compared one cycle late.
  localparam int MBIST_BOUND = 2 * 10 * 256 + 64;

  initial begin
    logic [31:0] unused;
    logic [31:0] expect_banks;
    logic [31:0] expect_staging;
    longint      start;
    bit          expect_fail;
    bit          fail_seen  = 1'b0;
    bit          done_fell  = 1'b0;
    bit          fail_after = 1'b0;

    // A run with a memory fault names the flags that must be set
    expect_banks   = '0;
    expect_staging = '0;
    void'($value$plusargs("expect_banks=%h", expect_banks));
    void'($value$plusargs("expect_staging=%h", expect_staging));
    expect_fail = expect_banks != 0 || expect_staging != 0;

    // Both resets low from the start, the APB side released first
    #31.0;
    apb_presetn = 1'b1;
    apb_access(1'b1, 12'h004, 32'h0, unused);
    repeat (3) @(posedge apb_pclk);
    @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b1;
    repeat (200) @(posedge core_clk);

    @(posedge core_clk);
    #0.1;
    test_mbist_en = 1'b1;
    counting      = 1'b1;
    start         = edge_count;
    while (test_mbist_done !== 1'b1 && edge_count - start <= MBIST_BOUND) begin
      @(posedge core_clk);
      if (!expect_fail && test_mbist_fail !== 1'b0 && !fail_seen) begin
        fail($sformatf("test_mbist_fail is %b during the March, %0d cycles in", test_mbist_fail, edge_count - start));
        fail_seen = 1'b1;
      end
    end
    if (test_mbist_done !== 1'b1) fail($sformatf("test_mbist_done not high within %0d cycles", MBIST_BOUND));
    $display("MBIST done_cycles %0d", edge_count - start);
    if (edge_count - start < 10 * 256)
      fail($sformatf("test_mbist_done rose after %0d cycles, fewer than the 2,560 accesses of March C- on 256 words",
                     edge_count - start));

    // Done and fail hold while test_mbist_en stays high
    for (int i = 0; i < 300; i++) begin
      @(posedge core_clk);
      if (test_mbist_done !== 1'b1 && !done_fell) begin
        fail("test_mbist_done fell while test_mbist_en is high");
        done_fell = 1'b1;
      end
      if (test_mbist_fail !== expect_fail && !fail_after) begin
        fail($sformatf("test_mbist_fail is %b after the March, expected %b", test_mbist_fail, expect_fail));
        fail_after = 1'b1;
      end
    end
    counting = 1'b0;

    // Status registers, as the APB side sees them
    repeat (16) @(posedge apb_pclk);
    apb_expect(12'h008, 32'h0000_0C00, {20'h0, expect_fail, 1'b1, 10'h0}, "STATUS");
    apb_expect(12'h014, 32'hFFFF_FFFF, expect_banks, "MBIST_BANKS");
    apb_expect(12'h018, 32'hFFFF_FFFF, expect_staging, "MBIST_STAGING");
    $display("MBIST END errors %0d", errors);
    $finish;
  end

endmodule

// ------------------------------------------------------------------
// Macro access count
// ------------------------------------------------------------------

// Bound into every macro model. Counts the accesses of the March window
// and the words reached, and reports them at the end of the run.
module mbist_access_count #(
  parameter int    WORDS = 128,
  parameter int    BITS  = 64,
  parameter string KIND  = ""
) (
  input  logic                     write_clock,
  input  logic                     read_clock,
  input  logic                     write,
  input  logic                     read,
  input  logic [$clog2(WORDS)-1:0] write_address,
  input  logic [$clog2(WORDS)-1:0] read_address,
  input  logic [BITS-1:0]          write_data,
  input  logic [BITS-1:0]          write_mask
);

  int writes        = 0;
  int reads         = 0;
  int zero_writes   = 0;
  int one_writes    = 0;
  int words_written = 0;
  int words_read    = 0;
  bit written  [WORDS];
  bit was_read [WORDS];

  always @(posedge write_clock) begin
    if (mbist_tb.counting && write) begin
      writes++;
      written[write_address] = 1'b1;
      if (write_mask == '1 && write_data == '0) zero_writes++;
      if (write_mask == '1 && write_data == '1) one_writes++;
    end
  end

  always @(posedge read_clock) begin
    if (mbist_tb.counting && read) begin
      reads++;
      was_read[read_address] = 1'b1;
    end
  end

  final begin
    for (int word = 0; word < WORDS; word++) begin
      words_written += written[word];
      words_read    += was_read[word];
    end
    $display("MBIST MACRO %s %m words %0d writes %0d reads %0d words_written %0d words_read %0d zero_writes %0d one_writes %0d",
             KIND, WORDS, writes, reads, words_written, words_read, zero_writes, one_writes);
  end

endmodule

bind fakeregfile_128x64 mbist_access_count #(.WORDS(128), .BITS(64), .KIND("fakeregfile_128x64")) u_access_count (
  .write_clock   (wclk),
  .read_clock    (rclk),
  .write         (wen_in),
  .read          (ren_in),
  .write_address (waddr_in),
  .read_address  (raddr_in),
  .write_data    (wdata_in),
  .write_mask    (wmask_in)
);

bind fakeram7_256x256 mbist_access_count #(.WORDS(256), .BITS(256), .KIND("fakeram7_256x256")) u_access_count (
  .write_clock   (clk),
  .read_clock    (clk),
  .write         (ce_in & we_in),
  .read          (ce_in & ~we_in),
  .write_address (addr_in),
  .read_address  (addr_in),
  .write_data    (wd_in),
  .write_mask    ({256{1'b1}})
);
