module rsmp_out_monitor
  import rsmp_tb_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        out_valid,
  input  logic [95:0] out_data,
  input  logic        out_epoch,
  input  int          epoch_length,
  input  logic        window_arm,
  input  logic        window_close,
  input  logic        run_over
);

  localparam int EXPECT_DEPTH = 1 << 16;
  localparam logic [99:0] EXPECT_END = {100{1'b1}};
  localparam int SUMMARY_DEPTH = 1024;
  localparam int REPORT_LIMIT = 6;

  // a longer run of low out_valid ends a stretch, a shorter one is slips
  localparam int GAP_LIMIT = 16;

  logic [99:0] expected [EXPECT_DEPTH];
  logic [31:0] summary [SUMMARY_DEPTH];
  logic        compare;
  int          expect_count;
  int          stretch_count;
  int          stretch;
  int          stretch_lines;
  int          line;

  longint cycle;
  int     vectors;
  int     mismatches;
  int     gaps;
  int     stretches_seen;
  longint last_epoch_cycle;
  int     low_run;
  logic   steady;
  longint dropped_rollover;

  // out_data of every cycle, for the samples around each search jump that the summary gives
  logic [95:0] history [EXPECT_DEPTH];
  longint      first_vector_cycle;
  int          jumps_checked;
  int          jumps_wrong;

  logic    window_open;
  logic    window_done;
  int      window_cycles;
  int      window_vectors;
  int      window_gap_cycles;
  realtime window_start_time;
  realtime window_end_time;

  initial begin
    compare = 1'b0;
    expect_count = 0;
    stretch_count = 0;
    stretch = 0;
    stretch_lines = 0;
    line = 0;
    cycle = 0;
    vectors = 0;
    mismatches = 0;
    gaps = 0;
    stretches_seen = 0;
    last_epoch_cycle = -1;
    low_run = GAP_LIMIT + 1;
    steady = 1'b0;
    dropped_rollover = -1;
    first_vector_cycle = -1;
    jumps_checked = 0;
    jumps_wrong = 0;
    window_open = 1'b0;
    window_done = 1'b0;
    window_cycles = 0;
    window_vectors = 0;
    window_gap_cycles = 0;
    window_start_time = 0;
    window_end_time = 0;
  end

  function automatic int summary_word(input int index);
    return int'(summary[index]);
  endfunction

  function automatic int stretch_first(input int s);
    return summary_word(16 + 4 * s);
  endfunction

  function automatic int stretch_length(input int s);
    return summary_word(17 + 4 * s);
  endfunction

  function automatic int stretch_tail(input int s);
    return summary_word(18 + 4 * s);
  endfunction

  task automatic load(input string folder);
    string path;

    path = {folder, "/expect.hex"};
    for (int i = 0; i < EXPECT_DEPTH; i++)
      expected[i] = EXPECT_END;
    $readmemh(path, expected);
    expect_count = 0;
    while (expect_count < EXPECT_DEPTH && expected[expect_count] !== EXPECT_END)
      expect_count++;

    path = {folder, "/summary.hex"};
    for (int i = 0; i < SUMMARY_DEPTH; i++)
      summary[i] = '0;
    $readmemh(path, summary);
    stretch_count = summary_word(1);
    if (summary_word(0) != 1 || summary_word(12) != expect_count)
      report_error($sformatf("%s/expect.hex holds %0d lines, its summary says %0d", folder, expect_count,
                             summary_word(12)));
    compare = 1'b1;
    stretch = 0;
    stretch_lines = 0;
    line = stretch_count > 0 ? stretch_first(0) : 0;

    // a later case in the same run starts afresh
    first_vector_cycle = -1;
    jumps_checked = 0;
    jumps_wrong = 0;
    low_run = GAP_LIMIT + 1;
    steady = 1'b0;
    last_epoch_cycle = -1;
    dropped_rollover = -1;
    $display("expected %0d vectors in %0d stretches from %s", expect_count, stretch_count, folder);
  endtask

  // stop comparing, once the bench has done what the case does not describe
  task automatic stop_compare();
    compare = 1'b0;
  endtask

  // a stretch may end early by its optional tail, which the model gives where a window close ends it
  function automatic void check_stretch_end();
    int missing;
    if (!compare || stretch >= stretch_count)
      return;
    missing = stretch_length(stretch) - stretch_lines;
    if (missing < 0 || missing > stretch_tail(stretch))
      report_error($sformatf("stretch %0d ended after %0d vectors, the model gives %0d (optional tail %0d)",
                             stretch, stretch_lines, stretch_length(stretch), stretch_tail(stretch)));
  endfunction

  function automatic void next_stretch();
    check_stretch_end();
    stretch++;
    stretch_lines = 0;
    if (stretch < stretch_count)
      line = stretch_first(stretch);
    else
      line = expect_count;
  endfunction

  // The samples around a search jump reach out_data with out_valid low, in the same number of cycles after
  // their read as the first vector, which places them.
  function automatic void check_jumps();
    int base;
    int count;
    longint at;
    int lane;
    logic [23:0] expected_slice;
    logic [23:0] seen;

    if (first_vector_cycle < 0) begin
      $display("samples near search jumps: not checked, as no vector was compared");
      return;
    end
    base = 29 + 4 * stretch_count;
    count = summary_word(base - 1);
    for (int j = 0; j < count; j++) begin
      lane = int'(summary[base + 2 * j][25:24]);
      at = longint'(summary[base + 2 * j][23:0]) + first_vector_cycle - longint'(summary_word(11));
      if (at >= cycle || at >= EXPECT_DEPTH)
        continue;
      expected_slice = summary[base + 2 * j + 1][23:0];
      seen = history[at][24 * lane +: 24];
      jumps_checked++;
      if (seen !== expected_slice) begin
        if (jumps_wrong < REPORT_LIMIT)
          report_error($sformatf("lane %0d sample read in cycle %0d near its search jump is %h on out_data, expected %h",
                                 lane, summary[base + 2 * j][23:0], seen, expected_slice));
        jumps_wrong++;
      end
    end
    $display("samples near search jumps: %0d of %0d checked on out_data, %0d wrong", jumps_checked, count,
             jumps_wrong);
  endfunction

  // called at the end of the run
  function automatic void finish();
    check_jumps();
    if (!compare)
      return;
    if (stretch < stretch_count && stretch_lines > 0)
      next_stretch();
    if (stretch < stretch_count)
      report_error($sformatf("only %0d of %0d expected stretches of out_valid seen", stretch, stretch_count));
  endfunction

  function automatic void compare_vector();
    if (line >= expect_count) begin
      if (mismatches < REPORT_LIMIT)
        report_error($sformatf("vector at cycle %0d beyond the %0d expected", cycle, expect_count));
      mismatches++;
    end else if ({out_epoch, out_data} !== expected[line][96:0]) begin
      if (mismatches < REPORT_LIMIT)
        report_error($sformatf("line %0d (stretch %0d) at cycle %0d is %h_%h, expected %h", line, stretch, cycle,
                               out_epoch, out_data, expected[line][96:0]));
      mismatches++;
    end
    line++;
    stretch_lines++;
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1 && $isunknown({out_valid, out_epoch}))
      report_error($sformatf("out_valid or out_epoch unknown at cycle %0d", cycle));

    if (window_arm && !window_done && !window_open && out_valid === 1'b1) begin
      window_open = 1'b1;
      window_start_time = $realtime;
    end
    if (window_open && window_close) begin
      window_open = 1'b0;
      window_done = 1'b1;
      window_end_time = $realtime;
    end
    if (window_open)
      window_cycles++;

    // judged only out of the core reset, which the bench checks on its own
    if (out_valid === 1'b1 && core_rst_n === 1'b1) begin
      if (low_run > GAP_LIMIT) begin
        stretches_seen++;
        if (out_epoch !== 1'b1)
          report_error($sformatf("out_valid rose at cycle %0d on a vector that is not the epoch vector", cycle));
      end
      if (low_run > 0 && low_run <= GAP_LIMIT) begin
        if (dropped_rollover >= 0)
          report_error($sformatf("rollover vector at cycle %0d dropped inside a stretch", dropped_rollover));
        gaps++;
        $display("[%0t] out_valid low for %0d cycles before cycle %0d", $realtime, low_run, cycle);
      end

      // the model stops at the end of the run, while the design goes on
      if (compare && run_over && line >= expect_count)
        compare = 1'b0;
      if (compare) begin
        if (stretch < stretch_count && (stretch_lines == stretch_length(stretch)
                                        || (low_run > GAP_LIMIT && stretch_lines > 0)))
          next_stretch();
        if (line == 0 && stretch == 0)
          first_vector_cycle = cycle;
        compare_vector();
      end

      if (out_epoch) begin
        if (steady && last_epoch_cycle >= 0 && cycle - last_epoch_cycle != epoch_length)
          report_error($sformatf("epoch vector at cycle %0d is %0d cycles after the last, epoch %0d",
                                 cycle, cycle - last_epoch_cycle, epoch_length));
        last_epoch_cycle = cycle;
      end

      vectors++;
      if (window_open)
        window_vectors++;
      low_run = 0;
      steady = 1'b1;
      dropped_rollover = -1;
    end else begin
      // an error only if out_valid returns within a gap, since a stretch may end at a rollover
      if (steady && last_epoch_cycle >= 0 && cycle - last_epoch_cycle == epoch_length)
        dropped_rollover = cycle;
      if (window_open)
        window_gap_cycles++;
      low_run++;
      if (low_run > GAP_LIMIT) begin
        steady = 1'b0;
        last_epoch_cycle = -1;
        dropped_rollover = -1;
      end
    end

    if (cycle < EXPECT_DEPTH)
      history[cycle] = out_data;
    cycle++;
  end

endmodule
