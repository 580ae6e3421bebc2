Release 3.0
===========

Release 3.0 is commit 4de7c86. It takes release 2.1's function into
``rtl/``, ``tb/``, ``model/`` and ``tests/`` as a new base (Design review,
C-3), and lays both levels out afresh from it with spare cells and release
2.1's outlines and pins. The top's sign-off configuration has no frozen
table. It was made from a fresh clone of main at that commit, with the
build folder an empty directory, in two steps:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record
   signoff run signoff/rsmp_lane.toml --release --out build/release/rsmp_lane
   signoff run signoff/rsmp_top.toml --release --out build/release/rsmp_top

The first step synthesized both levels, took them through every layout
stage to GDS and the hand-off views, ran the whole sign-off command on the
partition and then on the top with ``--record``, and then every own check
on the final layouts. It took 37 min 30 s on 15 cores. The two release
runs ran side by side on the same build and took 16 min 55 s.

The fourth attempt at the capacitance correlation, with non-default
routing rules, is recorded in :doc:`wire_rules`. Its rules were not taken,
so release 3.0 is routed as release 2.0 was, and the partition's final DEF
equals release 2.0's byte for byte (the digest of release 2.0's DEF that
release 2.1's start check held, b81c0c9f...).

The verification plan's runs, figures and planted faults of this release
are kept in :doc:`verification_history`, section Release 3.0.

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
``check-marker-record``, ``check-register-writes``,
``check-spare-cells-lane``, ``check-spare-cells-top``, ``check-pins-lane``,
``check-pins-top``, ``check-lock``, ``check-flat-timing``,
``check-slack-correlation``, ``check-handoff-lane``, ``check-handoff-top``
and ``check-handoff-partition``. Their result lines are in
``signoff/excerpts/own_checks.txt``.

The design is not signed off: the capacitance correlation misses (29.9% to
46.2% of the nets over 100 um within 10% per layer, 95% required), and
stands in ``signoff/pending`` with the fourth attempt's figure and cause.

A first release build at commit f1960c5 (38 min 51 s) gave the same two
SIGNOFF PASS verdicts, the same final DEF files and figures, and the same
own-check results, except that the capacitance check
stopped on ``_00153_``, a clock net under the tree builder's own rule
``CTS_NDR_0``, for which the check had no values, and so gave no share.
Commit 4de7c86 prices that rule at the layer values, as every release
before did. The release runs of f1960c5 were stopped, and both steps were
made again from a fresh clone of 4de7c86.

Against release 2.1
-------------------

Release 2.1's figures come from its release build at commit 8c4a749
(:doc:`release_2_1`), whose partition was release 2.0's. The partition is
unchanged, so its layout figures are those of release 2.1, and every
figure below that differs is of the top, the bench or the checks.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - release 3.0
     - cause
   * - top setup slack (sign-off)
     - +0.225 ns
     - +0.187 ns
     - the top placed and routed afresh with LOCK in its register file
   * - top hold slack (sign-off)
     - +0.101 ns
     - +0.079 ns
     - the same; the hold repair closes to 0.1 ns on the flow's extraction
   * - top static IR drop
     - 0.063%
     - 0.072%
     - the new placement and tree
   * - top placed cells
     - 9,639
     - 9,788, 165 of them spares
     - LOCK's logic synthesized with the rest, and its new repair
   * - flat timing across the hierarchy
     - setup +0.151 ns, hold +0.044 ns
     - setup +0.081 ns, hold +0.042 ns
     - the new top
   * - idle power
     - 10.09%
     - 10.18% (9.08 of 89.23 mW at the slow corner)
     - the new top
   * - port register skew on ``core_clk`` (top, shift, slow)
     - 0.086 ns
     - 0.082 ns
     - the new tree; partitions -0.014 to +0.041 ns from the top's own
       registers
   * - top spares
     - 156 left, 9 used
     - 165, all unused, farthest register 160.8 um from a cluster
     - LOCK is no longer made of spares
   * - top scan chains 16 to 19
     - 450, 450, 451, 450 (LOCK a spare flop in chain 18)
     - 450, 450, 450, 451 (LOCK stitched by place)
     - the top stitched afresh
   * - requests-meet cases
     - 28
     - 32
     - the four reset-in-write lock cases
   * - planted lock faults
     - 26
     - 32 (17 lock-run copies, 10 requests-meet runs, 5 model copies)
     - the lane-register and reset faults
   * - compared register writes
     - none
     - ``epoch_minimum`` and the locked writes of ``resync``, 4 planted
       faults (``make check-register-writes-faults``)
     - the EPOCH_LEN minimum in the model (Design review, M-1) and the
       model's lock in compared vectors
   * - coverage, top
     - 99.1% lines, 99.0% branches
     - 99.1% lines, 99.0% branches
     - unchanged
   * - mutants of the sign-off draw
     - 29 of 30 and 18 of 20 (top), 27 of 30 and 20 of 20 (partition)
     - the same, with the same survivors
     - none

The twelve sign-off runs of the bench grew from 127,509 to 134,434 core
cycles with the new checks of the mutant analysis (Verification history,
section Draws with LOCK in the sources), and the lock run from 9,000 to
13,000 cycles.

Layouts
-------

Release 3.0's top is the layout of the first run of the new base: the flow
of release 2.0 on the RTL with LOCK, before the routing rules. Its final DEF
is the same in the fresh clone of 4de7c86 as in the working build (digest
b14fa83e...). The partition's and the top's global routes end with no
overflow in the final congestion report, and the router reports no DRC
marker at either level. The layouts with the rules are in
:doc:`wire_rules` and the runs table.

Planted cases
-------------

``make -k check-faults check-correlation-faults handoff-faults`` ran on the
working build, whose final DEF files equal the release build's, at commit
0a7845a, which differs from 4de7c86 in records alone. All 97 planted cases failed
as they must, and make ended with exit 0, in 11 min 45 s on four cores
beside the release build. The runs with delayed clock phases were not run
for release 3.0.
