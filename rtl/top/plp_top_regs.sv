// Core half of the ring crossing, core-domain registers and the core copies of the costs.
module plp_top_regs (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         ring_alive,       // ring out of reset, seen in the core domain

  // crossing from the ring node
  input  logic         cross_request,
  input  logic         cross_load,
  input  logic         cross_write,
  input  logic [7:0]   cross_address,
  input  logic [15:0]  cross_write_data,
  input  logic [47:0]  cross_costs,
  output logic         cross_ack,
  output logic [15:0]  cross_read_data,

  // cost copies
  output logic [15:0]  cost_fragment,
  output logic [15:0]  cost_parity,
  output logic [15:0]  cost_manifest,
  output logic         cost_load,        // the copies change at the next edge

  // register sources
  input  logic [1:0]   state,
  input  logic         holdup,
  input  logic         short_budget,
  input  logic [11:0]  slot_valid,
  input  logic [15:0]  replay_failed,
  input  logic [3:0]   dropped,          // parity slots 8 to 11
  input  logic [7:0]   log_pointer,

  // register actions
  output logic         end_replay,
  output logic [15:0]  failed_clear,
  output logic [15:0]  flush_seq,
  output logic         log_pointer_write,
  output logic [7:0]   log_pointer_value,

  // manifest access
  output logic         man_request,
  output logic         man_write,
  output logic [7:0]   man_index,
  output logic [127:0] man_data,
  input  logic         man_done,
  input  logic [127:0] man_read_data
);

  // REQUEST SYNCHRONIZER
  logic half_rst;
  logic request_sync;
  logic request_fresh;
  logic serving;

  // Either reset clears this half of the crossing.
  assign half_rst = rst || !ring_alive;

  // Not reset, so that it shows the ring's request as it is on the first cycle out of reset.
  plp_sync u_request_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (cross_request),
    .sync_out (request_sync)
  );

  // A request still raised when either reset ends may have been opened before it, and the ring
  // drops it within four ring cycles of the reset and answers it with status 1. So a request is
  // taken only once the synchronizer has shown it low, or after 64 cycles, by which time a raised
  // request is a new one. The count matters when clk was stopped while the ring raised a request.
  logic [5:0] fresh_count;

  always_ff @(posedge clk) begin
    if (half_rst) begin
      request_fresh <= 1'b0;
      fresh_count   <= 6'd0;
    end else if (!request_fresh) begin
      request_fresh <= !request_sync || fresh_count == 6'd63;
      fresh_count   <= fresh_count + 1'b1;
    end
  end

  // The ring holds address, data and costs steady while its request is high.
  logic take;
  logic take_load;
  logic take_write;
  logic take_read;

  assign take       = request_sync && request_fresh && !cross_ack && !serving && !man_request;
  assign take_load  = take && cross_load;
  assign take_write = take && !cross_load && cross_write;
  assign take_read  = take && !cross_load && !cross_write;

  // MANIFEST COMMAND
  logic man_command;

  assign man_command = take_write && cross_address == 8'h19 && cross_write_data[1:0] != 2'b00;

  always_ff @(posedge clk) begin
    if (half_rst) begin
      cross_ack   <= 1'b0;
      serving     <= 1'b0;
      man_request <= 1'b0;
    end else begin
      if (!request_sync) begin
        cross_ack <= 1'b0;
      end else if (take && !man_command) begin
        cross_ack <= 1'b1;
      end else if (man_request && man_done) begin
        cross_ack <= 1'b1;
      end

      if (man_command) begin
        man_request <= 1'b1;
        serving     <= 1'b1;
      end else if (man_done) begin
        man_request <= 1'b0;
        serving     <= 1'b0;
      end
    end
  end

  // Bit 1 writes the entry, and wins over a read in the same command.
  always_ff @(posedge clk) begin
    if (man_command) begin
      man_write <= cross_write_data[1];
    end
  end

  // COST COPIES
  assign cost_load = take_load || !ring_alive;

  always_ff @(posedge clk) begin
    if (rst || !ring_alive) begin
      cost_fragment <= 16'd1;
      cost_parity   <= 16'd1;
      cost_manifest <= 16'd1;
    end else if (take_load) begin
      cost_fragment <= cross_costs[15:0];
      cost_parity   <= cross_costs[31:16];
      cost_manifest <= cross_costs[47:32];
    end
  end

  // WRITABLE REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      flush_seq <= 16'd0;
      man_index <= 8'd0;
    end else if (take_write) begin
      if (cross_address == 8'h15) begin
        flush_seq <= cross_write_data;
      end
      if (cross_address == 8'h18) begin
        man_index <= cross_write_data[7:0];
      end
    end
  end

  // ABORT ACKNOWLEDGE
  // Hold-up opens an abort, and only firmware's acknowledge closes it. The ring delivers that
  // write after any END_REPLAY sent before it, so a stale END_REPLAY always meets an open abort.
  logic abort_open;
  logic abort_ack;

  assign abort_ack = take_write && cross_address == 8'h10 && cross_write_data[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      abort_open <= 1'b0;
    end else if (holdup) begin
      abort_open <= 1'b1;
    end else if (abort_ack) begin
      abort_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      end_replay        <= 1'b0;
      failed_clear      <= 16'd0;
      log_pointer_write <= 1'b0;
    end else begin
      end_replay        <= take_write && cross_address == 8'h10 && cross_write_data[0] && !abort_open;
      failed_clear      <= (take_write && cross_address == 8'h13) ? cross_write_data : 16'd0;
      log_pointer_write <= take_write && cross_address == 8'h16;
    end
  end

  always_ff @(posedge clk) begin
    if (take_write && cross_address == 8'h16) begin
      log_pointer_value <= cross_write_data[7:0];
    end
  end

  // MANIFEST DATA
  // Written rarely, so the 128 bits sit behind a clock gate.
  logic         data_write_word;
  logic         data_load;
  logic         data_clk;
  logic [127:0] data_next;

  assign data_write_word = take_write && cross_address[7:3] == 5'b00100;
  assign data_load       = rst || data_write_word || (man_request && man_done && !man_write);

  always_comb begin
    data_next = man_data;
    if (rst) begin
      data_next = 128'd0;
    end else if (data_write_word) begin
      for (int word = 0; word < 8; word++) begin
        if (cross_address[2:0] == 3'(word)) begin
          data_next[16*word +: 16] = cross_write_data;
        end
      end
    end else begin
      data_next = man_read_data;
    end
  end

  plp_icg u_data_icg (
    .clk       (clk),
    .enable    (data_load),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    man_data <= data_next;
  end

  // READ DATA
  logic [15:0] read_value;

  always_comb begin
    read_value = 16'd0;
    case (cross_address)
      8'h11:   read_value = {12'd0, short_budget, holdup, state};
      8'h12:   read_value = {4'd0, slot_valid};
      8'h13:   read_value = replay_failed;
      8'h14:   read_value = {4'd0, dropped, 8'd0};
      8'h15:   read_value = flush_seq;
      8'h16:   read_value = {8'd0, log_pointer};
      8'h18:   read_value = {8'd0, man_index};
      default: begin
        for (int word = 0; word < 8; word++) begin
          if (cross_address == 8'h20 + 8'(word)) begin
            read_value = man_data[16*word +: 16];
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (take_read) begin
      cross_read_data <= read_value;
    end
  end

endmodule
