// the top-level testbench with the whole design dumped over one window, for scripts/idle_power.tcl
module rsmp_power_probe;

  rsmp_tb u_bench ();

  string dump_file;
  longint start_ns;
  longint end_ns;

  initial begin
    if (!$value$plusargs("dump=%s", dump_file) || !$value$plusargs("dump_start_ns=%d", start_ns)
        || !$value$plusargs("dump_end_ns=%d", end_ns) || end_ns <= start_ns) begin
      $display("POWER PROBE FAIL: +dump, +dump_start_ns and +dump_end_ns are needed");
      $finish;
    end
    #(start_ns * 1ns);
    $dumpfile(dump_file);
    $dumpvars(0, u_bench.dut);
    #((end_ns - start_ns) * 1ns);
    $dumpflush;
    $display("POWER PROBE DONE %0d to %0d ns", start_ns, end_ns);
    $finish;
  end

endmodule
