// ------------------------------------------------------------------
// dpm_gate_monitor.sv
// Partition clock gates closed through the idle tail
// ------------------------------------------------------------------

module dpm_gate_monitor (
  input logic gclk
);

  // Only the partition's gates are judged. The path is searched as text because
  // the mutation runs flatten the partition and escape its instance names.
  function automatic logic in_partition(string path);
    for (int i = 0; i + 6 <= path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_chan") return 1'b1;
    end
    return 1'b0;
  endfunction

  logic judged;

  initial judged = in_partition($sformatf("%m"));

  always @(posedge gclk) begin
    if (judged && dpm_tb.idle_tail) dpm_tb.report_error($sformatf("%m: clock gate open during the idle tail"));
  end

endmodule

bind sky130_fd_sc_hd__sdlclkp_4 dpm_gate_monitor u_gate_monitor (.gclk (GCLK));
