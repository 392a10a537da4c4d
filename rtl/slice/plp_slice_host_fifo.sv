// Host FIFO of lane words, popped by exec commands.
module plp_slice_host_fifo #(
  parameter int DEPTH = plp_pkg::FIFO_DEPTH
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         push,
  input  logic         pop,
  input  logic [127:0] push_data,
  output logic [127:0] head
);

  // The top counts entries from its own pushes and execs, so there are no full or empty flags here.
  localparam int POINTER_WIDTH = (DEPTH > 8) ? 4 : (DEPTH > 4) ? 3 : 2;
  localparam logic [POINTER_WIDTH-1:0] LAST = POINTER_WIDTH'(DEPTH - 1);

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [DEPTH-1:0][127:0]  entries;

  // POINTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (push)
        write_pointer <= (write_pointer == LAST) ? '0 : write_pointer + 1'b1;
      if (pop)
        read_pointer <= (read_pointer == LAST) ? '0 : read_pointer + 1'b1;
    end
  end

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [127:0] data;

    plp_icg u_icg (
      .clk       (clk),
      .enable    (push && write_pointer == POINTER_WIDTH'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_data;
    end

    assign entries[i] = data;
  end

  // HEAD SELECT
  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | (entries[i] & {128{read_pointer == POINTER_WIDTH'(i)}});
    end
  end

endmodule
