// Command register to the slices, insert word, and the beat delay line to the program stream pins.
module plp_top_cmd (
  input  logic        clk,
  input  logic        rst,

  // host and replay
  input  logic        replay_state,
  input  logic        host_push,
  input  logic        host_exec,
  input  logic [1:0]  host_exec_op,
  input  logic [2:0]  host_exec_sram,
  input  logic [7:0]  host_exec_row,
  input  logic        replay_push,
  input  logic [1:0]  replay_push_kind,
  input  logic        replay_abort,

  // flush pick
  input  logic        pick,
  input  logic [1:0]  pick_beat,
  input  logic [1:0]  pick_kind,
  input  logic        pick_context,
  input  logic [3:0]  pick_slot,
  input  logic [5:0]  pick_die,
  input  logic [2:0]  pick_sram,
  input  logic [7:0]  pick_row,
  input  logic        pick_end,
  input  logic [15:0] seq,
  output logic        trailer_context,   // context of the trailer in the pick register
  input  logic [31:0] trailer_crc,
  input  logic [31:0] manifest_crc,

  // staging
  input  logic        stage_request,
  input  logic [1:0]  stage_slice,
  input  logic [1:0]  stage_index,
  input  logic        stage_half,
  input  logic [63:0] stage_word,
  output logic        stage_grant,

  // command register
  output logic        cmd_replay,
  output logic        cmd_push_host,
  output logic        cmd_push_replay,
  output logic [1:0]  cmd_push_kind,
  output logic        cmd_replay_abort,
  output logic        cmd_exec,
  output logic [1:0]  cmd_exec_op,
  output logic [2:0]  cmd_exec_sram,
  output logic [7:0]  cmd_exec_row,
  output logic        cmd_beat,
  output logic [1:0]  cmd_beat_kind,
  output logic [2:0]  cmd_beat_sram,
  output logic [7:0]  cmd_beat_row,
  output logic [3:0]  cmd_stage,
  output logic [1:0]  cmd_stage_index,
  output logic        cmd_stage_half,
  output logic [63:0] ins_data,

  // budget debit, one edge after the pick
  output logic        debit,
  output logic [1:0]  debit_kind,

  // program stream
  output logic        pg_tvalid,
  output logic [5:0]  pg_tdest,
  output logic [1:0]  pg_tuser,
  output logic        pg_tlast,

  // beat on the pins, for the CRC fold and the end of the flush
  output logic        fold,
  output logic        fold_init,
  output logic        fold_context,
  output logic        flush_end
);

  import plp_pkg::*;

  // PICK REGISTER
  logic       picked;
  logic [1:0] picked_beat;
  logic [1:0] picked_kind;
  logic       picked_context;
  logic [3:0] picked_slot;
  logic [5:0] picked_die;
  logic [2:0] picked_sram;
  logic [7:0] picked_row;
  logic       picked_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      picked <= 1'b0;
    end else begin
      picked <= pick;
    end
  end

  always_ff @(posedge clk) begin
    picked_beat    <= pick_beat;
    picked_kind    <= pick_kind;
    picked_context <= pick_context;
    picked_slot    <= pick_slot;
    picked_die     <= pick_die;
    picked_sram    <= pick_sram;
    picked_row     <= pick_row;
    picked_end     <= pick_end;
  end

  assign trailer_context = picked_context;

  // INSERT WORD
  logic        insert_beat;
  logic [8:0]  header_beats;
  logic [31:0] crc;
  logic [63:0] header_word;
  logic [63:0] trailer_word;

  assign insert_beat = picked && (picked_beat == BEAT_HEADER || picked_beat == BEAT_TRAILER);
  assign stage_grant = stage_request && !insert_beat;

  always_comb begin
    case (picked_kind)
      KIND_FRAGMENT: header_beats = 9'(FRAG_BEATS);
      KIND_PARITY:   header_beats = 9'(PARITY_BEATS);
      default:       header_beats = 9'(MAN_BEATS);
    endcase
  end

  assign crc          = (picked_kind == KIND_MANIFEST) ? manifest_crc : trailer_crc;
  assign header_word  = {MAGIC, seq, 15'd0, header_beats, 2'd0, picked_kind, picked_slot};
  assign trailer_word = {MAGIC, seq, crc};

  always_ff @(posedge clk) begin
    if (insert_beat) begin
      ins_data <= (picked_beat == BEAT_HEADER) ? header_word : trailer_word;
    end else if (stage_request) begin
      ins_data <= stage_word;
    end
  end

  // COMMAND REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_replay       <= 1'b1;
      cmd_push_host    <= 1'b0;
      cmd_push_replay  <= 1'b0;
      cmd_replay_abort <= 1'b0;
      cmd_exec         <= 1'b0;
      cmd_beat         <= 1'b0;
      cmd_stage        <= 4'd0;
    end else begin
      cmd_replay       <= replay_state;
      cmd_push_host    <= host_push;
      cmd_push_replay  <= replay_push;
      cmd_replay_abort <= replay_abort;
      cmd_exec         <= host_exec;
      cmd_beat         <= picked;
      for (int i = 0; i < 4; i++) begin
        cmd_stage[i] <= stage_grant && stage_slice == 2'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    cmd_push_kind   <= replay_push_kind;
    cmd_exec_op     <= host_exec_op;
    cmd_exec_sram   <= host_exec_sram;
    cmd_exec_row    <= host_exec_row;
    cmd_beat_kind   <= picked_beat;
    cmd_beat_sram   <= picked_sram;
    cmd_beat_row    <= picked_row;
    cmd_stage_index <= stage_index;
    cmd_stage_half  <= stage_half;
  end

  // BEAT DELAY LINE
  // Stage 1 loads with the command register and stage 5 launches with the slices' column registers.
  logic [5:1]      stage_valid;
  logic [5:1][5:0] stage_die;
  logic [5:1][1:0] stage_user;
  logic [5:1]      stage_fold;
  logic [5:1]      stage_init;
  logic [5:1]      stage_context;
  logic [5:1]      stage_end;
  logic [5:1]      stage_last;
  logic [1:0]      picked_user;
  logic            picked_fold;

  assign picked_user = insert_beat ? picked_beat : BEAT_PAYLOAD;
  assign picked_fold = picked && picked_kind != KIND_MANIFEST && picked_beat != BEAT_TRAILER;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      stage_fold  <= '0;
      stage_end   <= '0;
      stage_last  <= '0;
    end else begin
      stage_valid <= {stage_valid[4:1], picked};
      stage_fold  <= {stage_fold[4:1], picked_fold};
      stage_end   <= {stage_end[4:1], picked && picked_end};
      stage_last  <= {stage_last[4:1], picked && picked_beat == BEAT_TRAILER};
    end
  end

  // The die is zero between beats, because an unused image context holds no known die after reset.
  logic [5:0] launched_die;

  assign launched_die = picked ? picked_die : 6'd0;

  always_ff @(posedge clk) begin
    stage_die     <= {stage_die[4:1], launched_die};
    stage_user    <= {stage_user[4:1], picked_user};
    stage_init    <= {stage_init[4:1], picked_beat == BEAT_HEADER};
    stage_context <= {stage_context[4:1], picked_context};
  end

  always_ff @(posedge clk) begin
    debit_kind <= picked_kind;
  end

  assign debit        = stage_valid[1];
  assign pg_tvalid    = stage_valid[5];
  assign pg_tdest     = stage_die[5];
  assign pg_tuser     = stage_user[5];
  assign pg_tlast     = stage_last[5];
  assign fold         = stage_fold[5];
  assign fold_init    = stage_init[5];
  assign fold_context = stage_context[5];
  assign flush_end    = stage_end[5];

endmodule
