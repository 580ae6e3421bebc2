Release 1.1
===========

Release 1.1 is commit 050bea2. It adds IRQ_MASK (specification, section
Interrupt mask) as a functional ECO on the routed top of release 1.0, whose
RTL, benches and flow this checkout keeps as they were. It was made from a
fresh clone of main at that commit, with the build folder an empty
directory, in two steps:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record
   signoff run signoff/rsmp_lane.toml --release --out build/release/rsmp_lane
   signoff run signoff/rsmp_top_irq_mask.toml --release --out build/release/rsmp_top_irq_mask

The first step rebuilt release 1.0 at both levels from the RTL to GDS and
its hand-off views, made release 1.1's sources from the patches of
``eco/irq_mask/``, resynthesized the changed top, ran the functional ECO,
the timing ECO and the final stage on release 1.0's routed top, ran the
whole sign-off command on the partition and on release 1.1's top with
``--record``, and then every own check on those layouts and sources. It took
33 min 43 s on 14 cores. The two release runs ran side by side and took
17 min 7 s (the top 17 min 7 s, the partition 14 min 39 s). The first attempt at commit 55208f7 is described under Failed
attempt below.

The verification plan's runs, figures and planted faults of this release
are kept in :doc:`verification_history`, section Release 1.1.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - ``rsmp_lane``, whole sign-off with ``--record``
     - SIGNOFF PASS, 29 passed, not applicable: frozen, rebuilt, levels,
       faults, record
   * - ``rsmp_top_irq_mask``, whole sign-off with ``--record``
     - SIGNOFF PASS, 31 passed, not applicable: rebuilt, faults, record
   * - ``rsmp_lane``, ``--release``
     - SIGNOFF PASS, 30 passed, not applicable: frozen, rebuilt, levels,
       faults
   * - ``rsmp_top_irq_mask``, ``--release``
     - SIGNOFF PASS, 32 passed, not applicable: rebuilt, faults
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
``check-flat-timing``, ``check-slack-correlation``, ``check-handoff-lane``,
``check-handoff-top``, ``check-handoff-partition``, ``check-release-base``
and ``check-release-partition``. Their verdict lines and tables are in
``signoff/excerpts/own_checks.txt``. The top's run holds the layout to
release 1.0's with its ``[frozen]`` table (90 cells added, none removed,
resized or moved, 359 nets rerouted), proves the final netlist equal to the
resynthesized release 1.1 RTL (``equiv``) and matches it with the RTL
(``rtl``).

The design is not signed off: the capacitance correlation misses (26.9% to
46.2% of the nets over 100 um within 10% per layer, 95% required), and
stands in ``signoff/pending`` with its best figure and cause.

Against release 1.0
-------------------

``make check-release-base`` found every file of the rebuilt release 1.0
hand-off equal to release 1.0's release build (24 files, GDS dates aside),
and ``make check-release-partition`` found the partition's twelve files
unchanged in release 1.1. Every figure of the partition's layout is
therefore that of release 1.0: setup +0.868 ns, hold +0.082 ns, IR drop
0.053%, 17,904 placed cells, clock slew 61.0 ps. The differences are:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
     - cause
   * - top, setup slack (func, slow)
     - +0.131 ns
     - +0.132 ns
     - the same path, the lockup latch into ``hrdata[9]``, with the ECO's
       wires nearby (runs/release_1_1_eco.rst)
   * - top, hold slack (shift, fast)
     - +0.052 ns
     - +0.044 ns
     - the same path into the request synchronizer's first stage, whose
       ``core_clk`` arrives 0.010 ns later: its leaf shares its parent,
       ``clknet_9_8__f_core_clk``, with one of the ECO's new leaves
   * - top, synthesized cells and registers
     - 6,648 and 1,784
     - 6,738 and 1,800
     - the sixteen IRQ_MASK bits and their logic
   * - top, placed cells, wire length
     - 9,455, 780,689 um
     - 9,545, 801,441 um
     - the ECO's 90 cells and their wires
   * - top, clock slew (typical)
     - 58.1 ps
     - 66.8 ps
     - the new leaves of ``core_clk``
   * - top, scan chains 16 to 19
     - 446 flops each
     - 450 flops each
     - four mask flops in each
   * - top, bench runs
     - ``xcheck`` among the twelve
     - ``irqmask`` in its place
     - the sign-off command takes twelve runs at most; ``xcheck`` stays an
       own check
   * - mutants, top (all, control)
     - 28 of 30, 15 of 20
     - 29 of 30, 18 of 20
     - the RTL change draws other mutants; the bench's check of the samples
       near each search jump
   * - mutants, partition (all, control)
     - 26 of 30, 16 of 20
     - 26 of 30, 20 of 20
     - the partition's bench is the top's bench with release 1.1's patches
   * - idle power
     - 10.22%
     - 10.29%
     - the ECO's cells in the top, and release 1.1's workload run
   * - clock tree check, top skew (shift, slow)
     - 0.084 ns
     - 0.096 ns
     - the new leaves load two of the tree's leaf parents
       (runs/release_1_1_eco.rst)
   * - flat timing (setup; hold func, shift)
     - +0.083; +0.047, +0.026 ns
     - +0.084; +0.047, +0.029 ns
     - the ECO's changes in the top
   * - requests that meet
     - 15 cases
     - 18 cases
     - the three IRQ_MASK cases

The static IR drop (0.103% at the top), DRC (no marker), LVS, the slack
correlation and the capacitance correlation of the partition, the bench's
workload figures (20,861 cycles, 20,855 vectors, 6 slips), the reset
crossings (1,300 cases) and the synchronizer latency runs (124) are as in
release 1.0.

Failed attempt
--------------

The first release run, at commit 55208f7 with the flow of that commit,
gave SIGNOFF PASS at both levels but failed ``check-release-base`` and
``check-release-partition``: ``make signoff`` passed the checked top
hand-off folder on the command line, and with it the hand-off rule of
release 1.0's top wrote into release 1.1's folder, so release 1.0's top
hand-off was missing where the checks looked. Commit 0e121ec keeps each
hand-off rule on its own folder. That clone sat outside the project's parent
folder, so its sign-off runs also left the lock check out. Commit 050bea2
then took an unused read of release 1.0's parasitics out of the functional
ECO stage, which changed some of the ECO's wires (runs/release_1_1_eco.rst),
and the release was made again from a fresh clone.

Not run in the release
----------------------

``make ci`` and the planted faults of the own checks (``make check-faults``,
``make check-correlation-faults``, ``make handoff-faults``, ``make
check-release-faults``) are not part of ``make signoff`` and were not run on
the release clone. ``make check-release-faults`` was run in the working
build, and failed as it must on a partition LEF with one changed character
and on a top LEF with one moved pin rectangle, and passed a partition GDS
with other dates. CI runs its own part on every landing.

After the release
-----------------

The top's ``[frozen]`` table also keeps the layers TopMetal2 and TopVia2
since the commit after this record, which hold only the top's power straps.
``signoff run --only frozen`` with that table passed all 7 items on the
release layout. With TopMetal1 and TopVia1 kept as well it fails, with three
signal vias of the ECO's rerouted nets moved on TopVia1, where signals run.
