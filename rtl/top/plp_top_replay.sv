// Replay ingress: accepts, push commands, header and trailer checks, slot results.
module plp_top_replay (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        rp_tvalid,
  input  logic        rp_tlast,
  output logic        rp_tready,

  input  logic        replay_state,
  input  logic        holdup,
  input  logic        abort,
  input  logic        end_replay,        // ring command
  output logic        replay_end,        // the command takes effect, every accepted beat written

  // commands for the command register
  output logic        push,
  output logic [1:0]  push_kind,

  // lane header ports
  input  logic [3:0][63:0] hdr_lane,

  // CRC fold of the replay beats
  output logic        fold,              // the lane contributions in the CRC input register belong to a header or payload beat
  output logic        fold_init,         // ... to a header
  input  logic [31:0] image_crc,         // CRC of the header and payload beats folded so far

  // results
  output logic [11:0] slot_set,
  output logic [11:0] slot_clear,
  output logic [15:0] replay_failed,
  input  logic [15:0] failed_clear
);

  import plp_pkg::*;

  // INPUT REGISTERS
  logic accepted;
  logic last;
  logic stale;      // the beat on the stream was held there across a core reset or an abort
  logic discard;    // the accepted beat is such a beat

  always_ff @(posedge clk) begin
    if (rst) begin
      accepted <= 1'b0;
      discard  <= 1'b0;
    end else begin
      accepted <= rp_tvalid && rp_tready;
      discard  <= rp_tvalid && rp_tready && stale;
    end
  end

  // A source must hold its beat until it is taken, so a beat that stays on the stream from the edge
  // at which the core enters reset, or from an edge of an abort, belongs to the interrupted replay. It
  // is taken once rp_tready rises again and dropped, so that the restarted replay's first beat is the
  // one taken as a header. A beat first raised later in the reset is a new replay's.
  logic rst_before;

  always_ff @(posedge clk) begin
    last       <= rp_tlast;
    rst_before <= rst;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stale <= rp_tvalid && (stale || !rst_before);
    end else if (!rp_tvalid || rp_tready) begin
      stale <= 1'b0;
    end else if (abort) begin
      stale <= 1'b1;
    end
  end

  // The slices' replay FIFOs drain one entry a cycle and never fill, so room is not counted.
  logic end_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      rp_tready <= 1'b0;
    end else begin
      rp_tready <= replay_state && !holdup && !abort && !end_replay && !end_pending;
    end
  end

  // BEAT KIND
  logic expect_header;

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      expect_header <= 1'b1;
    end else if (accepted && !discard) begin
      expect_header <= last;
    end
  end

  assign push      = accepted && !discard && !abort;
  assign push_kind = expect_header ? BEAT_HEADER : (last ? BEAT_TRAILER : BEAT_PAYLOAD);

  // DELAY TO THE LANE PORTS
  // The command register is stage 1; stage 4 meets the lanes' CRC and header registers.
  logic [4:1]      stage_valid;
  logic [4:1][1:0] stage_kind;
  logic [4:1]      stage_last;

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:1], push};
    end
  end

  always_ff @(posedge clk) begin
    stage_kind <= {stage_kind[3:1], push_kind};
    stage_last <= {stage_last[3:1], last};
  end

  // HEADER INPUT REGISTERS
  // Loaded only for header and trailer beats, so they sit behind a clock gate.
  logic            header_clk;
  logic [3:0][63:0] copy;

  plp_icg u_header_icg (
    .clk       (clk),
    .enable    (stage_valid[3] && stage_kind[3] != BEAT_PAYLOAD),
    .scan_en   (scan_en),
    .gated_clk (header_clk)
  );

  always_ff @(posedge header_clk) begin
    copy <= hdr_lane;
  end

  // COPY CHECKS
  logic        copies_equal;
  logic [3:0]  slot;
  logic [1:0]  kind;
  logic [8:0]  beats;
  logic        slot_known;
  logic        header_good;
  logic [11:0] names;

  assign copies_equal = copy[0] == copy[1] && copy[0] == copy[2] && copy[0] == copy[3];
  assign slot         = copy[0][3:0];
  assign kind         = copy[0][5:4];
  assign beats        = copy[0][16:8];
  assign slot_known   = slot < 4'(SLOTS);

  assign header_good = copies_equal && copy[0][63:48] == MAGIC && slot_known && kind == (slot[3] ? KIND_PARITY : KIND_FRAGMENT) && beats == (slot[3] ? 9'(PARITY_BEATS) : 9'(FRAG_BEATS));

  always_comb begin
    names = 12'd0;
    for (int i = 0; i < 4; i++) begin
      if (copy[i][3:0] < 4'(SLOTS)) begin
        names[copy[i][3:0]] = 1'b1;
      end
    end
  end

  // IMAGE STATE
  logic        at_header;
  logic        at_trailer;
  logic        image_good;
  logic [3:0]  image_slot;
  logic [15:0] image_seq;
  logic [8:0]  image_beats;
  logic [11:0] image_names;
  logic [8:0]  beat_count;   // header and payload beats so far

  assign at_header  = stage_valid[4] && stage_kind[4] == BEAT_HEADER;
  assign at_trailer = stage_valid[4] && (stage_kind[4] == BEAT_TRAILER || (stage_kind[4] == BEAT_HEADER && stage_last[4]));

  always_ff @(posedge clk) begin
    if (at_header) begin
      image_good  <= header_good;
      image_slot  <= slot;
      image_seq   <= copy[0][47:32];
      image_beats <= beats;
      image_names <= names;
    end
  end

  always_ff @(posedge clk) begin
    if (at_header) begin
      beat_count <= 9'd1;
    end else if (stage_valid[4] && stage_kind[4] == BEAT_PAYLOAD && beat_count != 9'h1FF) begin
      beat_count <= beat_count + 1'b1;
    end
  end

  assign fold      = stage_valid[4] && stage_kind[4] != BEAT_TRAILER && !abort;
  assign fold_init = stage_kind[4] == BEAT_HEADER;

  // IMAGE OPEN
  // Set at a header that is not also a trailer, so END_REPLAY can fail an image cut short.
  logic image_open;

  always_ff @(posedge clk) begin
    if (rst || abort || replay_end || at_trailer) begin
      image_open <= 1'b0;
    end else if (at_header) begin
      image_open <= 1'b1;
    end
  end

  // END OF REPLAY
  // END_REPLAY waits until the last accepted beat has left the fourth delay stage, by which edge its
  // lanes have written it and its checks have landed.
  logic drained;

  assign drained    = !accepted && stage_valid == '0;
  assign replay_end = end_pending && drained;

  always_ff @(posedge clk) begin
    if (rst || abort || replay_end) begin
      end_pending <= 1'b0;
    end else if (end_replay && replay_state && !holdup) begin
      end_pending <= 1'b1;
    end
  end

  // TRAILER CHECK
  // A one-beat image is both header and trailer and always fails, with its own copies naming the slots.
  logic        trailer_good;
  logic        image_pass;
  logic [11:0] fail_names;

  assign trailer_good = copies_equal && copy[0][63:48] == MAGIC && copy[0][47:32] == image_seq && copy[0][31:0] == image_crc && beat_count == image_beats + 9'd1;
  assign image_pass   = at_trailer && stage_kind[4] == BEAT_TRAILER && image_good && trailer_good && !abort;
  assign fail_names   = (stage_kind[4] == BEAT_HEADER) ? names : image_names;

  logic cut_short;   // END_REPLAY with an image open

  assign cut_short = replay_end && image_open;

  always_comb begin
    slot_set   = 12'd0;
    slot_clear = 12'd0;
    if (image_pass) begin
      slot_set[image_slot] = 1'b1;
    end else if (at_trailer && !abort) begin
      slot_clear = fail_names;
    end else if (cut_short) begin
      slot_clear = image_names;
    end
  end

  // FAILED SLOTS
  logic no_slot_named;

  assign no_slot_named = ((at_trailer && !image_pass && !abort) || cut_short) && slot_clear == 12'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      replay_failed <= 16'd0;
    end else begin
      replay_failed <= (replay_failed & ~failed_clear) | {no_slot_named, 3'd0, slot_clear};
    end
  end

endmodule
