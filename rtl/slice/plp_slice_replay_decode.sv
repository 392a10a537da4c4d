// Replay header decode: turns the lane's own copy of each pushed image into SRAM writes.
module plp_slice_replay_decode (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       abort,
  input  logic       push,
  input  logic [1:0] push_kind,
  input  logic [3:0] header_slot,    // lane bits 3:0 of the pushed word
  input  logic [8:0] header_count,   // lane bits 16:8 of the pushed word
  output logic       write,          // the pushed word is a payload beat to write
  output logic [2:0] write_sram,
  output logic [7:0] write_row
);

  import plp_pkg::*;

  logic       image_open;  // an image is open and has payload beats left to write
  logic [8:0] remaining;
  logic [2:0] image_sram;
  logic [7:0] image_row;

  // HEADER FIELDS
  logic       header_parity;
  logic       header_known;
  logic [8:0] slot_beats;
  logic [8:0] header_limit;

  assign header_parity = header_slot[3];
  assign header_known  = !header_slot[3] || !header_slot[2];
  assign slot_beats    = header_parity ? 9'(PARITY_BEATS) : 9'(FRAG_BEATS);

  // Cap the count at the slot's size so that a bad header cannot overwrite a neighbouring fragment slot.
  assign header_limit = (header_count > slot_beats) ? slot_beats : header_count;

  // BEAT KINDS
  logic take_header;
  logic take_trailer;

  assign take_header  = push && push_kind == BEAT_HEADER;
  assign take_trailer = push && push_kind == BEAT_TRAILER;

  assign write      = push && push_kind == BEAT_PAYLOAD && image_open && !abort;
  assign write_sram = image_sram;
  assign write_row  = image_row;

  // IMAGE STATE
  // The open flag is kept beside the count to keep a zero test of the count off the write path.
  always_ff @(posedge clk) begin
    if (!reset_n || abort || take_trailer) begin
      image_open <= 1'b0;
    end else if (take_header) begin
      image_open <= header_known && header_count != 9'd0;
    end else if (write) begin
      image_open <= remaining != 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (take_header) begin
      remaining <= header_limit;
    end else if (write) begin
      remaining <= remaining - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (take_header) begin
      image_sram <= header_parity ? {1'b0, header_slot[1:0]} : {2'b10, header_slot[0]};
      image_row  <= header_parity ? 8'd0 : {header_slot[2:1], 6'd0};
    end else if (write) begin
      image_row <= image_row + 1'b1;
    end
  end

endmodule
