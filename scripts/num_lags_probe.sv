// The top-level testbench with every partition's correlator at NUM_LAGS 12, the largest size that the
// specification allows; the top instantiates the partitions at their default of 4. The line below names the
// size each partition was built with, and scripts/bench_verdict.py requires it.
module rsmp_num_lags_probe;

  rsmp_tb u_bench ();

  defparam u_bench.dut.u_lane0.NUM_LAGS = 12;
  defparam u_bench.dut.u_lane1.NUM_LAGS = 12;
  defparam u_bench.dut.u_lane2.NUM_LAGS = 12;
  defparam u_bench.dut.u_lane3.NUM_LAGS = 12;

  initial begin
    $display("partition NUM_LAGS %0d %0d %0d %0d", u_bench.dut.u_lane0.NUM_LAGS, u_bench.dut.u_lane1.NUM_LAGS,
             u_bench.dut.u_lane2.NUM_LAGS, u_bench.dut.u_lane3.NUM_LAGS);
  end

endmodule
