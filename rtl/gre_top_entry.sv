// ------------------------------------------------------------------
// gre_top_entry.sv  Clock-gated buffer entry on eight scan chains
// ------------------------------------------------------------------

module gre_top_entry #(
  parameter int WIDTH = 256
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             test_mode,
  input  logic             test_scan_en,
  input  logic [7:0]       scan_in,
  output logic [7:0]       scan_out,
  input  logic             load,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic             entry_clock;
  logic [WIDTH-1:0] entry;

  gre_clock_gate u_gate (
    .clock       (clock),
    .enable      (load | ~reset_n),
    .test_enable (test_mode),
    .gated_clock (entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    if (test_scan_en) begin
      for (int c = 0; c < 7; c++) begin
        entry[32*c +: 32] <= {scan_in[c], entry[32*c+1 +: 31]};
      end
      entry[WIDTH-1:224] <= {scan_in[7], entry[WIDTH-1:225]};
    end else begin
      entry <= data_in;
    end
  end

  assign data_out = entry;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      scan_out[c] = entry[32*c];
    end
  end

endmodule
