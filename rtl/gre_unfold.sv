// ------------------------------------------------------------------
// gre_unfold.sv  Brick-order reads, halo-copy queue and clears
// ------------------------------------------------------------------

module gre_unfold #(
  parameter int HALO_QUEUE_DEPTH = 8
) (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         test_mode,
  input  logic         test_scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic [1:0]   config_slice,
  input  logic         enable,
  input  logic         read_valid,
  input  logic         read_op,
  input  logic         read_set,
  input  logic         read_credit,
  input  logic         halo_credit,
  input  logic         slot_free,
  input  logic [255:0] result_data,
  output logic         unfold_read_valid,
  output logic         unfold_read_set,
  output logic [6:0]   unfold_read_address,
  output logic         unfold_read_face,
  output logic         clear_valid,
  output logic         clear_set,
  output logic [6:0]   clear_address,
  output logic         unfold_done,
  output logic         halo_valid,
  output logic [2:0]   halo_face,
  output logic [5:0]   halo_index,
  output logic [255:0] halo_data
);

  // An odd depth keeps one spare entry so that the two write ports always
  // meet entries of opposite parity. The room check still uses the depth.
  localparam int ENTRIES      = HALO_QUEUE_DEPTH + HALO_QUEUE_DEPTH % 2;
  localparam int POINTER      = $clog2(ENTRIES);
  localparam int COUNT        = $clog2(HALO_QUEUE_DEPTH + 3);
  localparam int CREDIT       = 6;
  localparam int ENTRY_BITS   = 265;

  localparam logic [COUNT-1:0]   DEPTH_LIMIT = COUNT'(HALO_QUEUE_DEPTH);
  localparam logic [POINTER-1:0] LAST_ENTRY  = POINTER'(ENTRIES - 1);

  // ------------------------------------------------------------------
  // Unfold state
  // ------------------------------------------------------------------

  logic              active;
  logic              unfold_set;
  logic [7:0]        brick_count;
  logic [5:0]        face_count;
  logic              finishing;
  logic [CREDIT-1:0] read_credits;
  logic [CREDIT-1:0] halo_credits;
  logic [COUNT-1:0]  reserved;
  logic [COUNT-1:0]  present;
  logic              halo_go;

  // Slice 0 holds plane z = 0 at zl = 0 and slice 3 plane z = 15 at zl = 3
  logic       face_slice;
  logic [1:0] face_plane;
  logic [2:0] face_code;

  assign face_slice = config_slice == 2'd0 || config_slice == 2'd3;
  assign face_plane = config_slice[1] ? 2'd3 : 2'd0;
  assign face_code  = config_slice[1] ? 3'd5 : 3'd4;

  // ------------------------------------------------------------------
  // Read issue
  // ------------------------------------------------------------------

  logic             brick_pending;
  logic             face_pending;
  logic [6:0]       brick_address;
  logic [6:0]       face_address;
  logic [1:0]       brick_groups;
  logic             brick_go;
  logic             face_go;
  logic             brick_clear;
  logic             face_clear;
  logic [COUNT-1:0] face_need;
  logic             all_done;

  assign brick_pending = active && !brick_count[7];
  assign face_pending  = active && face_slice && !face_count[5];
  assign brick_address = brick_count[6:0];
  assign face_address  = {face_plane, face_count[4:0]};
  assign brick_groups  = 2'(brick_address[4:1] == 4'd0 || brick_address[4:1] == 4'd15) + 2'(brick_address[2:1] == 2'd3);
  assign all_done      = brick_count[7] && (!face_slice || face_count[5]);

  // A z face read leaves room for a two-group brick beat while brick beats
  // are still due, so that it never holds up the brick stream.
  assign face_need = brick_pending ? COUNT'(3) : COUNT'(1);

  assign brick_go = brick_pending && read_credits != '0 && slot_free && reserved + COUNT'(brick_groups) <= DEPTH_LIMIT;
  assign face_go  = !brick_go && face_pending && slot_free && reserved + face_need <= DEPTH_LIMIT;

  // A word of the face plane is cleared by whichever of its two reads is later
  assign brick_clear = !(face_slice && brick_address[6:5] == face_plane) || face_count > {1'b0, brick_address[4:0]};
  assign face_clear  = brick_count > {1'b0, face_address};

  assign unfold_read_valid   = brick_go || face_go;
  assign unfold_read_set     = unfold_set;
  assign unfold_read_address = brick_go ? brick_address : face_address;
  assign unfold_read_face    = !brick_go;

  // ------------------------------------------------------------------
  // Sequence and counters
  // ------------------------------------------------------------------

  logic [COUNT-1:0] reserve_add;
  logic [1:0]       write_count;

  assign reserve_add = brick_go ? COUNT'(brick_groups) : COUNT'(face_go);

  always_ff @(posedge clock) begin
    if (test_scan_en) begin
      {active, unfold_set, brick_count, face_count, finishing, read_credits} <= {halo_data[128], active, unfold_set, brick_count, face_count, finishing, read_credits[CREDIT-1:1]};
      {halo_credits, reserved, present} <= {halo_data[160], halo_credits, reserved, present[COUNT-1:1]};
      {clear_valid, clear_set, clear_address, unfold_done} <= {halo_index[0], clear_valid, clear_set, clear_address};
    end else if (!reset_n) begin
      active       <= 1'b0;
      brick_count  <= '0;
      face_count   <= '0;
      finishing    <= 1'b0;
      read_credits <= '0;
      halo_credits <= '0;
      reserved     <= '0;
      present      <= '0;
      clear_valid  <= 1'b0;
      unfold_done  <= 1'b0;
    end else begin
      if (active && all_done) begin
        active <= 1'b0;
      end else if (enable && read_valid && read_op && !active) begin
        active      <= 1'b1;
        unfold_set  <= read_set;
        brick_count <= '0;
        face_count  <= '0;
      end else begin
        brick_count <= brick_count + 8'(brick_go);
        face_count  <= face_count + 6'(face_go);
      end
      finishing     <= active && all_done;
      unfold_done   <= finishing;
      read_credits  <= read_credits + CREDIT'(read_credit) - CREDIT'(brick_go);
      halo_credits  <= halo_credits + CREDIT'(halo_credit) - CREDIT'(halo_go);
      reserved      <= reserved + reserve_add - COUNT'(halo_go);
      present       <= present + COUNT'(write_count) - COUNT'(halo_go);
      clear_valid   <= (brick_go && brick_clear) || (face_go && face_clear);
      clear_set     <= unfold_set;
      clear_address <= unfold_read_address;
    end
  end

  // Reads in flight, stage 3 meets the beat in the result register
  logic [3:1]      issue_valid;
  logic [3:1]      issue_face;
  logic [3:1][6:0] issue_address;

  always_ff @(posedge clock) begin
    if (test_scan_en) begin
      {issue_valid, issue_face, issue_address} <= {halo_data[192], issue_valid, issue_face, issue_address[3:2], issue_address[1][6:1]};
    end else if (!reset_n) begin
      issue_valid <= '0;
    end else begin
      issue_valid   <= {issue_valid[2:1], unfold_read_valid};
      issue_face    <= {issue_face[2:1], unfold_read_face};
      issue_address <= {issue_address[2:1], unfold_read_address};
    end
  end

  // ------------------------------------------------------------------
  // Halo groups of a beat
  // ------------------------------------------------------------------

  logic [6:0]  beat_address;
  logic [3:0]  beat_y;
  logic        beat_upper;
  logic [3:0]  beat_z;
  logic        brick_beat;
  logic        face_beat;
  logic [63:0] edge_word;
  logic [1:0]  edge_position;

  assign beat_address  = issue_address[3];
  assign beat_y        = beat_address[4:1];
  assign beat_upper    = beat_address[0];
  assign beat_z        = {config_slice, beat_address[6:5]};
  assign brick_beat    = issue_valid[3] && !issue_face[3];
  assign face_beat     = issue_valid[3] && issue_face[3];
  assign edge_word     = beat_upper ? result_data[255:192] : result_data[63:0];
  assign edge_position = beat_y[1:0];

  // Whole groups, y faces from brick beats and z faces from face reads
  logic                  plane_group_valid;
  logic [ENTRY_BITS-1:0] plane_group;

  always_comb begin
    plane_group_valid = face_beat || (brick_beat && (beat_y == 4'd0 || beat_y == 4'd15));
    if (face_beat) begin
      plane_group = {face_code, 1'b0, beat_address[4:0], result_data};
    end else begin
      plane_group = {beat_y == 4'd0 ? 3'd2 : 3'd3, 1'b0, beat_z, beat_upper, result_data};
    end
  end

  // x face words, four consecutive y in one group
  logic [1:0][2:0][63:0]  edge_words;
  logic                   edge_group_valid;
  logic [ENTRY_BITS-1:0]  edge_group;

  assign edge_group_valid = brick_beat && edge_position == 2'd3;
  assign edge_group       = {2'b00, beat_upper, beat_z, beat_y[3:2], edge_word, edge_words[beat_upper]};

  logic [1:0][2:0][1:0] edge_scan_in;
  logic [1:0][2:0][1:0] edge_scan_out;

  for (genvar face = 0; face < 2; face++) begin : g_edge_face
    for (genvar position = 0; position < 3; position++) begin : g_edge_word

      logic        word_clock;
      logic        word_load;
      logic [63:0] word;

      assign word_load = brick_beat && beat_upper == 1'(face) && edge_position == 2'(position);

      gre_clock_gate u_word_gate (
        .clock       (clock),
        .enable      (word_load || !reset_n),
        .test_enable (test_mode),
        .gated_clock (word_clock)
      );

      always_ff @(posedge word_clock) begin
        if (test_scan_en) begin
          word[63:32] <= {edge_scan_in[face][position][1], word[63:33]};
          word[31:0]  <= {edge_scan_in[face][position][0], word[31:1]};
        end else begin
          word <= edge_word;
        end
      end

      assign edge_words[face][position]       = word;
      assign edge_scan_out[face][position][1] = word[32];
      assign edge_scan_out[face][position][0] = word[0];

    end
  end

  // ------------------------------------------------------------------
  // Halo-copy queue
  // ------------------------------------------------------------------

  logic [POINTER-1:0]    write_pointer;
  logic [POINTER-1:0]    write_next;
  logic [POINTER-1:0]    read_pointer;
  logic [ENTRY_BITS-1:0] first_group;
  logic [ENTRY_BITS-1:0] second_group;
  logic [ENTRY_BITS-1:0] even_group;
  logic [ENTRY_BITS-1:0] odd_group;

  assign write_count  = 2'(plane_group_valid) + 2'(edge_group_valid);
  assign first_group  = plane_group_valid ? plane_group : edge_group;
  assign second_group = edge_group;
  assign write_next   = write_pointer == LAST_ENTRY ? '0 : write_pointer + POINTER'(1);

  // The two groups of a cycle go to entries of opposite parity, so each
  // entry takes its data from one of two buses without a mux of its own.
  assign even_group = write_pointer[0] ? second_group : first_group;
  assign odd_group  = write_pointer[0] ? first_group : second_group;

  logic [ENTRIES-1:0][ENTRY_BITS-1:0] entries;
  logic [ENTRIES:0][7:0]              entry_scan;

  assign entry_scan[0] = scan_in;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry

    localparam int META_CHAIN = entry % 8;

    logic                  entry_clock;
    logic                  entry_load;
    logic [255:0]          data;
    logic [8:0]            meta;
    logic [7:0]            chain_out;

    assign entry_load = (write_count != 2'd0 && write_pointer == POINTER'(entry)) || (write_count == 2'd2 && write_next == POINTER'(entry));

    gre_clock_gate u_entry_gate (
      .clock       (clock),
      .enable      (entry_load || !reset_n),
      .test_enable (test_mode),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (test_scan_en) begin
        for (int chain = 0; chain < 8; chain++) begin
          data[32 * chain +: 32] <= {entry_scan[entry][chain], data[32 * chain + 1 +: 31]};
        end
        meta <= {data[32 * META_CHAIN], meta[8:1]};
      end else if (entry % 2 == 1) begin
        {meta, data} <= odd_group;
      end else begin
        {meta, data} <= even_group;
      end
    end

    always_comb begin
      for (int chain = 0; chain < 8; chain++) begin
        chain_out[chain] = data[32 * chain];
      end
      chain_out[META_CHAIN] = meta[0];
    end

    assign entries[entry]        = {meta, data};
    assign entry_scan[entry + 1] = chain_out;

  end

  // ------------------------------------------------------------------
  // Halo output
  // ------------------------------------------------------------------

  logic halo_clock;

  assign halo_go = present != '0 && halo_credits != '0;

  gre_clock_gate u_halo_gate (
    .clock       (clock),
    .enable      (halo_go || !reset_n),
    .test_enable (test_mode),
    .gated_clock (halo_clock)
  );

  logic [7:0] halo_scan_in;

  always_ff @(posedge halo_clock) begin
    if (test_scan_en) begin
      for (int chain = 0; chain < 8; chain++) begin
        halo_data[32 * chain +: 32] <= {halo_scan_in[chain], halo_data[32 * chain + 1 +: 31]};
      end
      {halo_face, halo_index} <= {halo_data[224], halo_face, halo_index[5:1]};
    end else begin
      {halo_face, halo_index, halo_data} <= entries[read_pointer];
    end
  end

  always_ff @(posedge clock) begin
    if (test_scan_en) begin
      {write_pointer, read_pointer, halo_valid} <= {unfold_done, write_pointer, read_pointer};
    end else if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      halo_valid    <= 1'b0;
    end else begin
      if (write_count == 2'd1) begin
        write_pointer <= write_next;
      end else if (write_count == 2'd2) begin
        write_pointer <= write_next == LAST_ENTRY ? '0 : write_next + POINTER'(1);
      end
      if (halo_go) begin
        read_pointer <= read_pointer == LAST_ENTRY ? '0 : read_pointer + POINTER'(1);
      end
      halo_valid <= halo_go;
    end
  end

  // ------------------------------------------------------------------
  // Scan order
  // ------------------------------------------------------------------

  // Chain c runs through slice c of every entry, two halves of the x face
  // words (chains 0 to 3) or one (chains 4 to 7), slice c of the halo
  // output and, on chains 4 to 7, the control registers.
  always_comb begin
    edge_scan_in[0][0] = {entry_scan[ENTRIES][1], entry_scan[ENTRIES][0]};
    edge_scan_in[0][1] = {entry_scan[ENTRIES][3], entry_scan[ENTRIES][2]};
    edge_scan_in[0][2] = {entry_scan[ENTRIES][5], entry_scan[ENTRIES][4]};
    edge_scan_in[1][0] = {entry_scan[ENTRIES][7], entry_scan[ENTRIES][6]};
    edge_scan_in[1][1] = {edge_scan_out[0][0][1], edge_scan_out[0][0][0]};
    edge_scan_in[1][2] = {edge_scan_out[0][1][1], edge_scan_out[0][1][0]};
    halo_scan_in[0]    = edge_scan_out[1][1][0];
    halo_scan_in[1]    = edge_scan_out[1][1][1];
    halo_scan_in[2]    = edge_scan_out[1][2][0];
    halo_scan_in[3]    = edge_scan_out[1][2][1];
    halo_scan_in[4]    = edge_scan_out[0][2][0];
    halo_scan_in[5]    = edge_scan_out[0][2][1];
    halo_scan_in[6]    = edge_scan_out[1][0][0];
    halo_scan_in[7]    = edge_scan_out[1][0][1];
  end

  always_comb begin
    for (int chain = 0; chain < 8; chain++) begin
      scan_out[chain] = halo_data[32 * chain];
    end
    scan_out[4] = read_credits[0];
    scan_out[5] = present[0];
    scan_out[6] = issue_address[1][0];
    scan_out[7] = halo_valid;
  end

endmodule
