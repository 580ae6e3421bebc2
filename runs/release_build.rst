Release build
=============

The release build is commit a816878 built from a clean checkout with an
empty build folder by

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record

which synthesized both levels, took them through every layout stage to the
hand-off views, ran the whole sign-off command on both levels and then every
own check on the final layouts. Its layouts are lane-release and
top-release. The command took 29 min 45 s on 15 cores and ended as
follows:

.. code-block:: text

   SIGNOFF PASS rsmp_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rsmp_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   OPEN check-rc-correlation: exit 2, listed as rc_correlation
   signoff: OPEN

Both levels pass, and every own check passes except the capacitance
correlation, which ``signoff/pending`` lists. The design is therefore not
signed off.

Sign-off figures
----------------

Against the last recorded sign-off, on the design as of commit a387c13
(recorded in commit 258c23b), from the two ``report.json`` files:

.. list-table::
   :header-rows: 1

   * - figure
     - ``rsmp_lane`` 258c23b
     - ``rsmp_lane`` release
     - ``rsmp_top`` 258c23b
     - ``rsmp_top`` release
   * - setup slack (ns)
     - +0.889
     - +0.868
     - +0.175
     - +0.131
   * - hold slack (ns)
     - +0.062
     - +0.082
     - +0.106
     - +0.052
   * - synthesized cells
     - 15,375
     - 15,387
     - 6,648
     - 6,648
   * - placed cells
     - 17,965
     - 17,904
     - 9,524
     - 9,455
   * - die (um)
     - 2,249.28 x 381.78
     - 2,248.80 x 381.78
     - 2,461.92 x 1,640.52
     - 2,461.44 x 1,640.52
   * - utilization
     - 58.9%
     - 58.7%
     - 91.6%
     - 91.6%
   * - wire length (um)
     - 715,339
     - 742,097
     - 775,343
     - 780,689
   * - power, workload, typical (mW)
     - 34.38
     - 34.58
     - 152.21
     - 154.05
   * - static IR drop, worst rail
     - 0.053%
     - 0.053%
     - 0.080%
     - 0.103%
   * - clock latency, slow (ns)
     - 1.420
     - 1.323
     - 1.934
     - 2.056
   * - port register skew, slow (ns)
     - 0.043
     - 0.025
     - 0.056
     - 0.046
   * - clock slew, typical (ps)
     - 54.8
     - 61.0
     - 60.1
     - 58.1
   * - lines / branches covered
     - 99.4% / 99.1%
     - 99.4% / 99.1%
     - 99.1% / 99.0%
     - 99.1% / 99.0%
   * - mutants caught, all / control
     - 26 of 30 / 17 of 20
     - 26 of 30 / 16 of 20
     - 26 of 30 / 14 of 20
     - 28 of 30 / 15 of 20
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
     - 0, clean
     - 0, clean

``--record`` wrote the release figures to ``runs/signoff.csv``.

Own checks
----------

The verdicts of ``make signoff``, in its order:

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - result
   * - ``check-scan-shift-lane``, ``check-scan-shift-top``
     - pass
     - 4 and 20 chains shifted through twice their length
   * - ``check-xcheck``, ``check-xcheck-netlist``
     - pass
     - no control output unknown from 150.0 to 4,512.5 ns
   * - ``check-slip-latency``
     - pass
     - 17 slips, worst uncontended 6 cycles
   * - ``check-idle-power``
     - pass
     - 10.22% at the slow corner (busy 89.04 mW, idle 9.10 mW)
   * - ``check-tm2-spacing``
     - pass
     - 68 TopMetal2 shapes, none wider than 5 um
   * - ``check-clock-tree-lane``, ``check-clock-tree-top``
     - pass
     - all eight sessions, top ``core_clk`` skew 0.084 ns in mode
       ``shift`` at the slow corner, partition offsets -0.005 to +0.019 ns
   * - ``check-reset-crossings``
     - pass
     - 1,300 cases from 4 random start states
   * - ``check-sync-jitter``
     - pass
     - 124 of 124 runs
   * - ``check-requests-meet``
     - pass
     - 15 cases in 54,605 core cycles
   * - ``check-flat-timing``
     - pass
     - setup +0.083 ns, hold +0.026 ns
   * - ``check-rc-correlation``
     - open, listed
     - 26.9% to 46.2% of each layer's nets within 10%, 95% needed
   * - ``check-slack-correlation``
     - pass
     - worst loss 0.382 ns from placement (margin 0.45 ns), 0.276 ns from
       the clock tree stage (margin 0.375 ns)
   * - ``check-handoff-lane``, ``check-handoff-top``,
       ``check-handoff-partition``
     - pass
     - 176 and 345 pins agree in the netlists, LEFs and Liberty views, and
       the four partition instances match their views

Flat timing, worst slack in ns:

.. code-block:: text

   session       setup WNS  setup TNS    worst   hold WNS   hold TNS    worst
   func_slow         0.000      0.000    0.083      0.000      0.000    0.217
   func_fast         0.000      0.000    0.638      0.000      0.000    0.047
   shift_slow        0.000      0.000   18.631      0.000      0.000    0.152
   shift_fast        0.000      0.000   19.378      0.000      0.000    0.026

What differs
------------

The RTL changed after the last recorded sign-off (the wait of 7 cycles on
entry to ACQUIRE, commit 1ace559), and the partition synthesizes to 15,387
cells instead of 15,375. The outline follows the synthesized area, so both
dies are 0.48 um narrower, and the pins moved along the edges. The pin map
of the integration notes was written again from the release DEFs.

The layout stages gave the figures of lane-final-11 and top-final-11 (see
:doc:`clock_balance`): placement at +0.959 and +0.349 ns, the same clock
balance report, and final slack of +0.776 and +0.083 ns with hold of +0.097
and +0.079 ns (+0.081 and +0.027 ns in mode ``shift``). The sign-off
command's slack on the top (+0.131 and +0.052 ns) is also the figure it gave
on top-final-11.

The top's setup slack fell by 0.044 ns and its hold by 0.054 ns against the
recorded sign-off. The worst setup path is now the lockup latch
``scan_cell_0`` into ``u_ahb_slave.hrdata[9]``, and the worst hold path
``u_ahb_slave.request_toggle`` into the first stage of the request
synchronizer, in mode ``shift`` at the fast corner. Flat hold at the fast
corner fell from +0.079 to +0.047 ns in mode ``func`` and to +0.026 ns in
mode ``shift``. The same figures stood on top-final-11, and the change since
the recorded sign-off was not looked into. The top's static IR drop rose from
0.080% to 0.103% (1.24 mV at ``clkbuf_1_0__f_core_clk``), within its 1%, and
this was not looked into either.

The partition's control draw of mutants holds a new survivor, 91, which
shortens the wait on entry to ACQUIRE to 3 cycles. The sign-off bench has no
held marker and no synchronizer delay, so it passes, and the held-marker runs
of ``make check-sync-jitter`` were not run on the mutant. It is listed as
open in the verification plan. At the top the four survivors caught by
earlier bench changes were caught again.

The global route of the top left 30 tracks of overflow before its reroute
(``5_route.log``), and the reroute left 12. The run table gives 30, as for
top-final-11. The router's DRC reports of both levels are empty.

Not run or not checked
----------------------

The sign-off command ran without its release bars (``--release``), and both
reports give ``release`` false. The own checks' bad inputs (``make
check-faults``, ``make check-correlation-faults``) were not run. The
floorplan check is not part of ``make signoff``. Its script, run separately on
the release placements with the options of ``make check-floorplan-lane`` and
``make check-floorplan-top``, passed at 57.6% and 65.9% utilization. The
clock tree bounds were not checked at the typical corner, density was not
checked, and the equivalence of the placed partition with its RTL, which CI
runs, was not run.
