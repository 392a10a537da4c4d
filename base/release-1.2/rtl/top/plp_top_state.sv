// Block state, hold-up synchronizer and slot validity.
module plp_top_state (
  input  logic        clk,
  input  logic        rst,

  input  logic        pm_holdup,
  output logic        pm_flushing,
  output logic        pm_done,

  input  logic        replay_end,        // END_REPLAY takes effect
  input  logic        flush_end,         // the last beat of the flush is on the pins

  input  logic [11:0] host_set,
  input  logic [11:0] host_clear,
  input  logic [11:0] replay_set,
  input  logic [11:0] replay_clear,

  output logic [1:0]  state,
  output logic        holdup,
  output logic        flush_start,       // the state enters flush at the next edge
  output logic        flushing,
  output logic        replay_abort,      // hold-up in the replay state, held a few cycles past it
  output logic [11:0] slot_valid
);

  localparam logic [1:0] STATE_REPLAY = 2'd0;
  localparam logic [1:0] STATE_NORMAL = 2'd1;
  localparam logic [1:0] STATE_FLUSH  = 2'd2;
  localparam logic [1:0] STATE_DONE   = 2'd3;

  // Beats accepted just before the abort reach the slices up to four edges later.
  localparam logic [2:0] ABORT_TAIL = 3'd5;

  // HOLD-UP SYNCHRONIZER
  plp_sync u_holdup_sync (
    .clk      (clk),
    .rst      (rst),
    .async_in (pm_holdup),
    .sync_out (holdup)
  );

  // STATE
  logic [2:0] abort_count;

  assign flush_start = state == STATE_NORMAL && holdup;
  assign flushing    = state == STATE_FLUSH;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_REPLAY;
    end else begin
      case (state)
        STATE_REPLAY: begin
          if (replay_end && !replay_abort && !holdup) begin
            state <= STATE_NORMAL;
          end
        end
        STATE_NORMAL: begin
          if (holdup) begin
            state <= STATE_FLUSH;
          end
        end
        STATE_FLUSH: begin
          if (flush_end) begin
            state <= STATE_DONE;
          end
        end
        default: begin
          state <= STATE_DONE;
        end
      endcase
    end
  end

  // REPLAY ABORT
  always_ff @(posedge clk) begin
    if (rst) begin
      abort_count  <= 3'd0;
      replay_abort <= 1'b0;
    end else begin
      if (state == STATE_REPLAY && holdup) begin
        abort_count <= ABORT_TAIL;
      end else if (abort_count != 3'd0) begin
        abort_count <= abort_count - 1'b1;
      end
      replay_abort <= state == STATE_REPLAY && (holdup || abort_count != 3'd0);
    end
  end

  // SLOT VALIDITY
  always_ff @(posedge clk) begin
    if (rst || replay_abort) begin
      slot_valid <= 12'd0;
    end else begin
      slot_valid <= (slot_valid & ~host_clear & ~replay_clear) | host_set | replay_set;
    end
  end

  // POWER MANAGER FLAGS
  always_ff @(posedge clk) begin
    if (rst) begin
      pm_flushing <= 1'b0;
      pm_done     <= 1'b0;
    end else begin
      pm_flushing <= (flush_start || flushing) && !flush_end;
      pm_done     <= pm_done || (flushing && flush_end);
    end
  end

endmodule
