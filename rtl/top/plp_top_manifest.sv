// Manifest: entry formation, log append, staging writes, manifest CRC and ring access to the SRAMs.
module plp_top_manifest (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              flush_start,
  input  logic              prefetch,         // normal state: the descriptor of slot 0 may be read and staged
  input  logic              enable,           // flushing
  input  logic [15:0]       flush_seq,        // register value, taken at flush start
  output logic [15:0]       seq,              // sequence of the running flush

  // slot decisions and host state
  input  logic [11:0]       decided,
  input  logic [11:0][1:0]  slot_status,
  input  logic [11:0][5:0]  slot_die,
  input  logic              record,
  input  logic [3:0]        record_slot,
  input  logic [5:0]        record_die,
  input  logic [11:0]       open_packet,
  input  logic [11:0][1:0]  open_op,
  input  logic [11:0][8:0]  open_beats,

  // staging writes over the insert bus
  output logic              stage_request,
  output logic [1:0]        stage_slice,
  output logic [1:0]        stage_index,
  output logic              stage_half,
  output logic [63:0]       stage_word,
  input  logic              stage_grant,
  output logic [1:0]        staged_beats,
  output logic [31:0]       manifest_crc,

  // log pointer
  input  logic              log_pointer_write,
  input  logic [7:0]        log_pointer_value,
  output logic [7:0]        log_pointer,

  // ring access
  input  logic              man_request,
  input  logic              man_write,
  input  logic [7:0]        man_index,
  input  logic [127:0]      man_data,
  output logic              man_done,
  output logic [127:0]      man_read_data
);

  import plp_pkg::*;
  import plp_crc_pkg::*;

  localparam logic [31:0][31:0]  ADVANCE_128 = zero_matrix(128);
  localparam logic [31:0][31:0]  ADVANCE_256 = zero_matrix(256);
  localparam logic [31:0][31:0]  ADVANCE_384 = zero_matrix(384);
  localparam logic [31:0][127:0] DATA_128    = data_matrix();
  localparam logic [31:0]        INIT_512    = zero_run(CRC_INIT, 512);

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (flush_start) begin
      seq <= flush_seq;
    end
  end

  // ENTRY PIPELINE
  // Each slot's descriptor is read into the descriptor register and its low half staged before the
  // slot is decided. At the decision the entry register takes the whole entry, which then stages its
  // high half, goes to the log and folds into the CRC. The staging writes and the SRAM cycles both
  // allow one entry every two cycles.
  logic [3:0]   fetch_slot;      // next descriptor to read
  logic         fetching;        // a descriptor read was issued at the last edge
  logic         held;            // descriptor register valid
  logic [3:0]   held_slot;
  logic [63:0]  held_descriptor;
  logic         low_staged;
  logic         formed;          // entry register valid
  logic [3:0]   entry_slot;
  logic [127:0] entry;
  logic         high_staged;
  logic         logged;
  logic         folded;

  logic         read_now;
  logic         log_now;
  logic         fold_now;
  logic         high_grant;
  logic         low_grant;
  logic         entry_free;
  logic         take_entry;
  logic         ring_grant;
  logic         ring_active;
  logic         ring_write_grant;
  logic [63:0]  read_data_low;
  logic [63:0]  read_data_high;
  logic         held_decided;

  always_comb begin
    held_decided = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (held_slot == 4'(s)) begin
        held_decided = decided[s];
      end
    end
  end

  assign log_now    = formed && !logged;
  assign fold_now   = formed && !folded;
  assign high_grant = stage_grant && formed && !high_staged;
  assign low_grant  = stage_grant && !(formed && !high_staged);
  assign entry_free = !formed || ((high_staged || high_grant) && (logged || log_now));
  assign take_entry = enable && held && (low_staged || low_grant) && held_decided && entry_free;

  // Outside a flush only slot 0 is read, and the ring comes first.
  assign read_now = (enable || (prefetch && fetch_slot == 4'd0 && !man_request)) && fetch_slot < 4'(SLOTS) && !fetching && !log_now && (!held || take_entry);

  // A ring write outside a flush may change a descriptor already read, so the read is repeated.
  assign ring_write_grant = ring_grant && man_write && !enable;

  always_ff @(posedge clk) begin
    if (rst || ring_write_grant) begin
      fetch_slot <= 4'd0;
      fetching   <= 1'b0;
      held       <= 1'b0;
      low_staged <= 1'b0;
    end else begin
      fetching <= read_now;
      if (read_now) begin
        fetch_slot <= fetch_slot + 1'b1;
      end
      if (fetching) begin
        held       <= 1'b1;
        low_staged <= 1'b0;
      end else if (take_entry) begin
        held <= 1'b0;
      end else if (low_grant) begin
        low_staged <= 1'b1;
      end
    end
  end

  // The flush start keeps a descriptor of slot 0 that was read and staged in the normal state.
  always_ff @(posedge clk) begin
    if (fetching) begin
      held_slot       <= fetch_slot - 1'b1;
      held_descriptor <= read_data_low;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush_start) begin
      formed      <= 1'b0;
      high_staged <= 1'b0;
      logged      <= 1'b0;
      folded      <= 1'b0;
    end else if (take_entry) begin
      formed      <= 1'b1;
      high_staged <= 1'b0;
      logged      <= 1'b0;
      folded      <= 1'b0;
    end else begin
      if (entry_free) begin
        formed <= 1'b0;
      end
      if (high_grant) begin
        high_staged <= 1'b1;
      end
      if (log_now) begin
        logged <= 1'b1;
      end
      if (fold_now) begin
        folded <= 1'b1;
      end
    end
  end

  // Entries are staged in slot order, so a payload beat is ready once its fourth entry is.
  always_ff @(posedge clk) begin
    if (rst || flush_start) begin
      staged_beats <= 2'd0;
    end else if (high_grant && entry_slot[1:0] == 2'd3) begin
      staged_beats <= entry_slot[3:2] + 1'b1;
    end
  end

  // ENTRY FORMATION
  logic [63:0]  entry_high;
  logic [1:0]   status;
  logic [5:0]   die;
  logic         is_open;
  logic [1:0]   operation;
  logic [8:0]   beats_open;
  logic         written;
  logic         is_parity;

  always_comb begin
    status     = STATUS_EMPTY;
    die        = 6'd0;
    is_open    = 1'b0;
    operation  = 2'd0;
    beats_open = 9'd0;
    for (int s = 0; s < SLOTS; s++) begin
      if (held_slot == 4'(s)) begin
        status     = slot_status[s];
        die        = slot_die[s];
        is_open    = open_packet[s];
        operation  = open_op[s];
        beats_open = open_beats[s];
      end
    end
    if (record && record_slot == held_slot) begin
      die = record_die;
    end
  end

  assign written   = status == STATUS_WRITTEN;
  assign is_parity = held_slot[3];

  always_comb begin
    entry_high         = 64'd0;
    entry_high[3:0]    = held_slot;
    entry_high[5:4]    = is_parity ? KIND_PARITY : KIND_FRAGMENT;
    entry_high[7:6]    = status;
    entry_high[13:8]   = written ? die : 6'd0;
    entry_high[22:14]  = written ? (is_parity ? 9'(PARITY_BEATS) : 9'(FRAG_BEATS)) : 9'd0;
    entry_high[23]     = is_open;
    entry_high[25:24]  = is_open ? operation : 2'd0;
    entry_high[34:26]  = beats_open;
    entry_high[63:48]  = seq;
  end

  // The entry is registered before the log write and the CRC fold, to keep the slot muxes off both.
  logic entry_clk;

  plp_icg u_entry_icg (
    .clk       (clk),
    .enable    (take_entry),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry      <= {entry_high, held_descriptor};
    entry_slot <= held_slot;
  end

  // LOG POINTER
  always_ff @(posedge clk) begin
    if (rst) begin
      log_pointer <= 8'd12;
    end else if (log_pointer_write) begin
      log_pointer <= log_pointer_value;
    end else if (log_now) begin
      log_pointer <= (log_pointer == 8'd255) ? 8'd12 : log_pointer + 1'b1;
    end
  end

  // SRAMS
  // The flush reads descriptors and writes log entries; the ring takes the cycles it leaves free.
  logic        low_enable;
  logic        low_write;
  logic [7:0]  low_address;
  logic [63:0] low_write_data;
  logic        high_enable;
  logic        high_write;
  logic [7:0]  high_address;
  logic [63:0] high_write_data;

  assign ring_grant = man_request && !ring_active && !read_now && !log_now;

  always_comb begin
    low_enable      = read_now || log_now || ring_grant;
    low_write       = log_now || (ring_grant && man_write);
    low_address     = log_now ? log_pointer : (read_now ? {4'd0, fetch_slot} : man_index);
    low_write_data  = log_now ? entry[63:0] : man_data[63:0];
    high_enable     = log_now || ring_grant;
    high_write      = log_now || (ring_grant && man_write);
    high_address    = log_now ? log_pointer : man_index;
    high_write_data = log_now ? entry[127:64] : man_data[127:64];
  end

  plp_sram_256x64 u_low (
    .clk        (clk),
    .enable     (low_enable),
    .write      (low_write),
    .address    (low_address),
    .write_data (low_write_data),
    .read_data  (read_data_low)
  );

  plp_sram_256x64 u_high (
    .clk        (clk),
    .enable     (high_enable),
    .write      (high_write),
    .address    (high_address),
    .write_data (high_write_data),
    .read_data  (read_data_high)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_active <= 1'b0;
    end else begin
      ring_active <= ring_grant;
    end
  end

  assign man_done      = ring_active;
  assign man_read_data = {read_data_high, read_data_low};

  // STAGING WRITES
  // Staging entry k of slice i holds slot 4k + i. The high half of the formed entry goes first.
  assign stage_request = (formed && !high_staged) || (held && !low_staged);
  assign stage_half    = formed && !high_staged;
  assign stage_word    = stage_half ? entry[127:64] : held_descriptor;
  assign stage_slice   = stage_half ? entry_slot[1:0] : held_slot[1:0];
  assign stage_index   = stage_half ? entry_slot[3:2] : held_slot[3:2];

  // MANIFEST CRC
  // Starts from the manifest header beat, whose only variable field is the sequence, then takes the
  // entries in slot order as they are formed.
  // The header's lane contribution follows FLUSH_SEQ a cycle behind, and the state is loaded from
  // it one edge after flush start, before the first entry can fold.
  logic [63:0]  header_word;
  logic [31:0]  header_lane;
  logic [31:0]  header_state;
  logic [31:0]  crc_state;
  logic         crc_start;

  assign header_word  = {MAGIC, flush_seq, 15'd0, 9'(MAN_BEATS), 2'd0, KIND_MANIFEST, MANIFEST_SLOT};
  assign header_state = INIT_512 ^ apply32(ADVANCE_384, header_lane) ^ apply32(ADVANCE_256, header_lane) ^ apply32(ADVANCE_128, header_lane) ^ header_lane;

  always_ff @(posedge clk) begin
    if (!enable) begin
      header_lane <= apply128(DATA_128, {header_word, header_word});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      crc_start <= 1'b0;
    end else begin
      crc_start <= flush_start;
    end
  end

  always_ff @(posedge clk) begin
    if (crc_start) begin
      crc_state <= header_state;
    end else if (fold_now) begin
      crc_state <= apply32(ADVANCE_128, crc_state) ^ apply128(DATA_128, entry);
    end
  end

  assign manifest_crc = ~crc_state;

endmodule
