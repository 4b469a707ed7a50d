// ------------------------------------------------------------------
// sim_macros.sv  Netlist simulation models of the two memory macros
// ------------------------------------------------------------------

// Pins follow the kit's LEF and Liberty of each macro. A control or
// address pin at X or Z corrupts what the access could reach, so that a
// four-state run shows an unknown access instead of skipping it.

module fakeregfile_128x64 (rclk, wclk, ren_in, wen_in, raddr_in, waddr_in, wdata_in, wmask_in, rdata_out);

  input         rclk;
  input         wclk;
  input         ren_in;
  input         wen_in;
  input  [6:0]  raddr_in;
  input  [6:0]  waddr_in;
  input  [63:0] wdata_in;
  input  [63:0] wmask_in;
  output [63:0] rdata_out;

  reg [63:0] memory [0:127];
  reg [63:0] read_word;

  assign rdata_out = read_word;

  // Stuck cell for the BIST's own test, named by plusargs
  string       fault_macro;
  int          fault_word  = -1;
  int          fault_bit   = 0;
  int          fault_value = 0;
  reg [63:0]   fault_mask  = '0;

  function automatic [63:0] stuck(input [63:0] word);
    stuck = fault_value != 0 ? word | fault_mask : word & ~fault_mask;
  endfunction

  initial begin
    if ($test$plusargs("list_macros")) $display("MACRO fakeregfile_128x64 %m");
    if ($value$plusargs("fault_macro=%s", fault_macro) && fault_macro == $sformatf("%m")) begin
      void'($value$plusargs("fault_word=%d", fault_word));
      void'($value$plusargs("fault_bit=%d", fault_bit));
      void'($value$plusargs("fault_value=%d", fault_value));
      fault_mask[fault_bit] = 1'b1;
      $display("MACRO FAULT %m word %0d bit %0d stuck at %0d", fault_word, fault_bit, fault_value);
    end
  end

  // Read data holds until the next read. A read in the cycle of a write
  // to the same word returns the old word, which the BIST relies on.
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && !$isunknown(raddr_in)) read_word <= raddr_in == fault_word ? stuck(memory[raddr_in]) : memory[raddr_in];
    else if (ren_in !== 1'b0) read_word <= {64{1'bx}};
  end

  // Mask bit 1 writes the bit
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && !$isunknown(waddr_in)) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0 && !$isunknown(waddr_in)) begin
      memory[waddr_in] <= {64{1'bx}};
    end else if (wen_in !== 1'b0) begin
      for (int word = 0; word < 128; word++) memory[word] <= {64{1'bx}};
    end
  end

endmodule

module fakeram7_256x256 (clk, ce_in, we_in, addr_in, wd_in, rd_out);

  input          clk;
  input          ce_in;
  input          we_in;
  input  [7:0]   addr_in;
  input  [255:0] wd_in;
  output [255:0] rd_out;

  reg [255:0] memory [0:255];
  reg [255:0] read_word;

  assign rd_out = read_word;

  // Stuck cell for the BIST's own test, named by plusargs
  string       fault_macro;
  int          fault_word  = -1;
  int          fault_bit   = 0;
  int          fault_value = 0;
  reg [255:0]  fault_mask  = '0;

  function automatic [255:0] stuck(input [255:0] word);
    stuck = fault_value != 0 ? word | fault_mask : word & ~fault_mask;
  endfunction

  initial begin
    if ($test$plusargs("list_macros")) $display("MACRO fakeram7_256x256 %m");
    if ($value$plusargs("fault_macro=%s", fault_macro) && fault_macro == $sformatf("%m")) begin
      void'($value$plusargs("fault_word=%d", fault_word));
      void'($value$plusargs("fault_bit=%d", fault_bit));
      void'($value$plusargs("fault_value=%d", fault_value));
      fault_mask[fault_bit] = 1'b1;
      $display("MACRO FAULT %m word %0d bit %0d stuck at %0d", fault_word, fault_bit, fault_value);
    end
  end

  // One port. A write leaves the read data as it was.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in)) begin
      read_word <= addr_in == fault_word ? stuck(memory[addr_in]) : memory[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      memory[addr_in] <= wd_in;
    end else if (ce_in !== 1'b0) begin
      read_word <= {256{1'bx}};
      if (we_in !== 1'b0 && !$isunknown(addr_in)) begin
        memory[addr_in] <= {256{1'bx}};
      end else if (we_in !== 1'b0) begin
        for (int word = 0; word < 256; word++) memory[word] <= {256{1'bx}};
      end
    end
  end

endmodule
