// ------------------------------------------------------------------
// gre_stage_ram.sv  Staging memory wrapper with BIST access
// ------------------------------------------------------------------

module gre_stage_ram (
  input  logic         clock,
  input  logic         test_mbist_en,
  input  logic         select,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data,
  input  logic         bist_select,
  input  logic         bist_write,
  input  logic [7:0]   bist_address,
  input  logic [255:0] bist_write_data
);

  logic         macro_select;
  logic         macro_write;
  logic [7:0]   macro_address;
  logic [255:0] macro_write_data;

  // The user drives address and write data from registers that load only
  // in cycles that select the memory, so the pins hold while deselected.
  assign macro_select     = test_mbist_en ? bist_select     : select;
  assign macro_write      = test_mbist_en ? bist_write      : write;
  assign macro_address    = test_mbist_en ? bist_address    : address;
  assign macro_write_data = test_mbist_en ? bist_write_data : write_data;

  fakeram7_256x256 u_macro (
    .clk     (clock),
    .ce_in   (macro_select),
    .we_in   (macro_write),
    .addr_in (macro_address),
    .wd_in   (macro_write_data),
    .rd_out  (read_data)
  );

endmodule
