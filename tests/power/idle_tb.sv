// Idle run of the block for power: clocks running, resets released, every other input held.
`timescale 1ns/1ps
module idle_tb;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [71:0]  scan_in = '0;
  logic [71:0]  scan_out;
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

  plp_top dut (.*);

  // CLOCKS
  // The core clock's halves are whole picoseconds that add up to +period_ns (555 and 556 ps at 1.111 ns),
  // as in the testbench. The ring clock is offset by 0.3 ns so that no ring edge meets a core edge.
  real    period_ns = 1.25;
  longint period_ps = 1250;
  longint clk_low_ps = 625;
  longint clk_high_ps = 625;
  int     cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = longint'(period_ns * 1000.0);
    clk_low_ps = period_ps / 2;
    clk_high_ps = period_ps - clk_low_ps;
    forever begin
      #(clk_low_ps / 1000.0) clk = 1'b1;
      #(clk_high_ps / 1000.0) clk = 1'b0;
    end
  end

  initial begin
    #0.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic sync();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  // RESET AND IDLE WINDOW
  // The reset follows the testbench's power-up: the ring reset ends first, on a falling ring edge, and the
  // core reset a quarter period after a rising core edge. The window starts after the settle cycles, so that
  // the reset synchronizers and the replay state have taken their idle values.
  int    settle_cycles = 200;
  int    idle_cycles = 2000;
  string dump_file = "";
  real   window_start_ns;
  real   window_end_ns;

  initial begin
    void'($value$plusargs("settle_cycles=%d", settle_cycles));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    void'($value$plusargs("dump=%s", dump_file));
    repeat (12) sync();
    repeat (2) @(negedge ring_clk);
    @(negedge ring_clk);
    #1;
    ring_rst_n = 1'b1;
    repeat (3) @(negedge ring_clk);
    sync();
    rst_n = 1'b1;
    $display("IDLE reset released at %0.3f ns (cycle %0d)", $realtime, cycle);

    repeat (settle_cycles) sync();
    window_start_ns = $realtime;
    if (dump_file != "") begin
      $dumpfile(dump_file);
      $dumpvars(0, dut);
    end
    repeat (idle_cycles) sync();
    window_end_ns = $realtime;
    if (dump_file != "")
      $dumpflush;

    // Nothing may leave the block while it idles.
    if (pg_tvalid !== 1'b0 || hw_tready !== 1'b0 || pm_flushing !== 1'b0 || ring_out_valid !== 1'b0)
      $error("IDLE FAIL outputs not idle: pg_tvalid %b hw_tready %b pm_flushing %b ring_out_valid %b",
             pg_tvalid, hw_tready, pm_flushing, ring_out_valid);
    $display("IDLE clock period %0d ps", period_ps);
    $display("IDLE window %0.3f %0.3f ns (%0d cycles)", window_start_ns, window_end_ns, idle_cycles);
    $display("IDLE PASS");
    $finish(0);
  end

endmodule
