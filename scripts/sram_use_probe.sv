// the top-level testbench with the ports of every SRAM watched, over the whole run and over one
// slice (+slice_start_ns, +slice_end_ns); scripts/sram_power.py reads the SRAM USE lines
module rsmp_sram_use_probe;

  rsmp_tb u_bench ();

  longint slice_start_ns;
  longint slice_end_ns;
  longint run_cycles = 0;
  longint slice_cycles = 0;

  initial begin
    if (!$value$plusargs("slice_start_ns=%d", slice_start_ns) || !$value$plusargs("slice_end_ns=%d", slice_end_ns)
        || slice_end_ns <= slice_start_ns) begin
      $display("SRAM USE FAIL: +slice_start_ns and +slice_end_ns are needed");
      $finish;
    end
  end

  always @(posedge u_bench.core_clk) begin
    run_cycles++;
    if ($time >= slice_start_ns * 1ns && $time < slice_end_ns * 1ns)
      slice_cycles++;
  end

  rsmp_sram_use_port u_lane0_even (.a_clk(u_bench.dut.u_lane0.u_bank_even.u_macro.A_CLK), .a_men(u_bench.dut.u_lane0.u_bank_even.u_macro.A_MEN),
    .a_wen(u_bench.dut.u_lane0.u_bank_even.u_macro.A_WEN), .a_addr(u_bench.dut.u_lane0.u_bank_even.u_macro.A_ADDR),
    .b_clk(u_bench.dut.u_lane0.u_bank_even.u_macro.B_CLK), .b_men(u_bench.dut.u_lane0.u_bank_even.u_macro.B_MEN),
    .b_ren(u_bench.dut.u_lane0.u_bank_even.u_macro.B_REN), .b_addr(u_bench.dut.u_lane0.u_bank_even.u_macro.B_ADDR),
    .slice_start_ns, .slice_end_ns);
  rsmp_sram_use_port u_lane0_odd (.a_clk(u_bench.dut.u_lane0.u_bank_odd.u_macro.A_CLK), .a_men(u_bench.dut.u_lane0.u_bank_odd.u_macro.A_MEN),
    .a_wen(u_bench.dut.u_lane0.u_bank_odd.u_macro.A_WEN), .a_addr(u_bench.dut.u_lane0.u_bank_odd.u_macro.A_ADDR),
    .b_clk(u_bench.dut.u_lane0.u_bank_odd.u_macro.B_CLK), .b_men(u_bench.dut.u_lane0.u_bank_odd.u_macro.B_MEN),
    .b_ren(u_bench.dut.u_lane0.u_bank_odd.u_macro.B_REN), .b_addr(u_bench.dut.u_lane0.u_bank_odd.u_macro.B_ADDR),
    .slice_start_ns, .slice_end_ns);
  rsmp_sram_use_port u_lane1_even (.a_clk(u_bench.dut.u_lane1.u_bank_even.u_macro.A_CLK), .a_men(u_bench.dut.u_lane1.u_bank_even.u_macro.A_MEN),
    .a_wen(u_bench.dut.u_lane1.u_bank_even.u_macro.A_WEN), .a_addr(u_bench.dut.u_lane1.u_bank_even.u_macro.A_ADDR),
    .b_clk(u_bench.dut.u_lane1.u_bank_even.u_macro.B_CLK), .b_men(u_bench.dut.u_lane1.u_bank_even.u_macro.B_MEN),
    .b_ren(u_bench.dut.u_lane1.u_bank_even.u_macro.B_REN), .b_addr(u_bench.dut.u_lane1.u_bank_even.u_macro.B_ADDR),
    .slice_start_ns, .slice_end_ns);
  rsmp_sram_use_port u_lane1_odd (.a_clk(u_bench.dut.u_lane1.u_bank_odd.u_macro.A_CLK), .a_men(u_bench.dut.u_lane1.u_bank_odd.u_macro.A_MEN),
    .a_wen(u_bench.dut.u_lane1.u_bank_odd.u_macro.A_WEN), .a_addr(u_bench.dut.u_lane1.u_bank_odd.u_macro.A_ADDR),
    .b_clk(u_bench.dut.u_lane1.u_bank_odd.u_macro.B_CLK), .b_men(u_bench.dut.u_lane1.u_bank_odd.u_macro.B_MEN),
    .b_ren(u_bench.dut.u_lane1.u_bank_odd.u_macro.B_REN), .b_addr(u_bench.dut.u_lane1.u_bank_odd.u_macro.B_ADDR),
    .slice_start_ns, .slice_end_ns);
  rsmp_sram_use_port u_lane2_even (.a_clk(u_bench.dut.u_lane2.u_bank_even.u_macro.A_CLK), .a_men(u_bench.dut.u_lane2.u_bank_even.u_macro.A_MEN),
    .a_wen(u_bench.dut.u_lane2.u_bank_even.u_macro.A_WEN), .a_addr(u_bench.dut.u_lane2.u_bank_even.u_macro.A_ADDR),
    .b_clk(u_bench.dut.u_lane2.u_bank_even.u_macro.B_CLK), .b_men(u_bench.dut.u_lane2.u_bank_even.u_macro.B_MEN),
    .b_ren(u_bench.dut.u_lane2.u_bank_even.u_macro.B_REN), .b_addr(u_bench.dut.u_lane2.u_bank_even.u_macro.B_ADDR),
    .slice_start_ns, .slice_end_ns);
  rsmp_sram_use_port u_lane2_odd (.a_clk(u_bench.dut.u_lane2.u_bank_odd.u_macro.A_CLK), .a_men(u_bench.dut.u_lane2.u_bank_odd.u_macro.A_MEN),
    .a_wen(u_bench.dut.u_lane2.u_bank_odd.u_macro.A_WEN), .a_addr(u_bench.dut.u_lane2.u_bank_odd.u_macro.A_ADDR),
    .b_clk(u_bench.dut.u_lane2.u_bank_odd.u_macro.B_CLK), .b_men(u_bench.dut.u_lane2.u_bank_odd.u_macro.B_MEN),
    .b_ren(u_bench.dut.u_lane2.u_bank_odd.u_macro.B_REN), .b_addr(u_bench.dut.u_lane2.u_bank_odd.u_macro.B_ADDR),
    .slice_start_ns, .slice_end_ns);
  rsmp_sram_use_port u_lane3_even (.a_clk(u_bench.dut.u_lane3.u_bank_even.u_macro.A_CLK), .a_men(u_bench.dut.u_lane3.u_bank_even.u_macro.A_MEN),
    .a_wen(u_bench.dut.u_lane3.u_bank_even.u_macro.A_WEN), .a_addr(u_bench.dut.u_lane3.u_bank_even.u_macro.A_ADDR),
    .b_clk(u_bench.dut.u_lane3.u_bank_even.u_macro.B_CLK), .b_men(u_bench.dut.u_lane3.u_bank_even.u_macro.B_MEN),
    .b_ren(u_bench.dut.u_lane3.u_bank_even.u_macro.B_REN), .b_addr(u_bench.dut.u_lane3.u_bank_even.u_macro.B_ADDR),
    .slice_start_ns, .slice_end_ns);
  rsmp_sram_use_port u_lane3_odd (.a_clk(u_bench.dut.u_lane3.u_bank_odd.u_macro.A_CLK), .a_men(u_bench.dut.u_lane3.u_bank_odd.u_macro.A_MEN),
    .a_wen(u_bench.dut.u_lane3.u_bank_odd.u_macro.A_WEN), .a_addr(u_bench.dut.u_lane3.u_bank_odd.u_macro.A_ADDR),
    .b_clk(u_bench.dut.u_lane3.u_bank_odd.u_macro.B_CLK), .b_men(u_bench.dut.u_lane3.u_bank_odd.u_macro.B_MEN),
    .b_ren(u_bench.dut.u_lane3.u_bank_odd.u_macro.B_REN), .b_addr(u_bench.dut.u_lane3.u_bank_odd.u_macro.B_ADDR),
    .slice_start_ns, .slice_end_ns);

  final begin
    u_lane0_even.show("u_lane0", "u_bank_even.u_macro", run_cycles, slice_cycles);
    u_lane0_odd.show("u_lane0", "u_bank_odd.u_macro", run_cycles, slice_cycles);
    u_lane1_even.show("u_lane1", "u_bank_even.u_macro", run_cycles, slice_cycles);
    u_lane1_odd.show("u_lane1", "u_bank_odd.u_macro", run_cycles, slice_cycles);
    u_lane2_even.show("u_lane2", "u_bank_even.u_macro", run_cycles, slice_cycles);
    u_lane2_odd.show("u_lane2", "u_bank_odd.u_macro", run_cycles, slice_cycles);
    u_lane3_even.show("u_lane3", "u_bank_even.u_macro", run_cycles, slice_cycles);
    u_lane3_odd.show("u_lane3", "u_bank_odd.u_macro", run_cycles, slice_cycles);
    $display("SRAM USE DONE slice %0d to %0d ns", slice_start_ns, slice_end_ns);
  end

endmodule

// A read returns a word already read when the port read the same address at
// its previous enabled edge and no write reached that word since. In the
// slice only reads inside the slice count as previous.
module rsmp_sram_use_port (
  input logic       a_clk,
  input logic       a_men,
  input logic       a_wen,
  input logic [7:0] a_addr,
  input logic       b_clk,
  input logic       b_men,
  input logic       b_ren,
  input logic [7:0] b_addr,
  input longint     slice_start_ns,
  input longint     slice_end_ns
);

  longint writes = 0;
  longint reads = 0;
  longint new_words = 0;
  longint slice_writes = 0;
  longint slice_reads = 0;
  longint slice_new_words = 0;
  longint unknown = 0;
  longint written [256];
  logic [7:0] previous_addr;
  longint previous_time = -1;
  logic [7:0] slice_previous_addr;
  longint slice_previous_time = -1;

  initial
    foreach (written[word])
      written[word] = -1;

  function automatic logic in_slice();
    return $time >= slice_start_ns * 1ns && $time < slice_end_ns * 1ns;
  endfunction

  always @(posedge a_clk) begin
    if ($isunknown({a_men, a_wen}) || (a_men && a_wen && $isunknown(a_addr)))
      unknown++;
    else if (a_men && a_wen) begin
      writes++;
      if (in_slice())
        slice_writes++;
      written[a_addr] = $time;
    end
  end

  always @(posedge b_clk) begin
    if ($isunknown({b_men, b_ren}) || (b_men && b_ren && $isunknown(b_addr)))
      unknown++;
    else if (b_men && b_ren) begin
      reads++;
      if (!(previous_time >= 0 && previous_addr == b_addr && written[b_addr] < previous_time))
        new_words++;
      previous_addr = b_addr;
      previous_time = $time;
      if (in_slice()) begin
        slice_reads++;
        if (!(slice_previous_time >= 0 && slice_previous_addr == b_addr && written[b_addr] < slice_previous_time))
          slice_new_words++;
        slice_previous_addr = b_addr;
        slice_previous_time = $time;
      end
    end
  end

  function automatic void show(string partition, string bank, longint run_cycles, longint slice_cycles);
    $display("SRAM USE %s %s run cycles %0d writes %0d reads %0d new %0d slice cycles %0d writes %0d reads %0d new %0d unknown %0d",
             partition, bank, run_cycles, writes, reads, new_words, slice_cycles, slice_writes, slice_reads,
             slice_new_words, unknown);
  endfunction

endmodule
