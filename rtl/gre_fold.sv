// ------------------------------------------------------------------
// gre_fold.sv  Fold read-modify-write with forwarding
// ------------------------------------------------------------------

module gre_fold (
  input  logic                  clock,
  input  logic                  reset_n,
  input  logic                  test_mode,
  input  logic                  test_scan_en,
  input  logic [7:0]            scan_in,
  output logic [7:0]            scan_out,
  input  logic                  config_upper_lanes,
  input  logic                  enable,
  input  logic                  write_valid,
  input  logic                  write_op,
  input  logic                  write_set,
  input  logic [1:0]            write_axis,
  input  logic [3:0][1:0]       write_rotation,
  input  logic [3:0]            write_pair,
  input  logic [3:0]            write_spread,
  input  logic [6:0]            write_index,
  input  logic [1:0]            write_part,
  input  logic [255:0]          write_data,
  input  logic [1:0][3:0][63:0] bank_read_data,
  input  logic [1:0]            clear_valid,
  input  logic [6:0]            clear_address,
  output logic [1:0][3:0]       bank_write_enable,
  output logic [1:0][3:0][6:0]  bank_write_address,
  output logic [1:0][3:0][63:0] bank_write_data,
  output logic [1:0][3:0][1:0]  bank_write_half
);

  // ------------------------------------------------------------------
  // Beat decode
  // ------------------------------------------------------------------

  logic write_beat;
  logic fold_beat;
  logic fill_x;
  logic fill_y_even;
  logic fill_y_odd;
  logic fill_z;

  assign write_beat  = enable && write_valid;
  assign fold_beat   = write_beat && !write_op;
  assign fill_x      = write_beat && write_op && write_axis == 2'd0;
  assign fill_y_even = write_beat && write_op && write_axis == 2'd1 && !write_part[0];
  assign fill_y_odd  = write_beat && write_op && write_axis == 2'd1 && write_part[0];
  assign fill_z      = write_beat && write_op && write_axis[1];

  // Words in beat order
  logic [3:0][63:0] word;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      if (write_pair[w]) begin
        word[w] = {write_data[32 * (w + 4) +: 32], write_data[32 * w +: 32]};
      end else if (write_spread[w]) begin
        word[w] = {2{write_data[128 * config_upper_lanes + 32 * w +: 32]}};
      end else begin
        word[w] = write_data[64 * w +: 64];
      end
    end
  end

  // Lane order and lane addresses
  logic [3:0][1:0]  lane_word;
  logic [3:0][63:0] lane_operand;
  logic [3:0][6:0]  lane_address;
  logic [3:0][6:0]  pair_low_address;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_word[lane]    = 2'(lane) - write_rotation[lane];
      lane_operand[lane] = word[lane_word[lane]];
      pair_low_address[lane] = {write_index[4:3], write_part[1], 1'b0, lane_word[lane], write_index[2]};
      if (!write_op) begin
        lane_address[lane] = write_index;
      end else if (write_axis == 2'd0) begin
        lane_address[lane] = {write_index[4:3], write_index[2:0], write_part[0], write_part[1]};
      end else if (write_axis == 2'd1) begin
        lane_address[lane] = {write_index[4:3], write_part[1], 1'b1, lane_word[lane], write_index[2]};
      end else begin
        lane_address[lane] = {lane_word[lane], write_index[6:3], write_index[2]};
      end
    end
  end

  // ------------------------------------------------------------------
  // Forwarding decode
  // ------------------------------------------------------------------

  logic       stage1_valid;
  logic       stage1_fold;
  logic       stage1_pair_high;
  logic       stage1_set;
  logic [6:0] stage1_index;
  logic [1:0] stage1_half;
  logic       stage2_fold;
  logic       stage2_set;
  logic [6:0] stage2_index;

  logic forward_sum;
  logic forward_previous;
  logic [1:0] select_sum;
  logic [1:0] select_read;
  logic [1:0] pair_low_write;

  assign forward_sum      = fold_beat && stage1_fold && stage1_set == write_set && stage1_index == write_index;
  assign forward_previous = fold_beat && !forward_sum && stage2_fold && stage2_set == write_set && stage2_index == write_index;

  always_comb begin
    for (int set = 0; set < 2; set++) begin
      select_sum[set]     = forward_sum && write_set == 1'(set);
      select_read[set]    = fold_beat && !forward_sum && !forward_previous && write_set == 1'(set);
      pair_low_write[set] = fill_y_odd && write_set == 1'(set);
    end
  end

  // ------------------------------------------------------------------
  // Pipeline control
  // ------------------------------------------------------------------

  logic [7:0] lane_scan_out;

  always_ff @(posedge clock) begin
    if (test_scan_en) begin
      {stage1_valid, stage1_fold, stage1_pair_high, stage1_set, stage1_index, stage1_half} <= {lane_scan_out[3], stage1_valid, stage1_fold, stage1_pair_high, stage1_set, stage1_index, stage1_half[1]};
      {stage2_fold, stage2_set, stage2_index} <= {lane_scan_out[5], stage2_fold, stage2_set, stage2_index[6:1]};
    end else if (!reset_n) begin
      stage1_valid     <= 1'b0;
      stage1_fold      <= 1'b0;
      stage1_pair_high <= 1'b0;
      stage2_fold      <= 1'b0;
    end else begin
      stage1_valid     <= fold_beat || fill_x || fill_z || fill_y_odd;
      stage1_fold      <= fold_beat;
      stage1_pair_high <= fill_y_odd;
      stage1_set       <= write_set;
      stage1_index     <= write_index;
      stage1_half      <= fill_z ? {write_part[0], !write_part[0]} : 2'b11;
      stage2_fold      <= stage1_fold;
      stage2_set       <= stage1_set;
      stage2_index     <= stage1_index;
    end
  end

  // ------------------------------------------------------------------
  // Lane datapath
  // ------------------------------------------------------------------

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane

    localparam int CHAIN_HIGH = 2 * lane;
    localparam int CHAIN_LOW  = 2 * lane + 1;

    logic [63:0] operand;
    logic [63:0] hold;
    logic [63:0] previous;
    logic [63:0] addend;
    logic [63:0] sum;
    logic [63:0] pair_low;
    logic [63:0] pair_high;
    logic [1:0]  lane_select_sum;
    logic [1:0]  lane_select_read;
    logic        lane_select_previous;
    logic [6:0]  lane_stage1_address;

    // Operand, pair hold and previous sum
    logic operand_clock;
    logic hold_clock;
    logic previous_clock;

    gre_clock_gate u_operand_gate (
      .clock       (clock),
      .enable      (write_beat || !reset_n),
      .test_enable (test_mode),
      .gated_clock (operand_clock)
    );

    gre_clock_gate u_hold_gate (
      .clock       (clock),
      .enable      (fill_y_even || !reset_n),
      .test_enable (test_mode),
      .gated_clock (hold_clock)
    );

    gre_clock_gate u_previous_gate (
      .clock       (clock),
      .enable      (stage2_fold || !reset_n),
      .test_enable (test_mode),
      .gated_clock (previous_clock)
    );

    always_ff @(posedge operand_clock) begin
      if (test_scan_en) begin
        operand[63:32] <= {scan_in[CHAIN_HIGH], operand[63:33]};
        operand[31:0]  <= {scan_in[CHAIN_LOW], operand[31:1]};
      end else begin
        operand <= lane_operand[lane];
      end
    end

    always_ff @(posedge hold_clock) begin
      if (test_scan_en) begin
        hold[63:32] <= {operand[32], hold[63:33]};
        hold[31:0]  <= {operand[0], hold[31:1]};
      end else begin
        hold <= lane_operand[lane];
      end
    end

    // The sum of the beat two ahead is written at this edge, so a read of
    // the same word now returns the old word and takes this copy instead.
    always_ff @(posedge previous_clock) begin
      if (test_scan_en) begin
        previous[63:32] <= {hold[32], previous[63:33]};
        previous[31:0]  <= {hold[0], previous[31:1]};
      end else begin
        previous <= stage2_set ? bank_write_data[1][lane] : bank_write_data[0][lane];
      end
    end

    // Addend and adders
    assign addend = ({64{lane_select_sum[0]}}  & bank_write_data[0][lane])
                  | ({64{lane_select_sum[1]}}  & bank_write_data[1][lane])
                  | ({64{lane_select_previous}} & previous)
                  | ({64{lane_select_read[0]}} & bank_read_data[0][lane])
                  | ({64{lane_select_read[1]}} & bank_read_data[1][lane]);

    assign sum[63:32] = operand[63:32] + addend[63:32];
    assign sum[31:0]  = operand[31:0] + addend[31:0];

    // Halves of a y pair word, odd member in the high half
    assign pair_low  = {lane_operand[lane][31:0], hold[31:0]};
    assign pair_high = {operand[63:32], hold[63:32]};

    // Selects, stage 1 address and write enables
    logic [1:0] bank_load;
    logic [1:0] bank_scan_out;

    always_ff @(posedge clock) begin
      if (test_scan_en) begin
        {lane_select_sum, lane_select_read, lane_select_previous, bank_write_enable[0][lane]} <= {bank_scan_out[0], lane_select_sum, lane_select_read, lane_select_previous};
        {lane_stage1_address, bank_write_enable[1][lane]} <= {bank_scan_out[1], lane_stage1_address};
      end else if (!reset_n) begin
        lane_select_sum            <= '0;
        lane_select_read           <= '0;
        lane_select_previous       <= 1'b0;
        bank_write_enable[0][lane] <= 1'b0;
        bank_write_enable[1][lane] <= 1'b0;
      end else begin
        lane_select_sum            <= select_sum;
        lane_select_read           <= select_read;
        lane_select_previous       <= forward_previous;
        lane_stage1_address        <= lane_address[lane];
        bank_write_enable[0][lane] <= bank_load[0];
        bank_write_enable[1][lane] <= bank_load[1];
      end
    end

    assign lane_scan_out[CHAIN_HIGH] = bank_write_enable[0][lane];
    assign lane_scan_out[CHAIN_LOW]  = bank_write_enable[1][lane];

    // Bank write registers, one group per set

    for (genvar set = 0; set < 2; set++) begin : g_set

      logic        bank_clock;
      logic        bank_scan_in;
      logic [63:0] data;
      logic [6:0]  address;
      logic [1:0]  half;

      assign bank_load[set]     = clear_valid[set] || pair_low_write[set] || (stage1_valid && stage1_set == 1'(set));
      assign bank_scan_in       = set == 0 ? previous[32] : previous[0];
      assign bank_scan_out[set] = half[0];

      gre_clock_gate u_bank_gate (
        .clock       (clock),
        .enable      (bank_load[set] || !reset_n),
        .test_enable (test_mode),
        .gated_clock (bank_clock)
      );

      always_ff @(posedge bank_clock) begin
        if (test_scan_en) begin
          {data, address, half} <= {bank_scan_in, data, address, half[1]};
        end else if (clear_valid[set]) begin
          data    <= '0;
          address <= clear_address;
          half    <= 2'b11;
        end else if (pair_low_write[set]) begin
          data    <= pair_low;
          address <= pair_low_address[lane];
          half    <= 2'b11;
        end else begin
          data    <= stage1_pair_high ? pair_high : sum;
          address <= lane_stage1_address;
          half    <= stage1_half;
        end
      end

      assign bank_write_data[set][lane]    = data;
      assign bank_write_address[set][lane] = address;
      assign bank_write_half[set][lane]    = half;

    end

  end

  // ------------------------------------------------------------------
  // Scan outputs
  // ------------------------------------------------------------------

  always_comb begin
    scan_out    = lane_scan_out;
    scan_out[3] = stage1_half[0];
    scan_out[5] = stage2_index[0];
  end

endmodule
