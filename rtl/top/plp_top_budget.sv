// Energy budget: cost snapshot, image costs, uncommitted and running budgets.
module plp_top_budget (
  input  logic        clk,
  input  logic        rst,

  input  logic [23:0] pm_budget,
  output logic        pm_short,
  output logic [23:0] pm_remaining,

  input  logic [15:0] cost_fragment,     // core copies
  input  logic [15:0] cost_parity,
  input  logic [15:0] cost_manifest,
  input  logic        cost_load,

  input  logic        flush_start,
  input  logic        flushing,
  input  logic        slot_change,       // slot validity changes at the next edge
  input  logic [7:0]  fragment_valid,

  input  logic        start_parity,      // the candidate parity starts at this edge
  output logic        fits,              // the candidate parity fits the uncommitted budget
  output logic        settled,           // the uncommitted budget is exact

  input  logic        debit,             // a beat was picked at the last edge
  input  logic [1:0]  debit_kind         // its image kind
);

  import plp_pkg::*;

  localparam int W = BUDGET_WIDTH;
  localparam logic [2:0] SETTLE_CYCLES = 3'd6;

  // INPUT REGISTER
  logic [23:0] budget_in;

  always_ff @(posedge clk) begin
    budget_in <= pm_budget;
  end

  // COST SNAPSHOT
  // Follows the core copies until the flush starts, then holds them for the whole flush.
  logic [15:0] snap_fragment;
  logic [15:0] snap_parity;
  logic [15:0] snap_manifest;
  logic        frozen;

  always_ff @(posedge clk) begin
    if (rst) begin
      frozen <= 1'b0;
    end else if (flush_start) begin
      frozen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      snap_fragment <= 16'd1;
      snap_parity   <= 16'd1;
      snap_manifest <= 16'd1;
    end else if (!frozen) begin
      snap_fragment <= cost_fragment;
      snap_parity   <= cost_parity;
      snap_manifest <= cost_manifest;
    end
  end

  // IMAGE COSTS
  // 66 = 64 + 2, 258 = 256 + 2 and 5 = 4 + 1 beats, so each product is one addition.
  logic [W-1:0] image_fragment;
  logic [W-1:0] image_parity;
  logic [W-1:0] image_manifest;
  logic [3:0]   fragment_count;
  logic [3:0]   fragment_sum;
  logic [W-1:0] fragments_low;
  logic [W-1:0] fragments_high;
  logic [W-1:0] fragments_total;
  logic [W-1:0] committed;

  always_comb begin
    fragment_sum = 4'd0;
    for (int s = 0; s < FRAG_SLOTS; s++) begin
      fragment_sum = fragment_sum + 4'(fragment_valid[s]);
    end
  end

  always_ff @(posedge clk) begin
    image_fragment  <= (W'(snap_fragment) << 6) + (W'(snap_fragment) << 1);
    image_parity    <= (W'(snap_parity) << 8) + (W'(snap_parity) << 1);
    image_manifest  <= (W'(snap_manifest) << 2) + W'(snap_manifest);
    fragment_count  <= fragment_sum;
    fragments_low   <= ({W{fragment_count[1]}} & (image_fragment << 1)) + ({W{fragment_count[0]}} & image_fragment);
    fragments_high  <= ({W{fragment_count[3]}} & (image_fragment << 3)) + ({W{fragment_count[2]}} & (image_fragment << 2));
    fragments_total <= fragments_low + fragments_high;
    committed       <= fragments_total + image_manifest;
  end

  // SETTLING
  // A slot or cost change takes six edges to reach the committed total. Parity starts wait for it,
  // and until then the uncommitted budget is reloaded every cycle.
  logic [2:0] quiet;
  logic       dirty;

  assign dirty   = slot_change || (cost_load && !frozen);
  assign settled = quiet == SETTLE_CYCLES;

  always_ff @(posedge clk) begin
    if (rst || dirty) begin
      quiet <= 3'd0;
    end else if (!settled) begin
      quiet <= quiet + 1'b1;
    end
  end

  // UNCOMMITTED BUDGET
  // The start loop is this subtraction, its sign and the select below.
  logic [W-1:0] seed;
  logic [W-1:0] uncommitted;
  logic [W-1:0] after_parity;

  assign after_parity = uncommitted - image_parity;
  assign fits         = !after_parity[W-1];

  // Both follow the seed until the flush starts, so the start needs no select of its own.
  always_ff @(posedge clk) begin
    if (!frozen) begin
      seed <= W'(budget_in);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      uncommitted <= '0;
    end else if (!frozen) begin
      uncommitted <= W'(budget_in) - committed;
    end else if (flushing && !settled) begin
      uncommitted <= seed - committed;
    end else if (start_parity) begin
      uncommitted <= after_parity;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pm_short <= 1'b0;
    end else if (flushing && settled && uncommitted[W-1]) begin
      pm_short <= 1'b1;
    end
  end

  // RUNNING BUDGET
  logic [W-1:0] running;
  logic [15:0]  beat_cost;

  always_comb begin
    case (debit_kind)
      KIND_FRAGMENT: beat_cost = snap_fragment;
      KIND_PARITY:   beat_cost = snap_parity;
      default:       beat_cost = snap_manifest;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= '0;
    end else if (flush_start) begin
      running <= W'(budget_in);
    end else if (debit) begin
      running <= running - W'(beat_cost);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pm_remaining <= 24'd0;
    end else if (running[W-1]) begin
      pm_remaining <= 24'd0;
    end else if (running[W-2:24] != '0) begin
      pm_remaining <= 24'hFFFFFF;
    end else begin
      pm_remaining <= running[23:0];
    end
  end

endmodule
