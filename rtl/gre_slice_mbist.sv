// ------------------------------------------------------------------
// gre_slice_mbist.sv  March C- controller of the slice banks
// ------------------------------------------------------------------

module gre_slice_mbist (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             test_mbist_en,
  output logic             bist_read_enable,
  output logic [6:0]       bist_read_address,
  output logic             bist_write_enable,
  output logic [6:0]       bist_write_address,
  output logic [63:0]      bist_write_data,
  input  logic [7:0][63:0] bist_read_data,
  output logic             done,
  output logic [7:0]       fail,
  input  logic             test_scan_en,
  input  logic             scan_in,
  output logic             scan_out
);

  // Elements 0 to 5 are up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0
  // and up r0. Element 6 waits for the compare of the last read.
  localparam logic [2:0] ELEMENT_FIRST = 3'd0;
  localparam logic [2:0] ELEMENT_LAST  = 3'd5;
  localparam logic [2:0] ELEMENT_DRAIN = 3'd6;

  logic       running;
  logic [2:0] element;
  logic [6:0] count;
  logic       compare_valid;
  logic       compare_expect;

  // ------------------------------------------------------------------
  // Element decode
  // ------------------------------------------------------------------

  logic active;
  logic element_down;

  assign active       = running && element != ELEMENT_DRAIN;
  assign element_down = element == 3'd3 || element == 3'd4;

  // A read and a write of one word share a cycle, and the read returns the
  // old word, so each element takes one cycle per word.
  assign bist_read_enable   = active && element != ELEMENT_FIRST;
  assign bist_write_enable  = active && element != ELEMENT_LAST;
  assign bist_read_address  = count ^ {7{element_down}};
  assign bist_write_address = bist_read_address;
  assign bist_write_data    = {64{element[0]}};

  // ------------------------------------------------------------------
  // Compare, one cycle after the read
  // ------------------------------------------------------------------

  logic [7:0] mismatch;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      mismatch[bank] = compare_valid && (bist_read_data[bank] != {64{compare_expect}});
    end
  end

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  always_ff @(posedge clock) begin
    if (test_scan_en) begin
      {running, done, element, count, compare_valid, compare_expect, fail} <= {scan_in, running, done, element, count, compare_valid, compare_expect, fail[7:1]};
    end else if (!reset_n) begin
      running       <= 1'b0;
      done          <= 1'b0;
      element       <= ELEMENT_FIRST;
      count         <= '0;
      compare_valid <= 1'b0;
      fail          <= '0;
    end else if (!test_mbist_en) begin
      running       <= 1'b0;
      done          <= 1'b0;
      compare_valid <= 1'b0;
    end else if (!running && !done) begin
      running       <= 1'b1;
      element       <= ELEMENT_FIRST;
      count         <= '0;
      compare_valid <= 1'b0;
      fail          <= '0;
    end else if (running) begin
      compare_valid  <= bist_read_enable;
      compare_expect <= ~element[0];
      fail           <= fail | mismatch;
      if (element == ELEMENT_DRAIN) begin
        running <= 1'b0;
        done    <= 1'b1;
      end else begin
        count <= count + 7'd1;
        if (count == 7'd127) begin
          element <= element + 3'd1;
        end
      end
    end
  end

  assign scan_out = fail[0];

endmodule
