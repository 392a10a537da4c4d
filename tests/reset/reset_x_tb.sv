// Four-state check that no control output of the block is unknown after reset.
`timescale 1ns/1ps
module reset_x_tb;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [511:0] hw_tdata = '0;
  logic [15:0]  hw_tuser = '0;
  logic         hw_tvalid = 1'b0;
  logic         hw_tlast = 1'b0;
  logic         hw_tready;
  logic [511:0] pg_tdata;
  logic [5:0]   pg_tdest;
  logic [1:0]   pg_tuser;
  logic         pg_tvalid;
  logic         pg_tlast;
  logic [511:0] rp_tdata = '0;
  logic         rp_tvalid = 1'b0;
  logic         rp_tlast = 1'b0;
  logic         rp_tready;
  logic [63:0]  die_busy = '0;
  logic         pm_holdup = 1'b0;
  logic [23:0]  pm_budget = '0;
  logic         pm_flushing;
  logic         pm_done;
  logic         pm_short;
  logic [23:0]  pm_remaining;
  logic [15:0]  ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_out_data;
  logic         ring_out_valid;
  logic [71:0]  scan_in = '0;
  logic [71:0]  scan_out;

  plp_top dut (.scan_en(1'b0), .*);

  // The core clock's period comes from +period_ns (1.25 ns by default), as two half periods of whole
  // picoseconds that add up to it, so that 1.111 ns runs at 1.111 ns, not at a rounded 1.112 ns.
  real    period_ns = 1.25;
  longint clk_low_ps = 625;
  longint clk_high_ps = 625;

  initial begin
    longint whole_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    whole_ps = longint'(period_ns * 1000.0);
    clk_low_ps = whole_ps / 2;
    clk_high_ps = whole_ps - clk_low_ps;
    forever begin
      #(clk_low_ps / 1000.0) clk = 1'b1;
      #(clk_high_ps / 1000.0) clk = 1'b0;
    end
  end

  always #5.0 ring_clk = ~ring_clk;

  // The period as run, measured between two rising edges, for the check's log.
  real first_rise_ns = -1.0;
  real period_run_ns = 0.0;

  initial begin
    @(posedge clk);
    first_rise_ns = $realtime;
    @(posedge clk);
    period_run_ns = $realtime - first_rise_ns;
  end

  // CONTROL OUTPUTS
  logic [39:0] control;

  assign control = {hw_tready, rp_tready, pg_tvalid, pg_tlast, pg_tuser, pg_tdest,
                    pm_flushing, pm_done, pm_short, pm_remaining, ring_out_valid};

  int errors = 0;

  task automatic check(input string when);
    if ($isunknown(control)) begin
      $display("unknown control output %s: %b", when, control);
      errors++;
    end
  endtask

  initial begin
    // Both resets held over several edges of both clocks, then released apart.
    #40;
    @(negedge clk) rst_n = 1'b1;
    #23;
    @(negedge ring_clk) ring_rst_n = 1'b1;

    // Every cycle after the resets have passed their synchronizers and distribution.
    repeat (8) @(negedge clk);
    repeat (200) begin
      @(negedge clk);
      check("after reset");
    end

    $display("RESET X clock period %0d ps", longint'(period_run_ns * 1000.0));
    if (errors == 0) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL: %0d cycles with an unknown control output", errors);
      $error("control output unknown after reset");
    end
    $finish;
  end

endmodule
