// Register ring node: request and reply flits, ring registers, ring half of the core crossing.
module plp_top_ring (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        core_alive_now,   // low from the fall of rst_n, at any time against ring_clk
  input  logic        core_alive,       // synchronized view of the core reset

  input  logic [15:0] ring_in_data,
  input  logic        ring_in_valid,
  output logic [15:0] ring_out_data,
  output logic        ring_out_valid,

  // crossing to the core
  output logic        cross_request,
  output logic        cross_load,       // copy the costs into the core
  output logic        cross_write,
  output logic [7:0]  cross_address,
  output logic [15:0] cross_write_data,
  output logic [47:0] cross_costs,      // fragment, parity, manifest from bit 0
  input  logic        cross_ack,
  input  logic [15:0] cross_read_data
);

  import plp_pkg::*;

  localparam logic [1:0] STATUS_DONE     = 2'd0;
  localparam logic [1:0] STATUS_IN_RESET = 2'd1;
  localparam logic [1:0] STATUS_NO_REG   = 2'd2;

  // INPUT REGISTERS
  logic        in_valid;
  logic [15:0] in_data;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
  end

  // REQUEST ASSEMBLY
  logic        have_flit0;
  logic [15:0] flit0;
  logic        request_open;
  logic        request_write;
  logic [14:0] request_address;   // flit 0 without the write bit
  logic [15:0] request_data;
  logic        reply_done;

  always_ff @(posedge ring_clk) begin
    if (ring_rst || reply_done) begin
      have_flit0   <= 1'b0;
      request_open <= 1'b0;
    end else if (!request_open) begin
      if (in_valid && have_flit0) begin
        request_open <= 1'b1;
        have_flit0   <= 1'b0;
      end else begin
        have_flit0 <= in_valid;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!request_open && in_valid) begin
      if (have_flit0) begin
        request_write   <= flit0[15];
        request_address <= flit0[14:0];
        request_data    <= in_data;
      end else begin
        flit0 <= in_data;
      end
    end
  end

  // ADDRESS DECODE
  logic       address_plain;
  logic [7:0] address;
  logic       is_ring_register;
  logic       is_cost;
  logic       is_core_register;

  assign address_plain = request_address[14:8] == 7'd0;
  assign address       = request_address[7:0];

  assign is_ring_register = address_plain && address <= 8'h04;
  assign is_cost          = address_plain && address >= 8'h01 && address <= 8'h03;
  assign is_core_register = address_plain && ((address >= 8'h10 && address <= 8'h16) || address == 8'h18 || address == 8'h19 || (address >= 8'h20 && address <= 8'h27));

  // RING REGISTERS
  logic [15:0] cost_fragment;
  logic [15:0] cost_parity;
  logic [15:0] cost_manifest;
  logic [15:0] ring_read_data;

  always_comb begin
    case (address[2:0])
      3'd0:    ring_read_data = MAGIC;
      3'd1:    ring_read_data = cost_fragment;
      3'd2:    ring_read_data = cost_parity;
      3'd3:    ring_read_data = cost_manifest;
      default: ring_read_data = {15'd0, !core_alive};
    endcase
  end

  assign cross_costs = {cost_manifest, cost_parity, cost_fragment};

  // SEQUENCER
  typedef enum logic [2:0] {
    NODE_IDLE,
    NODE_DECODE,
    NODE_CROSS,
    NODE_REPLY0,
    NODE_REPLY1
  } node_state_t;

  node_state_t node_state;
  logic        ack_sync;
  logic        reload_pending;
  logic        cross_for_request;
  logic [1:0]  reply_status;
  logic [15:0] reply_data;
  logic        crossing_free;

  plp_sync u_ack_sync (
    .clk      (ring_clk),
    .rst      (ring_rst || !core_alive),
    .async_in (cross_ack),
    .sync_out (ack_sync)
  );

  // A new transfer waits for the core to drop its acknowledge from the last one.
  assign crossing_free = core_alive && !ack_sync && !cross_request;

  // CORE RESET DURING A REQUEST
  // The node sees a core reset a few ring cycles late, and a short one can end before that. A
  // core-domain request that was open at any edge with the core seen in reset is answered with
  // status 1, even if the core served it.
  logic core_missed;
  logic lost;

  always_ff @(posedge ring_clk) begin
    if (ring_rst || reply_done) begin
      core_missed <= 1'b0;
    end else if (!core_alive && (in_valid || have_flit0 || request_open)) begin
      core_missed <= 1'b1;
    end
  end

  assign lost = is_core_register && (core_missed || !core_alive);

  assign reply_done = node_state == NODE_REPLY1;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      node_state     <= NODE_IDLE;
      cross_request  <= 1'b0;
      reload_pending <= 1'b1;
      cost_fragment  <= 16'd1;
      cost_parity    <= 16'd1;
      cost_manifest  <= 16'd1;
    end else begin
      if (!core_alive) begin
        reload_pending <= 1'b1;
      end

      case (node_state)
        NODE_IDLE: begin
          if (reload_pending && crossing_free) begin
            cross_load        <= 1'b1;
            cross_for_request <= 1'b0;
            node_state        <= NODE_CROSS;
          end else if (request_open) begin
            node_state <= NODE_DECODE;
          end
        end

        NODE_DECODE: begin
          reply_data <= 16'd0;
          if (is_ring_register) begin
            reply_status <= STATUS_DONE;
            if (!request_write) begin
              reply_data <= ring_read_data;
            end
            if (request_write && is_cost) begin
              case (address[1:0])
                2'd1:    cost_fragment <= request_data;
                2'd2:    cost_parity   <= request_data;
                default: cost_manifest <= request_data;
              endcase
            end
            // A cost write replies only once the core holds the new copy.
            if (request_write && is_cost && core_alive) begin
              node_state <= NODE_CROSS;
            end else begin
              node_state <= NODE_REPLY0;
            end
            cross_load        <= 1'b1;
            cross_for_request <= 1'b1;
          end else if (is_core_register) begin
            if (core_alive && !core_missed) begin
              node_state <= NODE_CROSS;
            end else begin
              reply_status <= STATUS_IN_RESET;
              node_state   <= NODE_REPLY0;
            end
            cross_load        <= 1'b0;
            cross_for_request <= 1'b1;
          end else begin
            reply_status <= STATUS_NO_REG;
            node_state   <= NODE_REPLY0;
          end
          cross_write      <= request_write;
          cross_address    <= address;
          cross_write_data <= request_data;
        end

        NODE_CROSS: begin
          if (!core_alive) begin
            cross_request <= 1'b0;
            reply_status  <= STATUS_IN_RESET;
            reply_data    <= 16'd0;
            node_state    <= cross_for_request ? NODE_REPLY0 : NODE_IDLE;
          end else if (!cross_request) begin
            // The only flop that reads the unsynchronized view, so that no request rises after
            // rst_n falls and before the node has seen the reset.
            if (crossing_free && core_alive_now) begin
              cross_request <= 1'b1;
            end
          end else if (ack_sync) begin
            cross_request <= 1'b0;
            if (cross_load) begin
              reload_pending <= 1'b0;
            end
            if (cross_for_request) begin
              reply_status <= STATUS_DONE;
              if (!cross_load && !cross_write) begin
                reply_data <= cross_read_data;
              end
              node_state <= NODE_REPLY0;
            end else begin
              node_state <= NODE_IDLE;
            end
          end
        end

        NODE_REPLY0: begin
          if (lost) begin
            reply_data <= 16'd0;
          end
          node_state <= NODE_REPLY1;
        end

        default: begin
          node_state <= NODE_IDLE;
        end
      endcase
    end
  end

  // REPLY FLITS
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= node_state == NODE_REPLY0 || node_state == NODE_REPLY1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (node_state == NODE_REPLY0) begin
      ring_out_data <= {lost ? STATUS_IN_RESET : reply_status, 6'd0, address};
    end else begin
      ring_out_data <= reply_data;
    end
  end

endmodule
