// ------------------------------------------------------------------
// gre_mbist.sv  March C- controller of the staging memories
// ------------------------------------------------------------------

module gre_mbist (
  input  logic              clock,
  input  logic              reset_n,
  input  logic              test_mbist_en,
  output logic              bist_select,
  output logic              bist_write,
  output logic [7:0]        bist_address,
  output logic [255:0]      bist_write_data,
  input  logic [1:0][255:0] bist_read_data,
  output logic              done,
  output logic [1:0]        fail,
  input  logic              test_scan_en,
  input  logic              scan_in,
  output logic              scan_out
);

  // Elements 0 to 5 are up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0
  // and up r0. Element 6 waits for the compare of the last read.
  localparam logic [2:0] ELEMENT_FIRST = 3'd0;
  localparam logic [2:0] ELEMENT_LAST  = 3'd5;
  localparam logic [2:0] ELEMENT_DRAIN = 3'd6;

  logic       running;
  logic [2:0] element;
  logic [7:0] count;
  logic       write_step;
  logic       compare_valid;
  logic       compare_expect;

  // ------------------------------------------------------------------
  // Element decode
  // ------------------------------------------------------------------

  logic active;
  logic element_down;
  logic element_single;
  logic word_finished;

  assign active         = running && element != ELEMENT_DRAIN;
  assign element_down   = element == 3'd3 || element == 3'd4;
  assign element_single = element == ELEMENT_FIRST || element == ELEMENT_LAST;
  assign word_finished  = element_single || write_step;

  // The memory has one port, so a read and the write of the same word take
  // two cycles in elements 1 to 4.
  assign bist_select     = active;
  assign bist_write      = element == ELEMENT_FIRST || write_step;
  assign bist_address    = count ^ {8{element_down}};
  assign bist_write_data = {256{element[0]}};

  // ------------------------------------------------------------------
  // Compare, one cycle after the read
  // ------------------------------------------------------------------

  logic [1:0] mismatch;

  always_comb begin
    for (int memory = 0; memory < 2; memory++) begin
      mismatch[memory] = compare_valid && (bist_read_data[memory] != {256{compare_expect}});
    end
  end

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  always_ff @(posedge clock) begin
    if (test_scan_en) begin
      {running, done, element, count, write_step, compare_valid, compare_expect, fail} <= {scan_in, running, done, element, count, write_step, compare_valid, compare_expect, fail[1]};
    end else if (!reset_n) begin
      running       <= 1'b0;
      done          <= 1'b0;
      element       <= ELEMENT_FIRST;
      count         <= '0;
      write_step    <= 1'b0;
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
      write_step    <= 1'b0;
      compare_valid <= 1'b0;
      fail          <= '0;
    end else if (running) begin
      compare_valid  <= active & ~bist_write;
      compare_expect <= ~element[0];
      fail           <= fail | mismatch;
      if (element == ELEMENT_DRAIN) begin
        running <= 1'b0;
        done    <= 1'b1;
      end else if (!word_finished) begin
        write_step <= 1'b1;
      end else begin
        write_step <= 1'b0;
        count      <= count + 8'd1;
        if (count == 8'd255) begin
          element <= element + 3'd1;
        end
      end
    end
  end

  assign scan_out = fail[0];

endmodule
