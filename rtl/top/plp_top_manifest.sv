// Manifest: entry formation, log append, staging writes, manifest CRC and ring access to the SRAMs.
module plp_top_manifest (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              flush_start,
  input  logic              enable,           // flushing, slot state settled
  input  logic [15:0]       flush_seq,        // register value, taken at flush start
  output logic [15:0]       seq,              // sequence of the running flush

  // slot decisions and host state
  input  logic [3:0]        decided_below,
  input  logic [11:0][1:0]  slot_status,
  input  logic [11:0][5:0]  slot_die,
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
  output logic              staging_done,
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

  // ENTRY SEQUENCER
  logic [3:0] entry_slot;      // next slot whose entry is formed
  logic       reading;         // descriptor read issued at the last edge, entry formed now
  logic       read_now;
  logic [1:0] halves;          // staging halves still to write, bit h for half h
  logic       ring_grant;
  logic       ring_active;

  // The decided bound is registered here, to keep the slot search off the SRAM inputs.
  logic [3:0] decided_bound;

  always_ff @(posedge clk) begin
    if (rst || flush_start) begin
      decided_bound <= 4'd0;
    end else if (enable) begin
      decided_bound <= decided_below;
    end
  end

  assign read_now = enable && entry_slot < decided_bound && !reading && halves == 2'b00;

  always_ff @(posedge clk) begin
    if (rst || flush_start) begin
      entry_slot <= 4'd0;
      reading    <= 1'b0;
    end else begin
      reading <= read_now;
      if (reading) begin
        entry_slot <= entry_slot + 1'b1;
      end
    end
  end

  assign staging_done = entry_slot == 4'(SLOTS) && !reading && halves == 2'b00;

  // ENTRY FORMATION
  logic [63:0]  descriptor;
  logic [63:0]  high_read;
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
      if (entry_slot == 4'(s)) begin
        status     = slot_status[s];
        die        = slot_die[s];
        is_open    = open_packet[s];
        operation  = open_op[s];
        beats_open = open_beats[s];
      end
    end
  end

  assign written   = status == STATUS_WRITTEN;
  assign is_parity = entry_slot[3];

  always_comb begin
    entry_high         = 64'd0;
    entry_high[3:0]    = entry_slot;
    entry_high[5:4]    = is_parity ? KIND_PARITY : KIND_FRAGMENT;
    entry_high[7:6]    = status;
    entry_high[13:8]   = written ? die : 6'd0;
    entry_high[22:14]  = written ? (is_parity ? 9'(PARITY_BEATS) : 9'(FRAG_BEATS)) : 9'd0;
    entry_high[23]     = is_open;
    entry_high[25:24]  = is_open ? operation : 2'd0;
    entry_high[34:26]  = beats_open;
    entry_high[63:48]  = seq;
  end

  // LOG POINTER
  always_ff @(posedge clk) begin
    if (rst) begin
      log_pointer <= 8'd12;
    end else if (log_pointer_write) begin
      log_pointer <= log_pointer_value;
    end else if (reading) begin
      log_pointer <= (log_pointer == 8'd255) ? 8'd12 : log_pointer + 1'b1;
    end
  end

  // SRAMS
  // The flush reads a descriptor and then writes the log entry; the ring takes cycles it leaves free.
  logic        low_enable;
  logic        low_write;
  logic [7:0]  low_address;
  logic [63:0] low_write_data;
  logic        high_enable;
  logic        high_write;
  logic [7:0]  high_address;
  logic [63:0] high_write_data;

  assign ring_grant = man_request && !ring_active && !read_now && !reading;

  always_comb begin
    low_enable      = read_now || reading || ring_grant;
    low_write       = reading || (ring_grant && man_write);
    low_address     = reading ? log_pointer : (read_now ? {4'd0, entry_slot} : man_index);
    low_write_data  = reading ? descriptor : man_data[63:0];
    high_enable     = reading || ring_grant;
    high_write      = reading || (ring_grant && man_write);
    high_address    = reading ? log_pointer : man_index;
    high_write_data = reading ? entry_high : man_data[127:64];
  end

  plp_sram_256x64 u_low (
    .clk        (clk),
    .enable     (low_enable),
    .write      (low_write),
    .address    (low_address),
    .write_data (low_write_data),
    .read_data  (descriptor)
  );

  plp_sram_256x64 u_high (
    .clk        (clk),
    .enable     (high_enable),
    .write      (high_write),
    .address    (high_address),
    .write_data (high_write_data),
    .read_data  (high_read)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_active <= 1'b0;
    end else begin
      ring_active <= ring_grant;
    end
  end

  assign man_done      = ring_active;
  assign man_read_data = {high_read, descriptor};

  // STAGING BUFFER
  logic         buffer_clk;
  logic [127:0] buffer;
  logic [3:0]   buffer_slot;

  plp_icg u_buffer_icg (
    .clk       (clk),
    .enable    (reading),
    .scan_en   (scan_en),
    .gated_clk (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer      <= {entry_high, descriptor};
    buffer_slot <= entry_slot;
  end

  always_ff @(posedge clk) begin
    if (rst || flush_start) begin
      halves <= 2'b00;
    end else if (reading) begin
      halves <= 2'b11;
    end else if (stage_grant) begin
      if (halves[0]) begin
        halves[0] <= 1'b0;
      end else begin
        halves[1] <= 1'b0;
      end
    end
  end

  // Staging entry k of slice i holds slot 4k + i.
  assign stage_request = halves != 2'b00;
  assign stage_half    = !halves[0];
  assign stage_word    = halves[0] ? buffer[63:0] : buffer[127:64];
  assign stage_slice   = buffer_slot[1:0];
  assign stage_index   = buffer_slot[3:2];

  // MANIFEST CRC
  // Starts from the manifest header beat, whose only variable field is the sequence, then takes the
  // entries in slot order as they are formed.
  logic [63:0]  header_word;
  logic [31:0]  header_lane;
  logic [31:0]  header_state;
  logic [31:0]  crc_state;

  assign header_word  = {MAGIC, flush_seq, 15'd0, 9'(MAN_BEATS), 2'd0, KIND_MANIFEST, MANIFEST_SLOT};
  assign header_lane  = apply128(DATA_128, {header_word, header_word});
  assign header_state = INIT_512 ^ apply32(ADVANCE_384, header_lane) ^ apply32(ADVANCE_256, header_lane) ^ apply32(ADVANCE_128, header_lane) ^ header_lane;

  always_ff @(posedge clk) begin
    if (flush_start) begin
      crc_state <= header_state;
    end else if (reading) begin
      crc_state <= apply32(ADVANCE_128, crc_state) ^ apply128(DATA_128, {entry_high, descriptor});
    end
  end

  assign manifest_crc = ~crc_state;

endmodule
