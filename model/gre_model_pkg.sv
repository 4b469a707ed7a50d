// ------------------------------------------------------------------
// gre_model_pkg.sv  Transaction model of the redistribution engine
// ------------------------------------------------------------------

package gre_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  typedef logic [31:0]  point_t;
  typedef logic [255:0] beat_t;

  // ------------------------------------------------------------------
  // Constants
  // ------------------------------------------------------------------

  localparam int          BRICK_BEATS   = 512;
  localparam int          PAIR_COUNT    = 128;
  localparam int          HALO_GROUPS   = 256;
  localparam logic [31:0] ID_VALUE      = 32'h4752_4531;

  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_CONFIG        = 12'h004;
  localparam logic [11:0] ADDR_STATUS        = 12'h008;
  localparam logic [11:0] ADDR_DROPPED       = 12'h00C;
  localparam logic [11:0] ADDR_FRAMING       = 12'h010;
  localparam logic [11:0] ADDR_MBIST_BANKS   = 12'h014;
  localparam logic [11:0] ADDR_MBIST_STAGING = 12'h018;

  localparam int PHASE_FREE   = 0;
  localparam int PHASE_FOLD   = 1;
  localparam int PHASE_DRAIN  = 2;
  localparam int PHASE_FILL   = 3;
  localparam int PHASE_UNFOLD = 4;

  // ------------------------------------------------------------------
  // Point addressing
  // ------------------------------------------------------------------

  function automatic int point_at(int x, int y, int z);
    return (z << 8) | (y << 4) | x;
  endfunction

  function automatic int brick_point(int beat, int lane);
    return point_at(8 * (beat & 1) + lane, (beat >> 1) & 15, (beat >> 5) & 15);
  endfunction

  function automatic int pencil_point(int axis, int pair, int part, int lane);
    int along;
    int across;
    int outer;
    along  = 8 * ((part >> 1) & 1) + lane;
    across = ((pair & 7) << 1) | (part & 1);
    outer  = (pair >> 3) & 15;
    case (axis & 3)
      0:       return point_at(along, across, outer);
      1:       return point_at(across, along, outer);
      default: return point_at(across, outer, along);
    endcase
  endfunction

  function automatic int halo_group_count(int dest);
    return (dest < 2) ? 64 : 32;
  endfunction

  function automatic int halo_point(int dest, int index, int word, int half);
    int xp;
    int y;
    int z;
    case (dest)
      0, 1: begin
        xp = (dest == 1) ? 7 : 0;
        y  = 4 * (index & 3) + word;
        z  = (index >> 2) & 15;
      end
      2, 3: begin
        xp = 4 * (index & 1) + word;
        y  = (dest == 3) ? 15 : 0;
        z  = (index >> 1) & 15;
      end
      default: begin
        xp = 4 * (index & 1) + word;
        y  = (index >> 1) & 15;
        z  = (dest == 5) ? 15 : 0;
      end
    endcase
    return point_at(2 * xp + half, y, z);
  endfunction

  // Halo groups that the first read of one brick beat contributes words to.
  // The z faces come from the second read and are left out.
  function automatic int beat_halo_groups(int beat, output int dest [3], output int index [3]);
    int count;
    int y;
    int z;
    int half;
    count = 0;
    half  = beat & 1;
    y     = (beat >> 1) & 15;
    z     = (beat >> 5) & 15;
    dest[count]  = half;
    index[count] = (z << 2) | (y >> 2);
    count++;
    if (y == 0 || y == 15) begin
      dest[count]  = (y == 15) ? 3 : 2;
      index[count] = (z << 1) | half;
      count++;
    end
    return count;
  endfunction

  // ------------------------------------------------------------------
  // Brick of 4,096 points
  // ------------------------------------------------------------------

  class gre_brick;

    point_t point [4096];

    function new();
      foreach (point[i]) point[i] = '0;
    endfunction

    function gre_brick copy();
      gre_brick other;
      other = new();
      other.point = point;
      return other;
    endfunction

    function beat_t brick_beat(int beat);
      beat_t data;
      for (int lane = 0; lane < 8; lane++) data[32*lane +: 32] = point[brick_point(beat, lane)];
      return data;
    endfunction

    function void add_brick_beat(int beat, beat_t data);
      int place;
      for (int lane = 0; lane < 8; lane++) begin
        place        = brick_point(beat, lane);
        point[place] = point[place] + data[32*lane +: 32];
      end
    endfunction

    function beat_t pencil_beat(int axis, int pair, int part);
      beat_t data;
      for (int lane = 0; lane < 8; lane++) data[32*lane +: 32] = point[pencil_point(axis, pair, part, lane)];
      return data;
    endfunction

    function void store_pencil_beat(int axis, int pair, int part, beat_t data);
      for (int lane = 0; lane < 8; lane++) point[pencil_point(axis, pair, part, lane)] = data[32*lane +: 32];
    endfunction

    function beat_t halo_beat(int dest, int index);
      beat_t data;
      for (int word = 0; word < 4; word++) begin
        data[64*word +: 32]      = point[halo_point(dest, index, word, 0)];
        data[64*word + 32 +: 32] = point[halo_point(dest, index, word, 1)];
      end
      return data;
    endfunction

  endclass

  // ------------------------------------------------------------------
  // One time step through the phases of its set
  // ------------------------------------------------------------------

  class gre_step;

    int       number;
    gre_brick brick;
    int       captured;
    int       local_count;
    int       ghost_started;
    int       ghost_done;
    int       requests;
    int       fill_count;
    int       fill_axis;
    int       fill_pair;
    int       itp_count;
    int       halo_count;
    bit       halo_seen [6][64];

    function new(int number, int captured);
      this.number   = number;
      this.captured = captured;
      brick         = new();
      local_count   = 0;
      ghost_started = 0;
      ghost_done    = 0;
      requests      = 0;
      fill_count    = 0;
      fill_axis     = 0;
      fill_pair     = 0;
      itp_count     = 0;
      halo_count    = 0;
      foreach (halo_seen[d, i]) halo_seen[d][i] = 1'b0;
    endfunction

    function bit folded();
      return local_count == BRICK_BEATS && ghost_done >= captured;
    endfunction

  endclass

  // ------------------------------------------------------------------
  // Expected pencil beat
  // ------------------------------------------------------------------

  typedef struct {
    beat_t data;
    bit    last;
    int    request;
    int    part;
    longint ready_edge;
  } pencil_expect_t;

  // ------------------------------------------------------------------
  // Engine model
  // ------------------------------------------------------------------

  class gre_model;

    gre_step steps [int];

    // Configuration and registers
    int apb_config;
    int core_config;
    int dropped;
    int framing;

    // Fold and credit
    int fold_step;
    bit fold_seen;
    bit credit_outstanding;
    int pulses;

    // GATES_OPEN may have reached the core since its last reset, so the
    // pencil, brick and halo payloads go unchecked
    bit payload_unchecked;

    // Index of the last local beat in its brick
    int local_index;

    // Ghost brick on the port, and the step whose fold it joins
    int ghost_beat;
    int ghost_outcome;
    int ghost_target;
    int ghost_brick_step;

    // Staging buffer
    gre_brick staged;
    int       staged_step;
    int       staged_beats;
    int       staged_into;

    // Drain, fill, unfold
    int drain_step;
    int fill_step;
    int unfold_step;
    int halo_step;
    int request_serial;
    pencil_expect_t pencil_queue [$];

    // Errors
    int error_count;

    localparam int OUTCOME_FOLD  = 0;
    localparam int OUTCOME_STAGE = 1;
    localparam int OUTCOME_DROP  = 2;

    function new();
      apb_config        = 0;
      core_config       = 0;
      error_count       = 0;
      fold_seen         = 1'b0;
      payload_unchecked = 1'b0;
      core_reset();
    endfunction

    function void report(string message);
      error_count++;
      $display("BENCH FAIL %0t model: %s", $time, message);
    endfunction

    // ----------------------------------------------------------------
    // Resets and configuration
    // ----------------------------------------------------------------

    function void core_reset();
      steps.delete();
      pencil_queue.delete();
      dropped            = 0;
      framing            = 0;
      credit_outstanding = 1'b0;
      pulses             = 0;
      ghost_beat         = 0;
      ghost_outcome      = OUTCOME_DROP;
      ghost_target       = 0;
      staged             = null;
      staged_step        = -1;
      staged_beats       = 0;
      staged_into        = -1;
      drain_step         = 0;
      fill_step          = 0;
      unfold_step        = 0;
      halo_step          = 0;
      request_serial     = 0;
      fold_step          = -1;
    endfunction

    // Core reset released. The core takes apb_config during its clear.
    function void core_release();
      core_config       = apb_config;
      payload_unchecked = apb_config[5];
      start_fold(0);
    endfunction

    function void apb_reset();
      apb_config = 0;
    endfunction

    function void apb_write_config(int value);
      apb_config = value & 32'h3F;
      if (apb_config[5]) payload_unchecked = 1'b1;
    endfunction

    function void config_taken();
      core_config = apb_config;
    endfunction

    // ----------------------------------------------------------------
    // Fold
    // ----------------------------------------------------------------

    // An unused credit lapses at the fold start
    function void start_fold(int number);
      gre_step step;
      step      = new(number, core_config & 32'h1F);
      steps[number] = step;
      fold_step = number;
      fold_seen = 1'b0;
      credit_outstanding = 1'b0;
      if (staged != null && staged_step == number) begin
        if (step.captured >= 1) begin
          step.ghost_started = 1;
          for (int beat = 0; beat < staged_beats; beat++) step.brick.add_brick_beat(beat, staged.brick_beat(beat));
          staged_into = number;
          if (staged_beats == BRICK_BEATS) step.ghost_done++;
        end else begin
          saturate_dropped();
          staged_into = -2;
        end
        staged = null;
      end
    endfunction

    // The set of step s - 1 may turn FREE while its last brick beats still
    // wait in the top's brick buffer, so a local beat or a credit that shows
    // fold s + 1 running is accepted once that set has begun its unfold.
    function bit infer_start();
      if (fold_step < 0 || !steps[fold_step].folded()) return 1'b0;
      if (fold_step > 0 && steps.exists(fold_step - 1) && steps[fold_step - 1].fill_count < BRICK_BEATS) return 1'b0;
      start_fold(fold_step + 1);
      return 1'b1;
    endfunction

    // Fold s + 1 starts once fold s is complete at the port and the set of
    // step s - 1 has sent its whole potential brick. The engine may start it a
    // few cycles later, so the bench sends no brick whose outcome depends on
    // that gap.
    function void advance();
      while (fold_step >= 0 && steps[fold_step].folded()
             && (fold_step == 0 || !steps.exists(fold_step - 1) || steps[fold_step - 1].itp_count == BRICK_BEATS)) begin
        start_fold(fold_step + 1);
      end
    endfunction

    function void saturate_dropped();
      if (dropped < 16'hFFFF) dropped++;
    endfunction

    function void saturate_framing();
      if (framing < 16'hFFFF) framing++;
    endfunction

    function void local_beat(beat_t data, bit last);
      gre_step step;
      local_index = -1;
      advance();
      if (fold_step < 0) begin
        report("local beat accepted before the clear after reset");
        return;
      end
      step = steps[fold_step];
      if (step.local_count >= BRICK_BEATS && infer_start()) step = steps[fold_step];
      if (step.local_count >= BRICK_BEATS) begin
        report($sformatf("local beat accepted while fold %0d has its 512 local beats and fold %0d cannot start (%0d of %0d ghost bricks added, step %0d sent %0d brick beats)",
                         fold_step, fold_step + 1, step.ghost_done, step.captured, fold_step - 1,
                         steps.exists(fold_step - 1) ? steps[fold_step - 1].itp_count : -1));
        return;
      end
      if (last != (step.local_count == BRICK_BEATS - 1)) saturate_framing();
      step.brick.add_brick_beat(step.local_count, data);
      local_index = step.local_count;
      step.local_count++;
      fold_seen = 1'b1;
      advance();
    endfunction

    function int ghost_decide(int step_field);
      gre_step step;
      step = steps[fold_step];
      if (step_field == (fold_step & 3) && step.ghost_started < step.captured) return OUTCOME_FOLD;
      if (step_field == ((fold_step + 1) & 3) && credit_outstanding) return OUTCOME_STAGE;
      return OUTCOME_DROP;
    endfunction

    function void ghost_beat_in(beat_t data, bit last, int step_field);
      gre_step step;
      advance();
      if (fold_step < 0) begin
        report("ghost beat accepted before the clear after reset");
        return;
      end
      if (ghost_beat == 0) begin
        ghost_outcome    = ghost_decide(step_field);
        ghost_brick_step = -1;
        case (ghost_outcome)
          OUTCOME_FOLD: begin
            ghost_brick_step = fold_step;
            ghost_target     = fold_step;
            steps[fold_step].ghost_started++;
          end
          OUTCOME_STAGE: begin
            ghost_brick_step   = fold_step + 1;
            credit_outstanding = 1'b0;
            staged             = new();
            staged_step        = fold_step + 1;
            staged_beats       = 0;
            staged_into        = -1;
          end
          default: saturate_dropped();
        endcase
      end
      if (last != (ghost_beat == BRICK_BEATS - 1)) saturate_framing();
      case (ghost_outcome)
        OUTCOME_FOLD: begin
          step = steps[ghost_target];
          step.brick.add_brick_beat(ghost_beat, data);
          if (ghost_beat == BRICK_BEATS - 1) step.ghost_done++;
        end
        OUTCOME_STAGE: begin
          if (staged != null) staged.add_brick_beat(ghost_beat, data);
          if (staged_into >= 0) begin
            step = steps[staged_into];
            step.brick.add_brick_beat(ghost_beat, data);
            if (ghost_beat == BRICK_BEATS - 1) step.ghost_done++;
          end
          staged_beats = ghost_beat + 1;
        end
        default: ;
      endcase
      ghost_beat = (ghost_beat + 1) % BRICK_BEATS;
      advance();
    endfunction

    // Pulse n shows that the fold of step n has started. Its credit admits
    // one brick of step n + 1 and replaces a credit still unused.
    function void credit_pulse();
      advance();
      if (fold_step < pulses) void'(infer_start());
      if (fold_step != pulses)
        report($sformatf("net_ghost_credit pulse %0d while the ports show the fold of step %0d", pulses, fold_step));
      if (staged != null && staged_step == fold_step + 1)
        report($sformatf("net_ghost_credit pulsed while staging holds a brick of step %0d", staged_step));
      credit_outstanding = 1'b1;
      fold_seen          = 1'b1;
      pulses++;
    endfunction


    function bit fold_started(int number);
      return fold_step == number && fold_seen;
    endfunction

    function bit folded(int number);
      return steps.exists(number) && steps[number].folded();
    endfunction


    // ----------------------------------------------------------------
    // Drain
    // ----------------------------------------------------------------

    function void pencil_request(int axis, int pair, longint accept_edge);
      gre_step        step;
      pencil_expect_t wanted;
      advance();
      if (!steps.exists(drain_step) || !steps[drain_step].folded()) begin
        report($sformatf("pencil request accepted while no set drains (step %0d not folded)", drain_step));
        return;
      end
      step = steps[drain_step];
      for (int part = 0; part < 4; part++) begin
        wanted.data       = step.brick.pencil_beat(axis, pair, part);
        wanted.last       = (part == 3);
        wanted.request    = request_serial;
        wanted.part       = part;
        wanted.ready_edge = accept_edge + 7 + part;
        pencil_queue.push_back(wanted);
      end
      request_serial++;
      step.requests++;
      if (step.requests == PAIR_COUNT) drain_step++;
    endfunction

    function void pencil_beat_out(beat_t data, bit last);
      pencil_expect_t wanted;
      if (pencil_queue.size() == 0) begin
        report("fft_pencil beat with no request waiting");
        return;
      end
      wanted = pencil_queue.pop_front();
      if (!payload_unchecked && (data !== wanted.data || last !== wanted.last))
        report($sformatf("fft_pencil request %0d beat %0d: expected data %h last %0d, seen %h last %0d",
                         wanted.request, wanted.part, wanted.data, wanted.last, data, last));
    endfunction

    // ----------------------------------------------------------------
    // Fill
    // ----------------------------------------------------------------

    function void pot_beat_in(beat_t data, bit last, int axis, int pair);
      gre_step step;
      int      part;
      if (!steps.exists(fill_step) || steps[fill_step].requests < PAIR_COUNT) begin
        report($sformatf("potential beat accepted while no set fills (step %0d)", fill_step));
        return;
      end
      step = steps[fill_step];
      part = step.fill_count & 3;
      if (part == 0) begin
        step.fill_axis = axis;
        step.fill_pair = pair;
      end
      if (last != (part == 3)) saturate_framing();
      step.brick.store_pencil_beat(step.fill_axis, step.fill_pair, part, data);
      step.fill_count++;
      if (step.fill_count == BRICK_BEATS) fill_step++;
      advance();
    endfunction

    // ----------------------------------------------------------------
    // Unfold
    // ----------------------------------------------------------------

    function void itp_beat_out(beat_t data, bit last);
      gre_step step;
      beat_t   wanted;
      if (!steps.exists(unfold_step) || steps[unfold_step].fill_count < BRICK_BEATS) begin
        report($sformatf("itp_brick beat while no set unfolds (step %0d)", unfold_step));
        return;
      end
      step   = steps[unfold_step];
      wanted = step.brick.brick_beat(step.itp_count);
      if (!payload_unchecked && (data !== wanted || last !== (step.itp_count == BRICK_BEATS - 1)))
        report($sformatf("itp_brick step %0d beat %0d: expected %h last %0d, seen %h last %0d",
                         unfold_step, step.itp_count, wanted, step.itp_count == BRICK_BEATS - 1, data, last));
      step.itp_count++;
      if (step.itp_count == BRICK_BEATS) unfold_step++;
      advance();
    endfunction

    // A group belongs to the oldest filled step that still lacks it. An
    // unchecked beat counts for the oldest filled step short of groups.
    function void halo_beat_out(beat_t data, bit last, int dest, int index);
      gre_step step;
      beat_t   wanted;
      int      number;
      if (payload_unchecked) begin
        for (int n = halo_step; n < fill_step; n++) begin
          if (steps.exists(n) && steps[n].halo_count < HALO_GROUPS) begin
            steps[n].halo_count++;
            break;
          end
        end
        while (steps.exists(halo_step) && steps[halo_step].halo_count == HALO_GROUPS) halo_step++;
        return;
      end
      if (dest > 5 || index >= halo_group_count(dest)) begin
        report($sformatf("net_halo dest %0d index %0d is not a group of section 1.4", dest, index));
        return;
      end
      number = -1;
      for (int n = halo_step; n < fill_step; n++) begin
        if (steps.exists(n) && !steps[n].halo_seen[dest][index]) begin
          number = n;
          break;
        end
      end
      if (number < 0) begin
        report($sformatf("net_halo group dest %0d index %0d with no filled step lacking it", dest, index));
        return;
      end
      step   = steps[number];
      wanted = step.brick.halo_beat(dest, index);
      if (data !== wanted)
        report($sformatf("net_halo step %0d dest %0d index %0d: expected %h, seen %h", number, dest, index, wanted, data));
      if (last !== (index == halo_group_count(dest) - 1))
        report($sformatf("net_halo step %0d dest %0d index %0d: last %0d", number, dest, index, last));
      step.halo_seen[dest][index] = 1'b1;
      step.halo_count++;
      while (steps.exists(halo_step) && steps[halo_step].halo_count == HALO_GROUPS) halo_step++;
    endfunction

    // ----------------------------------------------------------------
    // Progress and status
    // ----------------------------------------------------------------

    // Steps that have sent their brick and all their halo groups
    function int steps_complete();
      int n;
      n = 0;
      while (steps.exists(n) && steps[n].itp_count == BRICK_BEATS && steps[n].halo_count == HALO_GROUPS) n++;
      return n;
    endfunction

    function int set_phase(int set);
      gre_step step;
      for (int n = fold_step; n >= 0 && n >= fold_step - 1; n--) begin
        if ((n & 1) == set && steps.exists(n)) begin
          step = steps[n];
          if (!step.folded())                    return PHASE_FOLD;
          if (step.requests < PAIR_COUNT)        return PHASE_DRAIN;
          if (step.fill_count < BRICK_BEATS)     return PHASE_FILL;
          if (step.itp_count < BRICK_BEATS)      return PHASE_UNFOLD;
          return PHASE_FREE;
        end
      end
      return PHASE_FREE;
    endfunction

    function logic [31:0] status_value(bit config_pending);
      logic [31:0] value;
      value       = '0;
      value[1:0]  = fold_step[1:0];
      value[4:2]  = set_phase(0);
      value[7:5]  = set_phase(1);
      value[8]    = config_pending;
      return value;
    endfunction

    // Groups started by the first n beats of a slice-order unfold
    function int halo_groups_started(int beats);
      bit seen [6][64];
      int dest [3];
      int index [3];
      int count;
      int groups;
      groups = 0;
      foreach (seen[d, i]) seen[d][i] = 1'b0;
      for (int beat = 0; beat < beats; beat++) begin
        count = beat_halo_groups(beat, dest, index);
        for (int g = 0; g < count; g++) begin
          if (!seen[dest[g]][index[g]]) groups++;
          seen[dest[g]][index[g]] = 1'b1;
        end
      end
      return groups;
    endfunction

  endclass

endpackage
