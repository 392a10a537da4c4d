// Egress mux and register: SRAM rows, insert words and manifest entries to the crossbar.
module plp_slice_egress (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,
  input  logic              beat,
  input  logic [1:0]        beat_kind,
  input  logic [2:0]        beat_sram,
  input  logic [63:0]       insert_word,
  input  logic [127:0]      staged_entry,   // already selected by the beat row
  input  logic [5:0][127:0] read_data,
  output logic [127:0]      egress_data,
  output logic              egress_selected,   // a source is selected, else the egress data is zero
  output logic [127:0]      xe_lane
);

  import plp_pkg::*;

  localparam logic [1:0] BEAT_MANIFEST = 2'd3;   // command code only, leaves as payload

  // SELECTS, ONE STAGE BEHIND THE COMMAND
  logic [5:0] select_sram;
  logic       select_insert;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      select_sram   <= '0;
      select_insert <= 1'b0;
    end else begin
      for (int s = 0; s < 6; s++) begin
        select_sram[s] <= beat && beat_kind == BEAT_PAYLOAD && beat_sram == 3'(s);
      end
      select_insert <= beat && beat_kind != BEAT_PAYLOAD;
    end
  end

  // INSERT DELAY
  // The manifest entry is chosen here, a cycle early, to keep the staging mux off the SRAM path.
  logic         insert_clk;
  logic [127:0] insert_delayed;

  plp_icg u_insert_icg (
    .clk       (clk),
    .enable    (beat && beat_kind != BEAT_PAYLOAD),
    .scan_en   (scan_en),
    .gated_clk (insert_clk)
  );

  always_ff @(posedge insert_clk) begin
    insert_delayed <= (beat_kind == BEAT_MANIFEST) ? staged_entry : {insert_word, insert_word};
  end

  // EGRESS MUX
  always_comb begin
    egress_data = insert_delayed & {128{select_insert}};
    for (int s = 0; s < 6; s++) begin
      egress_data = egress_data | (read_data[s] & {128{select_sram[s]}});
    end
  end

  // EGRESS REGISTER
  // Without a select the egress data is zero, so the register loads only while a select is set or it holds a
  // nonzero word, and keeps its value in every cycle.
  logic egress_clk;

  assign egress_selected = select_insert || |select_sram;

  plp_icg u_egress_icg (
    .clk       (clk),
    .enable    (egress_selected || |xe_lane),
    .scan_en   (scan_en),
    .gated_clk (egress_clk)
  );

  always_ff @(posedge egress_clk) begin
    xe_lane <= egress_data;
  end

endmodule
