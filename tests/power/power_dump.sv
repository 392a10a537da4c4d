// Dump of the testbench's design for power, bound into the testbench so that the testbench stays as it is.
module power_dump;

  string dump_file = "";

  initial begin
    if ($value$plusargs("dump=%s", dump_file)) begin
      $dumpfile(dump_file);
      $dumpvars(0, plp_tb.dut);
    end
  end

endmodule

bind plp_tb power_dump u_power_dump();
