// Image CRC fold: lane contributions of flush and replay beats, and the trailer CRC.
module plp_top_crc (
  input  logic            clk,
  input  logic            rst,

  input  logic [3:0][31:0] crc_lane,

  // flush beat whose contributions are in the input register
  input  logic            flush_fold,
  input  logic            flush_init,
  input  logic            flush_context,

  // replay beat, likewise
  input  logic            replay_fold,
  input  logic            replay_init,

  input  logic            trailer_context,
  output logic [31:0]     trailer_crc,      // final CRC of that flush context
  output logic [31:0]     replay_crc        // final CRC of the replay image so far
);

  import plp_crc_pkg::*;

  localparam logic [31:0][31:0] ADVANCE_128 = zero_matrix(128);
  localparam logic [31:0][31:0] ADVANCE_256 = zero_matrix(256);
  localparam logic [31:0][31:0] ADVANCE_384 = zero_matrix(384);
  localparam logic [31:0][31:0] ADVANCE_512 = zero_matrix(512);
  localparam logic [31:0]       INIT_512    = zero_run(CRC_INIT, 512);

  // INPUT REGISTERS
  logic [3:0][31:0] lane;

  always_ff @(posedge clk) begin
    lane <= crc_lane;
  end

  // BEAT CONTRIBUTION
  // Lane i is followed by 128 x (3 - i) bits of the beat.
  logic [31:0] beat_crc;

  assign beat_crc = apply32(ADVANCE_384, lane[0]) ^ apply32(ADVANCE_256, lane[1]) ^ apply32(ADVANCE_128, lane[2]) ^ lane[3];

  // FOLD
  logic [1:0][31:0] flush_state;
  logic [31:0]      replay_state;
  logic [31:0]      fold_from;
  logic [31:0]      folded;
  logic             fold_init;

  assign fold_init = flush_fold ? flush_init : replay_init;
  assign fold_from = flush_fold ? flush_state[flush_context] : replay_state;
  assign folded    = fold_init ? (INIT_512 ^ beat_crc) : (apply32(ADVANCE_512, fold_from) ^ beat_crc);

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_state  <= '0;
      replay_state <= '0;
    end else begin
      if (flush_fold) begin
        flush_state[flush_context] <= folded;
      end
      if (replay_fold) begin
        replay_state <= folded;
      end
    end
  end

  // TRAILER
  // A trailer picked five cycles after its last payload beat meets that beat's contributions here.
  logic [31:0] trailer_state;

  assign trailer_state = (flush_fold && flush_context == trailer_context) ? folded : flush_state[trailer_context];
  assign trailer_crc   = ~trailer_state;
  assign replay_crc    = ~replay_state;

endmodule
