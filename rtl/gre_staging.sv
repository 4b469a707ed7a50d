// ------------------------------------------------------------------
// gre_staging.sv  Ghost staging FIFO over two 1RW memories
// ------------------------------------------------------------------

module gre_staging (
  input  logic              clock,
  input  logic              reset_n,
  input  logic              test_mode,
  input  logic              test_mbist_en,
  input  logic              test_scan_en,
  input  logic [7:0]        scan_in,
  output logic [7:0]        scan_out,
  input  logic              tail_scan_in,
  output logic              tail_scan_out,
  input  logic              write_valid,
  input  logic [255:0]      write_data,
  output logic              write_ready,
  output logic              write_brick,
  output logic              read_valid,
  output logic [255:0]      read_data,
  output logic [9:0]        read_position,
  input  logic              read_take,
  input  logic              bist_select,
  input  logic              bist_write,
  input  logic [7:0]        bist_address,
  input  logic [255:0]      bist_write_data,
  output logic [1:0][255:0] bist_read_data
);

  logic [9:0]        write_pointer;
  logic [9:0]        issue_pointer;
  logic [9:0]        head_pointer;
  logic [9:0]        count;
  logic [1:0]        select_q;
  logic [1:0]        write_q;
  logic [1:0][7:0]   address_q;
  logic [1:0]        pending;
  logic [1:0][7:0]   pending_address;
  logic [1:0]        latch_valid;
  logic [255:0]      even_data_q;
  logic [255:0]      odd_data_q;
  logic [255:0]      even_read_data;
  logic [255:0]      odd_read_data;
  logic [1:0]        outstanding;
  logic              read_memory;
  logic              read_issue;
  logic              accept;
  logic [1:0]        read_on;
  logic [1:0]        new_on;
  logic [1:0]        data_clock;
  logic              read_valid_q;
  logic              read_valid_next;
  logic [1:0]        latch_valid_next;
  logic [1:0]        outstanding_next;
  logic              head_odd_next;

  // ------------------------------------------------------------------
  // Pointers
  // ------------------------------------------------------------------

  // At most two reads are outstanding, so the low pointer bits give the
  // count without a carry chain.
  assign outstanding = issue_pointer[1:0] - head_pointer[1:0];
  assign read_memory = issue_pointer[0];

  // Reads run up to two beats ahead of the head, one per memory, since
  // each macro holds its last read data until its next read.
  assign read_issue = (issue_pointer != write_pointer) & ~pending[read_memory] & (~outstanding[1] | read_take);

  assign write_ready = ~pending[write_pointer[0]] & ~count[9];
  assign write_brick = write_pointer[9];
  assign accept      = write_valid & write_ready;

  assign read_on = {read_issue & read_memory, read_issue & ~read_memory};
  assign new_on  = {accept & write_pointer[0], accept & ~write_pointer[0]};

  assign read_valid    = read_valid_q;
  assign read_data     = head_pointer[0] ? odd_read_data : even_read_data;
  assign read_position = head_pointer;

  // The read valid of the next cycle is registered, so that the take
  // decision of the ingress starts from a register and does not loop
  // back through the pointers. It equals the latch flag of the head's
  // memory with a read outstanding in every cycle.
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      latch_valid_next[m] = (select_q[m] & ~write_q[m]) | (latch_valid[m] & ~(read_take & (head_pointer[0] == m[0])));
    end
  end

  assign outstanding_next = outstanding + {1'b0, read_issue} - {1'b0, read_take};
  assign head_odd_next    = head_pointer[0] ^ read_take;
  assign read_valid_next  = latch_valid_next[head_odd_next] & (outstanding_next != 2'd0);

  // ------------------------------------------------------------------
  // Memory pin registers
  // ------------------------------------------------------------------

  // A write that meets a read of its memory waits one cycle in the data
  // register. The read pointer moves to the other memory meanwhile, so the
  // waiting write never meets the next read.
  always_ff @(posedge clock) begin
    if (test_scan_en) begin
      {write_pointer, issue_pointer, head_pointer, count, select_q, write_q, address_q, pending, pending_address, latch_valid}
        <= {scan_in[3], write_pointer, issue_pointer, head_pointer, count, select_q, write_q, address_q, pending, pending_address, latch_valid[1]};
    end else if (!reset_n) begin
      write_pointer <= 10'd0;
      issue_pointer <= 10'd0;
      head_pointer  <= 10'd0;
      count         <= 10'd0;
      select_q      <= 2'b00;
      write_q       <= 2'b00;
      pending       <= 2'b00;
      latch_valid   <= 2'b00;
    end else begin
      if (accept) begin
        write_pointer <= write_pointer + 10'd1;
      end
      if (read_issue) begin
        issue_pointer <= issue_pointer + 10'd1;
      end
      if (read_take) begin
        head_pointer <= head_pointer + 10'd1;
      end
      count <= count + {9'd0, accept} - {9'd0, read_take};

      latch_valid <= latch_valid_next;
      for (int m = 0; m < 2; m++) begin
        if (pending[m]) begin
          select_q[m]  <= 1'b1;
          write_q[m]   <= 1'b1;
          address_q[m] <= pending_address[m];
          pending[m]   <= 1'b0;
        end else if (read_on[m]) begin
          select_q[m]  <= 1'b1;
          write_q[m]   <= 1'b0;
          address_q[m] <= issue_pointer[8:1];
          if (new_on[m]) begin
            pending[m]         <= 1'b1;
            pending_address[m] <= write_pointer[8:1];
          end
        end else if (new_on[m]) begin
          select_q[m]  <= 1'b1;
          write_q[m]   <= 1'b1;
          address_q[m] <= write_pointer[8:1];
        end else begin
          select_q[m] <= 1'b0;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Write data registers
  // ------------------------------------------------------------------

  gre_clock_gate u_even_gate (
    .clock       (clock),
    .enable      (new_on[0] | ~reset_n),
    .test_enable (test_mode),
    .gated_clock (data_clock[0])
  );

  gre_clock_gate u_odd_gate (
    .clock       (clock),
    .enable      (new_on[1] | ~reset_n),
    .test_enable (test_mode),
    .gated_clock (data_clock[1])
  );

  always_ff @(posedge data_clock[0]) begin
    if (test_scan_en) begin
      for (int c = 0; c < 8; c++) begin
        even_data_q[32*c +: 32] <= {(c == 3) ? latch_valid[0] : scan_in[c], even_data_q[32*c+1 +: 31]};
      end
    end else begin
      even_data_q <= write_data;
    end
  end

  always_ff @(posedge data_clock[1]) begin
    if (test_scan_en) begin
      for (int c = 0; c < 8; c++) begin
        odd_data_q[32*c +: 32] <= {even_data_q[32*c], odd_data_q[32*c+1 +: 31]};
      end
    end else begin
      odd_data_q <= write_data;
    end
  end

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      scan_out[c] = odd_data_q[32*c];
    end
  end

  // ------------------------------------------------------------------
  // Registered read valid
  // ------------------------------------------------------------------

  // This register sits at the end of a scan chain, after the slices.
  always_ff @(posedge clock) begin
    if (test_scan_en) begin
      read_valid_q <= tail_scan_in;
    end else if (!reset_n) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= read_valid_next;
    end
  end

  assign tail_scan_out = read_valid_q;

  // ------------------------------------------------------------------
  // Memories
  // ------------------------------------------------------------------

  gre_stage_ram u_ram_even (
    .clock           (clock),
    .test_mbist_en   (test_mbist_en),
    .select          (select_q[0]),
    .write           (write_q[0]),
    .address         (address_q[0]),
    .write_data      (even_data_q),
    .read_data       (even_read_data),
    .bist_select     (bist_select),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data)
  );

  gre_stage_ram u_ram_odd (
    .clock           (clock),
    .test_mbist_en   (test_mbist_en),
    .select          (select_q[1]),
    .write           (write_q[1]),
    .address         (address_q[1]),
    .write_data      (odd_data_q),
    .read_data       (odd_read_data),
    .bist_select     (bist_select),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data)
  );

  assign bist_read_data = {odd_read_data, even_read_data};

endmodule
