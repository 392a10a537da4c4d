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

  always #0.625 clk = ~clk;
  always #5.0 ring_clk = ~ring_clk;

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

    if (errors == 0) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL: %0d cycles with an unknown control output", errors);
      $error("control output unknown after reset");
    end
    $finish;
  end

endmodule
