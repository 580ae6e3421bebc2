// the top-level testbench with the epoch pulses watched on core_clk at every register from the strobe
// register to the lanes' epoch_sync inputs; scripts/resync_cycle.py judges the PROBE lines
module rsmp_resync_probe;

  rsmp_tb u_bench ();

  logic [1:0] lane_sync [4];
  logic [14:0] generator [4];
  logic [3:0] pilot_present;
  logic [3:0] pilot_epoch;

  assign lane_sync[0] = u_bench.dut.u_lane0.u_control.epoch_sync_q;
  assign lane_sync[1] = u_bench.dut.u_lane1.u_control.epoch_sync_q;
  assign lane_sync[2] = u_bench.dut.u_lane2.u_control.epoch_sync_q;
  assign lane_sync[3] = u_bench.dut.u_lane3.u_control.epoch_sync_q;

  assign generator[0] = u_bench.dut.u_lane0.u_pilot.generator_q;
  assign generator[1] = u_bench.dut.u_lane1.u_pilot.generator_q;
  assign generator[2] = u_bench.dut.u_lane2.u_pilot.generator_q;
  assign generator[3] = u_bench.dut.u_lane3.u_pilot.generator_q;
  assign pilot_present = {u_bench.dut.u_lane3.u_pilot.present, u_bench.dut.u_lane2.u_pilot.present,
                          u_bench.dut.u_lane1.u_pilot.present, u_bench.dut.u_lane0.u_pilot.present};
  assign pilot_epoch = {u_bench.dut.u_lane3.u_pilot.epoch, u_bench.dut.u_lane2.u_pilot.epoch,
                        u_bench.dut.u_lane1.u_pilot.epoch, u_bench.dut.u_lane0.u_pilot.epoch};

  // the generator of every lane at every index, only with +pilot_trace
  bit pilot_trace = $test$plusargs("pilot_trace");

  // cycle n starts at rising edge n and is sampled at the falling edge, as in the bench
  longint cycle = -1;
  logic core_reset_before = 1'b0;

  always @(posedge u_bench.core_clk)
    cycle++;

  always @(negedge u_bench.core_clk) begin
    if (cycle >= 0) begin
      if (u_bench.dut.core_reset_n === 1'b1 && core_reset_before !== 1'b1)
        $display("PROBE %0d core_reset_n released count %0d", cycle, u_bench.dut.u_epoch_generator.count_q);
      if (u_bench.dut.u_epoch_generator.strobe_q !== 1'b0)
        $display("PROBE %0d strobe_q %b count %0d resync_arm %b", cycle, u_bench.dut.u_epoch_generator.strobe_q,
                 u_bench.dut.u_epoch_generator.count_q, u_bench.dut.u_epoch_generator.resync_arm);
      if (u_bench.dut.u_epoch_generator.sync_event !== 1'b0)
        $display("PROBE %0d sync_event %b count %0d", cycle, u_bench.dut.u_epoch_generator.sync_event,
                 u_bench.dut.u_epoch_generator.count_q);
      if (u_bench.dut.u_epoch_generator.rollover !== 1'b0)
        $display("PROBE %0d rollover %b count %0d", cycle, u_bench.dut.u_epoch_generator.rollover,
                 u_bench.dut.u_epoch_generator.count_q);
      if (u_bench.dut.sync !== 2'b00)
        $display("PROBE %0d sync %b", cycle, u_bench.dut.sync);
      if (u_bench.dut.partition_epoch_sync !== '0)
        $display("PROBE %0d partition_epoch_sync %b %b %b %b", cycle, u_bench.dut.partition_epoch_sync[0],
                 u_bench.dut.partition_epoch_sync[1], u_bench.dut.partition_epoch_sync[2],
                 u_bench.dut.partition_epoch_sync[3]);
      if (lane_sync[0] !== 2'b00 || lane_sync[1] !== 2'b00 || lane_sync[2] !== 2'b00 || lane_sync[3] !== 2'b00)
        $display("PROBE %0d lane_epoch_sync %b %b %b %b", cycle, lane_sync[0], lane_sync[1], lane_sync[2],
                 lane_sync[3]);
      if (pilot_trace)
        for (int k = 0; k < 4; k++)
          if (pilot_present[k] === 1'b1)
            $display("PILOT %0d lane %0d generator %h epoch %b", cycle, k, generator[k], pilot_epoch[k]);
    end
    core_reset_before = u_bench.dut.core_reset_n;
  end

endmodule
