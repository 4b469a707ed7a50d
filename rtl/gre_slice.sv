// ------------------------------------------------------------------
// gre_slice.sv  Slice partition, four z planes of both sets
// ------------------------------------------------------------------

`ifndef GRE_HALO_QUEUE_DEPTH
`define GRE_HALO_QUEUE_DEPTH 8
`endif

module gre_slice #(
  parameter int HALO_QUEUE_DEPTH = `GRE_HALO_QUEUE_DEPTH
) (
  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic [1:0]   config_slice,
  input  logic         write_valid,
  input  logic         write_op,
  input  logic         write_set,
  input  logic [1:0]   write_axis,
  input  logic [6:0]   write_index,
  input  logic [1:0]   write_part,
  input  logic [255:0] write_data,
  input  logic         read_valid,
  input  logic         read_op,
  input  logic         read_set,
  input  logic [1:0]   read_axis,
  input  logic [6:0]   read_index,
  input  logic         read_credit,
  output logic         result_valid,
  output logic         result_kind,
  output logic [255:0] result_data,
  output logic         result_clear_done,
  output logic         result_unfold_done,
  output logic         halo_valid,
  output logic [2:0]   halo_face,
  output logic [5:0]   halo_index,
  output logic [255:0] halo_data,
  input  logic         halo_credit,
  input  logic         test_mode,
  input  logic         test_scan_en,
  input  logic [7:0]   test_scan_in,
  output logic [7:0]   test_scan_out,
  input  logic         test_mbist_en,
  output logic         test_mbist_done,
  output logic [7:0]   test_mbist_fail
);

  // ------------------------------------------------------------------
  // Input register
  // ------------------------------------------------------------------

  logic         reset_n;
  logic [1:0]   config_q;
  logic         write_valid_q;
  logic         write_op_q;
  logic         write_set_q;
  logic [1:0]   write_axis_q;
  logic [6:0]   write_index_q;
  logic [1:0]   write_part_q;
  logic [255:0] write_data_q;
  logic         read_valid_q;
  logic         read_op_q;
  logic         read_set_q;
  logic [1:0]   read_axis_q;
  logic [6:0]   read_index_q;
  logic         read_credit_q;
  logic         halo_credit_q;
  logic         write_data_clock;
  logic [7:0]   data_scan_out;

  // The fold's beat format selects fan out to every lane's 64-bit
  // multiplexers, so they are decoded at the port and held once per lane
  // and word. Decoded after the register, they took 360 ps to spread.
  logic [1:0]      port_rotation;
  logic [3:0][1:0] write_rotation_q;
  logic [3:0]      write_pair_q;
  logic [3:0]      write_spread_q;
  logic            format_scan_in;

  gre_clock_gate u_write_data_gate (
    .clock       (core_clk),
    .enable      (write_valid || !reset_n),
    .test_enable (test_mode),
    .gated_clock (write_data_clock)
  );

  always_ff @(posedge write_data_clock) begin
    if (test_scan_en) begin
      for (int chain = 0; chain < 8; chain++) begin
        write_data_q[32 * chain +: 32] <= {test_scan_in[chain], write_data_q[32 * chain + 1 +: 31]};
      end
    end else begin
      write_data_q <= write_data;
    end
  end

  always_comb begin
    for (int chain = 0; chain < 8; chain++) begin
      data_scan_out[chain] = write_data_q[32 * chain];
    end
  end

  // Word w of a beat lies in lane (w + rotation) mod 4
  always_comb begin
    if (!write_op) begin
      port_rotation = write_index[2:1] + write_index[6:5];
    end else if (write_axis == 2'd0) begin
      port_rotation = {write_index[0], write_part[0]} + write_index[4:3];
    end else begin
      port_rotation = write_index[1:0] + write_index[4:3];
    end
  end

  always_ff @(posedge core_clk) begin
    if (test_scan_en) begin
      {write_rotation_q, write_pair_q, write_spread_q} <= {format_scan_in, write_rotation_q, write_pair_q, write_spread_q[3:1]};
    end else begin
      write_rotation_q <= {4{port_rotation}};
      write_pair_q     <= {4{write_op && write_axis == 2'd1}};
      write_spread_q   <= {4{write_op && write_axis[1]}};
    end
  end

  // The slice takes its reset through a register like every other port
  always_ff @(posedge core_clk) begin
    if (test_scan_en) begin
      {reset_n, config_q, write_valid_q, write_op_q, write_set_q, write_axis_q, write_index_q, write_part_q} <= {data_scan_out[4], reset_n, config_q, write_valid_q, write_op_q, write_set_q, write_axis_q, write_index_q, write_part_q[1]};
      {read_valid_q, read_op_q, read_set_q, read_axis_q, read_index_q, read_credit_q, halo_credit_q} <= {data_scan_out[5], read_valid_q, read_op_q, read_set_q, read_axis_q, read_index_q, read_credit_q};
    end else begin
      reset_n       <= core_reset_n;
      config_q      <= config_slice;
      write_op_q    <= write_op;
      write_set_q   <= write_set;
      write_axis_q  <= write_axis;
      write_index_q <= write_index;
      write_part_q  <= write_part;
      read_op_q     <= read_op;
      read_set_q    <= read_set;
      read_axis_q   <= read_axis;
      read_index_q  <= read_index;
      if (!reset_n) begin
        write_valid_q <= 1'b0;
        read_valid_q  <= 1'b0;
        read_credit_q <= 1'b0;
        halo_credit_q <= 1'b0;
      end else begin
        write_valid_q <= write_valid;
        read_valid_q  <= read_valid;
        read_credit_q <= read_credit;
        halo_credit_q <= halo_credit;
      end
    end
  end

  // ------------------------------------------------------------------
  // Units
  // ------------------------------------------------------------------

  logic [7:0] fold_scan_in;
  logic [7:0] fold_scan_out;
  logic [7:0] transpose_scan_out;
  logic [7:0] unfold_scan_out;
  logic [7:0] unfold_scan_in;
  logic       mbist_scan_out;
  logic       mbist_enable_q;

  logic [1:0][3:0]       bank_write_enable;
  logic [1:0][3:0][6:0]  bank_write_address;
  logic [1:0][3:0][63:0] bank_write_data;
  logic [1:0][3:0][1:0]  bank_write_half;
  logic [1:0][3:0][63:0] bank_read_data;

  logic       reset_clear_valid;
  logic [6:0] reset_clear_address;
  logic       unfold_clear_valid;
  logic       unfold_clear_set;
  logic [6:0] unfold_clear_address;
  logic [1:0] clear_valid;
  logic [6:0] clear_address;

  logic       unfold_read_valid;
  logic       unfold_read_set;
  logic [6:0] unfold_read_address;
  logic       unfold_read_face;
  logic       unfold_slot_free;

  logic        bist_read_enable;
  logic [6:0]  bist_read_address;
  logic        bist_write_enable;
  logic [6:0]  bist_write_address;
  logic [63:0] bist_write_data;
  logic        bist_done;
  logic [7:0]  bist_fail;

  // Clears of both sets after reset, or of the unfolding set
  assign clear_valid[0] = reset_clear_valid || (unfold_clear_valid && !unfold_clear_set);
  assign clear_valid[1] = reset_clear_valid || (unfold_clear_valid && unfold_clear_set);
  assign clear_address  = reset_clear_valid ? reset_clear_address : unfold_clear_address;

  gre_fold u_fold (
    .clock              (core_clk),
    .reset_n            (reset_n),
    .test_mode          (test_mode),
    .test_scan_en       (test_scan_en),
    .scan_in            (fold_scan_in),
    .scan_out           (fold_scan_out),
    .config_upper_lanes (config_q[0]),
    .enable             (result_clear_done),
    .write_valid        (write_valid_q),
    .write_op           (write_op_q),
    .write_set          (write_set_q),
    .write_axis         (write_axis_q),
    .write_rotation     (write_rotation_q),
    .write_pair         (write_pair_q),
    .write_spread       (write_spread_q),
    .write_index        (write_index_q),
    .write_part         (write_part_q),
    .write_data         (write_data_q),
    .bank_read_data     (bank_read_data),
    .clear_valid        (clear_valid),
    .clear_address      (clear_address),
    .bank_write_enable  (bank_write_enable),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data),
    .bank_write_half    (bank_write_half)
  );

  gre_transpose u_transpose (
    .clock               (core_clk),
    .reset_n             (reset_n),
    .test_mode           (test_mode),
    .test_scan_en        (test_scan_en),
    .scan_in             (fold_scan_out),
    .scan_out            (transpose_scan_out),
    .test_mbist_en       (mbist_enable_q),
    .config_late_z       (config_q[1]),
    .port_write_valid    (write_valid),
    .port_write_op       (write_op),
    .port_write_set      (write_set),
    .port_write_index    (write_index),
    .port_read_valid     (read_valid),
    .port_read_op        (read_op),
    .port_read_set       (read_set),
    .port_read_axis      (read_axis),
    .port_read_index     (read_index[4:0]),
    .read_valid          (read_valid_q),
    .read_op             (read_op_q),
    .read_set            (read_set_q),
    .read_axis           (read_axis_q),
    .read_index          (read_index_q),
    .unfold_read_valid   (unfold_read_valid),
    .unfold_read_set     (unfold_read_set),
    .unfold_read_address (unfold_read_address),
    .unfold_read_face    (unfold_read_face),
    .unfold_slot_free    (unfold_slot_free),
    .bank_write_enable   (bank_write_enable),
    .bank_write_address  (bank_write_address),
    .bank_write_data     (bank_write_data),
    .bank_write_half     (bank_write_half),
    .bank_read_data      (bank_read_data),
    .bist_read_enable    (bist_read_enable),
    .bist_read_address   (bist_read_address),
    .bist_write_enable   (bist_write_enable),
    .bist_write_address  (bist_write_address),
    .bist_write_data     (bist_write_data),
    .clear_valid         (reset_clear_valid),
    .clear_address       (reset_clear_address),
    .clear_done          (result_clear_done),
    .result_valid        (result_valid),
    .result_kind         (result_kind),
    .result_data         (result_data)
  );

  gre_unfold #(
    .HALO_QUEUE_DEPTH (HALO_QUEUE_DEPTH)
  ) u_unfold (
    .clock               (core_clk),
    .reset_n             (reset_n),
    .test_mode           (test_mode),
    .test_scan_en        (test_scan_en),
    .scan_in             (unfold_scan_in),
    .scan_out            (unfold_scan_out),
    .config_slice        (config_q),
    .enable              (result_clear_done),
    .read_valid          (read_valid_q),
    .read_op             (read_op_q),
    .read_set            (read_set_q),
    .read_credit         (read_credit_q),
    .halo_credit         (halo_credit_q),
    .slot_free           (unfold_slot_free),
    .result_data         (result_data),
    .unfold_read_valid   (unfold_read_valid),
    .unfold_read_set     (unfold_read_set),
    .unfold_read_address (unfold_read_address),
    .unfold_read_face    (unfold_read_face),
    .clear_valid         (unfold_clear_valid),
    .clear_set           (unfold_clear_set),
    .clear_address       (unfold_clear_address),
    .unfold_done         (result_unfold_done),
    .halo_valid          (halo_valid),
    .halo_face           (halo_face),
    .halo_index          (halo_index),
    .halo_data           (halo_data)
  );

  gre_slice_mbist u_mbist (
    .clock              (core_clk),
    .reset_n            (reset_n),
    .test_mbist_en      (mbist_enable_q),
    .bist_read_enable   (bist_read_enable),
    .bist_read_address  (bist_read_address),
    .bist_write_enable  (bist_write_enable),
    .bist_write_address (bist_write_address),
    .bist_write_data    (bist_write_data),
    .bist_read_data     (bank_read_data),
    .done               (bist_done),
    .fail               (bist_fail),
    .test_scan_en       (test_scan_en),
    .scan_in            (transpose_scan_out[7]),
    .scan_out           (mbist_scan_out)
  );

  // ------------------------------------------------------------------
  // BIST enable and result registers
  // ------------------------------------------------------------------

  // The enable is registered like every other slice input. It has no
  // reset, so that it follows the port during a core reset too.
  always_ff @(posedge core_clk) begin
    if (test_scan_en) begin
      mbist_enable_q <= test_mbist_fail[0];
    end else begin
      mbist_enable_q <= test_mbist_en;
    end
  end

  always_ff @(posedge core_clk) begin
    if (test_scan_en) begin
      {test_mbist_done, test_mbist_fail} <= {transpose_scan_out[6], test_mbist_done, test_mbist_fail[7:1]};
    end else if (!reset_n) begin
      test_mbist_done <= 1'b0;
      test_mbist_fail <= '0;
    end else begin
      test_mbist_done <= bist_done;
      test_mbist_fail <= bist_fail;
    end
  end

  // ------------------------------------------------------------------
  // Scan chains
  // ------------------------------------------------------------------

  // Chain c runs through slice c of the write data register and the
  // fold, transpose and unfold units in that order. The port control
  // registers sit on chains 4 and 5, the BIST result on chain 6 and the
  // BIST controller on chain 7. The beat format registers end chain 0.
  always_comb begin
    fold_scan_in      = data_scan_out;
    fold_scan_in[4]   = write_part_q[0];
    fold_scan_in[5]   = halo_credit_q;
    unfold_scan_in    = transpose_scan_out;
    unfold_scan_in[6] = mbist_enable_q;
    unfold_scan_in[7] = mbist_scan_out;
  end

  assign format_scan_in = unfold_scan_out[0];

  always_comb begin
    test_scan_out    = unfold_scan_out;
    test_scan_out[0] = write_spread_q[0];
  end

endmodule
