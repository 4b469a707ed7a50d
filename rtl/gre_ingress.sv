// ------------------------------------------------------------------
// gre_ingress.sv  Input ports, ghost acceptance and write arbitration
// ------------------------------------------------------------------

module gre_ingress (
  input  logic              clock,
  input  logic              reset_n,
  input  logic              test_mode,
  input  logic              test_scan_en,
  input  logic [7:0]        scan_in,
  output logic [7:0]        scan_out,
  input  logic              tail_scan_in,
  output logic              tail_scan_out,
  input  logic              port_enable,

  input  logic              spr_brick_valid,
  output logic              spr_brick_ready,
  input  logic [255:0]      spr_brick_data,
  input  logic              spr_brick_last,

  input  logic              net_ghost_valid,
  output logic              net_ghost_ready,
  input  logic [255:0]      net_ghost_data,
  input  logic              net_ghost_last,
  input  logic [1:0]        net_ghost_step,
  output logic              net_ghost_credit,

  input  logic              fft_pot_valid,
  output logic              fft_pot_ready,
  input  logic [255:0]      fft_pot_data,
  input  logic              fft_pot_last,
  input  logic [1:0]        fft_pot_axis,
  input  logic [6:0]        fft_pot_pair,

  input  logic              engine_running,
  input  logic              classify_enable,
  input  logic              fold_start,
  input  logic              fold_active,
  input  logic [1:0]        fold_step,
  input  logic              fill_start,
  input  logic              fill_active,
  input  logic              fill_set,
  input  logic [4:0]        config_ghost_bricks,
  output logic              fold_complete,
  output logic              fill_complete,

  output logic              stage_write_valid,
  output logic [255:0]      stage_write_data,
  input  logic              stage_write_ready,
  input  logic              stage_write_brick,
  input  logic              stage_read_valid,
  input  logic [255:0]      stage_read_data,
  input  logic [9:0]        stage_read_position,
  output logic              stage_read_take,

  output logic [3:0]        write_valid,
  output logic [3:0]        write_op,
  output logic [3:0]        write_set,
  output logic [3:0][1:0]   write_axis,
  output logic [3:0][6:0]   write_index,
  output logic [3:0][1:0]   write_part,
  output logic [3:0][255:0] write_data,

  output logic [15:0]       status_dropped,
  output logic [15:0]       status_framing
);

  localparam logic [1:0] ROUTE_NONE    = 2'd0;
  localparam logic [1:0] ROUTE_DIRECT  = 2'd1;
  localparam logic [1:0] ROUTE_STAGE   = 2'd2;
  localparam logic [1:0] ROUTE_DISCARD = 2'd3;

  localparam int SOURCE_LOCAL  = 0;
  localparam int SOURCE_GHOST  = 1;
  localparam int SOURCE_REPLAY = 2;
  localparam int SOURCE_FILL   = 3;

  // ------------------------------------------------------------------
  // Port registers
  // ------------------------------------------------------------------

  logic [7:0]   spr_scan_out;
  logic [7:0]   net_scan_out;
  logic [7:0]   pot_scan_out;
  logic         spr_transfer;
  logic         pot_transfer;
  logic         spr_valid;
  logic [255:0] spr_data;
  logic         spr_last;
  logic         spr_take;
  logic         net_valid;
  logic [255:0] net_data;
  logic         net_last;
  logic [1:0]   net_step;
  logic         net_take;
  logic         pot_valid;
  logic [255:0] pot_data;
  logic         pot_last;
  logic [1:0]   pot_axis_head;
  logic [6:0]   pot_pair_head;
  logic         pot_take;
  logic         spr_open;
  logic         spr_open_next;
  logic [9:0]   spr_port_count;
  logic         pot_open;
  logic         pot_open_next;
  logic [9:0]   pot_port_count;
  logic         spr_open_idle;
  logic         spr_open_taken;
  logic         pot_open_idle;
  logic         pot_open_taken;

  assign spr_transfer  = spr_brick_valid & spr_brick_ready & port_enable;
  assign pot_transfer  = fft_pot_valid & fft_pot_ready & port_enable;
  assign spr_open_next = spr_transfer ? spr_open_taken : spr_open_idle;
  assign pot_open_next = pot_transfer ? pot_open_taken : pot_open_idle;

  // Port open flags for a cycle without and with a transfer
  assign spr_open_idle  = fold_start | spr_open;
  assign spr_open_taken = fold_start | (spr_open & (spr_port_count != 10'd511));
  assign pot_open_idle  = fill_start | pot_open;
  assign pot_open_taken = fill_start | (pot_open & (pot_port_count != 10'd511));

  gre_top_skid #(.EXTRA(1)) u_spr_port (
    .clock         (clock),
    .reset_n       (reset_n),
    .test_mode     (test_mode),
    .test_scan_en  (test_scan_en),
    .scan_in       (scan_in),
    .scan_out      (spr_scan_out),
    .port_enable   (port_enable),
    .accept_enable (spr_open_idle),
    .accept_taken  (spr_open_taken),
    .in_valid      (spr_brick_valid),
    .in_ready      (spr_brick_ready),
    .in_data       (spr_brick_data),
    .in_extra      (spr_brick_last),
    .out_valid     (spr_valid),
    .out_data      (spr_data),
    .out_extra     (spr_last),
    .out_take      (spr_take)
  );

  gre_top_skid #(.EXTRA(3)) u_net_port (
    .clock         (clock),
    .reset_n       (reset_n),
    .test_mode     (test_mode),
    .test_scan_en  (test_scan_en),
    .scan_in       (spr_scan_out),
    .scan_out      (net_scan_out),
    .port_enable   (port_enable),
    .accept_enable (engine_running),
    .accept_taken  (engine_running),
    .in_valid      (net_ghost_valid),
    .in_ready      (net_ghost_ready),
    .in_data       (net_ghost_data),
    .in_extra      ({net_ghost_step, net_ghost_last}),
    .out_valid     (net_valid),
    .out_data      (net_data),
    .out_extra     ({net_step, net_last}),
    .out_take      (net_take)
  );

  gre_top_skid #(.EXTRA(10)) u_pot_port (
    .clock         (clock),
    .reset_n       (reset_n),
    .test_mode     (test_mode),
    .test_scan_en  (test_scan_en),
    .scan_in       (net_scan_out),
    .scan_out      (pot_scan_out),
    .port_enable   (port_enable),
    .accept_enable (pot_open_idle),
    .accept_taken  (pot_open_taken),
    .in_valid      (fft_pot_valid),
    .in_ready      (fft_pot_ready),
    .in_data       (fft_pot_data),
    .in_extra      ({fft_pot_pair, fft_pot_axis, fft_pot_last}),
    .out_valid     (pot_valid),
    .out_data      (pot_data),
    .out_extra     ({pot_pair_head, pot_axis_head, pot_last}),
    .out_take      (pot_take)
  );

  // ------------------------------------------------------------------
  // Local beats
  // ------------------------------------------------------------------

  logic [9:0] local_count;
  logic       local_request;
  logic [3:0] local_grant;

  assign local_request = spr_valid & ~local_count[9];
  assign spr_take      = |local_grant;

  // ------------------------------------------------------------------
  // Ghost acceptance
  // ------------------------------------------------------------------

  logic [8:0]      ghost_beat;
  logic [1:0]      ghost_route;
  logic [1:0]      route_now;
  logic [4:0]      ghost_captured;
  logic [4:0]      ghost_started;
  logic [4:0]      ghost_done;
  logic            classify;
  logic            direct_ok;
  logic            stage_ok;
  logic            credit_outstanding;
  logic            credit_q;
  logic            credit_grant;
  logic            next_staged;
  logic            staged_admit;
  logic [1:0][1:0] staged_step;
  logic [3:0]      ghost_grant;
  logic            ghost_request;
  logic            ghost_brick_end;
  logic            ghost_idle_q;
  logic            ghost_more_q;
  logic            ghost_idle_next;
  logic            ghost_more_next;
  logic [4:0]      ghost_started_next;
  logic [4:0]      ghost_captured_next;

  assign classify  = net_valid & ghost_idle_q & classify_enable;
  assign direct_ok = fold_active & (net_step == fold_step) & ghost_more_q;
  assign stage_ok  = (net_step == fold_step + 2'd1) & credit_outstanding;

  always_comb begin
    route_now = ghost_route;
    if (classify) begin
      if (direct_ok) begin
        route_now = ROUTE_DIRECT;
      end else if (stage_ok) begin
        route_now = ROUTE_STAGE;
      end else begin
        route_now = ROUTE_DISCARD;
      end
    end
  end

  assign ghost_request     = net_valid & (route_now == ROUTE_DIRECT);
  assign stage_write_valid = net_valid & (route_now == ROUTE_STAGE);
  assign stage_write_data  = net_data;

  assign net_take = (|ghost_grant)
                  | (stage_write_valid & stage_write_ready)
                  | (net_valid & (route_now == ROUTE_DISCARD));

  assign ghost_brick_end = net_take & (ghost_beat == 9'd511);

  // Classification flags of the next cycle, registered so that the
  // classification starts from registers. ghost_idle_q equals beat 0 with
  // no route, and ghost_more_q equals started below captured.
  assign ghost_idle_next = (net_take ? (ghost_beat == 9'd511) : (ghost_beat == 9'd0))
                         & (ghost_brick_end | (~classify & (ghost_route == ROUTE_NONE)));

  assign ghost_captured_next = fold_start ? config_ghost_bricks : ghost_captured;
  assign ghost_started_next  = fold_start ? {4'd0, next_staged & (config_ghost_bricks != 5'd0)}
                                          : ghost_started + {4'd0, classify & (route_now == ROUTE_DIRECT)};
  assign ghost_more_next     = ghost_started_next < ghost_captured_next;

  // Every fold start grants the credit for one brick of the next step. A
  // credit still unused at that point has lapsed, since its step is now
  // current and its brick is added directly.
  assign credit_grant     = fold_start;
  assign net_ghost_credit = credit_q;

  // ------------------------------------------------------------------
  // Staging replay
  // ------------------------------------------------------------------

  logic [1:0] replay_step;
  logic       replay_wait;
  logic       replay_fold;
  logic       replay_request;
  logic [3:0] replay_grant;

  assign replay_step    = staged_step[stage_read_position[9]];
  assign replay_wait    = replay_step == fold_step + 2'd1;
  assign replay_fold    = (replay_step == fold_step) & staged_admit & fold_active;
  assign replay_request = stage_read_valid & replay_fold;

  assign stage_read_take = (|replay_grant) | (stage_read_valid & ~replay_fold & ~replay_wait);

  // ------------------------------------------------------------------
  // Potential fill beats
  // ------------------------------------------------------------------

  logic [1:0] pot_part;
  logic [9:0] pot_count;
  logic [1:0] pot_axis_q;
  logic [6:0] pot_pair_q;
  logic [3:0] pot_sent;
  logic [1:0] pot_axis_now;
  logic [6:0] pot_pair_now;
  logic [3:0] pot_targets;
  logic [3:0] pot_request;
  logic [3:0] pot_grant;

  // Axis code 3 selects the z axis, as code 2 does
  assign pot_axis_now = (pot_part == 2'd0) ? {pot_axis_head[1], pot_axis_head[0] & ~pot_axis_head[1]} : pot_axis_q;
  assign pot_pair_now = (pot_part == 2'd0) ? pot_pair_head : pot_pair_q;

  always_comb begin
    if (pot_axis_now[1]) begin
      pot_targets = pot_part[1] ? 4'b1100 : 4'b0011;
    end else begin
      pot_targets = 4'b0001 << pot_pair_now[6:5];
    end
  end

  assign pot_request = {4{pot_valid & fill_active}} & pot_targets & ~pot_sent;
  assign pot_take    = pot_valid & fill_active & (((pot_sent | pot_grant) & pot_targets) == pot_targets);

  // ------------------------------------------------------------------
  // Per-slice round robin
  // ------------------------------------------------------------------

  logic [3:0][1:0] rr_pointer;
  logic [3:0][3:0] slice_request;
  logic [3:0][3:0] slice_grant;
  logic [3:0]      write_valid_q;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slice_request[s][SOURCE_LOCAL]  = local_request & (local_count[8:7] == s[1:0]);
      slice_request[s][SOURCE_GHOST]  = ghost_request & (ghost_beat[8:7] == s[1:0]);
      slice_request[s][SOURCE_REPLAY] = replay_request & (stage_read_position[8:7] == s[1:0]);
      slice_request[s][SOURCE_FILL]   = pot_request[s];
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic [1:0] candidate;
      logic       found;
      slice_grant[s] = 4'b0000;
      found          = 1'b0;
      for (int i = 0; i < 4; i++) begin
        candidate = rr_pointer[s] + i[1:0];
        if (!found && slice_request[s][candidate]) begin
          slice_grant[s][candidate] = 1'b1;
          found                     = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      local_grant[s]  = slice_grant[s][SOURCE_LOCAL];
      ghost_grant[s]  = slice_grant[s][SOURCE_GHOST];
      replay_grant[s] = slice_grant[s][SOURCE_REPLAY];
      pot_grant[s]    = slice_grant[s][SOURCE_FILL];
    end
  end

  // ------------------------------------------------------------------
  // Framing and drop counters
  // ------------------------------------------------------------------

  logic [15:0] dropped;
  logic [15:0] framing;
  logic [1:0]  framing_increment;
  logic [16:0] framing_sum;
  logic        drop_now;

  assign framing_increment = {1'b0, spr_take & (spr_last != (local_count == 10'd511))}
                           + {1'b0, net_take & (net_last != (ghost_beat == 9'd511))}
                           + {1'b0, pot_take & (pot_last != (pot_part == 2'd3))};
  assign framing_sum       = {1'b0, framing} + {15'd0, framing_increment};

  assign drop_now = (classify & (route_now == ROUTE_DISCARD)) | (fold_start & next_staged & (config_ghost_bricks == 5'd0));

  assign status_dropped = dropped;
  assign status_framing = framing;

  // ------------------------------------------------------------------
  // Fold and fill completion
  // ------------------------------------------------------------------

  logic [2:0] fold_wait;
  logic [2:0] fill_wait;
  logic       fold_beats_done;
  logic       fill_beats_done;

  assign fold_beats_done = local_count[9] & (ghost_done == ghost_captured);
  assign fill_beats_done = pot_count[9];

  // ------------------------------------------------------------------
  // Control registers
  // ------------------------------------------------------------------

  logic [4:0] ghost_done_increment;

  assign ghost_done_increment = {4'd0, ghost_brick_end & (route_now == ROUTE_DIRECT)}
                              + {4'd0, stage_read_take & replay_fold & (stage_read_position[8:0] == 9'd511)};

  always_ff @(posedge clock) begin
    if (test_scan_en) begin
      {local_count, spr_port_count, spr_open, pot_port_count, pot_open, ghost_beat, ghost_route,
       ghost_captured, ghost_started, ghost_done, credit_outstanding, credit_q, next_staged,
       staged_admit, staged_step, pot_part, pot_count, pot_axis_q, pot_pair_q, pot_sent,
       fold_wait, fold_complete, fill_wait, fill_complete, dropped, framing, rr_pointer, write_valid_q}
        <= {pot_scan_out[5], local_count, spr_port_count, spr_open, pot_port_count, pot_open, ghost_beat, ghost_route,
            ghost_captured, ghost_started, ghost_done, credit_outstanding, credit_q, next_staged,
            staged_admit, staged_step, pot_part, pot_count, pot_axis_q, pot_pair_q, pot_sent,
            fold_wait, fold_complete, fill_wait, fill_complete, dropped, framing, rr_pointer, write_valid_q[3:1]};
    end else if (!reset_n) begin
      local_count        <= 10'd0;
      spr_port_count     <= 10'd0;
      spr_open           <= 1'b0;
      pot_port_count     <= 10'd0;
      pot_open           <= 1'b0;
      ghost_beat         <= 9'd0;
      ghost_route        <= ROUTE_NONE;
      ghost_captured     <= 5'd0;
      ghost_started      <= 5'd0;
      ghost_done         <= 5'd0;
      credit_outstanding <= 1'b0;
      credit_q           <= 1'b0;
      next_staged        <= 1'b0;
      staged_admit       <= 1'b0;
      staged_step        <= '0;
      pot_part           <= 2'd0;
      pot_count          <= 10'd0;
      pot_axis_q         <= 2'd0;
      pot_pair_q         <= 7'd0;
      pot_sent           <= 4'd0;
      fold_wait          <= 3'd0;
      fold_complete      <= 1'b0;
      fill_wait          <= 3'd0;
      fill_complete      <= 1'b0;
      dropped            <= 16'd0;
      framing            <= 16'd0;
      rr_pointer         <= '0;
      write_valid_q      <= 4'd0;
    end else begin

      // Local port and beat counts
      spr_open <= spr_open_next;
      if (fold_start) begin
        spr_port_count <= 10'd0;
      end else if (spr_transfer) begin
        spr_port_count <= spr_port_count + 10'd1;
      end
      if (fold_start) begin
        local_count <= 10'd0;
      end else if (spr_take) begin
        local_count <= local_count + 10'd1;
      end

      // Ghost route of the brick at the port
      if (ghost_brick_end) begin
        ghost_route <= ROUTE_NONE;
      end else if (classify) begin
        ghost_route <= route_now;
      end
      if (net_take) begin
        ghost_beat <= ghost_beat + 9'd1;
      end

      // Ghost counts of the fold
      ghost_captured <= ghost_captured_next;
      ghost_started  <= ghost_started_next;
      if (fold_start) begin
        ghost_done   <= 5'd0;
        staged_admit <= next_staged & (config_ghost_bricks != 5'd0);
        next_staged  <= 1'b0;
      end else begin
        ghost_done <= ghost_done + ghost_done_increment;
        if (classify & (route_now == ROUTE_STAGE)) begin
          next_staged                    <= 1'b1;
          staged_step[stage_write_brick] <= net_step;
        end
      end

      // Credit
      credit_q <= credit_grant;
      if (credit_grant) begin
        credit_outstanding <= 1'b1;
      end else if (classify & (route_now == ROUTE_STAGE)) begin
        credit_outstanding <= 1'b0;
      end

      // Potential port and pair fields
      pot_open <= pot_open_next;
      if (fill_start) begin
        pot_port_count <= 10'd0;
      end else if (pot_transfer) begin
        pot_port_count <= pot_port_count + 10'd1;
      end
      if (fill_start) begin
        pot_count <= 10'd0;
        pot_part  <= 2'd0;
        pot_sent  <= 4'd0;
      end else if (pot_take) begin
        pot_count <= pot_count + 10'd1;
        pot_part  <= pot_part + 2'd1;
        pot_sent  <= 4'd0;
      end else begin
        pot_sent <= pot_sent | pot_grant;
      end
      if (pot_take & (pot_part == 2'd0)) begin
        pot_axis_q <= pot_axis_now;
        pot_pair_q <= pot_pair_now;
      end

      // Completion after the slice pipeline has written the last beat
      if (fold_start) begin
        fold_wait     <= 3'd0;
        fold_complete <= 1'b0;
      end else if (fold_active & fold_beats_done & ~fold_complete) begin
        fold_wait <= fold_wait + 3'd1;
        if (fold_wait == 3'd7) begin
          fold_complete <= 1'b1;
        end
      end
      if (fill_start) begin
        fill_wait     <= 3'd0;
        fill_complete <= 1'b0;
      end else if (fill_active & fill_beats_done & ~fill_complete) begin
        fill_wait <= fill_wait + 3'd1;
        if (fill_wait == 3'd7) begin
          fill_complete <= 1'b1;
        end
      end

      // Saturating counters
      if (drop_now & (dropped != 16'hffff)) begin
        dropped <= dropped + 16'd1;
      end
      framing <= framing_sum[16] ? 16'hffff : framing_sum[15:0];

      // Arbitration
      for (int s = 0; s < 4; s++) begin
        write_valid_q[s] <= |slice_grant[s];
        for (int i = 0; i < 4; i++) begin
          if (slice_grant[s][i]) begin
            rr_pointer[s] <= i[1:0] + 2'd1;
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Slice write channel registers
  // ------------------------------------------------------------------

  logic [3:0] write_clock;
  logic [3:0] write_wake;
  logic [7:0] write_scan_link;

  // A write gate's clock pin sits early on the tree, ahead of the gated
  // registers, so its enable must come from registers through few gates.
  // The grant is about ten gates deep from the skid entries' valid flags
  // (top_place_10: -150.9 ps at the gates at global route), so each gate
  // opens on a superset of its grants: any source whose valid flag is set
  // and whose beat counter points at the slice, or a potential beat not
  // yet sent to it. In a cycle with the gate open and no grant, the write
  // registers load the values of no grant (zero data) while write_valid
  // stays low, so the slice ignores them as before.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      write_wake[s] = (spr_valid & (local_count[8:7] == s[1:0]))
                    | (net_valid & (ghost_beat[8:7] == s[1:0]))
                    | (stage_read_valid & (stage_read_position[8:7] == s[1:0]))
                    | (pot_valid & fill_active & ~pot_sent[s]);
    end
  end

  // The wake is a superset of the grant: a grant without it would lose a
  // write. The check arms once reset_n has been low at a clock edge, so a
  // gate-level run from random registers does not fire it; the arming
  // register starts cleared in simulation and has no load in the netlist.
  logic write_check_armed;

  initial begin
    write_check_armed = 1'b0;
  end

  always @(posedge clock) begin
    write_check_armed <= write_check_armed | ~reset_n;
  end

  for (genvar s = 0; s < 4; s++) begin : g_wake_check
    assert property (@(posedge clock) disable iff (!reset_n || test_scan_en || !write_check_armed)
                     (|slice_grant[s]) |-> write_wake[s]);
  end

  for (genvar s = 0; s < 4; s++) begin : g_write

    logic [255:0] data_q;
    logic         op_q;
    logic         set_q;
    logic [1:0]   axis_q;
    logic [6:0]   index_q;
    logic [1:0]   part_q;
    logic [7:0]   link_in;
    logic [7:0]   link_out;

    gre_clock_gate u_write_gate (
      .clock       (clock),
      .enable      (write_wake[s] | ~reset_n),
      .test_enable (test_mode),
      .gated_clock (write_clock[s])
    );

    if (s == 0) begin : g_first
      assign link_in = {pot_scan_out[7:6], write_valid_q[0], pot_scan_out[4:0]};
    end else begin : g_next
      assign link_in = g_write[s-1].link_out;
    end

    always_ff @(posedge write_clock[s]) begin
      if (test_scan_en) begin
        for (int c = 0; c < 8; c++) begin
          if (c == s) begin
            {data_q[32*c +: 32], op_q, set_q, axis_q, index_q, part_q}
              <= {link_in[c], data_q[32*c +: 32], op_q, set_q, axis_q, index_q, part_q[1]};
          end else begin
            data_q[32*c +: 32] <= {link_in[c], data_q[32*c+1 +: 31]};
          end
        end
      end else begin
        op_q    <= slice_grant[s][SOURCE_FILL];
        set_q   <= slice_grant[s][SOURCE_FILL] ? fill_set : fold_step[0];
        axis_q  <= slice_grant[s][SOURCE_FILL] ? pot_axis_now : 2'd0;
        part_q  <= slice_grant[s][SOURCE_FILL] ? pot_part : 2'd0;
        index_q <= ({7{slice_grant[s][SOURCE_LOCAL]}}  & local_count[6:0])
                 | ({7{slice_grant[s][SOURCE_GHOST]}}  & ghost_beat[6:0])
                 | ({7{slice_grant[s][SOURCE_REPLAY]}} & stage_read_position[6:0])
                 | ({7{slice_grant[s][SOURCE_FILL]}}   & pot_pair_now);
        data_q  <= ({256{slice_grant[s][SOURCE_LOCAL]}}  & spr_data)
                 | ({256{slice_grant[s][SOURCE_GHOST]}}  & net_data)
                 | ({256{slice_grant[s][SOURCE_REPLAY]}} & stage_read_data)
                 | ({256{slice_grant[s][SOURCE_FILL]}}   & pot_data);
      end
    end

    always_comb begin
      for (int c = 0; c < 8; c++) begin
        link_out[c] = data_q[32*c];
      end
      link_out[s] = part_q[0];
    end

    assign write_valid[s] = write_valid_q[s];
    assign write_op[s]    = op_q;
    assign write_set[s]   = set_q;
    assign write_axis[s]  = axis_q;
    assign write_index[s] = index_q;
    assign write_part[s]  = part_q;
    assign write_data[s]  = data_q;

  end

  assign write_scan_link = g_write[3].link_out;
  assign scan_out        = write_scan_link;

  // ------------------------------------------------------------------
  // Registered decodes
  // ------------------------------------------------------------------

  // These registers sit at the end of a scan chain, after the slices.
  always_ff @(posedge clock) begin
    if (test_scan_en) begin
      {ghost_idle_q, ghost_more_q} <= {tail_scan_in, ghost_idle_q};
    end else if (!reset_n) begin
      ghost_idle_q <= 1'b1;
      ghost_more_q <= 1'b0;
    end else begin
      ghost_idle_q <= ghost_idle_next;
      ghost_more_q <= ghost_more_next;
    end
  end

  assign tail_scan_out = ghost_more_q;

endmodule
