// the top-level testbench with the control outputs and resets dumped for scripts/xcheck.py
module rsmp_xcheck_probe;

  rsmp_tb u_bench ();

  string dump_file;

  initial begin
    if (!$value$plusargs("dump=%s", dump_file))
      dump_file = "xcheck.vcd";
    $dumpfile(dump_file);
    $dumpvars(0, u_bench.core_rst_n, u_bench.hresetn, u_bench.out_valid, u_bench.out_epoch,
              u_bench.hreadyout, u_bench.hresp, u_bench.irq);
  end

endmodule
