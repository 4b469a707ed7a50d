// ------------------------------------------------------------------
// gre_gather.sv  Set phases, read commands and output buffers
// ------------------------------------------------------------------

module gre_gather (
  input  logic              clock,
  input  logic              reset_n,
  input  logic              test_mode,
  input  logic              test_scan_en,
  input  logic [7:0]        scan_in,
  output logic [7:0]        scan_out,
  input  logic              tail_scan_in,
  output logic              tail_scan_out,
  input  logic [7:0]        end_scan_in,
  output logic [7:0]        end_scan_out,
  input  logic              port_enable,

  input  logic              fft_req_valid,
  output logic              fft_req_ready,
  input  logic [1:0]        fft_req_axis,
  input  logic [6:0]        fft_req_pair,
  output logic              fft_pencil_valid,
  input  logic              fft_pencil_ready,
  output logic [255:0]      fft_pencil_data,
  output logic              fft_pencil_last,

  output logic              itp_brick_valid,
  input  logic              itp_brick_ready,
  output logic [255:0]      itp_brick_data,
  output logic              itp_brick_last,

  output logic              net_halo_valid,
  input  logic              net_halo_ready,
  output logic [255:0]      net_halo_data,
  output logic              net_halo_last,
  output logic [2:0]        net_halo_dest,
  output logic [5:0]        net_halo_index,

  input  logic              config_valid,
  output logic              engine_running,
  output logic              classify_enable,
  output logic              fold_start,
  output logic              fold_active,
  output logic [1:0]        fold_step,
  output logic              fill_start,
  output logic              fill_active,
  output logic              fill_set,
  input  logic              fold_complete,
  input  logic              fill_complete,
  output logic [2:0]        status_set0_phase,
  output logic [2:0]        status_set1_phase,
  output logic              status_clearing,

  output logic [3:0]        read_valid,
  output logic [3:0]        read_op,
  output logic [3:0]        read_set,
  output logic [3:0][1:0]   read_axis,
  output logic [3:0][6:0]   read_index,
  output logic [3:0]        read_credit,
  input  logic [3:0]        result_valid,
  input  logic [3:0]        result_kind,
  input  logic [3:0][255:0] result_data,
  input  logic [3:0]        result_clear_done,
  input  logic [3:0]        result_unfold_done,
  input  logic [3:0]        halo_valid,
  input  logic [3:0][2:0]   halo_face,
  input  logic [3:0][5:0]   halo_index,
  input  logic [3:0][255:0] halo_data,
  output logic [3:0]        halo_credit
);

  localparam logic [2:0] PHASE_FREE   = 3'd0;
  localparam logic [2:0] PHASE_FOLD   = 3'd1;
  localparam logic [2:0] PHASE_DRAIN  = 3'd2;
  localparam logic [2:0] PHASE_FILL   = 3'd3;
  localparam logic [2:0] PHASE_UNFOLD = 3'd4;

  localparam int PENCIL_DEPTH = 10;
  localparam int BRICK_SLOTS  = 8;
  localparam int HALO_WIDTH   = 265;

  // ------------------------------------------------------------------
  // Slice result and halo capture
  // ------------------------------------------------------------------

  logic [3:0]        result_valid_q;
  logic [3:0]        result_kind_q;
  logic [3:0][255:0] result_data_q;
  logic [3:0]        clear_done_q;
  logic [3:0]        unfold_done_q;
  logic [3:0]        halo_valid_q;
  logic [3:0][2:0]   halo_face_q;
  logic [3:0][5:0]   halo_index_q;
  logic [3:0][255:0] halo_data_q;
  logic [7:0]        capture_scan_out;
  logic [7:0]        control_scan_out;

  always_ff @(posedge clock) begin
    if (test_scan_en) begin
      for (int c = 0; c < 8; c++) begin
        {result_data_q[0][32*c +: 32], result_data_q[1][32*c +: 32], result_data_q[2][32*c +: 32], result_data_q[3][32*c +: 32],
         halo_data_q[0][32*c +: 32], halo_data_q[1][32*c +: 32], halo_data_q[2][32*c +: 32], halo_data_q[3][32*c +: 32]}
          <= {scan_in[c], result_data_q[0][32*c +: 32], result_data_q[1][32*c +: 32], result_data_q[2][32*c +: 32], result_data_q[3][32*c +: 32],
              halo_data_q[0][32*c +: 32], halo_data_q[1][32*c +: 32], halo_data_q[2][32*c +: 32], halo_data_q[3][32*c+1 +: 31]};
      end
    end else begin
      result_data_q <= result_data;
      halo_data_q   <= halo_data;
    end
  end

  always_ff @(posedge clock) begin
    if (test_scan_en) begin
      {result_valid_q, result_kind_q, clear_done_q, unfold_done_q, halo_face_q, halo_index_q, halo_valid_q}
        <= {halo_data_q[3][224], result_valid_q, result_kind_q, clear_done_q, unfold_done_q, halo_face_q, halo_index_q, halo_valid_q[3:1]};
    end else if (!reset_n) begin
      result_valid_q <= 4'd0;
      result_kind_q  <= 4'd0;
      clear_done_q   <= 4'd0;
      unfold_done_q  <= 4'd0;
      halo_valid_q   <= 4'd0;
      halo_face_q    <= '0;
      halo_index_q   <= '0;
    end else begin
      result_valid_q <= result_valid;
      result_kind_q  <= result_kind;
      clear_done_q   <= result_clear_done;
      unfold_done_q  <= result_unfold_done;
      halo_valid_q   <= halo_valid;
      halo_face_q    <= halo_face;
      halo_index_q   <= halo_index;
    end
  end

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      capture_scan_out[c] = halo_data_q[3][32*c];
    end
    capture_scan_out[7] = halo_valid_q[0];
  end

  // ------------------------------------------------------------------
  // Clear after reset
  // ------------------------------------------------------------------

  logic [2:0] settle_count;
  logic       settled;

  // The slices see the reset through two registers, so their clear-done
  // flags are ignored for a few cycles after the reset ends.
  assign settled         = settle_count == 3'd7;

  // ------------------------------------------------------------------
  // Set phases and step
  // ------------------------------------------------------------------

  logic [1:0][2:0] phase;
  logic [1:0][2:0] phase_next;
  logic [1:0]      step;
  logic            running;
  logic            next_set;
  logic            fold_ready_q;
  logic            fold_active_q;
  logic            fill_active_q;
  logic            classify_enable_q;
  logic            drain_done;
  logic            unfold_all_done;
  logic            drain_enter;
  logic            unfold_enter;
  logic            drain_set;
  logic            unfold_set;
  logic [7:0]      request_count;
  logic [3:0]      drain_wait;
  logic [3:0]      unfold_done_seen;

  assign next_set        = running ? ~step[0] : 1'b0;
  assign fold_start      = config_valid & fold_ready_q;
  assign drain_done      = request_count[7] & drain_wait[3];
  assign unfold_all_done = &unfold_done_seen;

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      phase_next[x] = phase[x];
      case (phase[x])
        PHASE_FREE: begin
          if (fold_start & (next_set == x[0])) begin
            phase_next[x] = PHASE_FOLD;
          end
        end
        PHASE_FOLD: begin
          if (fold_complete & (phase[1-x] != PHASE_DRAIN)) begin
            phase_next[x] = PHASE_DRAIN;
          end
        end
        PHASE_DRAIN: begin
          if (drain_done & (phase[1-x] != PHASE_FILL)) begin
            phase_next[x] = PHASE_FILL;
          end
        end
        PHASE_FILL: begin
          if (fill_complete & (phase[1-x] != PHASE_UNFOLD)) begin
            phase_next[x] = PHASE_UNFOLD;
          end
        end
        PHASE_UNFOLD: begin
          if (unfold_all_done) begin
            phase_next[x] = PHASE_FREE;
          end
        end
        default: begin
          phase_next[x] = PHASE_FREE;
        end
      endcase
    end
  end

  assign drain_enter  = ((phase[0] != PHASE_DRAIN) & (phase_next[0] == PHASE_DRAIN))
                      | ((phase[1] != PHASE_DRAIN) & (phase_next[1] == PHASE_DRAIN));
  assign fill_start   = ((phase[0] != PHASE_FILL) & (phase_next[0] == PHASE_FILL))
                      | ((phase[1] != PHASE_FILL) & (phase_next[1] == PHASE_FILL));
  assign unfold_enter = ((phase[0] != PHASE_UNFOLD) & (phase_next[0] == PHASE_UNFOLD))
                      | ((phase[1] != PHASE_UNFOLD) & (phase_next[1] == PHASE_UNFOLD));

  assign drain_set    = phase[1] == PHASE_DRAIN;
  assign fill_set     = phase[1] == PHASE_FILL;
  assign unfold_set   = phase[1] == PHASE_UNFOLD;

  assign engine_running    = running;
  assign classify_enable   = classify_enable_q;
  assign fold_active       = fold_active_q;
  assign fill_active       = fill_active_q;
  assign fold_step         = step;
  assign status_set0_phase = phase[0];
  assign status_set1_phase = phase[1];

  // ------------------------------------------------------------------
  // Registered engine qualifiers
  // ------------------------------------------------------------------

  // The fold start readiness, the fold and fill flags and the classify
  // enable are decoded from the next state, so that the ingress arbiters
  // start from registers, and each equals its decode in every cycle. The
  // classify enable, running without a fold start, takes fold_ready_q for
  // fold_start: the engine runs only after CONFIG was taken, and
  // config_valid falls only at a core reset, which stops the engine too.
  logic            fold_ready_next;
  logic            settled_next;
  logic            running_next;
  logic            step_low_next;
  logic            next_set_next;

  assign settled_next    = settled | (settle_count == 3'd6);
  assign running_next    = running | fold_start;
  assign step_low_next   = fold_start ? (running & ~step[0]) : step[0];
  assign next_set_next   = running_next ? ~step_low_next : 1'b0;
  assign fold_ready_next = settled_next & (&result_clear_done)
                         & (phase_next[0] != PHASE_FOLD) & (phase_next[1] != PHASE_FOLD)
                         & (phase_next[next_set_next] == PHASE_FREE);

  // ------------------------------------------------------------------
  // Pencil request acceptance
  // ------------------------------------------------------------------

  logic       request_ready_q;
  logic       request_transfer;
  logic [1:0] request_axis;
  logic [3:0] pending_beats;
  logic [3:0] pending_next;
  logic [1:0] hold;
  logic [1:0] hold_next;
  logic [7:0] request_count_next;
  logic       drain_open_next;
  logic       pencil_transfer;
  logic       unfold_command_pending;
  logic       unfold_issue;

  assign request_transfer = fft_req_valid & request_ready_q & port_enable;
  assign request_axis     = {fft_req_axis[1], fft_req_axis[0] & ~fft_req_axis[1]};
  assign fft_req_ready    = request_ready_q;

  assign pending_next       = pending_beats + (request_transfer ? 4'd4 : 4'd0) - {3'd0, pencil_transfer};
  assign hold_next          = (request_transfer | unfold_issue) ? 2'd3 : ((hold != 2'd0) ? hold - 2'd1 : 2'd0);
  assign request_count_next = drain_enter ? 8'd0 : request_count + {7'd0, request_transfer};
  assign drain_open_next    = ((phase_next[0] == PHASE_DRAIN) | (phase_next[1] == PHASE_DRAIN)) & ~request_count_next[7];

  // ------------------------------------------------------------------
  // Unfold commands and brick credits
  // ------------------------------------------------------------------

  logic       unfold_active;
  logic [1:0] unfold_slice;
  logic [1:0] command_slice;
  logic       commands_done;
  logic [7:0] credits_left;
  logic [3:0] unfold_command_sent;
  logic       credits_done;
  logic       brick_credit;
  logic [3:0] brick_allocate;
  logic [3:0] brick_read;
  logic [2:0][2:0] brick_read_copy;
  logic [3:0][2:0] brick_read_slot;
  logic [255:0]    brick_slot_word;
  logic [3:0] brick_reserved;
  logic       brick_move;
  logic [3:0][2:0] fill_pointer;

  // Unfold commands run ahead of the credits so that a slice change
  // leaves no gap in the brick stream
  assign unfold_command_pending = unfold_active & ~commands_done;
  assign unfold_issue           = unfold_command_pending & ~request_ready_q & (hold == 2'd0);

  assign brick_reserved = brick_allocate - brick_read;
  assign brick_credit   = unfold_active & ~credits_done & unfold_command_sent[unfold_slice]
                        & ((brick_reserved < 4'(BRICK_SLOTS)) | brick_move);

  // ------------------------------------------------------------------
  // Read command registers
  // ------------------------------------------------------------------

  logic [3:0]      read_valid_q;
  logic [3:0]      read_op_q;
  logic [3:0]      read_set_q;
  logic [3:0][1:0] read_axis_q;
  logic [3:0][6:0] read_index_q;
  logic [3:0]      read_credit_q;
  logic [3:0]      pencil_hit;
  logic [3:0]      unfold_hit;

  // Decoded straight from the request port into the command registers
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      pencil_hit[s] = request_transfer & (fft_req_axis[1] | (fft_req_pair[6:5] == s[1:0]));
      unfold_hit[s] = unfold_issue & (command_slice == s[1:0]);
    end
  end

  assign read_valid  = read_valid_q;
  assign read_op     = read_op_q;
  assign read_set    = read_set_q;
  assign read_axis   = read_axis_q;
  assign read_index  = read_index_q;
  assign read_credit = read_credit_q;

  // ------------------------------------------------------------------
  // Pencil gather
  // ------------------------------------------------------------------

  logic [3:0]   pencil_slice;
  logic         z_low;
  logic         z_high;
  logic         z_hold_valid;
  logic [255:0] z_hold_data;
  logic [255:0] z_hold_in;
  logic         beat_valid;
  logic [255:0] beat_data;
  logic [7:0]   z_hold_scan_out;

  assign pencil_slice = result_valid_q & ~result_kind_q;
  assign z_low        = pencil_slice[0] & pencil_slice[1];
  assign z_high       = pencil_slice[2] & pencil_slice[3];
  assign beat_valid   = z_hold_valid | (|pencil_slice);

  // Beat selects
  logic [3:0] beat_slice_q;
  logic       beat_low_q;
  logic       beat_high_q;
  logic [3:0] beat_slice_next;
  logic       beat_low_next;
  logic       beat_high_next;
  logic       z_hold_next;

  // The selects are decoded a cycle early from the slice result ports, so
  // that the beat multiplexer is driven from registers. In every cycle they
  // equal the priority of the held beat, z_low, z_high and the slices.
  always_comb begin
    logic [3:0] slice_next;
    slice_next      = result_valid & ~result_kind;
    z_hold_next     = z_low | z_high;
    beat_low_next   = ~z_hold_next & slice_next[0] & slice_next[1];
    beat_high_next  = ~z_hold_next & ~(slice_next[0] & slice_next[1]) & slice_next[2] & slice_next[3];
    beat_slice_next = slice_next & {4{~z_hold_next & ~(slice_next[0] & slice_next[1]) & ~(slice_next[2] & slice_next[3])}};
  end

  // A z beat takes lanes 0 to 3 of two slices, the odd member follows
  // from their lanes 4 to 7 in the next cycle.
  always_comb begin
    beat_data = ({256{z_hold_valid}} & z_hold_data)
              | ({256{beat_low_q}}   & {result_data_q[1][127:0], result_data_q[0][127:0]})
              | ({256{beat_high_q}}  & {result_data_q[3][127:0], result_data_q[2][127:0]});
    for (int s = 0; s < 4; s++) begin
      beat_data = beat_data | ({256{beat_slice_q[s]}} & result_data_q[s]);
    end
  end

  assign z_hold_in = z_low ? {result_data_q[1][255:128], result_data_q[0][255:128]}
                           : {result_data_q[3][255:128], result_data_q[2][255:128]};

  gre_top_entry #(.WIDTH(256)) u_z_hold (
    .clock        (clock),
    .reset_n      (reset_n),
    .test_mode    (test_mode),
    .test_scan_en (test_scan_en),
    .scan_in      (capture_scan_out),
    .scan_out     (z_hold_scan_out),
    .load         (z_low | z_high),
    .data_in      (z_hold_in),
    .data_out     (z_hold_data)
  );

  // ------------------------------------------------------------------
  // Pencil buffer and output register
  // ------------------------------------------------------------------

  logic [3:0]                       pencil_count;
  logic [3:0]                       pencil_read;
  logic [3:0]                       pencil_write;
  logic [PENCIL_DEPTH-1:0][255:0]   pencil_entry;
  logic [PENCIL_DEPTH:0][7:0]       pencil_link;
  logic                             pencil_valid_q;
  logic                             pencil_last_q;
  logic [1:0]                       pencil_beat;
  logic                             pencil_free;
  logic                             pencil_from_buffer;
  logic                             pencil_from_beat;
  logic                             pencil_push;
  logic                             pencil_load;
  logic [255:0]                     pencil_out_in;
  logic                             pencil_out_gate;
  logic [255:0]                     pencil_out_next;
  logic [7:0]                       pencil_out_scan_out;

  assign pencil_transfer    = pencil_valid_q & fft_pencil_ready & port_enable;
  assign pencil_free        = ~pencil_valid_q | pencil_transfer;
  assign pencil_from_buffer = pencil_free & (pencil_count != 4'd0);
  assign pencil_from_beat   = pencil_free & (pencil_count == 4'd0) & beat_valid;
  assign pencil_push        = beat_valid & ~pencil_from_beat;
  assign pencil_load        = pencil_from_buffer | pencil_from_beat;
  assign pencil_out_in      = (pencil_count != 4'd0) ? pencil_entry[pencil_read] : beat_data;

  // The output registers' gate enables do not depend on the port's ready,
  // which arrives late while a gate's clock pin comes early in the cycle.
  // A pencil entry takes every beat at the write pointer. A beat that
  // goes straight to the output register arrives only with the buffer
  // empty, so it is written to an empty entry, and only a push moves the
  // pointer. The output register is clocked whenever a word is there for
  // it, and keeps its word through the data input while the port holds it.
  assign pencil_out_gate    = (pencil_count != 4'd0) | beat_valid;
  assign pencil_out_next    = pencil_load ? pencil_out_in : fft_pencil_data;

  assign pencil_link[0] = z_hold_scan_out;

  for (genvar e = 0; e < PENCIL_DEPTH; e++) begin : g_pencil
    gre_top_entry #(.WIDTH(256)) u_entry (
      .clock        (clock),
      .reset_n      (reset_n),
      .test_mode    (test_mode),
      .test_scan_en (test_scan_en),
      .scan_in      (pencil_link[e]),
      .scan_out     (pencil_link[e+1]),
      .load         (beat_valid & (pencil_write == e[3:0])),
      .data_in      (beat_data),
      .data_out     (pencil_entry[e])
    );
  end

  gre_top_entry #(.WIDTH(256)) u_pencil_out (
    .clock        (clock),
    .reset_n      (reset_n),
    .test_mode    (test_mode),
    .test_scan_en (test_scan_en),
    .scan_in      (pencil_link[PENCIL_DEPTH]),
    .scan_out     (pencil_out_scan_out),
    .load         (pencil_out_gate),
    .data_in      (pencil_out_next),
    .data_out     (fft_pencil_data)
  );

  assign fft_pencil_valid = pencil_valid_q;
  assign fft_pencil_last  = pencil_last_q;

  // ------------------------------------------------------------------
  // Brick slots and output register
  // ------------------------------------------------------------------

  logic [3:0]                      brick_slice;
  logic                            brick_even_valid;
  logic                            brick_odd_valid;
  logic [255:0]                    brick_even_data;
  logic [255:0]                    brick_odd_data;
  logic [2:0]                      brick_even_slot;
  logic [2:0]                      brick_odd_slot;
  logic [BRICK_SLOTS-1:0]          slot_valid;
  logic [BRICK_SLOTS-1:0]          slot_load;
  logic [BRICK_SLOTS-1:0][255:0]   slot_data;
  logic [BRICK_SLOTS:0][7:0]       slot_link;
  logic                            brick_valid_q;
  logic                            brick_last_q;
  logic                            brick_valid_1;
  logic                            brick_last_1;
  logic [1:0]                      brick_out_valid;
  logic [1:0]                      brick_out_last;
  logic                            brick_out_write;
  logic                            brick_out_read;
  logic [3:0]                      brick_out_read_copy;
  logic [1:0][255:0]               brick_out_data;
  logic                            brick_space;
  logic [8:0]                      brick_beat;
  logic                            brick_transfer;
  logic [7:0]                      brick_out_scan_out;
  logic [7:0]                      brick_end_scan_out;

  // The two slices that overlap at a slice change are of opposite parity
  assign brick_slice      = result_valid_q & result_kind_q;
  assign brick_even_valid = brick_slice[0] | brick_slice[2];
  assign brick_odd_valid  = brick_slice[1] | brick_slice[3];
  assign brick_even_data  = brick_slice[2] ? result_data_q[2] : result_data_q[0];
  assign brick_odd_data   = brick_slice[3] ? result_data_q[3] : result_data_q[1];
  assign brick_even_slot  = brick_slice[2] ? fill_pointer[2] : fill_pointer[0];
  assign brick_odd_slot   = brick_slice[3] ? fill_pointer[3] : fill_pointer[1];

  // Two output entries: a word moves from its slot into the entry at the
  // write pointer whenever that entry is empty at the start of the cycle,
  // and the read pointer alone follows the port's ready. The ready, which
  // arrives late from the port, then reaches only the valid flags and the
  // read pointer, and the entries' gate enables depend on registers only.
  assign brick_out_valid = {brick_valid_1, brick_valid_q};
  assign brick_out_last  = {brick_last_1, brick_last_q};
  assign brick_space    = ~brick_out_valid[brick_out_write];
  assign brick_transfer = brick_out_valid[brick_out_read] & itp_brick_ready & port_enable;
  assign brick_move     = slot_valid[brick_read[2:0]] & brick_space;

  // The slot read pointer selects 256 bits out of eight slots for both
  // output entries. Its low three bits are kept in three more registers,
  // so that each of four copies selects a quarter of the word
  // (top_place_11: -81.6 ps from brick_read into the entries at global
  // route). Copy 0 is brick_read itself.
  assign brick_read_slot = {brick_read_copy, brick_read[2:0]};

  for (genvar q = 0; q < 4; q++) begin : g_slot_quarter
    assign brick_slot_word[64*q +: 64] = slot_data[brick_read_slot[q]][64*q +: 64];
  end

  assign slot_link[0] = pencil_out_scan_out;

  for (genvar k = 0; k < BRICK_SLOTS; k++) begin : g_slot
    logic even_hit;
    logic odd_hit;

    assign even_hit     = brick_even_valid & (brick_even_slot == k[2:0]);
    assign odd_hit      = brick_odd_valid & (brick_odd_slot == k[2:0]);
    assign slot_load[k] = even_hit | odd_hit;

    gre_top_entry #(.WIDTH(256)) u_slot (
      .clock        (clock),
      .reset_n      (reset_n),
      .test_mode    (test_mode),
      .test_scan_en (test_scan_en),
      .scan_in      (slot_link[k]),
      .scan_out     (slot_link[k+1]),
      .load         (slot_load[k]),
      .data_in      (even_hit ? brick_even_data : brick_odd_data),
      .data_out     (slot_data[k])
    );
  end

  // Entry 0 keeps the scan place of the former output register; entry 1
  // lies on the chains' ends (end_scan_in to end_scan_out).
  gre_top_entry #(.WIDTH(256)) u_brick_out (
    .clock        (clock),
    .reset_n      (reset_n),
    .test_mode    (test_mode),
    .test_scan_en (test_scan_en),
    .scan_in      (slot_link[BRICK_SLOTS]),
    .scan_out     (brick_out_scan_out),
    .load         (brick_move & ~brick_out_write),
    .data_in      (brick_slot_word),
    .data_out     (brick_out_data[0])
  );

  gre_top_entry #(.WIDTH(256)) u_brick_out_1 (
    .clock        (clock),
    .reset_n      (reset_n),
    .test_mode    (test_mode),
    .test_scan_en (test_scan_en),
    .scan_in      (end_scan_in),
    .scan_out     (brick_end_scan_out),
    .load         (brick_move & brick_out_write),
    .data_in      (brick_slot_word),
    .data_out     (brick_out_data[1])
  );

  // The read pointer is kept in four equal registers, each of which
  // selects a quarter of the port's word, so that no one register drives
  // all 256 multiplexer selects ahead of the output budget (top_place_10:
  // -46.8 ps at itp_brick_data at global route). Copy 0 is the pointer.
  assign brick_out_read = brick_out_read_copy[0];

  assign itp_brick_valid = brick_out_valid[brick_out_read];
  assign itp_brick_last  = brick_out_last[brick_out_read];

  for (genvar q = 0; q < 4; q++) begin : g_brick_quarter
    assign itp_brick_data[64*q +: 64] = brick_out_data[brick_out_read_copy[q]][64*q +: 64];
  end

  // ------------------------------------------------------------------
  // Halo buffers and merge
  // ------------------------------------------------------------------

  logic [3:0][1:0]                 halo_entry_valid;
  logic [3:0]                      halo_write;
  logic [3:0]                      halo_read;
  logic [3:0][1:0][HALO_WIDTH-1:0] halo_entry;
  logic [8:0][7:0]                 halo_link;
  logic [3:0]                      halo_pick;
  logic [3:0]                      halo_take;
  logic [3:0][1:0]                 halo_owed;
  logic [3:0]                      halo_issue;
  logic [1:0]                      halo_pointer;
  logic                            halo_valid_out;
  logic                            halo_valid_1;
  logic [1:0]                      halo_out_valid;
  logic                            halo_out_write;
  logic                            halo_out_read;
  logic [3:0]                      halo_out_read_copy;
  logic                            halo_write_out;
  logic [1:0][HALO_WIDTH:0]        halo_out_data;
  logic [7:0]                      halo_end_scan_out;
  logic                            halo_transfer;
  logic                            halo_free;
  logic [HALO_WIDTH-1:0]           halo_selected;
  logic [HALO_WIDTH:0]             halo_out;
  logic                            halo_selected_last;
  logic [3:0]                      halo_issue_q;

  assign halo_link[0] = brick_out_scan_out;

  for (genvar s = 0; s < 4; s++) begin : g_halo_slice
    for (genvar e = 0; e < 2; e++) begin : g_halo_entry
      gre_top_entry #(.WIDTH(HALO_WIDTH)) u_entry (
        .clock        (clock),
        .reset_n      (reset_n),
        .test_mode    (test_mode),
        .test_scan_en (test_scan_en),
        .scan_in      (halo_link[2*s+e]),
        .scan_out     (halo_link[2*s+e+1]),
        .load         (halo_valid_q[s] & (halo_write[s] == e[0])),
        .data_in      ({halo_face_q[s], halo_index_q[s], halo_data_q[s]}),
        .data_out     (halo_entry[s][e])
      );
    end
  end

  // Two output entries, as for the bricks: a picked slice's word is taken
  // whenever the entry at the write pointer is empty at the start of the
  // cycle, and the read pointer alone follows net_halo_ready.
  assign halo_out_valid = {halo_valid_1, halo_valid_out};
  assign halo_free      = ~halo_out_valid[halo_out_write];
  assign halo_transfer  = halo_out_valid[halo_out_read] & net_halo_ready & port_enable;

  // The pick does not depend on net_halo_ready, which arrives late, and
  // since the take waits only for an empty output entry, the ready input
  // reaches only the output entries' valid flags and read pointer.
  // The pick is a register, loaded with the round robin over the ready
  // flags of the next cycle both with and without the current take.
  logic [3:0] halo_pick_q;
  logic [3:0] halo_pick_next;
  logic [3:0] halo_pick_hold;
  logic [3:0] halo_pick_taken;
  logic [3:0] halo_ready_hold;
  logic [3:0] halo_ready_taken;
  logic [1:0] halo_pointer_taken;

  function automatic logic [3:0] halo_round_robin(logic [3:0] ready, logic [1:0] pointer);
    logic [1:0] candidate;
    logic       found;
    logic [3:0] pick;
    pick  = 4'd0;
    found = 1'b0;
    for (int i = 0; i < 4; i++) begin
      candidate = pointer + i[1:0];
      if (!found && ready[candidate]) begin
        pick[candidate] = 1'b1;
        found           = 1'b1;
      end
    end
    return pick;
  endfunction

  always_comb begin
    halo_pointer_taken = halo_pointer;
    for (int s = 0; s < 4; s++) begin
      logic [1:0] written;
      written             = halo_entry_valid[s] | ({1'b0, halo_valid_q[s]} << halo_write[s]);
      halo_ready_hold[s]  = written[halo_read[s]];
      halo_ready_taken[s] = halo_pick_q[s] ? written[~halo_read[s]] : written[halo_read[s]];
      if (halo_pick_q[s]) begin
        halo_pointer_taken = 2'(s + 1);
      end
    end
  end

  assign halo_pick_hold  = halo_round_robin(halo_ready_hold, halo_pointer);
  assign halo_pick_taken = halo_round_robin(halo_ready_taken, halo_pointer_taken);
  assign halo_pick_next  = halo_free ? halo_pick_taken : halo_pick_hold;
  assign halo_pick       = halo_pick_q;
  assign halo_take       = halo_pick & {4{halo_free}};

  // One select per entry, registered like the pick, so that the output
  // multiplexer needs no read pointer. halo_select_q[s][e] equals the pick
  // of slice s with its read pointer at e.
  logic [3:0][1:0] halo_select_q;
  logic [3:0][1:0] halo_select_next;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int e = 0; e < 2; e++) begin
        halo_select_next[s][e] = halo_pick_next[s] & ((halo_read[s] ^ halo_take[s]) == e[0]);
      end
    end
  end

  always_comb begin
    halo_selected = '0;
    for (int s = 0; s < 4; s++) begin
      for (int e = 0; e < 2; e++) begin
        halo_selected = halo_selected | ({HALO_WIDTH{halo_select_q[s][e]}} & halo_entry[s][e]);
      end
    end
  end

  // Faces 0 and 1 have 64 groups, the others 32
  assign halo_selected_last = (halo_selected[264:263] == 2'd0) ? (halo_selected[261:256] == 6'd63)
                                                                : (halo_selected[261:256] == 6'd31);

  assign halo_write_out = |halo_take;

  // Entry 0 keeps the scan place of the former output register; entry 1
  // lies on the chains' ends, after the brick's entry 1.
  gre_top_entry #(.WIDTH(HALO_WIDTH + 1)) u_halo_out (
    .clock        (clock),
    .reset_n      (reset_n),
    .test_mode    (test_mode),
    .test_scan_en (test_scan_en),
    .scan_in      (halo_link[8]),
    .scan_out     (control_scan_out),
    .load         (halo_write_out & ~halo_out_write),
    .data_in      ({halo_selected_last, halo_selected}),
    .data_out     (halo_out_data[0])
  );

  gre_top_entry #(.WIDTH(HALO_WIDTH + 1)) u_halo_out_1 (
    .clock        (clock),
    .reset_n      (reset_n),
    .test_mode    (test_mode),
    .test_scan_en (test_scan_en),
    .scan_in      (brick_end_scan_out),
    .scan_out     (halo_end_scan_out),
    .load         (halo_write_out & halo_out_write),
    .data_in      ({halo_selected_last, halo_selected}),
    .data_out     (halo_out_data[1])
  );

  // Four equal read pointers as for the bricks (top_place_10: -51.9 ps
  // at net_halo_data): copies 0 to 2 select a quarter of the data each,
  // copy 3 the last quarter with the index, destination and last flag.
  assign halo_out_read = halo_out_read_copy[0];

  for (genvar q = 0; q < 3; q++) begin : g_halo_quarter
    assign halo_out[64*q +: 64] = halo_out_data[halo_out_read_copy[q]][64*q +: 64];
  end
  assign halo_out[HALO_WIDTH:192] = halo_out_data[halo_out_read_copy[3]][HALO_WIDTH:192];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      halo_issue[s] = clear_done_q[s] & settled & ((halo_owed[s] != 2'd0) | halo_take[s]);
    end
  end

  assign net_halo_valid = halo_out_valid[halo_out_read];
  assign net_halo_data  = halo_out[255:0];
  assign net_halo_index = halo_out[261:256];
  assign net_halo_dest  = halo_out[264:262];
  assign net_halo_last  = halo_out[265];
  assign halo_credit    = halo_issue_q;

  // ------------------------------------------------------------------
  // Control registers
  // ------------------------------------------------------------------

  always_ff @(posedge clock) begin
    if (test_scan_en) begin
      {settle_count, phase, step, running, request_count, drain_wait, unfold_done_seen,
       request_ready_q, pending_beats, hold, unfold_active, unfold_slice, command_slice, commands_done, credits_left,
       unfold_command_sent, credits_done, brick_allocate, brick_read, fill_pointer,
       read_valid_q, read_op_q, read_set_q, read_axis_q, read_index_q, read_credit_q,
       z_hold_valid, pencil_count, pencil_read, pencil_write, pencil_valid_q, pencil_last_q, pencil_beat,
       slot_valid, brick_valid_q, brick_last_q, brick_beat,
       halo_entry_valid, halo_write, halo_read, halo_owed, halo_pointer, halo_valid_out, halo_issue_q}
        <= {control_scan_out[6], settle_count, phase, step, running, request_count, drain_wait, unfold_done_seen,
            request_ready_q, pending_beats, hold, unfold_active, unfold_slice, command_slice, commands_done, credits_left,
            unfold_command_sent, credits_done, brick_allocate, brick_read, fill_pointer,
            read_valid_q, read_op_q, read_set_q, read_axis_q, read_index_q, read_credit_q,
            z_hold_valid, pencil_count, pencil_read, pencil_write, pencil_valid_q, pencil_last_q, pencil_beat,
            slot_valid, brick_valid_q, brick_last_q, brick_beat,
            halo_entry_valid, halo_write, halo_read, halo_owed, halo_pointer, halo_valid_out, halo_issue_q[3:1]};
    end else if (!reset_n) begin
      settle_count        <= 3'd0;
      phase               <= {PHASE_FREE, PHASE_FREE};
      step                <= 2'd0;
      running             <= 1'b0;
      request_count       <= 8'd0;
      drain_wait          <= 4'd0;
      unfold_done_seen    <= 4'd0;
      request_ready_q     <= 1'b0;
      pending_beats       <= 4'd0;
      hold                <= 2'd0;
      unfold_active       <= 1'b0;
      unfold_slice        <= 2'd0;
      command_slice       <= 2'd0;
      commands_done       <= 1'b0;
      credits_left        <= 8'd0;
      unfold_command_sent <= 4'd0;
      credits_done        <= 1'b0;
      brick_allocate      <= 4'd0;
      brick_read          <= 4'd0;
      fill_pointer        <= '0;
      read_valid_q        <= 4'd0;
      read_op_q           <= 4'd0;
      read_set_q          <= 4'd0;
      read_axis_q         <= '0;
      read_index_q        <= '0;
      read_credit_q       <= 4'd0;
      z_hold_valid        <= 1'b0;
      pencil_count        <= 4'd0;
      pencil_read         <= 4'd0;
      pencil_write        <= 4'd0;
      pencil_valid_q      <= 1'b0;
      pencil_last_q       <= 1'b0;
      pencil_beat         <= 2'd0;
      slot_valid          <= '0;
      brick_valid_q       <= 1'b0;
      brick_last_q        <= 1'b0;
      brick_beat          <= 9'd0;
      halo_entry_valid    <= '0;
      halo_write          <= 4'd0;
      halo_read           <= 4'd0;
      halo_owed           <= {4{2'd2}};
      halo_pointer        <= 2'd0;
      halo_valid_out      <= 1'b0;
      halo_issue_q        <= 4'd0;
    end else begin

      // Clear after reset
      if (!settled) begin
        settle_count <= settle_count + 3'd1;
      end

      // Phases and step
      phase <= phase_next;
      if (fold_start) begin
        step    <= running ? step + 2'd1 : 2'd0;
        running <= 1'b1;
      end

      // Drain
      request_count <= request_count_next;
      if (drain_enter) begin
        drain_wait <= 4'd0;
      end else if (request_count[7] & ~drain_wait[3]) begin
        drain_wait <= drain_wait + 4'd1;
      end
      request_ready_q <= drain_open_next & (hold_next == 2'd0) & (pending_next <= 4'd7) & ~unfold_command_pending;
      pending_beats   <= pending_next;
      hold            <= hold_next;

      // Read commands
      for (int s = 0; s < 4; s++) begin
        read_valid_q[s]  <= pencil_hit[s] | unfold_hit[s];
        read_credit_q[s] <= brick_credit & (unfold_slice == s[1:0]);
        if (pencil_hit[s] | unfold_hit[s]) begin
          read_op_q[s]    <= unfold_hit[s];
          read_set_q[s]   <= unfold_hit[s] ? unfold_set : drain_set;
          read_axis_q[s]  <= request_axis;
          read_index_q[s] <= fft_req_pair;
        end
      end

      // Unfold sequence
      if (unfold_enter) begin
        unfold_active       <= 1'b1;
        unfold_slice        <= 2'd0;
        command_slice       <= 2'd0;
        commands_done       <= 1'b0;
        credits_left        <= 8'd128;
        unfold_command_sent <= 4'd0;
        credits_done        <= 1'b0;
        unfold_done_seen    <= 4'd0;
      end else if (unfold_active) begin
        unfold_done_seen <= unfold_done_seen | unfold_done_q;
        if (unfold_all_done) begin
          unfold_active <= 1'b0;
        end
        if (unfold_issue) begin
          unfold_command_sent[command_slice] <= 1'b1;
          command_slice                      <= command_slice + 2'd1;
          commands_done                      <= command_slice == 2'd3;
        end
        if (brick_credit) begin
          if (credits_left == 8'd128) begin
            fill_pointer[unfold_slice] <= brick_allocate[2:0];
          end
          if (credits_left == 8'd1) begin
            if (unfold_slice == 2'd3) begin
              credits_done <= 1'b1;
            end
            unfold_slice <= unfold_slice + 2'd1;
            credits_left <= 8'd128;
          end else begin
            credits_left <= credits_left - 8'd1;
          end
        end
      end

      // Brick slots
      if (brick_credit) begin
        brick_allocate <= brick_allocate + 4'd1;
      end
      for (int s = 0; s < 4; s++) begin
        if (brick_slice[s] & ~(brick_credit & (credits_left == 8'd128) & (unfold_slice == s[1:0]))) begin
          fill_pointer[s] <= fill_pointer[s] + 3'd1;
        end
      end
      for (int k = 0; k < BRICK_SLOTS; k++) begin
        if (slot_load[k]) begin
          slot_valid[k] <= 1'b1;
        end else if (brick_move & (brick_read[2:0] == k[2:0])) begin
          slot_valid[k] <= 1'b0;
        end
      end
      if (brick_move) begin
        brick_read   <= brick_read + 4'd1;
        brick_beat   <= brick_beat + 9'd1;
      end
      if (brick_move & ~brick_out_write) begin
        brick_last_q <= brick_beat == 9'd511;
      end
      brick_valid_q <= (brick_move & ~brick_out_write) | (brick_valid_q & ~(brick_transfer & ~brick_out_read));

      // Pencil buffer
      z_hold_valid <= z_low | z_high;
      if (pencil_push) begin
        pencil_write <= (pencil_write == 4'(PENCIL_DEPTH - 1)) ? 4'd0 : pencil_write + 4'd1;
      end
      if (pencil_from_buffer) begin
        pencil_read <= (pencil_read == 4'(PENCIL_DEPTH - 1)) ? 4'd0 : pencil_read + 4'd1;
      end
      pencil_count <= pencil_count + {3'd0, pencil_push} - {3'd0, pencil_from_buffer};
      if (pencil_load) begin
        pencil_beat   <= pencil_beat + 2'd1;
        pencil_last_q <= pencil_beat == 2'd3;
      end
      pencil_valid_q <= pencil_load | (pencil_valid_q & ~pencil_transfer);

      // Halo buffers, credits and merge
      for (int s = 0; s < 4; s++) begin
        if (halo_valid_q[s]) begin
          halo_write[s]                        <= ~halo_write[s];
          halo_entry_valid[s][halo_write[s]] <= 1'b1;
        end
        if (halo_take[s]) begin
          halo_read[s]                        <= ~halo_read[s];
          halo_entry_valid[s][halo_read[s]] <= 1'b0;
        end
        halo_owed[s] <= halo_owed[s] + {1'b0, halo_take[s]} - {1'b0, halo_issue[s]};
      end
      halo_issue_q <= halo_issue;
      for (int s = 0; s < 4; s++) begin
        if (halo_take[s]) begin
          halo_pointer <= 2'(s + 1);
        end
      end
      halo_valid_out <= (halo_write_out & ~halo_out_write) | (halo_valid_out & ~(halo_transfer & ~halo_out_read));
    end
  end

  // ------------------------------------------------------------------
  // Output entry pointers
  // ------------------------------------------------------------------

  // The second entry's flags and both queues' pointers end chain 2,
  // after the second entries' words, so that the places of the other
  // registers stay as they were.
  always_ff @(posedge clock) begin
    if (test_scan_en) begin
      {brick_read_copy, brick_valid_1, brick_last_1, brick_out_write, brick_out_read_copy, halo_valid_1, halo_out_write,
       halo_out_read_copy}
        <= {halo_end_scan_out[2], brick_read_copy, brick_valid_1, brick_last_1, brick_out_write, brick_out_read_copy,
            halo_valid_1, halo_out_write, halo_out_read_copy[3:1]};
    end else if (!reset_n) begin
      brick_valid_1   <= 1'b0;
      brick_last_1    <= 1'b0;
      brick_out_write <= 1'b0;
      brick_out_read_copy <= 4'd0;
      brick_read_copy     <= '0;
      halo_valid_1    <= 1'b0;
      halo_out_write  <= 1'b0;
      halo_out_read_copy  <= 4'd0;
    end else begin
      if (brick_move & brick_out_write) begin
        brick_last_1 <= brick_beat == 9'd511;
      end
      if (brick_move) begin
        brick_out_write <= ~brick_out_write;
        for (int q = 0; q < 3; q++) begin
          brick_read_copy[q] <= brick_read_copy[q] + 3'd1;
        end
      end
      if (brick_transfer) begin
        brick_out_read_copy <= ~brick_out_read_copy;
      end
      brick_valid_1 <= (brick_move & brick_out_write) | (brick_valid_1 & ~(brick_transfer & brick_out_read));
      if (halo_write_out) begin
        halo_out_write <= ~halo_out_write;
      end
      if (halo_transfer) begin
        halo_out_read_copy <= ~halo_out_read_copy;
      end
      halo_valid_1 <= (halo_write_out & halo_out_write) | (halo_valid_1 & ~(halo_transfer & halo_out_read));
    end
  end

  assign end_scan_out = {halo_end_scan_out[7:3], halo_out_read, halo_end_scan_out[1:0]};

  // The read pointers' copies are equal in every functional cycle after a
  // reset. A scan load may set them apart, so the check arms when reset_n
  // is low at a clock edge and disarms in a scan shift; the arming
  // register starts cleared in simulation and has no load in the netlist.
  logic read_copy_check_armed;

  initial begin
    read_copy_check_armed = 1'b0;
  end

  always @(posedge clock) begin
    read_copy_check_armed <= (read_copy_check_armed | ~reset_n) & ~test_scan_en;
  end

  assert property (@(posedge clock) disable iff (!reset_n || test_scan_en || !read_copy_check_armed)
                   (brick_out_read_copy == {4{brick_out_read_copy[0]}})
                   && (halo_out_read_copy == {4{halo_out_read_copy[0]}})
                   && (brick_read_copy == {3{brick_read[2:0]}}));

  assign scan_out = {control_scan_out[7], halo_issue_q[0], control_scan_out[5:0]};

  // ------------------------------------------------------------------
  // Registered decodes
  // ------------------------------------------------------------------

  // These registers sit at the end of a scan chain, after the slices.
  // status_clearing crosses to the APB clock, so it leaves from a
  // register of its own, set from the next state, and equals
  // ~(settled & &clear_done_q) in every cycle.
  always_ff @(posedge clock) begin
    if (test_scan_en) begin
      {fold_ready_q, fold_active_q, fill_active_q, classify_enable_q, halo_pick_q, halo_select_q, beat_slice_q, beat_low_q,
       beat_high_q, status_clearing}
        <= {tail_scan_in, fold_ready_q, fold_active_q, fill_active_q, classify_enable_q, halo_pick_q, halo_select_q, beat_slice_q,
            beat_low_q, beat_high_q};
    end else if (!reset_n) begin
      fold_ready_q      <= 1'b0;
      fold_active_q     <= 1'b0;
      fill_active_q     <= 1'b0;
      classify_enable_q <= 1'b0;
      halo_pick_q       <= 4'd0;
      halo_select_q     <= '0;
      beat_slice_q      <= 4'd0;
      beat_low_q        <= 1'b0;
      beat_high_q       <= 1'b0;
      status_clearing   <= 1'b1;
    end else begin
      fold_ready_q      <= fold_ready_next;
      fold_active_q     <= (phase_next[0] == PHASE_FOLD) | (phase_next[1] == PHASE_FOLD);
      fill_active_q     <= (phase_next[0] == PHASE_FILL) | (phase_next[1] == PHASE_FILL);
      classify_enable_q <= running_next & ~fold_ready_next;
      halo_pick_q       <= halo_pick_next;
      halo_select_q     <= halo_select_next;
      beat_slice_q      <= beat_slice_next;
      beat_low_q        <= beat_low_next;
      beat_high_q       <= beat_high_next;
      status_clearing   <= ~(settled_next & (&result_clear_done));
    end
  end

  assign tail_scan_out = status_clearing;

endmodule
