// ------------------------------------------------------------------
// power_window.sv
// Dumps the bench's activity over one time window
// ------------------------------------------------------------------

module power_window;

  real   from_ns;
  real   to_ns;
  string file_name;

  // The bench prints its window edges to 0.1 ns, so the dump starts and
  // stops 0.1 ns outside them to keep the clock edges at both ends
  initial begin
    if ($value$plusargs("window_from_ns=%f", from_ns) && $value$plusargs("window_to_ns=%f", to_ns)) begin
      if (!$value$plusargs("window_vcd=%s", file_name)) file_name = "window.vcd";
      $dumpfile(file_name);
      #(from_ns - 0.1);
      $dumpvars(0, dpm_tb.dut);
      #(to_ns - from_ns + 0.2);
      $dumpflush;
      $display("power_window: %0.1f to %0.1f ns dumped to %s", from_ns, to_ns, file_name);
      $finish;
    end
  end

endmodule
