// the top-level testbench with each lane's ACQUIRE record of the marker toggle watched on core_clk;
// scripts/marker_record.py judges the RECORD lines against the model
module rsmp_marker_record_probe;

  rsmp_tb u_bench ();

  logic [3:0] record;

  assign record = {u_bench.dut.u_lane3.u_control.record, u_bench.dut.u_lane2.u_control.record,
                   u_bench.dut.u_lane1.u_control.record, u_bench.dut.u_lane0.u_control.record};

  int gated_edges [4] = '{0, 0, 0, 0};
  int edges_before [4] = '{0, 0, 0, 0};

  always @(posedge u_bench.dut.u_lane0.u_control.clk) gated_edges[0]++;
  always @(posedge u_bench.dut.u_lane1.u_control.clk) gated_edges[1]++;
  always @(posedge u_bench.dut.u_lane2.u_control.clk) gated_edges[2]++;
  always @(posedge u_bench.dut.u_lane3.u_control.clk) gated_edges[3]++;

  // cycle n starts at rising edge n and is sampled at the falling edge; a record of cycle n counts
  // only if the gated clock loads it on edge n + 1
  longint cycle = -1;
  logic [3:0] record_before = '0;
  int records = 0;

  always @(posedge u_bench.core_clk)
    cycle++;

  always @(negedge u_bench.core_clk) begin
    for (int k = 0; k < 4; k++) begin
      if (gated_edges[k] != edges_before[k] && record_before[k] === 1'b1) begin
        $display("RECORD lane %0d cycle %0d", k, cycle - 1);
        records++;
      end
      edges_before[k] = gated_edges[k];
    end
    record_before = record;
  end

  final
    $display("RECORDS %0d", records);

endmodule
