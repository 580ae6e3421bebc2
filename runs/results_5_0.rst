Results of release 5.0
======================

Release 5.0 is commit d3662c0. It is release 4.1's design in the
150 MHz grade: the core clock and the four lane clocks run at 6.667 ns for a
300 MSPS digitizer, with release 4.1's RTL, pins and outlines. Release 4.1
(commit 4d43980) stays the 133 MHz grade, and the same RTL runs at 7.5 ns in
own checks of this release. The scan paths between clocks are bounded in
mode ``func``, the epoch strobe's register stands at its pin, and the clock
trees are balanced by delay stages with no leaf under 2x. Both levels are
laid out afresh. The sign-off command gives **SIGNOFF PASS** at ``rsmp_lane`` and
``rsmp_top``, also with ``--release``, and every own check passes except
three, so the design is **not signed off**: the scaled power target and the
slack and capacitance correlations stand in ``signoff/pending`` and under
Status below. The record of the build is
:doc:`release_5_0`, and release 4.1's results are in :doc:`results_4_1`.

Targets and results
-------------------

Every figure comes from release 5.0's build: a fresh clone of commit
d3662c0 with an empty build folder, built and signed off by ``make signoff
SIGNOFF_FLAGS=--record``, and then checked by ``signoff run --release`` at
both levels (:doc:`release_5_0`). The sign-off figures are in
``runs/signoff.csv``, and excerpts of the reports in ``signoff/excerpts/``.
Where a 133 MHz figure differs, release 4.1's is given beside it.

.. list-table::
   :header-rows: 1
   :widths: 18 25 33 24

   * - target
     - required
     - release 5.0 at 150 MHz
     - release 4.1 at 133 MHz
   * - core clock
     - 6.667 ns (7.5 ns), slow corner, 5% OCV, 225 ps uncertainty
     - setup +0.458 ns (partition), +0.500 ns (top), sign-off ``slack``
     - +1.161 and +0.197 ns
   * - hold
     - slow and fast corners, both modes
     - +0.082 ns (partition), +0.035 ns (top)
     - +0.087 and +0.107 ns
   * - flat timing across the hierarchy
     - no negative slack, at both grades
     - setup +0.463 ns, hold +0.029 ns; the same layouts at 7.5 ns +1.296
       and +0.100 ns (``make check-flat-timing``, ``-133``)
     - +0.104 and +0.054 ns
   * - timing classes
     - +0.467 ns placed, +0.333 ns routed
     - least +0.577 ns placed and +0.463 ns routed, both the SRAM read
       (``make classes-final``)
     - +1.225 ns routed
   * - paths between ``core_clk`` and ``hclk``
     - none left to a synchronous check in mode ``func``
     - 85 ends, all bounded, the scan input among them with its enable at 0
       (``make check-clock-crossings``)
     - the lockup latch path timed as synchronous
   * - throughput and slip latency
     - one vector per cycle less slips, grants in 6 cycles without contention
     - deficit 0 (20,855 vectors, 6 slips in 20,861 cycles). Slip latency at
       most 6 cycles over 10 slips without contention, and 6 to 8 over 7
       slips behind N other grants, within 6 + N (``make
       check-slip-latency`` on the workload, rollover and contention runs)
     - the same in cycles
   * - busy power, hard bound
     - at most 127.3 mW at 150 MHz, 113.1 mW on the 133 MHz workload
     - 124.1 mW; 110.3 mW at 133 MHz (``make check-power-bounds``)
     - 110.6 mW
   * - standard-cell power at 133 MHz
     - busy at most 86.47 mW, idle at most 8.66 mW
     - 83.69 and 8.34 mW
     - 83.95 and 8.41 mW
   * - idle power
     - at most 15% of the standard cells' busy power
     - 9.95%
     - 10.01%
   * - power target
     - 85% of release 3.0, scaled: 122.0 mW at 150 MHz
     - 124.1 mW, **missed**
     - 110.6 against 108.5 mW, missed
   * - static IR drop
     - 1% per rail
     - 0.059% (partition), 0.085% (top)
     - 0.047% and 0.093%
   * - size
     - about 15,500 and 10,000 cells; about 72,000 placed
     - 15,177 and 6,760 synthesized; 82,289 placed
     - 15,110 and 6,729; 81,729
   * - clock slew
     - 135 ps at the typical corner (sign-off limit 150 ps)
     - 101.9 ps (partition), 92.9 ps (top)
     - 80.8 and 147.6 ps
   * - clock tree bounds
     - port register skew 0.10 ns, partition insertion within 0.10 ns
     - 0.081 ns (partition), 0.085 ns (top with its partitions), offsets
       +0.007 to +0.011 ns
     - 0.072 and 0.099 ns, +0.007 to +0.034 ns
   * - DRC and LVS
     - clean
     - clean at both levels
     -
   * - global routing
     - no overflow
     - none at either level
     - one partition gcell edge one track over
   * - slack correlation
     - losses within 0.467 ns after placement and 0.333 ns after the tree
     - 0.485 and 0.390 ns, **missed**
     - 0.394 and 0.317 ns
   * - capacitance correlation
     - 95% of long nets within 10% per layer
     - 30.2% to 41.7%, **missed**
     - 29.3% to 57.9%
   * - the 133 MHz grade
     - every bench run and own bench check at 7.5 ns
     - pass (``make check-grade-133``, ``check-grade-133-benches``,
       ``check-signoff-133``)
     - the release itself
   * - coverage
     - 90% of lines and branches
     - 99.4% / 99.1% (partition), 99.1% / 99.0% (top)
     - 99.4% / 99.1%, 99.1% / 99.0%
   * - mutants
     - 85% of all, 70% of control
     - 28 of 30 and 20 of 20 (partition), 28 of 30 and 18 of 20 (top)
     - 28 of 30 and 20 of 20, 28 of 30 and 18 of 20
   * - pins and outlines
     - release 1.1's
     - equal (``make check-pins-lane``, ``-top``)
     -
   * - equivalence
     - proved, every x free
     - proved (``make equivalence-lane``)
     -
   * - planted cases
     - each fails
     - 150 of 150 (``make -k check-faults check-correlation-faults handoff-faults``)
     - 118 of 118

The layout of the top is shown in the README:

.. image:: ../doc/images/rsmp_top.png
   :alt: Final layout of rsmp_top: four partitions stacked on the west side, the top's own column on the east

Status
------

The RTL is release 4.1's. The specification now gives the clocks of both
grades, the budgets derived at 6.667 ns, the scan bounds between clocks and
the resync pulse's cycles (Design review, T-6).

Closed: the 150 MHz constraints with the scan paths between clocks bounded
(Q-1); the top's clock slew (Q-2); the partition's global-route overflow
(Q-4); the SRAM read (T-3) and the epoch strobe's register (T-4); the hard
power bounds at both grades (RO-1); the layout plan's review (LP-1 to LP-9),
and the whole sign-off of both levels at 150 MHz, also with ``--release``.

Open (``signoff/pending``):

* ``power_recovery``: 124.1 mW at 150 MHz against the scaled target of
  122.0 mW; 110.3 mW at 133 MHz against 108.5 mW.
* ``rc_correlation``: 30.2% to 41.7% of the partition's long nets within 10%
  of their estimate, against 95%.
* ``slack_correlation``: detailed routing costs Farrow registers up to
  0.485 ns after placement and 0.390 ns after the tree, against 0.467 and
  0.333 ns; three settings aimed at the cause were tried and dropped
  (:doc:`release_5_0`, section Correlations).

Listed in the verification plan and the design review:

* mutant 90 of the top's seed 2 draw survives the sign-off's runs at
  150 MHz; ``make check-advance-parity`` catches it, and no run of the
  sign-off's twelve can carry that case (T-1);
* the model releases the core reset one cycle after the RTL and sends a
  rollover pulse that the RTL does not, which a model fix would show in 72
  held case files (T-6);
* the earlier weaknesses of release 4.1 (:doc:`results_4_1`, section
  Status) stand.

Building and testing
--------------------

The test command, which CI runs through ``.ci/run``, is

.. code-block:: text

   make ci

``make all`` builds both levels to GDS at 150 MHz and writes the hand-off
views and the pictures, ``make GRADE=133`` lays out from 7.5 ns copies of the
constraints, and ``make signoff`` adds the whole sign-off and every own check
at both grades. Earlier releases build from their own commits.
