`timescale 1ns/1ps

module idle_power_top;

  molalla_pru_tb bench ();

  // The dump cannot be paused in this simulator, so it runs from the sustained window to the end.
  initial begin
    string dump_name;
    if ($value$plusargs("power_vcd=%s", dump_name)) begin
      wait (bench.busy_counting);
      $dumpfile(dump_name);
      $dumpvars(0, bench.dut);
    end
  end

endmodule
