// ------------------------------------------------------------------
// gre_reset_sync.sv  Reset synchronizer, asynchronous assert
// ------------------------------------------------------------------

module gre_reset_sync (
  input  logic clock,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic stage_first;
  logic stage_second;

  always_ff @(posedge clock or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage_first  <= 1'b0;
      stage_second <= 1'b0;
    end else begin
      stage_first  <= 1'b1;
      stage_second <= stage_first;
    end
  end

  assign reset_out_n = stage_second;

endmodule
