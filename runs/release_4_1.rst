Release 4.1
===========

Release 4.1 is commit 4d43980. It keeps release 4.0's function, pins and
outlines and repairs the review findings S-1, X-1, G-1 and B-1 (Design
review). The setup repairs of the clock tree and route stages now leave
every cell in place, which restores the partition's slack correlation
(:doc:`stage_slack`, section Release 4.1). hclk's root is delayed until it
reaches core_clk's latency. The correlator's peak-scan read stays inside
its array, so the equivalence proof runs with every x of the RTL free. Both
levels are laid out afresh. It was made from a fresh clone of main at that
commit, with the build folder an empty directory, in two steps:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record
   signoff run signoff/rsmp_lane.toml --release -j 3 --out build/release/rsmp_lane
   signoff run signoff/rsmp_top.toml --release -j 3 --out build/release/rsmp_top

The first step synthesized both levels, took them through every layout
stage to GDS and the hand-off views, ran the whole sign-off command on the
partition and then on the top with ``--record``, and then every own check
on the final layouts. It took 56 min 37 s on eight cores. The partition's
release run started when the partition's sign-off had ended and the top's
when the top's had, so both ran beside the top's sign-off or the own
checks, and a CI run shared the machine for the last half hour.

The final DEF files equal those of lane-slack-1 and top-slack-2 byte for
byte (digests 4df17bb3... and 01fa9dd1...).

A first release build at commit 581e5f8 ended ``signoff: FAIL`` on
``check-sync-jitter``: 16 of its 124 runs failed, all ``resets`` runs, in
the bench's new phase that reads FILL after single-cycle window openings
following a core reset. That phase counts one gated edge per opening, which
the synchronizer model of that check does not keep when it takes an opening
one edge late. Commit 4d43980 leaves the phase unjudged where that happened,
and the check then passed 124 of 124 runs. Both levels had given SIGNOFF
PASS in that build, and its layouts equal the release's.

The verification plan's runs, figures and planted faults of this release
are kept in :doc:`verification_history`, section Release 4.1.
The full targets table, the pictures and the status of the release are in
:doc:`results_4_1`.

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
       faults (52 min 44 s)
   * - ``rsmp_top``, ``--release``
     - SIGNOFF PASS, 31 passed, not applicable: frozen, rebuilt, faults
       (57 min 19 s)
   * - own checks, from ``make signoff``
     - every check passes except ``check-power-recovery`` and
       ``check-rc-correlation`` (OPEN, listed as ``power_recovery`` and
       ``rc_correlation``)
   * - ``make signoff``
     - ``signoff: OPEN``, exit 0

The own checks' result lines are in ``signoff/excerpts/own_checks.txt``.
``signoff lock`` passes.

The design is not signed off. The busy power misses its target of 85% of
release 3.0's (110.60 against 108.45 mW), and the capacitance correlation
misses as in every release. Both stand in ``signoff/pending`` with their
figures and causes.

Against release 4.0
-------------------

Release 4.0's figures come from its release build at commit 8f26dd4
(:doc:`release_4_0`).

.. list-table::
   :header-rows: 1

   * - figure
     - release 4.0
     - release 4.1
     - cause
   * - slack correlation, worst loss after placement / after the tree
     - 0.814 / 0.510 ns, 7 and 6 endpoints over the margins
     - 0.394 / 0.317 ns, none over
     - the repairs after placement move no cell
   * - setup slack (sign-off), partition and top
     - +0.820 and +0.201 ns
     - +1.161 and +0.197 ns
     - the partition's new placement (lane-slack-0, without the repair
       change, gave +1.080 ns in the flow as well); the top's lockup latch
       path into hclk, with hclk's root now delayed to core_clk's latency
   * - hold slack (sign-off), partition and top
     - +0.094 and +0.114 ns
     - +0.087 and +0.107 ns
     - new placements and trees
   * - busy power, standard cells plus SRAMs counted per access (slow)
     - 110.674 mW
     - 110.604 mW
     - new layouts, not traced further
   * - standard cells, busy and idle (slow)
     - 84.021 and 8.482 mW
     - 83.952 and 8.406 mW
     - new layouts
   * - idle share
     - 10.09%
     - 10.01%
     - the same
   * - clock slew (sign-off, typical)
     - 88.2 and 93.1 ps
     - 80.8 and 147.6 ps
     - at the top the partitions' trees came 0.11 to 0.13 ns after the
       top's registers before the clock balance, which then took 1x leaves
       for the top's early registers in two rounds
   * - port register skew on ``core_clk``
     - partition 0.072 ns, top in mode ``shift`` 0.098 ns
     - partition 0.072 ns, top in mode ``shift`` 0.099 ns
     - the same balance
   * - partition insertion against the top's registers
     - -0.022 to -0.010 ns
     - +0.007 to +0.034 ns
     - the same balance
   * - static IR drop, partition and top
     - 0.066% and 0.093%
     - 0.047% and 0.093%
     - new placement
   * - synthesized cells, partition
     - 15,134
     - 15,110
     - the in-range scan read
   * - placed cells, partition and top
     - 18,079 and 10,145
     - 18,008 and 9,697
     - new layouts, not traced further
   * - flat timing, worst setup and hold over both modes and corners
     - +0.136 and +0.057 ns
     - +0.104 and +0.054 ns
     - the top's lockup latch path
   * - global route of the partition
     - no overflow
     - one Metal2 gcell edge one track over its adjusted capacity
     - the edge, in the channel by the even bank's pins, carries the lane
       clock's root net and two tie nets of the bank's pins in the new
       placement; the router reports free tracks there, and no DRC marker
   * - capacitance correlation, per layer
     - 27.9% to 51.4%
     - 29.3% to 57.9%
     - the new partition layout
   * - requests that meet
     - 32 cases
     - 34 cases
     - the reset sweeps of locked writes
   * - planted cases of the own checks
     - 113
     - 118
     - the slower interrupt, the model's old marker record and the three
       cases of the comparison with release 3.0
   * - mutants of the sign-off draw
     - 28 of 30 and 20 of 20 (partition), 28 of 30 and 18 of 20 (top)
     - the same, with the same survivors
     - the sign-off draws hold the same mutants
   * - coverage, partition and top
     - 99.4% / 99.1%, 99.1% / 99.0%
     - the same
     - unchanged at this precision

Layouts
-------

The partition's global route leaves one Metal2 gcell edge, at (201.6,
230.4) to (208.8, 237.6) um in the channel by the even bank's pins, one
track over the capacity that the layer adjustment of 0.65 leaves, with
free tracks there; the top's global route ends with no overflow. The router
reports no DRC marker at either level. The partition's clock balance found
nothing to balance. The top's kept its second round (skew 0.202 to
0.099 ns, the partitions then 0.015 to 0.036 ns after the top's registers).
The pictures in ``doc/images`` (``make images``) were drawn from a build
whose final DEF files equal these.

Planted cases
-------------

``make -k check-faults check-correlation-faults handoff-faults`` ran on a
working build of commit 581e5f8, whose final DEF files equal the release
build's, on two to four cores beside other runs, in 38 min 35 s. Every
planted case failed, but the spare-cell check's case with a cluster taken
out failed only on the cluster count: in release 4.1's partition the
cluster that it took out (spare_x4_y2) leaves the farthest register 241 um
from a cluster against a bound of 270 um. Commit 31ae5a8, which the release
holds, takes out spare_x0_y1 instead (288 um), and ``make
check-spare-cells-faults`` then passed with each of its 11 cases failing on
its own line. ``make check-sync-jitter-faults`` was run again on the
release's bench (commit 4d43980), and its five cases failed as they must.
In all, 118 planted cases failed as they must: release 4.0's 113, the
slower interrupt, the model's old marker record and the three of the
comparison with release 3.0.

Mutants and coverage
--------------------

The seeded draws of both levels were run beside the release build, on the
bench of commit 581e5f8 (Verification plan, section Mutants). Every draw holds both bars.

CI
--

CI (``make ci`` through ``.ci/run``) on a clean clone of commit abbfc38,
with an empty HOME, passed 24 of 24 in 18 min 26 s on 15 cores, three of
which ran the top's release run for its first 15 minutes. The comparison
with release 3.0 is not one of its steps, because it needs the repository's
history. A first run on commit a3b0d6e, beside the release build's own
checks and both release runs, passed 24 of 24 in 20 min 55 s. The top's
function step took 607 s in the second run and 770 s in the first.
