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
  input  logic [7:0]  fragment_valid,
  input  logic        fragment_added,    // an accepted host beat makes a fragment slot valid at this edge
  input  logic        fragment_removed,  // ... or empties one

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

  always_ff @(posedge clk) begin
    image_fragment <= (W'(snap_fragment) << 6) + (W'(snap_fragment) << 1);
    image_parity   <= (W'(snap_parity) << 8) + (W'(snap_parity) << 1);
    image_manifest <= (W'(snap_manifest) << 2) + W'(snap_manifest);
  end

  // BUDGET FOR EACH FRAGMENT COUNT
  // The seed less the manifest and n fragment images is kept ready for every n from 0 to 8, so a
  // park or release accepted at the flush start edge selects its own value instead of waiting for a sum.
  logic [W-1:0]        fragment_times3;
  logic [W-1:0]        fragment_times5;
  logic [W-1:0]        fragment_times6;
  logic [W-1:0]        fragment_times7;
  logic [8:0][W-1:0]   fragment_multiple;
  logic [W-1:0]        base;
  logic [8:0][W-1:0]   option;

  always_ff @(posedge clk) begin
    fragment_times3 <= (image_fragment << 1) + image_fragment;
    fragment_times5 <= (image_fragment << 2) + image_fragment;
    fragment_times6 <= (image_fragment << 2) + (image_fragment << 1);
    fragment_times7 <= (image_fragment << 3) - image_fragment;
  end

  // The seed is held from flush start, since pm_budget may change once pm_flushing is high.
  always_ff @(posedge clk) begin
    if (!frozen) begin
      base <= W'(budget_in) - image_manifest;
    end
  end

  assign fragment_multiple[0] = '0;
  assign fragment_multiple[1] = image_fragment;
  assign fragment_multiple[2] = image_fragment << 1;
  assign fragment_multiple[3] = fragment_times3;
  assign fragment_multiple[4] = image_fragment << 2;
  assign fragment_multiple[5] = fragment_times5;
  assign fragment_multiple[6] = fragment_times6;
  assign fragment_multiple[7] = fragment_times7;
  assign fragment_multiple[8] = image_fragment << 3;

  for (genvar n = 0; n < 9; n++) begin : g_option
    always_ff @(posedge clk) begin
      option[n] <= base - fragment_multiple[n];
    end
  end

  // FRAGMENT COUNT
  logic [3:0]   fragment_count;
  logic [W-1:0] option_same;
  logic [W-1:0] option_fewer;

  always_comb begin
    fragment_count = 4'd0;
    for (int s = 0; s < FRAG_SLOTS; s++) begin
      fragment_count = fragment_count + 4'(fragment_valid[s]);
    end
  end

  always_comb begin
    option_same  = option[0];
    option_fewer = option[0];
    for (int n = 0; n < 9; n++) begin
      if (fragment_count == 4'(n)) begin
        option_same = option[n];
      end
      if (fragment_count == 4'(n + 1)) begin
        option_fewer = option[n];
      end
    end
  end

  // A host beat accepted at the flush start edge is in the budget loaded at that edge only for a
  // release, which selects the budget kept for one fewer fragment. A park needs no such care,
  // because the new fragment is picked before any parity, and the next edge reloads the budget.
  logic count_changed;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_changed <= 1'b0;
    end else begin
      count_changed <= fragment_added;
    end
  end

  // SETTLING
  // A cost change takes six edges to reach the options. Parity decisions wait for it, and until then
  // the uncommitted budget is reloaded every cycle.
  logic [2:0] quiet;

  assign settled = quiet == SETTLE_CYCLES;

  always_ff @(posedge clk) begin
    if (rst || (cost_load && !frozen)) begin
      quiet <= 3'd0;
    end else if (!settled) begin
      quiet <= quiet + 1'b1;
    end
  end

  // UNCOMMITTED BUDGET
  // The start loop is this subtraction, its sign and the select below.
  logic [W-1:0] uncommitted;
  logic [W-1:0] after_parity;

  assign after_parity = uncommitted - image_parity;
  assign fits         = !after_parity[W-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      uncommitted <= '0;
    end else if (!frozen) begin
      uncommitted <= fragment_removed ? option_fewer : option_same;
    end else if (start_parity) begin
      uncommitted <= after_parity;
    end else if (flushing && (!settled || count_changed)) begin
      uncommitted <= option_same;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pm_short <= 1'b0;
    end else if (flushing && settled && !count_changed && uncommitted[W-1]) begin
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
