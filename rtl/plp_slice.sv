// Lane slice: one 128-bit lane of open state and the stream pin column above it.
module plp_slice #(
  parameter int FIFO_DEPTH = plp_pkg::FIFO_DEPTH
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // column
  input  logic [127:0] hw_word,
  input  logic [127:0] rp_word,
  output logic [127:0] pg_word,
  output logic [127:0] xi_col,
  input  logic [127:0] xe_col,

  // lane
  input  logic [127:0] xi_lane,
  output logic [127:0] xe_lane,

  // commands
  input  logic         cmd_replay,
  input  logic         cmd_push_host,
  input  logic         cmd_push_replay,
  input  logic [1:0]   cmd_push_kind,
  input  logic         cmd_replay_abort,
  input  logic         cmd_exec,
  input  logic [1:0]   cmd_exec_op,
  input  logic [2:0]   cmd_exec_sram,
  input  logic [7:0]   cmd_exec_row,
  input  logic         cmd_beat,
  input  logic [1:0]   cmd_beat_kind,
  input  logic [2:0]   cmd_beat_sram,
  input  logic [7:0]   cmd_beat_row,
  input  logic         cmd_stage,
  input  logic [1:0]   cmd_stage_index,
  input  logic         cmd_stage_half,
  input  logic [63:0]  ins_data,

  output logic [31:0]  crc_lane,
  output logic [63:0]  hdr_lane
);

  import plp_pkg::*;

  // Chains are stitched after placement.
  assign scan_out = '0;

  logic scan_in_unused;
  assign scan_in_unused = ^scan_in;

  // RESET AND COMMAND REGISTERS
  logic        reset_n;
  logic        replay;
  logic        push_host;
  logic        push_replay;
  logic [1:0]  push_kind;
  logic        replay_abort;
  logic        exec;
  logic [1:0]  exec_op;
  logic [2:0]  exec_sram;
  logic [7:0]  exec_row;
  logic        beat;
  logic [1:0]  beat_kind;
  logic [2:0]  beat_sram;
  logic [7:0]  beat_row;
  logic        stage;
  logic [1:0]  stage_index;
  logic        stage_half;
  logic [63:0] insert_word;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      replay       <= 1'b0;
      push_host    <= 1'b0;
      push_replay  <= 1'b0;
      replay_abort <= 1'b0;
      exec         <= 1'b0;
      beat         <= 1'b0;
      stage        <= 1'b0;
    end else begin
      replay       <= cmd_replay;
      push_host    <= cmd_push_host;
      push_replay  <= cmd_push_replay;
      replay_abort <= cmd_replay_abort;
      exec         <= cmd_exec;
      beat         <= cmd_beat;
      stage        <= cmd_stage;
    end
  end

  always_ff @(posedge clk) begin
    push_kind   <= cmd_push_kind;
    exec_op     <= cmd_exec_op;
    exec_sram   <= cmd_exec_sram;
    exec_row    <= cmd_exec_row;
    beat_kind   <= cmd_beat_kind;
    beat_sram   <= cmd_beat_sram;
    beat_row    <= cmd_beat_row;
    stage_index <= cmd_stage_index;
    stage_half  <= cmd_stage_half;
    insert_word <= ins_data;
  end

  // COLUMN
  plp_slice_column u_column (
    .clk     (clk),
    .replay  (replay),
    .hw_word (hw_word),
    .rp_word (rp_word),
    .xe_col  (xe_col),
    .xi_col  (xi_col),
    .pg_word (pg_word)
  );

  // LANE INGRESS
  logic [127:0] lane_word;

  plp_slice_ingress u_ingress (
    .clk       (clk),
    .xi_lane   (xi_lane),
    .lane_word (lane_word)
  );

  // REPLAY DECODE
  logic       replay_push_write;
  logic [2:0] replay_push_sram;
  logic [7:0] replay_push_row;

  plp_slice_replay_decode u_replay_decode (
    .clk          (clk),
    .reset_n      (reset_n),
    .abort        (replay_abort),
    .push         (push_replay),
    .push_kind    (push_kind),
    .header_slot  (lane_word[3:0]),
    .header_count (lane_word[16:8]),
    .write        (replay_push_write),
    .write_sram   (replay_push_sram),
    .write_row    (replay_push_row)
  );

  // FIFO DATA ISOLATION
  // The lane word takes the crossbar's data in every cycle, and between beats that is the host stream's idle
  // data. Each FIFO sees it only in a cycle that may push, so that the data pins of its 12 entries stay still.
  logic [127:0] host_push_data;
  logic [127:0] replay_push_data;

  assign host_push_data   = lane_word & {128{push_host}};
  assign replay_push_data = lane_word & {128{push_replay}};

  // FIFOS
  logic [127:0] host_head;
  logic         replay_valid;
  logic [2:0]   replay_sram;
  logic [7:0]   replay_row;
  logic [127:0] replay_head;

  plp_slice_host_fifo #(
    .DEPTH (FIFO_DEPTH)
  ) u_host_fifo (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .push      (push_host),
    .pop       (exec),
    .push_data (host_push_data),
    .head      (host_head)
  );

  plp_slice_replay_fifo #(
    .DEPTH (FIFO_DEPTH)
  ) u_replay_fifo (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .clear      (replay_abort),
    .push       (replay_push_write),
    .push_sram  (replay_push_sram),
    .push_row   (replay_push_row),
    .push_data  (replay_push_data),
    .head_valid (replay_valid),
    .head_sram  (replay_sram),
    .head_row   (replay_row),
    .head       (replay_head)
  );

  // SRAMS AND READ-MODIFY-WRITE
  logic [5:0][127:0] read_data;

  plp_slice_rmw u_rmw (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .exec         (exec),
    .exec_op      (exec_op),
    .exec_sram    (exec_sram),
    .exec_row     (exec_row),
    .host_head    (host_head),
    .replay_write (replay_valid && !replay_abort),
    .replay_sram  (replay_sram),
    .replay_row   (replay_row),
    .replay_head  (replay_head),
    .beat_read    (beat && beat_kind == BEAT_PAYLOAD),
    .beat_sram    (beat_sram),
    .beat_row     (beat_row),
    .read_data    (read_data)
  );

  // MANIFEST STAGING
  logic [127:0] staged_entry;

  plp_slice_staging u_staging (
    .clk         (clk),
    .scan_en     (scan_en),
    .stage       (stage),
    .stage_index (stage_index),
    .stage_half  (stage_half),
    .stage_word  (insert_word),
    .read_index  (beat_row[1:0]),
    .read_entry  (staged_entry)
  );

  // EGRESS
  logic [127:0] egress_data;
  logic         egress_selected;

  plp_slice_egress u_egress (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .beat            (beat),
    .beat_kind       (beat_kind),
    .beat_sram       (beat_sram),
    .insert_word     (insert_word),
    .staged_entry    (staged_entry),
    .read_data       (read_data),
    .egress_data     (egress_data),
    .egress_selected (egress_selected),
    .xe_lane         (xe_lane)
  );

  // LANE CRC AND HEADER PORT
  plp_slice_crc u_crc (
    .clk             (clk),
    .scan_en         (scan_en),
    .replay          (replay),
    .egress_selected (egress_selected),
    .replay_word     (lane_word),
    .egress_data     (egress_data),
    .crc_lane        (crc_lane)
  );

  plp_slice_header_port u_header_port (
    .clk       (clk),
    .scan_en   (scan_en),
    .load      (push_replay && (push_kind == BEAT_HEADER || push_kind == BEAT_TRAILER)),
    .lane_word (lane_word[63:0]),
    .hdr_lane  (hdr_lane)
  );

endmodule
