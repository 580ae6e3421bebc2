module rsmp_edge_search_tb;
  import rsmp_tb_pkg::*;

  // the bench's old search tried this many hclk edges
  localparam int OLD_TRIES = 3;

  int hclk_ps;
  int core_ps;
  int clearance_ps;
  int phase_step_ps;

  // distance from an edge at time_ps to the nearest edge of a clock that has an edge at 0
  function automatic longint edge_distance(input longint time_ps, input longint period_ps);
    longint after;
    after = time_ps % period_ps;
    return after < period_ps - after ? after : period_ps - after;
  endfunction

  // the same search edge by edge, from hclk edge times: the first candidate comes start_ps after a core edge
  function automatic int walk_edges(input longint start_ps, input int limit);
    for (int k = 0; k < limit; k++)
      if (edge_distance(start_ps + longint'(k) * hclk_ps, core_ps) >= clearance_ps)
        return k;
    return -1;
  endfunction

  initial begin
    int phases;
    int found;
    int missed;
    int old_missed;
    int longest;
    int steps;
    int walked;

    core_ps = period_plusarg("period_ns", SPEC_CORE_PERIOD_PS);
    hclk_ps = period_plusarg("hclk_period_ns", SPEC_HCLK_PERIOD_PS);
    if (!$value$plusargs("clearance_ps=%d", clearance_ps))
      clearance_ps = 200;
    if (!$value$plusargs("phase_step_ps=%d", phase_step_ps))
      phase_step_ps = 1;

    phases = 0;
    found = 0;
    missed = 0;
    old_missed = 0;
    longest = 0;
    for (int start = 0; start < core_ps; start += phase_step_ps) begin
      phases++;
      steps = clear_edge_steps(start, hclk_ps, core_ps, clearance_ps);
      walked = walk_edges(start, core_ps + 1);
      if (steps != walked)
        report_error($sformatf("start %0d ps: the search gives %0d hclk edges, edge by edge %0d", start, steps, walked));
      if (walk_edges(start, OLD_TRIES) < 0)
        old_missed++;
      if (steps < 0) begin
        missed++;
        if (missed <= 3)
          report_error($sformatf("no hclk edge lies %0d ps clear of the core edges at hclk %0d ps and core %0d ps, from %0d ps after a core edge",
                                 clearance_ps, hclk_ps, core_ps, start));
      end else begin
        found++;
        longest = steps > longest ? steps : longest;
      end
    end

    $display("edge search at hclk %0d ps, core %0d ps, clearance %0d ps: %0d start phases, %0d with a clear edge, %0d without, at most %0d edges waited",
             hclk_ps, core_ps, clearance_ps, phases, found, missed, longest);
    $display("three tries, as before: %0d of %0d start phases without a clear edge", old_missed, phases);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", error_count);
    $finish;
  end

endmodule
