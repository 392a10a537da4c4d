// Flush scheduler: image order, two images in flight, die round robin and the beat pick.
module plp_top_sched (
  input  logic        clk,
  input  logic        rst,

  input  logic [plp_pkg::DIES-1:0] die_busy,

  input  logic        flush_start,
  input  logic        flushing,
  input  logic [11:0] slot_valid,
  input  logic [5:0]  sram_clear,
  input  logic        fits,
  input  logic        settled,
  input  logic [1:0]  staged_beats,      // manifest payload beats whose four entries are staged

  // pick, for the command register
  output logic        pick,
  output logic [1:0]  pick_beat,         // command beat kind: payload, header, trailer, manifest payload
  output logic [1:0]  pick_kind,         // image kind
  output logic        pick_context,
  output logic [3:0]  pick_slot,
  output logic [5:0]  pick_die,
  output logic [2:0]  pick_sram,
  output logic [7:0]  pick_row,
  output logic        pick_end,          // last beat of the flush
  output logic        start_parity,

  // decisions, for the manifest entries
  output logic [11:0]       decided,         // bit s: slots 0 to s are decided
  output logic [11:0][1:0]  slot_status,
  output logic [11:0][5:0]  slot_die,
  output logic              record,          // the die of record_slot is in record_die, not yet in slot_die
  output logic [3:0]        record_slot,
  output logic [5:0]        record_die,
  output logic [3:0]        dropped
);

  import plp_pkg::*;

  localparam logic [1:0] BEAT_MANIFEST = 2'd3;

  // Lowest set bit, through a prefix OR of log depth.
  function automatic logic [63:0] first_one(input logic [63:0] value);
    logic [63:0] below;
    below = value << 1;
    for (int k = 1; k < 64; k = k * 2) begin
      below = below | (below << k);
    end
    return value & ~below;
  endfunction

  // One-hot to index.
  function automatic logic [5:0] index64(input logic [63:0] onehot);
    logic [5:0] index;
    for (int b = 0; b < 6; b++) begin
      logic [63:0] mask;
      for (int i = 0; i < 64; i++) begin
        mask[i] = 1'((i >> b) & 1);
      end
      index[b] = |(onehot & mask);
    end
    return index;
  endfunction

  // DIE BUSY INPUT REGISTER
  logic [63:0] busy;

  always_ff @(posedge clk) begin
    busy <= die_busy;
  end

  // IMAGE CONTEXTS
  logic [1:0]        active;
  logic [1:0][1:0]   context_kind;
  logic [1:0][5:0]   context_die;
  logic [1:0][63:0]  context_die_onehot;
  logic [1:0][2:0]   context_sram;
  logic [1:0][7:0]   context_row;
  logic [1:0][8:0]   remaining;      // payload beats still to pick
  logic [1:0]        payload_left;   // remaining is not zero
  logic [1:0]        last_payload;   // remaining is one
  logic [1:0][2:0]   trailer_wait;
  logic [1:0]        trailer_ready;
  logic              older;

  // READY BEATS
  // The pick reads only flags that were registered, to keep counters off the loop.
  logic [1:0] ready;
  logic [7:0] clear_by_sram;

  assign clear_by_sram = {2'b00, sram_clear};

  for (genvar c = 0; c < 2; c++) begin : g_ready
    logic die_free;
    logic payload_ok;
    logic trailer_ok;

    // The manifest's header goes out at once; its payload waits for the staging registers, and its
    // trailer for every other image, so that it is the last beat of the flush.
    assign die_free        = !(|(busy & context_die_onehot[c]));
    assign payload_ok      = context_kind[c] == KIND_MANIFEST ? context_row[c][1:0] < staged_beats : clear_by_sram[context_sram[c]];
    assign trailer_ok      = trailer_ready[c] && (context_kind[c] != KIND_MANIFEST || !active[!c]);
    assign ready[c]        = active[c] && die_free && (payload_left[c] ? payload_ok : trailer_ok);
  end

  logic pick_older;
  logic pick_younger;
  logic beat_pick;
  logic chosen;          // context of the picked beat

  assign pick_older   = ready[older];
  assign pick_younger = !pick_older && ready[!older];
  assign beat_pick    = pick_older || pick_younger;
  assign chosen       = pick_older ? older : !older;

  // NEXT IMAGE IN SLOT ORDER
  logic [11:0] taken;          // started or dropped
  logic        manifest_started;
  logic [11:0] open_slots;
  logic [11:0] candidate_onehot;
  logic        candidate_found;
  logic [3:0]  candidate;
  logic        candidate_fragment;
  logic        candidate_parity;
  logic        candidate_manifest;

  assign open_slots       = slot_valid & ~taken;
  assign candidate_onehot = open_slots & (~open_slots + 12'd1);
  assign candidate_found  = |open_slots;

  always_comb begin
    candidate = 4'(SLOTS);
    for (int s = 0; s < SLOTS; s++) begin
      if (candidate_onehot[s]) begin
        candidate = 4'(s);
      end
    end
  end

  assign candidate_fragment = candidate_found && !candidate[3];
  assign candidate_parity   = candidate_found && candidate[3];
  assign candidate_manifest = !candidate_found && !manifest_started;

  // An empty slot is decided with the slot before it, so slot s is decided once no slot up to s is open.
  for (genvar s = 0; s < SLOTS; s++) begin : g_decided
    assign decided[s] = !(|open_slots[s:0]);
  end

  // DIE ROUND ROBIN
  logic [5:0]  last_die;
  logic [63:0] owned;          // dies of the images in flight
  logic [63:0] idle;
  logic [63:0] above_last;
  logic [63:0] idle_above;
  logic [63:0] first_above;
  logic [63:0] first_idle;
  logic [63:0] die_onehot;
  logic        die_found;
  logic [5:0]  die_index;

  assign above_last[0] = 1'b0;

  for (genvar d = 1; d < 64; d++) begin : g_above
    assign above_last[d] = 6'(d) > last_die;
  end

  assign idle        = ~busy & ~owned;
  assign idle_above  = idle & above_last;
  assign first_above = first_one(idle_above);
  assign first_idle  = first_one(idle);
  assign die_onehot  = (|idle_above) ? first_above : first_idle;
  assign die_found   = |idle;

  // Both candidates are encoded before the select, to keep the wide select off the index.
  assign die_index = (|idle_above) ? index64(first_above) : index64(first_idle);

  // DECISIONS
  // Every parity costs the same and the uncommitted budget falls only when a parity starts, so a
  // parity that does not fit drops every open parity with it, and the manifest may start at once.
  logic parity_fits;
  logic parity_drop;
  logic manifest_next;
  logic start;
  logic drop;
  logic new_context;

  assign parity_fits   = candidate_parity && settled && fits;
  assign parity_drop   = candidate_parity && settled && !fits;
  assign manifest_next = (candidate_manifest || parity_drop) && !manifest_started;
  assign drop          = flushing && parity_drop;
  assign start         = flushing && !beat_pick && die_found && !(active[0] && active[1]) && (candidate_fragment || parity_fits || manifest_next);
  assign start_parity  = start && parity_fits;
  assign new_context   = active[0];

  // PICK
  assign pick         = beat_pick || start;
  assign pick_context = start ? new_context : chosen;
  assign pick_slot    = parity_drop ? 4'(SLOTS) : candidate;
  assign pick_die     = start ? die_index : context_die[chosen];
  assign pick_sram    = context_sram[chosen];
  assign pick_row     = context_row[chosen];
  assign pick_end     = beat_pick && !payload_left[chosen] && manifest_started && !active[!chosen];

  always_comb begin
    if (start) begin
      pick_beat = BEAT_HEADER;
      pick_kind = candidate_fragment ? KIND_FRAGMENT : (parity_fits ? KIND_PARITY : KIND_MANIFEST);
    end else begin
      pick_kind = context_kind[chosen];
      if (!payload_left[chosen]) begin
        pick_beat = BEAT_TRAILER;
      end else if (context_kind[chosen] == KIND_MANIFEST) begin
        pick_beat = BEAT_MANIFEST;
      end else begin
        pick_beat = BEAT_PAYLOAD;
      end
    end
  end

  // CONTEXT UPDATE
  always_ff @(posedge clk) begin
    if (rst || flush_start) begin
      active <= 2'b00;
      older  <= 1'b0;
      owned  <= '0;
    end else if (start) begin
      active[new_context] <= 1'b1;
      owned               <= owned | die_onehot;
      if (!active[!new_context]) begin
        older <= new_context;
      end
    end else if (beat_pick && !payload_left[chosen]) begin
      active[chosen] <= 1'b0;
      owned          <= owned & ~context_die_onehot[chosen];
      if (chosen == older) begin
        older <= !chosen;
      end
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_context
    logic start_here;
    logic payload_here;

    assign start_here   = start && new_context == 1'(c);
    assign payload_here = beat_pick && chosen == 1'(c) && payload_left[c];

    always_ff @(posedge clk) begin
      if (start_here) begin
        context_die[c]        <= die_index;
        context_die_onehot[c] <= die_onehot;
        if (candidate_fragment) begin
          context_kind[c] <= KIND_FRAGMENT;
          context_sram[c] <= {2'b10, candidate[0]};
          context_row[c]  <= {candidate[2:1], 6'd0};
        end else if (parity_fits) begin
          context_kind[c] <= KIND_PARITY;
          context_sram[c] <= {1'b0, candidate[1:0]};
          context_row[c]  <= 8'd0;
        end else begin
          context_kind[c] <= KIND_MANIFEST;
          context_sram[c] <= 3'd0;
          context_row[c]  <= 8'd0;
        end
      end else if (payload_here) begin
        context_row[c] <= context_row[c] + 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst || flush_start) begin
        remaining[c]     <= 9'd0;
        payload_left[c]  <= 1'b0;
        last_payload[c]  <= 1'b0;
        trailer_wait[c]  <= 3'd0;
        trailer_ready[c] <= 1'b0;
      end else if (start_here) begin
        if (candidate_fragment) begin
          remaining[c] <= 9'(FRAG_BEATS);
        end else if (parity_fits) begin
          remaining[c] <= 9'(PARITY_BEATS);
        end else begin
          remaining[c] <= 9'(MAN_BEATS);
        end
        payload_left[c]  <= 1'b1;
        last_payload[c]  <= 1'b0;
        trailer_wait[c]  <= 3'd0;
        trailer_ready[c] <= 1'b0;
      end else if (payload_here) begin
        remaining[c]    <= remaining[c] - 1'b1;
        last_payload[c] <= remaining[c] == 9'd2;
        if (last_payload[c]) begin
          payload_left[c] <= 1'b0;
          // The manifest's CRC is ready at once; the others wait for their lanes' contributions.
          if (context_kind[c] == KIND_MANIFEST) begin
            trailer_ready[c] <= 1'b1;
          end else begin
            trailer_wait[c] <= 3'(CRC_TURNAROUND - 1);
          end
        end
      end else if (trailer_wait[c] != 3'd0) begin
        trailer_wait[c] <= trailer_wait[c] - 1'b1;
        if (trailer_wait[c] == 3'd1) begin
          trailer_ready[c] <= 1'b1;
        end
      end
    end
  end

  // ROUND ROBIN POINTER
  // Starts the search at die 0 after reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      last_die <= 6'd63;
    end else if (start) begin
      last_die <= die_index;
    end
  end

  // DECISION RECORDS
  always_ff @(posedge clk) begin
    if (rst || flush_start) begin
      taken            <= 12'd0;
      manifest_started <= 1'b0;
      dropped          <= 4'd0;
      slot_status      <= {SLOTS{STATUS_EMPTY}};
    end else begin
      // The candidate is the lowest open slot, so a drop finds only parities open.
      if (drop) begin
        taken <= taken | open_slots;
      end else if (start) begin
        taken <= taken | candidate_onehot;
      end
      if (start && manifest_next) begin
        manifest_started <= 1'b1;
      end
      if (drop) begin
        dropped <= dropped | open_slots[11:8];
        for (int s = 8; s < SLOTS; s++) begin
          if (open_slots[s]) begin
            slot_status[s] <= STATUS_DROPPED;
          end
        end
      end else if (start && !manifest_next) begin
        slot_status[candidate] <= STATUS_WRITTEN;
      end
    end
  end

  // The die is recorded a cycle late, off the pick path. The manifest takes it from the record
  // registers in that cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      record <= 1'b0;
    end else begin
      record <= start && !manifest_next;
    end
  end

  always_ff @(posedge clk) begin
    record_slot <= candidate;
    record_die  <= die_index;
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_record
    always_ff @(posedge clk) begin
      if (record && record_slot == 4'(s)) begin
        slot_die[s] <= record_die;
      end
    end
  end

endmodule
