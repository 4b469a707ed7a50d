// ------------------------------------------------------------------
// gre_bank_ram.sv  Bank register file wrapper with BIST access
// ------------------------------------------------------------------

module gre_bank_ram (
  input  logic        clock,
  input  logic        test_mbist_en,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        bist_read_enable,
  input  logic [6:0]  bist_read_address,
  input  logic        bist_write_enable,
  input  logic [6:0]  bist_write_address,
  input  logic [63:0] bist_write_data
);

  logic        macro_read_enable;
  logic [6:0]  macro_read_address;
  logic        macro_write_enable;
  logic [6:0]  macro_write_address;
  logic [63:0] macro_write_data;
  logic [63:0] macro_write_mask;

  // The user drives addresses, data and mask from registers that load only
  // in cycles that enable the port, so the pins hold while deselected. The
  // user checks this, since only it can tell scan shift from operation.
  assign macro_read_enable   = test_mbist_en ? bist_read_enable   : read_enable;
  assign macro_read_address  = test_mbist_en ? bist_read_address  : read_address;
  assign macro_write_enable  = test_mbist_en ? bist_write_enable  : write_enable;
  assign macro_write_address = test_mbist_en ? bist_write_address : write_address;
  assign macro_write_data    = test_mbist_en ? bist_write_data    : write_data;
  assign macro_write_mask    = test_mbist_en ? {64{1'b1}}         : write_mask;

  fakeregfile_128x64 u_macro (
    .rclk      (clock),
    .wclk      (clock),
    .ren_in    (macro_read_enable),
    .wen_in    (macro_write_enable),
    .raddr_in  (macro_read_address),
    .waddr_in  (macro_write_address),
    .wdata_in  (macro_write_data),
    .wmask_in  (macro_write_mask),
    .rdata_out (read_data)
  );

endmodule
