Results of release 5.3
======================

Release 5.3 is release 5.2 with the core-alive synchronizer's first stage
bounded in the top's functional constraints, like every other first stage
between ``core_clk`` and ``hclk``, and the top laid out again. The top's
clock balance now also sizes the tree leaf that drives a late partition
pin, which keeps the top's standard cells within their idle power bound at
133 MHz. The partition's layout is release 5.2's. The record of the build
is :doc:`release_5_3`, and release 5.2's results are in :doc:`results_5_2`.

Targets and results
-------------------

Every figure comes from release 5.3's build, a fresh clone of commit
1070101 with an empty build folder, built and signed off by ``make signoff
SIGNOFF_FLAGS=--record`` (:doc:`release_5_3`), unless its row says
otherwise. The rows of ``check-clock-crossings``, the flat timing and the
two correlations come from a copy of that build's folder at the same commit
(:doc:`release_5_3`, section Verdicts). The sign-off figures are in ``runs/signoff.csv``, and excerpts of
the reports in ``signoff/excerpts/``.

.. list-table::
   :header-rows: 1
   :widths: 16 18 32 18 16

   * - target
     - required
     - release 5.3 at 150 MHz
     - release 5.2, where it differs
     - source
   * - core clock
     - 6.667 ns (7.5 ns), slow corner
     - setup +0.494 ns (partition), +0.760 ns (top)
     - top +0.897 ns
     - sign-off ``slack``
   * - hold and removal
     - both corners and modes
     - +0.093 ns (partition), +0.044 ns (top)
     - top +0.028 ns
     - sign-off ``slack``
   * - flat timing
     - no negative slack, both grades
     - setup +0.495 ns, hold +0.041 ns; at 7.5 ns +1.328, +0.101 ns
     - +0.495, +0.025 ns; +0.921, +0.101 ns
     - ``make check-flat-timing``, ``-133``
   * - timing classes
     - +0.467 ns placed, +0.333 ns routed
     - least routed +0.495 ns (SRAM read)
     -  
     - ``make classes-final``
   * - throughput
     - one vector per cycle less slips
     - deficit 0 (20,855 vectors, 6 slips)
     -  
     - bench ``+test=workload``
   * - slip grant latency
     - at most 6 cycles without contention
     - at most 6 over 10 slips without contention, 6 to 8 over 7 slips behind N other grants, within 6 + N
     -  
     - ``make check-slip-latency``
   * - busy power
     - at most 127.3 mW (150), 113.1 mW (133)
     - 124.4 mW, 110.6 mW at 133 MHz; standard cells idle at 133 MHz 8.270 mW against 8.66 mW
     - 124.6, 110.8 mW; 8.506 mW
     - ``make check-power-bounds``
   * - power target
     - 122.0 mW (85% of release 3.0, scaled)
     - 124.4 mW, **missed**
     - 124.6 mW, missed
     - ``make check-power-recovery``
   * - idle power
     - at most 15%
     - 9.83%
     - 10.09%
     - ``make check-idle-power``
   * - static IR drop
     - 1% per rail
     - 0.050% (partition), 0.115% (top)
     - top 0.077%
     - sign-off ``ir``
   * - placed cells
     - about 72,000
     - 82,388
     - 82,605
     - sign-off ``placement``
   * - clock slew
     - 135 ps (sign-off 150 ps)
     - 80.0 ps (partition), 94.6 ps (top)
     - top 102.8 ps
     - sign-off ``clocks``
   * - clock tree bounds
     - skew and offsets within 0.10 ns
     - partition 0.059 ns; top 0.086 ns in ``func``, 0.096 ns in ``shift``
     - top 0.078 ns in ``func``, 0.091 ns in ``shift``
     - ``make check-clock-tree-lane``, ``-top``
   * - paths between clocks
     - none synchronous in ``func``, at both levels
     - top 86 bounded, partition 26 bounded, none synchronous
     - top 85 bounded, **1 synchronous, missed**; partition not judged
     - ``make check-clock-crossings``
   * - reset-domain crossings
     - each judged
     - 273 in 29 entries, every one judged
     -  
     - ``make check-reset-domains``
   * - DRC and LVS
     - clean
     - clean
     -  
     - sign-off ``drc``, ``lvs``
   * - global routing
     - no overflow
     - the last global route ends 1 gcell edge over the adjusted capacity at each level, none short of tracks, and detailed routing leaves no DRC
     - top 3
     - runs/runs.rst
   * - slack correlation
     - within 0.467 and 0.333 ns
     - setup 0.326 and 0.266 ns lost, reset recovery 0.274 and 0.129 ns
     -  
     - ``make check-slack-correlation``
   * - capacitance correlation
     - 95% within 10%
     - 27.3% to 56.5%, **missed**
     -  
     - ``make check-rc-correlation``
   * - bench at 133 MHz
     - every run and own check
     - ``check-grade-133`` passes (both levels' bench runs at 7.5 ns on RTL); **``check-grade-133-benches`` and ``check-signoff-133`` did not finish** before the release was closed
     -  
     - ``make check-grade-133``, ``-benches``, ``check-signoff-133``
   * - coverage
     - 90% of lines and branches
     - 100% / 100% (partition), 99.5% / 99.3% (top)
     -  
     - sign-off ``coverage``
   * - mutants
     - 85% of all, 70% of control
     - 28 of 30 and 20 of 20 (partition), 27 of 30 and 18 of 20 (top)
     -  
     - sign-off ``mutants``
   * - pins and outlines
     - release 1.1's
     - equal
     -  
     - ``make check-pins-lane``, ``-top``
   * - planted cases
     - each fails
     - 157 of 157 (working build at commit 1070101, with the release build's final DEFs)
     - 156 of 156
     - ``make -k check-faults check-correlation-faults handoff-faults``
   * - equivalence
     - proved, every x free
     - proved
     -  
     - ``make equivalence-lane``


The layout of the top:

.. image:: ../doc/images/rsmp_top.png
   :alt: Final layout of rsmp_top: four partitions stacked on the west side, the top's own column on the east

Status
------

Closed: the core-alive synchronizer's first stage is bounded like the other
first stages between ``core_clk`` and ``hclk``, and ``make
check-clock-crossings`` finds no synchronous path between the clocks of
either level in mode ``func``. The top's new layout first missed the
133 MHz bound on the standard cells' idle power, which the clock balance
change of this release mends.

Open (``signoff/pending``): the scaled power target (124.4 mW against
122.0 mW), the capacitance correlation (27.3% to 56.5%) and the lockstep comparison
with release 3.0, whose mismatches in 4 of 8 cases follow outcomes changed
on purpose but were not traced one by one.

Not done: ``check-grade-133-benches`` and ``check-signoff-133`` did not
finish before the release was closed, the last eleven own checks ran on a
copy of the release build's folder, and no release run was made
(:doc:`release_5_3`, section Verdicts).

Listed in the verification plan and the design review: RS-6, found by
reading and not simulated, and the earlier T-1 and T-6 of release 5.0.

Building and testing
--------------------

The test command, which CI runs through ``.ci/run``, is

.. code-block:: text

   make ci

``make all`` builds both levels to GDS at 150 MHz and writes the hand-off
views and the pictures, ``make GRADE=133`` lays out from 7.5 ns copies of the
constraints, and ``make signoff`` adds the whole sign-off and every own check
at both grades. Earlier releases build from their own commits.
