`timescale 1ns/1fs

module idle_power_tb;

  dqm_tb bench ();

  // VCD WINDOW
  real from_ns;
  real to_ns;
  string file_name;

  initial begin
    if ($value$plusargs("vcd=%s", file_name)) begin
      if (!$value$plusargs("vcd_from_ns=%f", from_ns) || !$value$plusargs("vcd_to_ns=%f", to_ns)) begin
        $display("VCD FAIL no window given for %s", file_name);
        $finish;
      end
      #(from_ns);
      $dumpfile(file_name);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $display("VCD %s from %0.1f to %0.1f ns", file_name, from_ns, $realtime);
      $finish;
    end
  end

endmodule
