// Boxer-PLP block: four lane slices and the east column logic.
module plp_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [71:0]  scan_in,
  output logic [71:0]  scan_out,

  input  logic [511:0] hw_tdata,
  input  logic [15:0]  hw_tuser,
  input  logic         hw_tvalid,
  input  logic         hw_tlast,
  output logic         hw_tready,

  output logic [511:0] pg_tdata,
  output logic [5:0]   pg_tdest,
  output logic [1:0]   pg_tuser,
  output logic         pg_tvalid,
  output logic         pg_tlast,

  input  logic [511:0] rp_tdata,
  input  logic         rp_tvalid,
  input  logic         rp_tlast,
  output logic         rp_tready,

  input  logic [63:0]  die_busy,

  input  logic         pm_holdup,
  input  logic [23:0]  pm_budget,
  output logic         pm_flushing,
  output logic         pm_done,
  output logic         pm_short,
  output logic [23:0]  pm_remaining,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [15:0]  ring_in_data,
  input  logic         ring_in_valid,
  output logic [15:0]  ring_out_data,
  output logic         ring_out_valid
);

  import plp_pkg::*;

  // RESETS
  logic       core_rst;
  logic [3:0] slice_rst_n;
  logic       ring_rst;
  logic       core_alive_now;
  logic       core_alive_ring;
  logic       ring_alive_core;

  plp_top_reset u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .core_rst        (core_rst),
    .slice_rst_n     (slice_rst_n),
    .ring_rst        (ring_rst),
    .core_alive_now  (core_alive_now),
    .core_alive_ring (core_alive_ring),
    .ring_alive_core (ring_alive_core)
  );

  // REGISTER RING
  logic        cross_request;
  logic        cross_load;
  logic        cross_write;
  logic [7:0]  cross_address;
  logic [15:0] cross_write_data;
  logic [47:0] cross_costs;
  logic        cross_ack;
  logic [15:0] cross_read_data;

  plp_top_ring u_ring (
    .ring_clk         (ring_clk),
    .ring_rst         (ring_rst),
    .core_alive_now   (core_alive_now),
    .core_alive       (core_alive_ring),
    .ring_in_data     (ring_in_data),
    .ring_in_valid    (ring_in_valid),
    .ring_out_data    (ring_out_data),
    .ring_out_valid   (ring_out_valid),
    .cross_request    (cross_request),
    .cross_load       (cross_load),
    .cross_write      (cross_write),
    .cross_address    (cross_address),
    .cross_write_data (cross_write_data),
    .cross_costs      (cross_costs),
    .cross_ack        (cross_ack),
    .cross_read_data  (cross_read_data)
  );

  // CORE REGISTERS
  logic [15:0]  cost_fragment;
  logic [15:0]  cost_parity;
  logic [15:0]  cost_manifest;
  logic         cost_load;
  logic [1:0]   state;
  logic         holdup;
  logic [11:0]  slot_valid;
  logic [15:0]  replay_failed;
  logic [3:0]   dropped;
  logic [7:0]   log_pointer;
  logic         end_replay;
  logic         replay_end;
  logic [15:0]  failed_clear;
  logic [15:0]  flush_seq;
  logic         log_pointer_write;
  logic [7:0]   log_pointer_value;
  logic         man_request;
  logic         man_write;
  logic [7:0]   man_index;
  logic [127:0] man_data;
  logic         man_done;
  logic [127:0] man_read_data;

  plp_top_regs u_regs (
    .clk               (clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .ring_alive        (ring_alive_core),
    .cross_request     (cross_request),
    .cross_load        (cross_load),
    .cross_write       (cross_write),
    .cross_address     (cross_address),
    .cross_write_data  (cross_write_data),
    .cross_costs       (cross_costs),
    .cross_ack         (cross_ack),
    .cross_read_data   (cross_read_data),
    .cost_fragment     (cost_fragment),
    .cost_parity       (cost_parity),
    .cost_manifest     (cost_manifest),
    .cost_load         (cost_load),
    .state             (state),
    .holdup            (holdup),
    .short_budget      (pm_short),
    .slot_valid        (slot_valid),
    .replay_failed     (replay_failed),
    .dropped           (dropped),
    .log_pointer       (log_pointer),
    .end_replay        (end_replay),
    .failed_clear      (failed_clear),
    .flush_seq         (flush_seq),
    .log_pointer_write (log_pointer_write),
    .log_pointer_value (log_pointer_value),
    .man_request       (man_request),
    .man_write         (man_write),
    .man_index         (man_index),
    .man_data          (man_data),
    .man_done          (man_done),
    .man_read_data     (man_read_data)
  );

  // STATE
  logic        flush_start;
  logic        flushing;
  logic        replay_abort;
  logic        flush_end;
  logic [11:0] host_set;
  logic [11:0] host_clear;
  logic [11:0] replay_set;
  logic [11:0] replay_clear;

  plp_top_state u_state (
    .clk          (clk),
    .rst          (core_rst),
    .pm_holdup    (pm_holdup),
    .pm_flushing  (pm_flushing),
    .pm_done      (pm_done),
    .replay_end   (replay_end),
    .flush_end    (flush_end),
    .host_set     (host_set),
    .host_clear   (host_clear),
    .replay_set   (replay_set),
    .replay_clear (replay_clear),
    .state        (state),
    .holdup       (holdup),
    .flush_start  (flush_start),
    .flushing     (flushing),
    .replay_abort (replay_abort),
    .slot_valid   (slot_valid)
  );

  // HOST INGRESS
  logic             host_enable;
  logic             host_push;
  logic             host_exec;
  logic [1:0]       host_exec_op;
  logic [2:0]       host_exec_sram;
  logic [7:0]       host_exec_row;
  logic [5:0]       sram_clear;
  logic [11:0]      open_packet;
  logic [11:0][1:0] open_op;
  logic [11:0][8:0] open_beats;
  logic             fragment_added;
  logic             fragment_removed;

  plp_top_host u_host (
    .clk            (clk),
    .rst            (core_rst),
    .hw_tvalid      (hw_tvalid),
    .hw_tuser       (hw_tuser),
    .hw_tlast       (hw_tlast),
    .hw_tready      (hw_tready),
    .accept_enable  (host_enable),
    .push           (host_push),
    .exec           (host_exec),
    .exec_op        (host_exec_op),
    .exec_sram      (host_exec_sram),
    .exec_row       (host_exec_row),
    .slot_set       (host_set),
    .slot_clear     (host_clear),
    .sram_clear     (sram_clear),
    .fragment_valid (slot_valid[FRAG_SLOTS-1:0]),
    .fragment_added (fragment_added),
    .fragment_removed (fragment_removed),
    .open_packet    (open_packet),
    .open_op        (open_op),
    .open_beats     (open_beats)
  );

  // REPLAY INGRESS
  logic             replay_push;
  logic [1:0]       replay_push_kind;
  logic [3:0][63:0] hdr_lane;
  logic             replay_fold;
  logic             replay_fold_init;
  logic [31:0]      replay_crc;

  plp_top_replay u_replay (
    .clk           (clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .rp_tvalid     (rp_tvalid),
    .rp_tlast      (rp_tlast),
    .rp_tready     (rp_tready),
    .replay_state  (state == 2'd0),
    .holdup        (holdup),
    .abort         (replay_abort),
    .end_replay    (end_replay),
    .replay_end    (replay_end),
    .push          (replay_push),
    .push_kind     (replay_push_kind),
    .hdr_lane      (hdr_lane),
    .fold          (replay_fold),
    .fold_init     (replay_fold_init),
    .image_crc     (replay_crc),
    .slot_set      (replay_set),
    .slot_clear    (replay_clear),
    .replay_failed (replay_failed),
    .failed_clear  (failed_clear)
  );

  // BUDGET
  logic fits;
  logic settled;
  logic start_parity;
  logic debit;
  logic [1:0] debit_kind;

  plp_top_budget u_budget (
    .clk           (clk),
    .rst           (core_rst),
    .pm_budget     (pm_budget),
    .pm_short      (pm_short),
    .pm_remaining  (pm_remaining),
    .cost_fragment (cost_fragment),
    .cost_parity   (cost_parity),
    .cost_manifest (cost_manifest),
    .cost_load     (cost_load),
    .flush_start   (flush_start),
    .flushing      (flushing),
    .fragment_valid (slot_valid[FRAG_SLOTS-1:0]),
    .fragment_added (fragment_added),
    .fragment_removed (fragment_removed),
    .start_parity  (start_parity),
    .fits          (fits),
    .settled       (settled),
    .debit         (debit),
    .debit_kind    (debit_kind)
  );

  // SCHEDULER
  logic [1:0]        staged_beats;
  logic              pick;
  logic [1:0]        pick_beat;
  logic [1:0]        pick_kind;
  logic              pick_context;
  logic [3:0]        pick_slot;
  logic [5:0]        pick_die;
  logic [2:0]        pick_sram;
  logic [7:0]        pick_row;
  logic              pick_end;
  logic [11:0]       decided;
  logic              record;
  logic [3:0]        record_slot;
  logic [5:0]        record_die;
  logic [11:0][1:0]  slot_status;
  logic [11:0][5:0]  slot_die;

  plp_top_sched u_sched (
    .clk            (clk),
    .rst            (core_rst),
    .die_busy       (die_busy),
    .flush_start    (flush_start),
    .flushing       (flushing),
    .slot_valid     (slot_valid),
    .sram_clear     (sram_clear),
    .fits           (fits),
    .settled        (settled),
    .staged_beats   (staged_beats),
    .pick           (pick),
    .pick_beat      (pick_beat),
    .pick_kind      (pick_kind),
    .pick_context   (pick_context),
    .pick_slot      (pick_slot),
    .pick_die       (pick_die),
    .pick_sram      (pick_sram),
    .pick_row       (pick_row),
    .pick_end       (pick_end),
    .start_parity   (start_parity),
    .decided        (decided),
    .slot_status    (slot_status),
    .slot_die       (slot_die),
    .record         (record),
    .record_slot    (record_slot),
    .record_die     (record_die),
    .dropped        (dropped)
  );

  // MANIFEST
  logic [15:0] seq;
  logic        stage_request;
  logic [1:0]  stage_slice;
  logic [1:0]  stage_index;
  logic        stage_half;
  logic [63:0] stage_word;
  logic        stage_grant;
  logic [31:0] manifest_crc;

  plp_top_manifest u_manifest (
    .clk               (clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .flush_start       (flush_start),
    .prefetch          (state == 2'd1),
    .enable            (flushing),
    .flush_seq         (flush_seq),
    .seq               (seq),
    .decided           (decided),
    .slot_status       (slot_status),
    .slot_die          (slot_die),
    .record            (record),
    .record_slot       (record_slot),
    .record_die        (record_die),
    .open_packet       (open_packet),
    .open_op           (open_op),
    .open_beats        (open_beats),
    .stage_request     (stage_request),
    .stage_slice       (stage_slice),
    .stage_index       (stage_index),
    .stage_half        (stage_half),
    .stage_word        (stage_word),
    .stage_grant       (stage_grant),
    .staged_beats      (staged_beats),
    .manifest_crc      (manifest_crc),
    .log_pointer_write (log_pointer_write),
    .log_pointer_value (log_pointer_value),
    .log_pointer       (log_pointer),
    .man_request       (man_request),
    .man_write         (man_write),
    .man_index         (man_index),
    .man_data          (man_data),
    .man_done          (man_done),
    .man_read_data     (man_read_data)
  );

  // CRC FOLD
  logic [3:0][31:0] crc_lane;
  logic             flush_fold;
  logic             flush_fold_init;
  logic             flush_fold_context;
  logic [31:0]      trailer_crc;
  logic             trailer_context;

  plp_top_crc u_crc (
    .clk             (clk),
    .rst             (core_rst),
    .crc_lane        (crc_lane),
    .flush_fold      (flush_fold),
    .flush_init      (flush_fold_init),
    .flush_context   (flush_fold_context),
    .replay_fold     (replay_fold),
    .replay_init     (replay_fold_init),
    .trailer_context (trailer_context),
    .trailer_crc     (trailer_crc),
    .replay_crc      (replay_crc)
  );

  // COMMAND REGISTER
  logic        cmd_replay;
  logic        cmd_push_host;
  logic        cmd_push_replay;
  logic [1:0]  cmd_push_kind;
  logic        cmd_replay_abort;
  logic        cmd_exec;
  logic [1:0]  cmd_exec_op;
  logic [2:0]  cmd_exec_sram;
  logic [7:0]  cmd_exec_row;
  logic        cmd_beat;
  logic [1:0]  cmd_beat_kind;
  logic [2:0]  cmd_beat_sram;
  logic [7:0]  cmd_beat_row;
  logic [3:0]  cmd_stage;
  logic [1:0]  cmd_stage_index;
  logic        cmd_stage_half;
  logic [63:0] ins_data;

  // The slices' column registers turn to the host words one edge after the command register, so
  // hw_tready waits for that edge after the replay state ends.
  assign host_enable = state == 2'd1 && !holdup && !cmd_replay;

  plp_top_cmd u_cmd (
    .clk              (clk),
    .rst              (core_rst),
    .replay_state     (state == 2'd0),
    .host_push        (host_push),
    .host_exec        (host_exec),
    .host_exec_op     (host_exec_op),
    .host_exec_sram   (host_exec_sram),
    .host_exec_row    (host_exec_row),
    .replay_push      (replay_push),
    .replay_push_kind (replay_push_kind),
    .replay_abort     (replay_abort),
    .pick             (pick),
    .pick_beat        (pick_beat),
    .pick_kind        (pick_kind),
    .pick_context     (pick_context),
    .pick_slot        (pick_slot),
    .pick_die         (pick_die),
    .pick_sram        (pick_sram),
    .pick_row         (pick_row),
    .pick_end         (pick_end),
    .seq              (seq),
    .trailer_context  (trailer_context),
    .trailer_crc      (trailer_crc),
    .manifest_crc     (manifest_crc),
    .stage_request    (stage_request),
    .stage_slice      (stage_slice),
    .stage_index      (stage_index),
    .stage_half       (stage_half),
    .stage_word       (stage_word),
    .stage_grant      (stage_grant),
    .cmd_replay       (cmd_replay),
    .cmd_push_host    (cmd_push_host),
    .cmd_push_replay  (cmd_push_replay),
    .cmd_push_kind    (cmd_push_kind),
    .cmd_replay_abort (cmd_replay_abort),
    .cmd_exec         (cmd_exec),
    .cmd_exec_op      (cmd_exec_op),
    .cmd_exec_sram    (cmd_exec_sram),
    .cmd_exec_row     (cmd_exec_row),
    .cmd_beat         (cmd_beat),
    .cmd_beat_kind    (cmd_beat_kind),
    .cmd_beat_sram    (cmd_beat_sram),
    .cmd_beat_row     (cmd_beat_row),
    .cmd_stage        (cmd_stage),
    .cmd_stage_index  (cmd_stage_index),
    .cmd_stage_half   (cmd_stage_half),
    .ins_data         (ins_data),
    .debit            (debit),
    .debit_kind       (debit_kind),
    .pg_tvalid        (pg_tvalid),
    .pg_tdest         (pg_tdest),
    .pg_tuser         (pg_tuser),
    .pg_tlast         (pg_tlast),
    .fold             (flush_fold),
    .fold_init        (flush_fold_init),
    .fold_context     (flush_fold_context),
    .flush_end        (flush_end)
  );

  // SLICES AND CROSSBAR
  // Word j of lane l sits over slice j; slice i holds lane i.
  logic [3:0][127:0] hw_word;
  logic [3:0][127:0] rp_word;
  logic [3:0][127:0] pg_word;
  logic [3:0][127:0] xi_col;
  logic [3:0][127:0] xi_lane;
  logic [3:0][127:0] xe_col;
  logic [3:0][127:0] xe_lane;

  for (genvar j = 0; j < LANES; j++) begin : g_column
    for (genvar l = 0; l < LANES; l++) begin : g_word
      assign hw_word[j][32*l +: 32]        = hw_tdata[128*l + 32*j +: 32];
      assign rp_word[j][32*l +: 32]        = rp_tdata[128*l + 32*j +: 32];
      assign pg_tdata[128*l + 32*j +: 32]  = pg_word[j][32*l +: 32];
      assign xi_lane[l][32*j +: 32]        = xi_col[j][32*l +: 32];
      assign xe_col[j][32*l +: 32]         = xe_lane[l][32*j +: 32];
    end
  end

  plp_slice u_slice0 (
    .clk              (clk),
    .rst_n            (slice_rst_n[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:0]),
    .scan_out         (scan_out[15:0]),
    .hw_word          (hw_word[0]),
    .rp_word          (rp_word[0]),
    .pg_word          (pg_word[0]),
    .xi_col           (xi_col[0]),
    .xe_col           (xe_col[0]),
    .xi_lane          (xi_lane[0]),
    .xe_lane          (xe_lane[0]),
    .cmd_replay       (cmd_replay),
    .cmd_push_host    (cmd_push_host),
    .cmd_push_replay  (cmd_push_replay),
    .cmd_push_kind    (cmd_push_kind),
    .cmd_replay_abort (cmd_replay_abort),
    .cmd_exec         (cmd_exec),
    .cmd_exec_op      (cmd_exec_op),
    .cmd_exec_sram    (cmd_exec_sram),
    .cmd_exec_row     (cmd_exec_row),
    .cmd_beat         (cmd_beat),
    .cmd_beat_kind    (cmd_beat_kind),
    .cmd_beat_sram    (cmd_beat_sram),
    .cmd_beat_row     (cmd_beat_row),
    .cmd_stage        (cmd_stage[0]),
    .cmd_stage_index  (cmd_stage_index),
    .cmd_stage_half   (cmd_stage_half),
    .ins_data         (ins_data),
    .crc_lane         (crc_lane[0]),
    .hdr_lane         (hdr_lane[0])
  );

  plp_slice u_slice1 (
    .clk              (clk),
    .rst_n            (slice_rst_n[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[31:16]),
    .scan_out         (scan_out[31:16]),
    .hw_word          (hw_word[1]),
    .rp_word          (rp_word[1]),
    .pg_word          (pg_word[1]),
    .xi_col           (xi_col[1]),
    .xe_col           (xe_col[1]),
    .xi_lane          (xi_lane[1]),
    .xe_lane          (xe_lane[1]),
    .cmd_replay       (cmd_replay),
    .cmd_push_host    (cmd_push_host),
    .cmd_push_replay  (cmd_push_replay),
    .cmd_push_kind    (cmd_push_kind),
    .cmd_replay_abort (cmd_replay_abort),
    .cmd_exec         (cmd_exec),
    .cmd_exec_op      (cmd_exec_op),
    .cmd_exec_sram    (cmd_exec_sram),
    .cmd_exec_row     (cmd_exec_row),
    .cmd_beat         (cmd_beat),
    .cmd_beat_kind    (cmd_beat_kind),
    .cmd_beat_sram    (cmd_beat_sram),
    .cmd_beat_row     (cmd_beat_row),
    .cmd_stage        (cmd_stage[1]),
    .cmd_stage_index  (cmd_stage_index),
    .cmd_stage_half   (cmd_stage_half),
    .ins_data         (ins_data),
    .crc_lane         (crc_lane[1]),
    .hdr_lane         (hdr_lane[1])
  );

  plp_slice u_slice2 (
    .clk              (clk),
    .rst_n            (slice_rst_n[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[47:32]),
    .scan_out         (scan_out[47:32]),
    .hw_word          (hw_word[2]),
    .rp_word          (rp_word[2]),
    .pg_word          (pg_word[2]),
    .xi_col           (xi_col[2]),
    .xe_col           (xe_col[2]),
    .xi_lane          (xi_lane[2]),
    .xe_lane          (xe_lane[2]),
    .cmd_replay       (cmd_replay),
    .cmd_push_host    (cmd_push_host),
    .cmd_push_replay  (cmd_push_replay),
    .cmd_push_kind    (cmd_push_kind),
    .cmd_replay_abort (cmd_replay_abort),
    .cmd_exec         (cmd_exec),
    .cmd_exec_op      (cmd_exec_op),
    .cmd_exec_sram    (cmd_exec_sram),
    .cmd_exec_row     (cmd_exec_row),
    .cmd_beat         (cmd_beat),
    .cmd_beat_kind    (cmd_beat_kind),
    .cmd_beat_sram    (cmd_beat_sram),
    .cmd_beat_row     (cmd_beat_row),
    .cmd_stage        (cmd_stage[2]),
    .cmd_stage_index  (cmd_stage_index),
    .cmd_stage_half   (cmd_stage_half),
    .ins_data         (ins_data),
    .crc_lane         (crc_lane[2]),
    .hdr_lane         (hdr_lane[2])
  );

  plp_slice u_slice3 (
    .clk              (clk),
    .rst_n            (slice_rst_n[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[63:48]),
    .scan_out         (scan_out[63:48]),
    .hw_word          (hw_word[3]),
    .rp_word          (rp_word[3]),
    .pg_word          (pg_word[3]),
    .xi_col           (xi_col[3]),
    .xe_col           (xe_col[3]),
    .xi_lane          (xi_lane[3]),
    .xe_lane          (xe_lane[3]),
    .cmd_replay       (cmd_replay),
    .cmd_push_host    (cmd_push_host),
    .cmd_push_replay  (cmd_push_replay),
    .cmd_push_kind    (cmd_push_kind),
    .cmd_replay_abort (cmd_replay_abort),
    .cmd_exec         (cmd_exec),
    .cmd_exec_op      (cmd_exec_op),
    .cmd_exec_sram    (cmd_exec_sram),
    .cmd_exec_row     (cmd_exec_row),
    .cmd_beat         (cmd_beat),
    .cmd_beat_kind    (cmd_beat_kind),
    .cmd_beat_sram    (cmd_beat_sram),
    .cmd_beat_row     (cmd_beat_row),
    .cmd_stage        (cmd_stage[3]),
    .cmd_stage_index  (cmd_stage_index),
    .cmd_stage_half   (cmd_stage_half),
    .ins_data         (ins_data),
    .crc_lane         (crc_lane[3]),
    .hdr_lane         (hdr_lane[3])
  );

  // TOP SCAN CHAINS
  // Stitched after placement.
  logic scan_in_unused;

  assign scan_in_unused = ^scan_in[71:64];
  assign scan_out[71:64] = 8'd0;

endmodule
