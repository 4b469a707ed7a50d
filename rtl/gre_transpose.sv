// ------------------------------------------------------------------
// gre_transpose.sv  Banks, pencil reads and the result register
// ------------------------------------------------------------------

module gre_transpose (
  input  logic                  clock,
  input  logic                  reset_n,
  input  logic                  test_mode,
  input  logic                  test_scan_en,
  input  logic [7:0]            scan_in,
  output logic [7:0]            scan_out,
  input  logic                  test_mbist_en,
  input  logic                  config_late_z,
  input  logic                  port_write_valid,
  input  logic                  port_write_op,
  input  logic                  port_write_set,
  input  logic [6:0]            port_write_index,
  input  logic                  port_read_valid,
  input  logic                  port_read_op,
  input  logic                  port_read_set,
  input  logic [1:0]            port_read_axis,
  input  logic [4:0]            port_read_index,
  input  logic                  read_valid,
  input  logic                  read_op,
  input  logic                  read_set,
  input  logic [1:0]            read_axis,
  input  logic [6:0]            read_index,
  input  logic                  unfold_read_valid,
  input  logic                  unfold_read_set,
  input  logic [6:0]            unfold_read_address,
  input  logic                  unfold_read_face,
  output logic                  unfold_slot_free,
  input  logic [1:0][3:0]       bank_write_enable,
  input  logic [1:0][3:0][6:0]  bank_write_address,
  input  logic [1:0][3:0][63:0] bank_write_data,
  input  logic [1:0][3:0][1:0]  bank_write_half,
  output logic [1:0][3:0][63:0] bank_read_data,
  input  logic                  bist_read_enable,
  input  logic [6:0]            bist_read_address,
  input  logic                  bist_write_enable,
  input  logic [6:0]            bist_write_address,
  input  logic [63:0]           bist_write_data,
  output logic                  clear_valid,
  output logic [6:0]            clear_address,
  output logic                  clear_done,
  output logic                  result_valid,
  output logic                  result_kind,
  output logic [255:0]          result_data
);

  localparam logic [1:0] SOURCE_READ = 2'd0;
  localparam logic [1:0] SOURCE_HOLD = 2'd1;
  localparam logic [1:0] SOURCE_PAIR = 2'd2;

  logic [1:0][3:0]      read_enable;
  logic [1:0][3:0][6:0] read_address;
  logic [3:0][63:0]     transpose;

  // ------------------------------------------------------------------
  // Clear after reset
  // ------------------------------------------------------------------

  logic       clear_flush;
  logic [6:0] clear_count;

  // The last zero word is written one edge after its request leaves the
  // fold unit's write register, so done waits for the flush cycle.
  always_ff @(posedge clock) begin
    if (test_scan_en) begin
      {clear_valid, clear_count, clear_flush, clear_done} <= {read_address[0][3][0], clear_valid, clear_count, clear_flush};
    end else if (!reset_n) begin
      clear_valid <= 1'b1;
      clear_count <= '0;
      clear_flush <= 1'b0;
      clear_done  <= 1'b0;
    end else if (clear_valid) begin
      clear_count <= clear_count + 7'd1;
      clear_valid <= clear_count != 7'd127;
      clear_flush <= clear_count == 7'd127;
    end else if (clear_flush) begin
      clear_flush <= 1'b0;
      clear_done  <= 1'b1;
    end
  end

  assign clear_address = clear_count;

  // ------------------------------------------------------------------
  // Pencil sequence
  // ------------------------------------------------------------------

  // A command sits in the input register at step 0 and its first word
  // group is read from the ports one cycle earlier, so the sequence
  // issues the remaining reads and the four result slots at steps 0 to 3.
  logic       pencil_start;
  logic [3:1] pencil_age;
  logic [1:0] pencil_axis_stored;
  logic [6:0] pencil_pair_stored;
  logic       pencil_set_stored;

  assign pencil_start = clear_done && read_valid && !read_op;

  always_ff @(posedge clock) begin
    if (test_scan_en) begin
      {pencil_age, pencil_axis_stored, pencil_pair_stored, pencil_set_stored} <= {read_address[0][0][0], pencil_age, pencil_axis_stored, pencil_pair_stored};
    end else if (!reset_n) begin
      pencil_age <= '0;
    end else begin
      pencil_age <= {pencil_age[2:1], pencil_start};
      if (pencil_start) begin
        pencil_axis_stored <= read_axis;
        pencil_pair_stored <= read_index;
        pencil_set_stored  <= read_set;
      end
    end
  end

  logic       pencil_active;
  logic [1:0] pencil_step;
  logic [1:0] pencil_axis;
  logic [6:0] pencil_pair;
  logic       pencil_set;
  logic       pencil_x;
  logic       pencil_y;
  logic       pencil_z;
  logic [1:0] pencil_z_step;
  logic [1:0] pencil_rotation;
  logic [1:0] pencil_x_rotation;
  logic [1:0] pencil_next;

  assign pencil_active     = pencil_start || pencil_age != '0;
  assign pencil_axis       = pencil_start ? read_axis  : pencil_axis_stored;
  assign pencil_pair       = pencil_start ? read_index : pencil_pair_stored;
  assign pencil_set        = pencil_start ? read_set   : pencil_set_stored;
  assign pencil_x          = pencil_axis == 2'd0;
  assign pencil_y          = pencil_axis == 2'd1;
  assign pencil_z          = pencil_axis[1];
  assign pencil_z_step     = config_late_z ? 2'd2 : 2'd0;
  assign pencil_rotation   = pencil_pair[1:0] + pencil_pair[4:3];
  assign pencil_x_rotation = {pencil_pair[0], pencil_step[0]} + pencil_pair[4:3];
  assign pencil_next       = pencil_step + 2'd1;

  always_comb begin
    if (pencil_start) begin
      pencil_step = 2'd0;
    end else if (pencil_age[1]) begin
      pencil_step = 2'd1;
    end else if (pencil_age[2]) begin
      pencil_step = 2'd2;
    end else begin
      pencil_step = 2'd3;
    end
  end

  // Reads of the sequence, x beat or y group pencil_next, and the z group
  logic            sequence_read;
  logic [3:0][6:0] sequence_address;

  assign sequence_read = pencil_active && ((!pencil_z && pencil_step != 2'd3) || (pencil_z && pencil_step == pencil_z_step));

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [1:0] lane_word;
      lane_word = 2'(lane) - pencil_rotation;
      if (pencil_x) begin
        sequence_address[lane] = {pencil_pair[4:3], pencil_pair[2:0], pencil_next[0], pencil_next[1]};
      end else if (pencil_y) begin
        sequence_address[lane] = {pencil_pair[4:3], pencil_next, lane_word, pencil_pair[2]};
      end else begin
        sequence_address[lane] = {lane_word, pencil_pair[6:3], pencil_pair[2]};
      end
    end
  end

  // First x beat or y group, decoded from the ports one cycle ahead
  logic            port_start;
  logic [1:0]      port_rotation;
  logic [3:0][6:0] port_address;

  assign port_start    = clear_done && port_read_valid && !port_read_op && !port_read_axis[1];
  assign port_rotation = port_read_index[1:0] + port_read_index[4:3];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [1:0] lane_word;
      lane_word = 2'(lane) - port_rotation;
      if (port_read_axis == 2'd0) begin
        port_address[lane] = {port_read_index[4:3], port_read_index[2:0], 2'b00};
      end else begin
        port_address[lane] = {port_read_index[4:3], 2'b00, lane_word, port_read_index[2]};
      end
    end
  end

  // ------------------------------------------------------------------
  // Transpose and result tags
  // ------------------------------------------------------------------

  logic       hold_raw_issue;
  logic       hold_high_issue;
  logic       hold_set_issue;
  logic       slot_issue;
  logic       slot_valid_issue;
  logic       slot_kind_issue;
  logic [1:0] slot_source_issue;
  logic       slot_permute_issue;
  logic [1:0] slot_rotation_issue;
  logic       slot_set_issue;
  logic       pencil_slot;

  assign pencil_slot      = pencil_active && (!pencil_z || pencil_step == pencil_z_step);
  assign unfold_slot_free = !pencil_slot;

  always_comb begin
    hold_raw_issue  = port_start || (pencil_active && !pencil_z && pencil_step != 2'd3 && (pencil_x || pencil_step == 2'd1));
    hold_high_issue = pencil_active && pencil_y && !pencil_step[0] && pencil_step != 2'd3;
    hold_set_issue  = port_start ? port_read_set : pencil_set;

    slot_issue          = pencil_slot || unfold_read_valid;
    slot_valid_issue    = pencil_slot || !unfold_read_face;
    slot_kind_issue     = !pencil_slot;
    slot_source_issue   = SOURCE_READ;
    slot_permute_issue  = 1'b0;
    slot_rotation_issue = unfold_read_address[2:1] + unfold_read_address[6:5];
    slot_set_issue      = unfold_read_set;
    if (pencil_slot) begin
      slot_set_issue = pencil_set;
      if (pencil_x) begin
        slot_source_issue   = SOURCE_HOLD;
        slot_rotation_issue = pencil_x_rotation;
      end else if (pencil_y) begin
        slot_source_issue   = pencil_step[0] ? SOURCE_HOLD : SOURCE_PAIR;
        slot_permute_issue  = 1'b1;
        slot_rotation_issue = pencil_rotation;
      end else begin
        slot_permute_issue  = 1'b1;
        slot_rotation_issue = pencil_rotation;
      end
    end
  end

  // Stage 1 at the bank read address, stage 2 while the read data arrives
  logic       hold_raw_stage1;
  logic       hold_high_stage1;
  logic       hold_set_stage1;
  logic       slot_stage1;
  logic       slot_valid_stage1;
  logic       slot_kind_stage1;
  logic [1:0] slot_source_stage1;
  logic       slot_permute_stage1;
  logic [1:0] slot_rotation_stage1;
  logic       slot_set_stage1;
  logic       hold_raw_stage2;
  logic       hold_high_stage2;
  logic       hold_set_stage2;
  logic       slot_stage2;
  logic       slot_valid_stage2;
  logic       slot_kind_stage2;
  logic [1:0] slot_source_stage2;
  logic       slot_permute_stage2;
  logic [1:0] slot_rotation_stage2;
  logic       slot_set_stage2;

  always_ff @(posedge clock) begin
    if (test_scan_en) begin
      {hold_raw_stage1, hold_high_stage1, hold_set_stage1, slot_stage1, slot_valid_stage1, slot_kind_stage1, slot_source_stage1, slot_permute_stage1, slot_rotation_stage1, slot_set_stage1} <= {read_address[0][1][0], hold_raw_stage1, hold_high_stage1, hold_set_stage1, slot_stage1, slot_valid_stage1, slot_kind_stage1, slot_source_stage1, slot_permute_stage1, slot_rotation_stage1};
      {hold_raw_stage2, hold_high_stage2, hold_set_stage2, slot_stage2, slot_valid_stage2, slot_kind_stage2, slot_source_stage2, slot_permute_stage2, slot_rotation_stage2, slot_set_stage2} <= {read_address[0][2][0], hold_raw_stage2, hold_high_stage2, hold_set_stage2, slot_stage2, slot_valid_stage2, slot_kind_stage2, slot_source_stage2, slot_permute_stage2, slot_rotation_stage2};
    end else if (!reset_n) begin
      hold_raw_stage1  <= 1'b0;
      hold_high_stage1 <= 1'b0;
      slot_stage1      <= 1'b0;
      hold_raw_stage2  <= 1'b0;
      hold_high_stage2 <= 1'b0;
      slot_stage2      <= 1'b0;
    end else begin
      hold_raw_stage1      <= hold_raw_issue;
      hold_high_stage1     <= hold_high_issue;
      hold_set_stage1      <= hold_set_issue;
      slot_stage1          <= slot_issue;
      slot_valid_stage1    <= slot_valid_issue;
      slot_kind_stage1     <= slot_kind_issue;
      slot_source_stage1   <= slot_source_issue;
      slot_permute_stage1  <= slot_permute_issue;
      slot_rotation_stage1 <= slot_rotation_issue;
      slot_set_stage1      <= slot_set_issue;
      hold_raw_stage2      <= hold_raw_stage1;
      hold_high_stage2     <= hold_high_stage1;
      hold_set_stage2      <= hold_set_stage1;
      slot_stage2          <= slot_stage1;
      slot_valid_stage2    <= slot_valid_stage1;
      slot_kind_stage2     <= slot_kind_stage1;
      slot_source_stage2   <= slot_source_stage1;
      slot_permute_stage2  <= slot_permute_stage1;
      slot_rotation_stage2 <= slot_rotation_stage1;
      slot_set_stage2      <= slot_set_stage1;
    end
  end

  // ------------------------------------------------------------------
  // Banks
  // ------------------------------------------------------------------

  logic [1:0][3:0]      read_enable_next;
  logic [1:0][3:0][6:0] read_address_next;
  logic [1:0][3:0]      read_scan_in;

  // The fold read and the first pencil group are taken from the ports, so
  // the macro samples them one edge after the input register.
  always_comb begin
    for (int set = 0; set < 2; set++) begin
      for (int lane = 0; lane < 4; lane++) begin
        logic fold_hit;
        logic port_hit;
        logic sequence_hit;
        logic unfold_hit;
        fold_hit     = clear_done && port_write_valid && !port_write_op && port_write_set == 1'(set);
        port_hit     = port_start && port_read_set == 1'(set);
        sequence_hit = sequence_read && pencil_set == 1'(set);
        unfold_hit   = unfold_read_valid && unfold_read_set == 1'(set);
        read_enable_next[set][lane] = fold_hit || port_hit || sequence_hit || unfold_hit;
        if (fold_hit) begin
          read_address_next[set][lane] = port_write_index;
        end else if (port_hit) begin
          read_address_next[set][lane] = port_address[lane];
        end else if (sequence_hit) begin
          read_address_next[set][lane] = sequence_address[lane];
        end else if (unfold_hit) begin
          read_address_next[set][lane] = unfold_read_address;
        end else begin
          read_address_next[set][lane] = read_address[set][lane];
        end
      end
    end
  end

  for (genvar set = 0; set < 2; set++) begin : g_read_set
    for (genvar lane = 0; lane < 4; lane++) begin : g_read_lane
      always_ff @(posedge clock) begin
        if (test_scan_en) begin
          {read_enable[set][lane], read_address[set][lane]} <= {read_scan_in[set][lane], read_enable[set][lane], read_address[set][lane][6:1]};
        end else if (!reset_n) begin
          read_enable[set][lane] <= 1'b0;
        end else begin
          read_enable[set][lane]  <= read_enable_next[set][lane];
          read_address[set][lane] <= read_address_next[set][lane];
        end
      end
    end
  end

  logic [1:0][3:0][63:0] bank_write_mask;

  always_comb begin
    for (int set = 0; set < 2; set++) begin
      for (int lane = 0; lane < 4; lane++) begin
        bank_write_mask[set][lane] = {{32{bank_write_half[set][lane][1]}}, {32{bank_write_half[set][lane][0]}}};
      end
    end
  end

  gre_bank_ram u_bank_s0_l0 (
    .clock              (clock),
    .test_mbist_en      (test_mbist_en),
    .read_enable        (read_enable[0][0]),
    .read_address       (read_address[0][0]),
    .read_data          (bank_read_data[0][0]),
    .write_enable       (bank_write_enable[0][0]),
    .write_address      (bank_write_address[0][0]),
    .write_data         (bank_write_data[0][0]),
    .write_mask         (bank_write_mask[0][0]),
    .bist_read_enable   (bist_read_enable),
    .bist_read_address  (bist_read_address),
    .bist_write_enable  (bist_write_enable),
    .bist_write_address (bist_write_address),
    .bist_write_data    (bist_write_data)
  );

  gre_bank_ram u_bank_s0_l1 (
    .clock              (clock),
    .test_mbist_en      (test_mbist_en),
    .read_enable        (read_enable[0][1]),
    .read_address       (read_address[0][1]),
    .read_data          (bank_read_data[0][1]),
    .write_enable       (bank_write_enable[0][1]),
    .write_address      (bank_write_address[0][1]),
    .write_data         (bank_write_data[0][1]),
    .write_mask         (bank_write_mask[0][1]),
    .bist_read_enable   (bist_read_enable),
    .bist_read_address  (bist_read_address),
    .bist_write_enable  (bist_write_enable),
    .bist_write_address (bist_write_address),
    .bist_write_data    (bist_write_data)
  );

  gre_bank_ram u_bank_s0_l2 (
    .clock              (clock),
    .test_mbist_en      (test_mbist_en),
    .read_enable        (read_enable[0][2]),
    .read_address       (read_address[0][2]),
    .read_data          (bank_read_data[0][2]),
    .write_enable       (bank_write_enable[0][2]),
    .write_address      (bank_write_address[0][2]),
    .write_data         (bank_write_data[0][2]),
    .write_mask         (bank_write_mask[0][2]),
    .bist_read_enable   (bist_read_enable),
    .bist_read_address  (bist_read_address),
    .bist_write_enable  (bist_write_enable),
    .bist_write_address (bist_write_address),
    .bist_write_data    (bist_write_data)
  );

  gre_bank_ram u_bank_s0_l3 (
    .clock              (clock),
    .test_mbist_en      (test_mbist_en),
    .read_enable        (read_enable[0][3]),
    .read_address       (read_address[0][3]),
    .read_data          (bank_read_data[0][3]),
    .write_enable       (bank_write_enable[0][3]),
    .write_address      (bank_write_address[0][3]),
    .write_data         (bank_write_data[0][3]),
    .write_mask         (bank_write_mask[0][3]),
    .bist_read_enable   (bist_read_enable),
    .bist_read_address  (bist_read_address),
    .bist_write_enable  (bist_write_enable),
    .bist_write_address (bist_write_address),
    .bist_write_data    (bist_write_data)
  );

  gre_bank_ram u_bank_s1_l0 (
    .clock              (clock),
    .test_mbist_en      (test_mbist_en),
    .read_enable        (read_enable[1][0]),
    .read_address       (read_address[1][0]),
    .read_data          (bank_read_data[1][0]),
    .write_enable       (bank_write_enable[1][0]),
    .write_address      (bank_write_address[1][0]),
    .write_data         (bank_write_data[1][0]),
    .write_mask         (bank_write_mask[1][0]),
    .bist_read_enable   (bist_read_enable),
    .bist_read_address  (bist_read_address),
    .bist_write_enable  (bist_write_enable),
    .bist_write_address (bist_write_address),
    .bist_write_data    (bist_write_data)
  );

  gre_bank_ram u_bank_s1_l1 (
    .clock              (clock),
    .test_mbist_en      (test_mbist_en),
    .read_enable        (read_enable[1][1]),
    .read_address       (read_address[1][1]),
    .read_data          (bank_read_data[1][1]),
    .write_enable       (bank_write_enable[1][1]),
    .write_address      (bank_write_address[1][1]),
    .write_data         (bank_write_data[1][1]),
    .write_mask         (bank_write_mask[1][1]),
    .bist_read_enable   (bist_read_enable),
    .bist_read_address  (bist_read_address),
    .bist_write_enable  (bist_write_enable),
    .bist_write_address (bist_write_address),
    .bist_write_data    (bist_write_data)
  );

  gre_bank_ram u_bank_s1_l2 (
    .clock              (clock),
    .test_mbist_en      (test_mbist_en),
    .read_enable        (read_enable[1][2]),
    .read_address       (read_address[1][2]),
    .read_data          (bank_read_data[1][2]),
    .write_enable       (bank_write_enable[1][2]),
    .write_address      (bank_write_address[1][2]),
    .write_data         (bank_write_data[1][2]),
    .write_mask         (bank_write_mask[1][2]),
    .bist_read_enable   (bist_read_enable),
    .bist_read_address  (bist_read_address),
    .bist_write_enable  (bist_write_enable),
    .bist_write_address (bist_write_address),
    .bist_write_data    (bist_write_data)
  );

  gre_bank_ram u_bank_s1_l3 (
    .clock              (clock),
    .test_mbist_en      (test_mbist_en),
    .read_enable        (read_enable[1][3]),
    .read_address       (read_address[1][3]),
    .read_data          (bank_read_data[1][3]),
    .write_enable       (bank_write_enable[1][3]),
    .write_address      (bank_write_address[1][3]),
    .write_data         (bank_write_data[1][3]),
    .write_mask         (bank_write_mask[1][3]),
    .bist_read_enable   (bist_read_enable),
    .bist_read_address  (bist_read_address),
    .bist_write_enable  (bist_write_enable),
    .bist_write_address (bist_write_address),
    .bist_write_data    (bist_write_data)
  );

  // Bank pins hold while deselected, in operation

  // The check starts two cycles into operation after a reset of at
  // least four cycles, so that a reset, a scan shift or a BIST run in the
  // previous cycle does not count as a change. A gate-level run with
  // random initial state sees the slice's reset toggle for its first
  // cycles, before the top's reset has passed its registers. The
  // registers start cleared in simulation and have no load in the netlist.
  logic [2:0] hold_check_reset_cycles;
  logic [1:0] hold_check_armed;

  initial begin
    hold_check_reset_cycles = 3'd0;
    hold_check_armed        = 2'b00;
  end

  always @(posedge clock) begin
    if (!reset_n && hold_check_reset_cycles != 3'd4) begin
      hold_check_reset_cycles <= hold_check_reset_cycles + 3'd1;
    end
    hold_check_armed <= {hold_check_armed[0],
                         (hold_check_reset_cycles == 3'd4) & reset_n & ~test_mode & ~test_scan_en & ~test_mbist_en};
  end

  for (genvar set = 0; set < 2; set++) begin : g_hold_check
    for (genvar lane = 0; lane < 4; lane++) begin : g_hold_check_lane

      assert property (@(posedge clock) disable iff (!hold_check_armed[1] || !reset_n || test_mode || test_scan_en || test_mbist_en)
        read_enable[set][lane] || read_address[set][lane] == $past(read_address[set][lane]));

      assert property (@(posedge clock) disable iff (!hold_check_armed[1] || !reset_n || test_mode || test_scan_en || test_mbist_en)
        bank_write_enable[set][lane] || (bank_write_address[set][lane] == $past(bank_write_address[set][lane])
          && bank_write_data[set][lane] == $past(bank_write_data[set][lane])
          && bank_write_half[set][lane] == $past(bank_write_half[set][lane])));

    end
  end

  // ------------------------------------------------------------------
  // Transpose register
  // ------------------------------------------------------------------

  // Holds raw lanes of one word group. A y pencil keeps the odd halves of
  // both groups of a beat pair here for the second beat.
  logic [3:0][63:0] hold_read;
  logic [3:0][63:0] slot_read;
  logic [7:0]       transpose_scan_out;

  assign hold_read = hold_set_stage2 ? bank_read_data[1] : bank_read_data[0];
  assign slot_read = slot_set_stage2 ? bank_read_data[1] : bank_read_data[0];

  for (genvar lane = 0; lane < 4; lane++) begin : g_transpose

    logic        transpose_clock;
    logic [63:0] lanes;

    gre_clock_gate u_transpose_gate (
      .clock       (clock),
      .enable      (hold_raw_stage2 || hold_high_stage2 || !reset_n),
      .test_enable (test_mode),
      .gated_clock (transpose_clock)
    );

    always_ff @(posedge transpose_clock) begin
      if (test_scan_en) begin
        lanes[63:32] <= {scan_in[2 * lane], lanes[63:33]};
        lanes[31:0]  <= {scan_in[2 * lane + 1], lanes[31:1]};
      end else if (hold_high_stage2) begin
        lanes <= {hold_read[lane][63:32], lanes[63:32]};
      end else begin
        lanes <= hold_read[lane];
      end
    end

    assign transpose[lane]                  = lanes;
    assign transpose_scan_out[2 * lane]     = lanes[32];
    assign transpose_scan_out[2 * lane + 1] = lanes[0];

  end

  // ------------------------------------------------------------------
  // Result register
  // ------------------------------------------------------------------

  logic [3:0][63:0] slot_lanes;
  logic [3:0][63:0] slot_words;
  logic [255:0]     slot_halves;
  logic [255:0]     slot_beat;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      case (slot_source_stage2)
        SOURCE_HOLD: slot_lanes[lane] = transpose[lane];
        SOURCE_PAIR: slot_lanes[lane] = {slot_read[lane][31:0], transpose[lane][31:0]};
        default:     slot_lanes[lane] = slot_read[lane];
      endcase
    end
    for (int w = 0; w < 4; w++) begin
      slot_words[w] = slot_lanes[2'(w) + slot_rotation_stage2];
    end
    for (int w = 0; w < 4; w++) begin
      slot_halves[32 * w +: 32]       = slot_words[w][31:0];
      slot_halves[32 * (w + 4) +: 32] = slot_words[w][63:32];
    end
  end

  // Pencil z beats and y beats take the even halves first
  assign slot_beat = slot_permute_stage2 ? slot_halves : slot_words;

  logic result_clock;

  gre_clock_gate u_result_gate (
    .clock       (clock),
    .enable      (slot_stage2 || !reset_n),
    .test_enable (test_mode),
    .gated_clock (result_clock)
  );

  always_ff @(posedge result_clock) begin
    if (test_scan_en) begin
      for (int chain = 0; chain < 8; chain++) begin
        result_data[32 * chain +: 32] <= {transpose_scan_out[chain], result_data[32 * chain + 1 +: 31]};
      end
    end else begin
      result_data <= slot_beat;
    end
  end

  always_ff @(posedge clock) begin
    if (test_scan_en) begin
      {result_valid, result_kind} <= {read_address[1][3][0], result_valid};
    end else if (!reset_n) begin
      result_valid <= 1'b0;
      result_kind  <= 1'b0;
    end else begin
      result_valid <= slot_stage2 && slot_valid_stage2;
      result_kind  <= slot_kind_stage2;
    end
  end

  // ------------------------------------------------------------------
  // Scan order
  // ------------------------------------------------------------------

  // Chain c runs through a slice of the transpose and result registers,
  // then through bank c's read register and a few control registers.
  always_comb begin
    for (int chain = 0; chain < 8; chain++) begin
      read_scan_in[chain / 4][chain % 4] = result_data[32 * chain];
    end
  end

  always_comb begin
    for (int chain = 0; chain < 8; chain++) begin
      scan_out[chain] = read_address[chain / 4][chain % 4][0];
    end
    scan_out[0] = pencil_set_stored;
    scan_out[1] = slot_set_stage1;
    scan_out[2] = slot_set_stage2;
    scan_out[3] = clear_done;
    scan_out[7] = result_kind;
  end

endmodule
