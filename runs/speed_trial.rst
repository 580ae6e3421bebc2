Speed trial at 6.667 ns
=======================

This trial takes release 4.1's RTL through placement at the 150 MHz grade,
with the core clock and the four lane clocks at 6.667 ns, ``hclk`` at 20 ns
and scan shift at 40 ns. It decides whether the grade needs any change of
cycle timing before the bench and the cases are prepared for it. No layout
of the trial is committed.

Runs
----

Both runs used commit b85e0cb's flow and constraints, in build folders of
their own, at 4 threads:

.. code-block:: sh

   make place-top place-lane GRADE=150 BUILD=DIR \
     GRADE_SDC_EXTRA_rsmp_top.func=runs/speed_trial.lockups.sdc NUM_CORES=4
   make speed-trial GRADE=150 BUILD=DIR \
     GRADE_SDC_EXTRA_rsmp_top.func=runs/speed_trial.lockups.sdc NUM_CORES=4

``GRADE=150`` lays both levels out from copies of the constraints with the
grade's periods (Specification, section Derived constraint figures). The
partition is taken through routing, because the top's placement needs its
views. Scan flops, clock gates, on-chip variation and the uncertainty are
those of release 4.1. ``make speed-trial`` writes placement's wire estimates
of both levels at the slow corner and times the top flat, with every
partition instance's own netlist and exceptions, ideal clocks and the
classes below (``scripts/speed_trial_reports.tcl``). The 4,401 nets without
estimates are the clock nets, whose trees are not built, and nets that no
placed wire joins. The same ``make speed-trial`` on the 7.5 ns layouts of
commit b85e0cb gives the first column of the table.

In this trial only, the scan path of Q-1 is bounded as the functional
crossings are. The grade's copy of the top's constraints gets these lines
(``runs/speed_trial.lockups.sdc``):

.. code-block:: tcl

   set hclk_scan_inputs [get_pins -of_objects [all_registers -clock hclk -edge_triggered] -filter {lib_pin_name == SCD}]
   set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $hclk_scan_inputs
   set_false_path -hold -from [get_clocks core_clk] -to $hclk_scan_inputs

A second run without them (same commands, no ``GRADE_SDC_EXTRA``) gives the
unbounded figure quoted under Q-1. The runs table names the runs lane-150-1
and top-150-1 (with the lines) and top-150-2 (without them, on a partition
laid out anew, since the top's synthesis and so the outline inputs differ).
The partition's final global route, which the top's views needed, left one
gcell edge one track over capacity, as release 4.1's does.

Worst paths
-----------

Placed setup slack at the slow corner, flat, with ideal clocks:

.. list-table::
   :header-rows: 1

   * - class
     - 7.5 ns
     - 6.667 ns
     - worst path at 6.667 ns
   * - Farrow multiplies
     - +1.290
     - +0.620
     - ``u_farrow.g_part[1].u_step1.carry_q[1]`` to ``result[35]``
   * - fanout to the correlator lags
     - +1.423
     - +0.660
     - ``u_correlator.restart_q`` to ``g_lag[0].accumulator_q[20]``
   * - SRAM read
     - +1.264
     - +0.564
     - ``u_bank_even.u_macro`` ``B_DOUT[30]`` to ``u_window.even_q[30]``
   * - bank mux after the read
     - +5.111
     - +4.079
     - ``u_window.even_q[12]`` to ``u_window.window_q[52]``
   * - timing loop
     - +1.391
     - +0.764
     - ``u_loop.freq_update_q[0]`` to ``step_update_q[29]``
   * - lane data into the write side
     - +3.288
     - +1.975
     - ``lane3_valid`` to ``u_lane3/u_write.valid_q``
   * - top into the partition
     - +4.075
     - +3.426
     - ``u_boundary0.partition_reg_wdata[2]`` to ``u_registers.kp_data_q[2]``
   * - partition into the top
     - +5.201
     - +4.397
     - ``u_lane3/u_loop.delay_frac[7]`` to ``u_boundary3.delay_frac[7]``
   * - slip arbiter
     - +3.164
     - +1.991
     - ``u_window.u_window_sync.stage2_q`` to ``u_slip_arbiter.acknowledge[3]``
   * - aligner
     - +2.956
     - +2.237
     - ``u_window.u_window_sync.stage2_q`` to ``u_aligner.out_epoch``
   * - epoch generator and ``epoch_strobe``
     - +2.598
     - +1.214
     - ``epoch_strobe`` to ``u_epoch_generator.strobe_q``
   * - aligned vector
     - +3.225
     - +2.409
     - ``u_aligner.g_slice[0].u_slice.out_data[18]`` to ``out_data[18]``
   * - AHB inputs and outputs
     - +6.083 / +9.018
     - +5.204 / +9.028
     - ``hresetn`` into the core crossing's reset synchronizer, ``hrdata[21]``
   * - ``core_clk`` into ``hclk``
     - +0.338
     - +4.471
     - ``scan_cell_0`` (chain 19's lockup latch) to
       ``u_reset_control.u_ahb_crossing_reset.stage1_q`` ``SCD``, bounded
   * - ``hclk`` into ``core_clk``
     - +6.083
     - +4.186
     - ``u_ahb_slave.request_wdata[20]`` to
       ``u_register_access.access_wdata[20]``, bounded

The worst setup slack is +0.564 ns, on the SRAM read, above the gate of
+0.467 ns (7% of the period). The top's own placement closed at +1.214 ns
and the partition's at +0.564 ns. Hold at placement reads -0.608 ns on the
SRAM inputs, as at 7.5 ns (-0.468 ns), since the SRAMs' input hold is
repaired after the clock tree. The partition, taken on to its routed layout
for its views, closed at +0.522 ns setup and +0.097 ns hold in the flow's own
final timing. That is a flow report, not a sign-off.

Causes and fixes
----------------

Partition inside. The SRAM read binds. The macro's access is 5.54 ns at the
slow corner, so of the 6.667 ns period 6.667 - 5.3 x 1.05 - 0.34 - 0.225 =
0.54 ns remain for wire and clock skew at the macro, against 1.37 ns at
7.5 ns. The capture registers sit at the pins and no logic precedes them, so
the fix is in the tree: no late skew at the macros' clock pins. The Farrow
filter's Horner steps and the correlator's restart fanout follow at +0.62
and +0.66 ns. Release 4.1's routed partition lost at most 0.394 ns from its
placement slack (Stage slack, section Release 4.1), so both should hold
after routing. If routing loses more, the restart register can be duplicated
per lag group, as the sample already is. The stage logic budget becomes
(6.667 - 0.44 - 0.34 - 0.225 - 0.333) / 1.05 = 5.07 ns, against 5.8 ns.

Partition boundary. The lane data keep +1.975 ns of their 3.0 ns port budget.
The east edge keeps over 3.4 ns, since every signal is registered on both
sides.

Top inside. The window synchronizer's output fans out to the arbiter and the
aligner (+1.99 and +2.24 ns). No fix is needed.

Top ports. ``epoch_strobe`` reaches its register through a 1x input buffer
that drives 110 fF with a 0.69 ns slew, because the register stands about
800 um from the south-edge pin. The 2.34 ns inside the top is enough at
placement. The push should place ``u_epoch_generator.strobe_q`` near the pin
or size the buffer, to keep margin for the tree. The aligned vector keeps
+2.41 ns.

Between ``core_clk`` and ``hclk``. With the trial's lines no path between the
two clocks is timed as synchronous: every one is in the bounded groups
(``path delay``, ``asynchronous``). Without them, the lockup latch path is
timed in group ``hclk`` from edges at 1,996.7 and 2,000 ns, +2.328 ns at
placement. The timer does not search the 133 us over which the two clocks'
edges come within 1 ps of each other, so that figure does not bound the path.
At 7.5 ns the same path sets the top's placed slack (+0.338 ns) and its
sign-off slack (+0.197 ns, Q-1). The 150 MHz release needs the bound in its
constraints, with its proof that the path carries nothing in mode ``func``
(``scan_en`` tied low).

Cycle timing
------------

No fix that the trial points to changes the cycle timing at a port of the
top or of the partition, or any latency that the model fixes
(``SYNC_TO_EPOCH``, ``GRANT_TO_APPLY``, ``REGISTER_WRITE_LAG``,
``UPDATE_DELAY`` and the like). The fixes are placement, sizing, the clock
tree at the SRAMs and the Q-1 bound. The RTL stays as it is for timing.

Not done
--------

The trial stops at placement for the top and at the flow's own final report
for the partition. No clock tree or routing of the top, no sign-off and no
fast-corner hold at 6.667 ns were run.
