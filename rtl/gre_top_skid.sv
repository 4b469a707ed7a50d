// ------------------------------------------------------------------
// gre_top_skid.sv  Input port register with skid entry
// ------------------------------------------------------------------

module gre_top_skid #(
  parameter int EXTRA = 1
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             test_mode,
  input  logic             test_scan_en,
  input  logic [7:0]       scan_in,
  output logic [7:0]       scan_out,
  input  logic             port_enable,
  input  logic             accept_enable,
  input  logic             accept_taken,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [255:0]     in_data,
  input  logic [EXTRA-1:0] in_extra,
  output logic             out_valid,
  output logic [255:0]     out_data,
  output logic [EXTRA-1:0] out_extra,
  input  logic             out_take
);

  localparam int WIDTH = 256 + EXTRA;

  logic [WIDTH-1:0] main_word;
  logic [WIDTH-1:0] skid_word;
  logic             main_valid;
  logic             skid_valid;
  logic             ready_q;
  logic             in_transfer;
  logic             main_free;
  logic             skid_load;
  logic             main_valid_next;
  logic             skid_valid_next;
  logic             ready_idle;
  logic             ready_taken;
  logic             main_clock;
  logic             skid_clock;
  logic             main_gate_enable;
  logic             skid_gate_enable;

  // ------------------------------------------------------------------
  // Occupancy
  // ------------------------------------------------------------------

  assign in_ready    = ready_q;
  assign in_transfer = in_valid & ready_q & port_enable;
  assign main_free   = ~main_valid | out_take;
  assign skid_load   = in_transfer & (skid_valid | ~main_free);

  assign main_valid_next = main_free ? (skid_valid | in_transfer) : 1'b1;
  assign skid_valid_next = skid_load | (skid_valid & ~main_free);

  // The next ready is prepared for both values of the input transfer,
  // which arrives late from the port and only selects between them.
  // accept_enable applies in a cycle without a transfer and
  // accept_taken in a cycle with one.
  assign ready_idle  = accept_enable & ~(skid_valid & ~main_free);
  assign ready_taken = accept_taken & ~skid_valid & main_free;

  // The skid entry is empty whenever the port is ready: its gate relies
  // on that to load in every ready cycle. It holds after any functional
  // cycle, whatever the state before it, so only the cycle after a scan
  // shift is left out. A gate-level run starts from random registers and
  // may see reset_n high before any reset, so the check arms only once
  // reset_n has been low at a clock edge. The arming register starts
  // cleared in simulation and has no load in the netlist.
  logic skid_check_armed;

  initial begin
    skid_check_armed = 1'b0;
  end

  always @(posedge clock) begin
    skid_check_armed <= skid_check_armed | ~reset_n;
  end

  assert property (@(posedge clock) disable iff (!reset_n || test_scan_en || !skid_check_armed)
                   !$past(test_scan_en) && ready_q |-> !skid_valid);

  always_ff @(posedge clock) begin
    if (test_scan_en) begin
      {main_valid, skid_valid, ready_q} <= {skid_word[224], main_valid, skid_valid};
    end else if (!reset_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q    <= 1'b0;
    end else begin
      main_valid <= main_valid_next;
      skid_valid <= skid_valid_next;
      ready_q    <= in_transfer ? ready_taken : ready_idle;
    end
  end

  // ------------------------------------------------------------------
  // Data entries
  // ------------------------------------------------------------------

  // The gate enables depend on registers only, not on in_valid, which
  // arrives late from the port while a gate's clock pin comes early in
  // the cycle. ready_q implies an empty skid entry (the next ready is
  // cleared whenever the skid entry holds a word), so the skid entry may
  // take the port's data in every ready cycle, and the main entry in every
  // cycle in which it is free and the skid entry or the port may fill it.
  // A load without a transfer writes only an entry whose valid flag stays
  // clear, and the valid flags follow the transfers as before.
  assign main_gate_enable = main_free & (skid_valid | ready_q);
  assign skid_gate_enable = ready_q;

  gre_clock_gate u_main_gate (
    .clock       (clock),
    .enable      (main_gate_enable | ~reset_n),
    .test_enable (test_mode),
    .gated_clock (main_clock)
  );

  gre_clock_gate u_skid_gate (
    .clock       (clock),
    .enable      (skid_gate_enable | ~reset_n),
    .test_enable (test_mode),
    .gated_clock (skid_clock)
  );

  always_ff @(posedge main_clock) begin
    if (test_scan_en) begin
      for (int c = 0; c < 7; c++) begin
        main_word[32*c +: 32] <= {scan_in[c], main_word[32*c+1 +: 31]};
      end
      main_word[WIDTH-1:224] <= {scan_in[7], main_word[WIDTH-1:225]};
    end else begin
      main_word <= skid_valid ? skid_word : {in_extra, in_data};
    end
  end

  always_ff @(posedge skid_clock) begin
    if (test_scan_en) begin
      for (int c = 0; c < 7; c++) begin
        skid_word[32*c +: 32] <= {main_word[32*c], skid_word[32*c+1 +: 31]};
      end
      skid_word[WIDTH-1:224] <= {main_word[224], skid_word[WIDTH-1:225]};
    end else begin
      skid_word <= {in_extra, in_data};
    end
  end

  assign out_valid = main_valid;
  assign out_data  = main_word[255:0];
  assign out_extra = main_word[WIDTH-1:256];

  always_comb begin
    for (int c = 0; c < 7; c++) begin
      scan_out[c] = skid_word[32*c];
    end
    scan_out[7] = ready_q;
  end

endmodule
