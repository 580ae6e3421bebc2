Release 2.0
===========

Release 2.0 is commit a816004. It lays release 1.1's function out afresh at
both levels from the RTL, with spare cells placed after global placement
(specification, sections Spare cells and Releases), and keeps release 1.1's
outlines, pins, partition placements and power grid. It was made from a
fresh clone of main at that commit, with the build folder an empty
directory, in two steps:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record
   signoff run signoff/rsmp_lane.toml --release --out build/release/rsmp_lane
   signoff run signoff/rsmp_top.toml --release --out build/release/rsmp_top

The first step synthesized both levels, took them through every layout
stage to GDS and the hand-off views, ran the whole sign-off command on the
partition and then on the top with ``--record``, and then every own check
on the final layouts. It took 41 min 3 s on 8 cores. The two release runs
ran side by side on the same build and took 13 min 52 s.

The verification plan's runs, figures and planted faults of this release
are kept in :doc:`verification_history`, section Release 2.0.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - ``rsmp_lane``, whole sign-off with ``--record``
     - SIGNOFF PASS, 29 passed, not applicable: frozen, rebuilt, levels,
       faults, record
   * - ``rsmp_top``, whole sign-off with ``--record``
     - SIGNOFF PASS, 30 passed, not applicable: frozen, rebuilt, faults,
       record
   * - ``rsmp_lane``, ``--release``
     - SIGNOFF PASS, 30 passed, not applicable: frozen, rebuilt, levels,
       faults
   * - ``rsmp_top``, ``--release``
     - SIGNOFF PASS, 31 passed, not applicable: frozen, rebuilt, faults
   * - own checks, from ``make signoff``
     - every check passes except ``check-rc-correlation`` (OPEN, listed as
       ``rc_correlation``)
   * - ``make signoff``
     - ``signoff: OPEN``, exit 0

The own checks that passed are ``check-scan-shift-lane``,
``check-scan-shift-top``, ``check-xcheck``, ``check-xcheck-netlist``,
``check-slip-latency``, ``check-idle-power``, ``check-tm2-spacing``,
``check-clock-tree-lane``, ``check-clock-tree-top``,
``check-reset-crossings``, ``check-sync-jitter``, ``check-requests-meet``,
``check-spare-cells-lane``, ``check-spare-cells-top``, ``check-pins-lane``,
``check-pins-top``, ``check-flat-timing``, ``check-slack-correlation``,
``check-handoff-lane``, ``check-handoff-top`` and
``check-handoff-partition``. Their result lines are in
``signoff/excerpts/own_checks.txt``, and the sign-off excerpts of both
levels in ``signoff/excerpts/``.

The design is not signed off: the capacitance correlation misses (29.9% to
46.2% of the nets over 100 um within 10% per layer, 95% required), and
stands in ``signoff/pending`` with its best figure and cause.

Against release 1.1
-------------------

Release 1.1's figures come from its release build at commit 050bea2
(runs/release_1_1.rst), whose partition was release 1.0's. Every figure
below is from the sign-off reports or own checks of the two builds.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 2.0
     - cause
   * - partition setup slack
     - +0.868 ns
     - +0.881 ns
     - new placement with the spare clusters
   * - partition hold slack
     - +0.082 ns
     - +0.092 ns
     - new placement and repair
   * - partition placed cells
     - 17,904
     - 18,393
     - 375 spare cells, and the repair of the new placement
   * - partition cell area
     - 298,970 um2
     - 305,601 um2
     - the spare cells (5,897 um2, 235.9 um2 a cluster) and repair
   * - partition wire length
     - 742,097 um
     - 745,249 um
     - the spares' tie nets and the new placement
   * - partition IR drop
     - 0.053% (VDD, 0.632 mV)
     - 0.064% (VSS, 0.769 mV)
     - the worst VSS point is the same cell in both builds, ``_18576_`` at
       (1350, 185) um, which read 0.541 mV before. The spare cluster
       ``spare_x6_y1`` now sits on the same rails 10 to 37 um west of it,
       and the logic it displaced lies farther along those rails. The rails'
       currents were not compared cell by cell.
   * - top setup slack
     - +0.132 ns
     - +0.226 ns
     - both are the scan lockup latch ``scan_cell_0`` on ``core_clk``'s
       falling edge into the scan data pin of the next ``hclk`` register,
       which the timer checks in mode ``func`` too. The chain was stitched
       afresh, and that register is now
       ``u_reset_control.u_ahb_crossing_reset.stage1_q`` in place of
       ``u_ahb_slave.hrdata[9]``
   * - top hold slack
     - +0.044 ns (shift, fast)
     - +0.101 ns (shift, fast)
     - release 1.1's worst hold, ``u_ahb_slave.request_toggle`` into the
       request synchronizer, had its capture clock 10 ps later through a
       leaf parent that an ECO leaf shared. The new tree has no ECO leaf,
       and the worst hold is now ``scan_in[19]`` into a scan data pin
   * - top placed cells
     - 9,545
     - 9,639
     - 165 spare cells, in a placement made afresh with the IRQ_MASK logic
   * - top wire length
     - 801,441 um
     - 810,785 um
     - the new placement and the lower global-route adjustments of Metal2
       and Metal4
   * - top IR drop
     - 0.103% (VDD, 1.24 mV at ``clkbuf_1_0__f_core_clk``)
     - 0.063% (VDD, 0.762 mV at ``output230``)
     - the clock tree's first buffer no longer sits on the free end of a
       VDD rail east of the last TopMetal1 strap (runs/top_ir_drop.rst)
   * - global-route overflow, top
     - 169 tracks (12 after repair)
     - none in either global route
     - Metal2 and Metal4 held back less at the top
       (runs/release_2_0_layout.rst)
   * - top core_clk skew at port registers, shift, slow
     - 0.096 ns
     - 0.078 ns
     - the clock balance steps parents, keeps its best round and aims at
       0.07 ns
   * - clock slew
     - 61.0 ps (partition), 66.8 ps (top)
     - 60.9 ps, 60.4 ps
     - new trees
   * - flat timing
     - setup +0.084 ns, hold +0.047 ns (func), +0.029 ns (shift)
     - setup +0.151 ns, hold +0.044 ns (func and shift)
     - the new layouts at both levels
   * - idle power
     - 10.29%
     - 10.09%
     - the new layouts' clock trees and wires
   * - capacitance correlation
     - 26.9% to 46.2%
     - 29.9% to 46.2%
     - the new partition layout; still missed
   * - slack correlation, worst loss
     - 0.382 ns from placement, 0.276 ns from the tree
     - 0.401 ns, 0.282 ns
     - the new partition layout, within the margins of 0.45 and 0.375 ns
   * - mutants, partition
     - 26 of 30, 20 of 20
     - 27 of 30, 20 of 20
     - a new check catches survivor 0 (Verification history, section Release 2.0)
   * - requests that meet
     - 18 cases
     - 24 cases
     - the IRQ_MASK meets of every set rule, ``irq_latency`` and
       ``resync_settle``
   * - synchronizer latency
     - 124 runs, three synchronizers held
     - 124 runs, none held
     - the bench judges its reads from the reported latencies
   * - spare cells
     - none
     - 375 and 165, farthest register 206.4 and 161.3 um from a cluster
     - new (``make check-spare-cells-lane``, ``-top``)
   * - pins and outlines
     - as release 1.0
     - equal to release 1.1's abstracts (178 and 347 pins)
     - placed from release 1.1's lists (``make check-pins-lane``, ``-top``)

The top's placed cells of release 1.1 are release 1.0's 9,455 and the ECO's
90. Coverage (99.4% and 99.1% of lines and branches in the partition, 99.1%
and 99.0% in the top), the top's mutants (29 of 30, 18 of 20), the
synthesized cells (15,387 and 6,738), the die and core areas, the timed
endpoints and the constraints are the same in both releases.

Bad inputs and what was not run
-------------------------------

``make -k check-faults`` ran on the release build after the release runs,
from the same clone. Every planted case failed as it must (36 cases, the
spare-cell and pin checks' among them), except that
``check-idle-power-faults`` stopped on its own good case: its generator
wrote no spare-output count, which the idle power check requires since the
spares came in. Commit d2796fa adds the count and a planted wrong count;
there every idle power case fails as it must, on the release build's
workload.

``make check-correlation-faults`` and ``make handoff-faults``, the
floorplan check and the placed partition's equivalence, which CI runs, and
the model's self-test were not run on the release build. CI ran at commit
a816004 on a clean clone and passed 17 of 17 steps in 16 min 5 s. The
stricter antenna deck, metal fill beyond fill cells and a bump or pad map
are not part of the flow.
