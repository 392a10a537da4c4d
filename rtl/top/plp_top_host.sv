// Host write ingress: accepts, exec commands, host FIFO count and pending beats per SRAM.
module plp_top_host #(
  parameter int FIFO_DEPTH = plp_pkg::FIFO_DEPTH
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        hw_tvalid,
  input  logic [15:0] hw_tuser,
  input  logic        hw_tlast,
  output logic        hw_tready,

  input  logic        accept_enable,     // normal state, no hold-up

  // commands for the command register
  output logic        push,
  output logic        exec,
  output logic [1:0]  exec_op,
  output logic [2:0]  exec_sram,
  output logic [7:0]  exec_row,

  // slot and SRAM state, from the accept itself
  output logic [11:0] slot_set,
  output logic [11:0] slot_clear,
  output logic [5:0]  sram_clear,        // no accepted beat still unwritten in the SRAM
  input  logic [7:0]  fragment_valid,
  output logic        fragment_added,    // the accept makes an empty fragment slot valid
  output logic        fragment_removed,  // the accept empties a valid fragment slot

  // open packets, frozen once accepts stop
  output logic [11:0]      open_packet,
  output logic [11:0][1:0] open_op,
  output logic [11:0][8:0] open_beats
);

  import plp_pkg::*;

  // Depths of 4 to 12 entries.
  localparam int COUNT_WIDTH = (FIFO_DEPTH > 7) ? 4 : 3;
  localparam int INDEX_WIDTH = (FIFO_DEPTH > 8) ? 4 : (FIFO_DEPTH > 4) ? 3 : 2;

  // ACCEPT DECODE
  // Slot validity and the open packets change at the accept edge itself, decoded from the pins,
  // so that a beat accepted just before hold-up is already in the first decisions of the flush.
  logic       accept;
  logic [1:0] accept_op;
  logic       accept_release;
  logic       accept_parity;
  logic [3:0] accept_slot;
  logic       reserved_unused;

  assign accept         = hw_tvalid && hw_tready;
  assign accept_op      = hw_tuser[1:0];
  assign accept_release = accept_op == OP_RELEASE;
  assign accept_parity  = (accept_op[1] == 1'b0) || (accept_release && !hw_tuser[5]);
  assign accept_slot    = accept_parity ? {2'b10, hw_tuser[3:2]} : {1'b0, hw_tuser[3:2], hw_tuser[4]};

  // Bits 15:14 are reserved and ignored.
  assign reserved_unused = ^hw_tuser[15:14];

  // The budget takes the fragment count change straight from the pins, without the slot decode.
  logic fragment_was_valid;

  assign fragment_was_valid = fragment_valid[{hw_tuser[3:2], hw_tuser[4]}];
  assign fragment_added     = accept && accept_op == OP_PARK && !fragment_was_valid;
  assign fragment_removed   = accept && accept_release && hw_tuser[5] && fragment_was_valid;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot_update
    assign slot_set[s]   = accept && !accept_release && accept_slot == 4'(s);
    assign slot_clear[s] = accept && accept_release && accept_slot == 4'(s);
  end

  // INPUT REGISTERS
  logic        accepted_write;   // accepted, and not a release
  logic [4:0]  user;
  logic [7:0]  row;

  always_ff @(posedge clk) begin
    if (rst) begin
      accepted_write <= 1'b0;
    end else begin
      accepted_write <= accept && (accept_op == OP_XOR || accept_op == OP_LOAD || accept_op == OP_PARK);
    end
  end

  always_ff @(posedge clk) begin
    user <= hw_tuser[4:0];
    row  <= hw_tuser[13:6];
  end

  // BEAT DECODE
  logic [1:0] op;
  logic [1:0] stripe;
  logic       fragment;
  logic       is_parity;
  logic [2:0] sram;
  logic [7:0] sram_row;

  assign op               = user[1:0];
  assign stripe           = user[3:2];
  assign fragment         = user[4];

  // Releases take no FIFO entry, so only XOR, load and park reach this decode.
  assign is_parity  = op[1] == 1'b0;
  assign sram       = is_parity ? {1'b0, stripe} : {2'b10, fragment};
  assign sram_row   = is_parity ? row : {stripe, row[5:0]};   // park takes row bits 5:0

  assign push = accepted_write;

  // EXEC QUEUE
  // Mirrors the slices' host FIFO with the fields that the slices need for each pop.
  logic [FIFO_DEPTH-1:0][12:0] queue;
  logic [INDEX_WIDTH-1:0]      write_index;
  logic [INDEX_WIDTH-1:0]      read_index;
  logic [COUNT_WIDTH-1:0]      count;
  logic                        exec_spacing;   // an exec went out at the last edge

  logic [12:0] head;

  always_comb begin
    head = '0;
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      head = head | (queue[i] & {13{read_index == INDEX_WIDTH'(i)}});
    end
  end

  assign exec      = count != '0 && !exec_spacing;
  assign exec_op   = head[12:11];
  assign exec_sram = head[10:8];
  assign exec_row  = head[7:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index  <= '0;
      read_index   <= '0;
      count        <= '0;
      exec_spacing <= 1'b0;
    end else begin
      if (push) begin
        write_index <= (write_index == INDEX_WIDTH'(FIFO_DEPTH - 1)) ? '0 : write_index + 1'b1;
      end
      if (exec) begin
        read_index <= (read_index == INDEX_WIDTH'(FIFO_DEPTH - 1)) ? '0 : read_index + 1'b1;
      end
      count        <= count + COUNT_WIDTH'(push) - COUNT_WIDTH'(exec);
      exec_spacing <= exec;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue[write_index] <= {op, sram, sram_row};
    end
  end

  // READY
  // One beat in any two cycles. The slices pop two edges after the exec leaves here, so one entry
  // of headroom is kept for a beat that the top has already counted out.
  logic [COUNT_WIDTH:0] occupancy;

  assign occupancy = {1'b0, count} + (COUNT_WIDTH+1)'(push);

  always_ff @(posedge clk) begin
    if (rst) begin
      hw_tready <= 1'b0;
    end else begin
      hw_tready <= !hw_tready && accept_enable && occupancy < (COUNT_WIDTH+1)'(FIFO_DEPTH - 1);
    end
  end

  // PENDING BEATS PER SRAM
  logic [5:0][COUNT_WIDTH-1:0] pending;

  for (genvar m = 0; m < 6; m++) begin : g_pending
    logic up;
    logic down;

    assign up   = push && sram == 3'(m);
    assign down = exec && exec_sram == 3'(m);

    always_ff @(posedge clk) begin
      if (rst) begin
        pending[m] <= '0;
      end else if (up && !down) begin
        pending[m] <= pending[m] + 1'b1;
      end else if (down && !up) begin
        pending[m] <= pending[m] - 1'b1;
      end
    end

    assign sram_clear[m] = pending[m] == '0;
  end

  // OPEN PACKETS
  for (genvar s = 0; s < SLOTS; s++) begin : g_open
    always_ff @(posedge clk) begin
      if (rst) begin
        open_op[s]    <= 2'd0;
        open_beats[s] <= 9'd0;
      end else if (accept && accept_slot == 4'(s)) begin
        open_op[s] <= accept_op;
        if (accept_release || hw_tlast) begin
          open_beats[s] <= 9'd0;
        end else if (open_beats[s] != 9'd256) begin
          open_beats[s] <= open_beats[s] + 1'b1;
        end
      end
    end

    assign open_packet[s] = open_beats[s] != 9'd0;
  end

endmodule
