Release 4.0
===========

Release 4.0 is commit 8f26dd4. It keeps release 3.0's function, pins and
outlines, and recovers power: a sample bank is read only when the window
takes its word, three register groups of the partition run on clocks gated
by their load, and both clock trees end in 2x leaf buffers (Design review,
P-1, P-2 and PR-1 to PR-5). Both levels are laid out afresh. It was made
from a fresh clone of main at that commit, with the build folder an empty
directory, in two steps:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record
   signoff run signoff/rsmp_lane.toml --release --out build/release/rsmp_lane
   signoff run signoff/rsmp_top.toml --release --out build/release/rsmp_top

The first step synthesized both levels, took them through every layout
stage to GDS and the hand-off views, ran the whole sign-off command on the
partition and then on the top with ``--record``, and then every own check
on the final layouts. It took 67 min 58 s on eight cores, beside other work on
the remaining seven. The two release runs started while the own checks were
running, side by side on the same build and seven other cores, and took
45 min 8 s, the partition's 41 min 22 s.

The layout is the fourth attempt of the power record (:doc:`power_recovery`):
its final DEF files equal those of lane-power-4 and top-power-4 byte for
byte (digests 09962249... and ecf53802...).

The verification plan's runs, figures and planted faults of this release
are kept in :doc:`verification_history`, section Release 4.0.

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
     - every check passes except ``check-power-recovery``,
       ``check-slack-correlation`` and ``check-rc-correlation`` (OPEN, listed
       as ``power_recovery``, ``slack_correlation`` and ``rc_correlation``)
   * - ``make signoff``
     - ``signoff: OPEN``, exit 0

The own checks' result lines are in ``signoff/excerpts/own_checks.txt``.
``signoff lock`` passes: the bench in ``tb/`` and the compared cases are
the locked copies, and the project keeps its one pending list in
``signoff/pending``.

The design is not signed off. The busy power misses its target of 85% of
release 3.0's (110.67 against 108.45 mW), the slack correlation misses on
seven Farrow endpoints whose routed slack stays above 1.46 ns, and the
capacitance correlation misses as in every release. All three stand in
``signoff/pending`` with their figures and causes.

Against release 3.0
-------------------

Release 3.0's figures come from its release build at commit 4de7c86
(:doc:`release_3_0`).

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0
     - release 4.0
     - cause
   * - busy power, standard cells plus SRAMs counted per access (slow)
     - 127.59 mW
     - 110.67 mW
     - read enables, clock gates, 2x leaves
   * - SRAMs, counted per access, busy (slow)
     - 38.36 mW
     - 26.65 mW
     - read ports enabled in 50% of the busy cycles, against 100%
   * - standard cells, busy and idle (slow)
     - 89.23 and 9.08 mW
     - 84.02 and 8.48 mW
     - the partition's clock trees (2.78 mW), the top's (0.80 mW), the
       correlator's gates (1.08 mW)
   * - idle share
     - 10.18%
     - 10.09%
     - busy and idle power fall together
   * - setup slack (sign-off), partition and top
     - +0.881 and +0.187 ns
     - +0.820 and +0.201 ns
     - new placements at 7%, new trees
   * - hold slack (sign-off), partition and top
     - +0.092 and +0.079 ns
     - +0.094 and +0.114 ns
     - the same
   * - clock slew (sign-off, typical)
     - 60.9 and 59.8 ps
     - 88.2 and 93.1 ps
     - the 2x leaves
   * - port register skew on ``core_clk``
     - partition 0.051 ns, top in mode ``shift`` 0.082 ns
     - partition 0.072 ns, top in mode ``shift`` 0.098 ns
     - the 2x leaves and the gated groups
   * - static IR drop, partition and top
     - 0.064% and 0.072%
     - 0.066% and 0.093%
     - the new placements and trees
   * - synthesized cells, partition
     - 15,387
     - 15,134
     - enable multiplexers of the gated groups left out
   * - placed cells, partition and top
     - 18,393 and 9,788
     - 18,079 and 10,145
     - the same, and the top's new repair
   * - flat timing across the hierarchy
     - setup +0.081 ns, hold +0.042 ns
     - setup +0.148 ns, hold +0.219 ns
     - the new layouts
   * - capacitance correlation, per layer
     - 29.9% to 46.2%
     - 27.9% to 51.4%
     - the new partition layout
   * - slack correlation
     - worst loss 0.401 ns from placement
     - 7 endpoints over 0.525 ns from placement, 6 over 0.375 ns from the
       tree
     - see :doc:`power_recovery`, Slack correlation
   * - mutants of the sign-off draw
     - 27 of 30 and 20 of 20 (partition), 29 of 30 and 18 of 20 (top)
     - 28 of 30 and 20 of 20 (partition), 28 of 30 and 18 of 20 (top)
     - the new expressions; survivor 23 of the top holds the prefetch
       gate open
   * - coverage, partition and top
     - 99.4% / 99.1%, 99.1% / 99.0%
     - 99.4% / 99.1%, 99.1% / 99.0%
     - unchanged at this precision

The survivors of the sign-off draws are partition 2 (a pilot generator bit
inverted) and 22 (``u_pointer.flags_a_q`` never reset), and top 1
(``u_farrow.flags_h2_q`` never reset), 23 (the window's prefetch gate held
open), 93 and 95 (control). Survivor 23 is new. Its open gate lets the
prefetch registers take the bank's word in every cycle between a prefetch
and the search jump, and no compared vector shows it; a test would need a
valid output right after a jump that follows its prefetch by a step. The
bench is held in this release, so the test is named and not added.

Layouts
-------

The partition's and the top's global routes end with no overflow in the
final congestion report, and the router reports no DRC marker at either
level. The partition's clock balance found nothing to balance; the top's
kept its second round (skew 0.148 to 0.098 ns, the partitions centred
within 0.013 ns of the top's registers).

Planted cases
-------------

``make -k check-faults check-correlation-faults handoff-faults`` ran on a
working build of commit fdd87c6, whose final DEF files equal the release
build's, on four cores beside the release build. All 113 planted cases
failed as they must, among them the power-recovery check's fifteen and the
clock-phase runs' IDLE fault, and make ended with exit 0, in 19 min 59 s.

CI
--

CI (``make ci`` through ``.ci/run``) on a clean clone of commit
dcad46f, with an empty HOME, passed 24 of 24 in 17 min 45 s on 15
cores. A first run on commit 4546351 failed the equivalence of the placed
partition with its RTL: the proof ended INCONCLUSIVE (golden-x) on the
correlator's peak scan registers, which read their magnitudes at an index
past the fourth lag (x in the reference). Commit 296e113 takes an x of the
reference as any value in that proof (tools/README.rst, section
Equivalence), and the step then proved the placed partition equal to the
RTL.
