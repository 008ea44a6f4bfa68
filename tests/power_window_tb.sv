`timescale 1ns/1ps

// runs the bench and dumps every net of the flat netlist for the power check
module power_window_tb;

  ahe_tb bench ();

  string vcd_file;

  initial begin
    if (!$value$plusargs("vcd=%s", vcd_file)) begin
      $fatal(1, "power window: +vcd is needed");
    end
    $dumpfile(vcd_file);
    // level 1 takes the nets of the netlist and nothing inside the cells
    $dumpvars(1, bench.dut);
  end

endmodule
