// ------------------------------------------------------------------
// gre_sync.sv  Two-stage synchronizer for one signal
// ------------------------------------------------------------------

module gre_sync #(
  parameter logic RESET_VALUE = 1'b0,
  parameter bit   RESET_USED  = 1'b1
) (
  input  logic clock,
  input  logic reset_n,
  input  logic data_in,
  output logic data_out
);

  logic stage_first;
  logic stage_second;

  // Reset is synchronous, as for every flip-flop outside the reset synchronizers
  always_ff @(posedge clock) begin
    if (RESET_USED && !reset_n) begin
      stage_first  <= RESET_VALUE;
      stage_second <= RESET_VALUE;
    end else begin
      stage_first  <= data_in;
      stage_second <= stage_first;
    end
  end

  assign data_out = stage_second;

endmodule
