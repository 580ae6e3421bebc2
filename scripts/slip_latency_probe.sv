// the top-level testbench with each lane's slip request and apply index watched on core_clk;
// scripts/slip_latency.py judges the SLIP lines
module rsmp_slip_latency_probe;

  rsmp_tb u_bench ();

  logic [3:0] request;
  logic [3:0] apply;
  logic [3:0] drop;

  assign request = {u_bench.dut.u_lane3.slip_req, u_bench.dut.u_lane2.slip_req,
                    u_bench.dut.u_lane1.slip_req, u_bench.dut.u_lane0.slip_req};
  assign apply = {u_bench.dut.u_lane3.u_slip.advance | u_bench.dut.u_lane3.u_slip.retard,
                  u_bench.dut.u_lane2.u_slip.advance | u_bench.dut.u_lane2.u_slip.retard,
                  u_bench.dut.u_lane1.u_slip.advance | u_bench.dut.u_lane1.u_slip.retard,
                  u_bench.dut.u_lane0.u_slip.advance | u_bench.dut.u_lane0.u_slip.retard};
  assign drop = {u_bench.dut.u_lane3.u_slip.drop, u_bench.dut.u_lane2.u_slip.drop,
                 u_bench.dut.u_lane1.u_slip.drop, u_bench.dut.u_lane0.u_slip.drop};

  // gated read-side edges of each lane; a held apply register counts only in a cycle whose edge loaded it
  int gated_edges [4] = '{0, 0, 0, 0};
  int edges_before [4] = '{0, 0, 0, 0};

  always @(posedge u_bench.dut.u_lane0.u_slip.clk) gated_edges[0]++;
  always @(posedge u_bench.dut.u_lane1.u_slip.clk) gated_edges[1]++;
  always @(posedge u_bench.dut.u_lane2.u_slip.clk) gated_edges[2]++;
  always @(posedge u_bench.dut.u_lane3.u_slip.clk) gated_edges[3]++;

  // cycle n starts at rising edge n and is sampled at the falling edge, when every register has settled
  longint cycle = -1;
  logic [3:0] request_before = '0;
  longint request_cycle [4];
  logic [3:0] pending = '0;
  logic [3:0] loaded;

  always @(posedge u_bench.core_clk)
    cycle++;

  always @(negedge u_bench.core_clk) begin
    for (int k = 0; k < 4; k++) begin
      loaded[k] = gated_edges[k] != edges_before[k];
      edges_before[k] = gated_edges[k];
    end
    if (cycle >= 0 && !$isunknown({request, apply, drop})) begin
      for (int k = 0; k < 4; k++) begin
        if (request[k] && !request_before[k]) begin
          request_cycle[k] = cycle;
          pending[k] = 1'b1;
          $display("REQUEST lane %0d cycle %0d", k, cycle);
        end
        if (apply[k] && loaded[k]) begin
          $display("APPLY lane %0d cycle %0d drop %b", k, cycle, drop & loaded);
          if (!pending[k])
            $display("APPLY_UNREQUESTED lane %0d cycle %0d", k, cycle);
          pending[k] = 1'b0;
        end
        if (!request[k] && request_before[k] && pending[k]) begin
          $display("WITHDRAWN lane %0d request %0d cycle %0d", k, request_cycle[k], cycle);
          pending[k] = 1'b0;
        end
      end
      request_before = request;
    end
  end

  final begin
    for (int k = 0; k < 4; k++)
      if (pending[k])
        $display("PENDING lane %0d request %0d at cycle %0d", k, request_cycle[k], cycle);
    $display("SLIP PROBE DONE %0d cycles", cycle + 1);
  end

endmodule
