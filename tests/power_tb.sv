// ==============================================================================
// power_tb.sv    Testbench top that writes switching activity
// ==============================================================================

`timescale 1ns/1ps

module power_tb;

  tdec_tb bench ();

  real   end_ns;
  string file_name;

  // The activity file counts from time 0, so a window is the difference of two
  // runs that stop at its two ends.
  initial begin
    if ($value$plusargs("saif_file=%s", file_name) && $value$plusargs("saif_end_ns=%f", end_ns)) begin
      $dumpfile(file_name);
      $dumpvars(0, bench.dut);
      #(end_ns);
      $display("power_tb: activity written up to %0.0f ns", $realtime);
      $finish;
    end
  end

endmodule
