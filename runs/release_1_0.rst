Release 1.0
===========

Release 1.0 is commit a816878. It was made from a fresh clone of main at
that commit, with the build folder an empty directory, in two steps:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record
   signoff run signoff/rsmp_lane.toml --release --out build/release/rsmp_lane
   signoff run signoff/rsmp_top.toml --release --out build/release/rsmp_top

The first step rebuilt both levels from the RTL to GDS and the hand-off
views, ECO stage included, ran the whole sign-off command on both levels
with ``--record`` and then every own check on the final layouts. It took 29
min 45 s on 15 cores. Its figures and the
comparison with the last recorded sign-off are in the record Release build.
The two release runs then took 12 min 24 s together, and judged the same
layouts against the release bars with the figures just recorded.

The verification plan's runs, figures and planted faults of this release
are kept in :doc:`verification_history`, section Release 1.0.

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
``check-flat-timing``, ``check-slack-correlation``, ``check-handoff-lane``,
``check-handoff-top`` and ``check-handoff-partition``. Their verdict lines
and tables are in ``signoff/excerpts/own_checks.txt``.

The design is not signed off: the capacitance correlation misses (26.9% to
46.2% of the nets over 100 um within 10% per layer, 95% required), and
stands in ``signoff/pending`` with its best figure and cause.

Against the README
------------------

Every figure of the README's table was taken from this run after it ended,
so none differs from it. Against the README of the commit that was released,
which still gave the figures of the sign-off recorded in commit 258c23b, the
run differed as the record Release build lists: the RTL change of commit
1ace559 (Design review, R3-1), the 6% placement margin and the clock balance
stage moved the slack, cell counts and die widths, and the idle power is now
measured on the routed layout (10.22% at the slow corner, against the placed
estimate of 10.7%). The mutant draw changed with the RTL's source lines: the
partition's control figure went from 17 of 20 to 16 of 20, with a new
survivor (91, a shorter wait on entry to ACQUIRE) that the sign-off bench's
zero-delay runs do not catch.

Not run in the release
----------------------

``make ci`` and the planted faults of the own checks (``make check-faults``,
``make check-correlation-faults``, ``make handoff-faults``, ``make
eco-faults``) are not part of ``make signoff`` and were not run on the release
clone. CI runs its own part on every landing.

After the release
-----------------

Commit 64a5eeb, after the release, makes the ``window`` case hold lane 0's
marker through its fifth closure, which catches survivor 91, and fixes the
generator of the synchronizer latency bench's held-marker cases. The design,
flow and constraints are unchanged. On the release build's layouts, from a
clone at commit f91e0c9:

.. code-block:: text

   signoff run signoff/rsmp_lane.toml --only lock,design,bench,coverage,mutants,gatesim
   signoff run signoff/rsmp_top.toml --only lock,design,bench,coverage,mutants,gatesim

gave SIGNOFF PARTIAL with every run check passing at both levels: bench 16
and 20 items, gate-level 24 items each, mutants 26 of 30 and 17 of 20
(partition) and 29 of 30 and 15 of 20 (top), and the workload's figures as
in the release (20,861 cycles, 20,855 vectors, 6 slips).
