Results of release 5.1
======================

Release 5.1 is release 5.0 with four RTL faults mended at their cause: the
timing loop takes its gains once for each update, the skew monitor counts a
delay only while its lane tracks, and the AHB crossing's toggles and held
values clear only while both resets are asserted, so neither reset alone
reaches the other domain's registers except through a synchronizer. The
count check and SLIPS K drop an event of a lane that reads RESET in the next
cycle. The pins, outlines, constraints and flow are release 5.0's, and both
levels are laid out afresh at the 150 MHz grade. The record of the build is
:doc:`release_5_1`, and release 5.0's results are in :doc:`results_5_0`.

Targets and results
-------------------

Every figure comes from release 5.1's build, a fresh clone of commit
c985b6f with an empty build folder, built and signed off by ``make signoff
SIGNOFF_FLAGS=--record`` (:doc:`release_5_1`), unless its row says
otherwise. The sign-off figures are in ``runs/signoff.csv``, and excerpts of
the reports in ``signoff/excerpts/``.

.. list-table::
   :header-rows: 1
   :widths: 16 18 32 18 16

   * - target
     - required
     - release 5.1 at 150 MHz
     - release 5.0, where it differs
     - source
   * - core clock
     - 6.667 ns (7.5 ns), slow corner
     - setup +0.520 ns (partition), +0.334 ns (top)
     - +0.458, +0.500 ns
     - sign-off ``slack``
   * - hold and removal
     - both corners and modes
     - +0.080 ns (partition), +0.097 ns (top, mode ``shift``)
     - +0.082, +0.035 ns
     - sign-off ``slack``
   * - flat timing
     - no negative slack, both grades
     - setup +0.292 ns, hold +0.072 ns; at 7.5 ns +1.125, +0.098 ns
     - +0.463, +0.029 ns; +1.296, +0.100 ns
     - ``make check-flat-timing``, ``-133``
   * - timing classes
     - +0.467 ns placed, +0.333 ns routed
     - least routed +0.385 ns (epoch generator), SRAM read +0.526 ns (run top-510-2)
     - +0.463 ns (SRAM read)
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
     - 125.3 mW, 111.4 mW at 133 MHz
     - 124.1, 110.3 mW
     - ``make check-power-bounds``
   * - power target
     - 122.0 mW (85% of release 3.0, scaled)
     - 125.3 mW, **missed**
     - 124.1 mW, missed
     - ``make check-power-recovery``
   * - idle power
     - at most 15%
     - 9.95%
     -  
     - ``make check-idle-power``
   * - static IR drop
     - 1% per rail
     - 0.048% (partition), 0.164% (top)
     - 0.059%, 0.085%
     - sign-off ``ir``
   * - placed cells
     - about 72,000
     - 82,883
     - 82,289
     - sign-off ``placement``
   * - clock slew
     - 135 ps (sign-off 150 ps)
     - 86.9 ps (partition), 101.9 ps (top)
     - 101.9, 92.9 ps
     - sign-off ``clocks``
   * - clock tree bounds
     - skew and offsets within 0.10 ns
     - partition 0.072 ns; top 0.072 ns in ``func``, **0.103 ns in ``shift``, missed**
     - 0.081, 0.085 ns
     - ``make check-clock-tree-lane``, ``-top``
   * - paths between core_clk and hclk
     - none synchronous in ``func``
     - 85 bounded, 0 synchronous
     -  
     - ``make check-clock-crossings``
   * - DRC and LVS
     - clean
     - clean
     -  
     - sign-off ``drc``, ``lvs``
   * - global routing
     - no overflow
     - none in the partition; the top ends 2 gcell edges over the adjusted capacity, with free tracks and no DRC
     - none
     - runs/release_5_1.rst
   * - slack correlation
     - within 0.467 and 0.333 ns
     - setup 0.334 and 0.231 ns lost; reset recovery 0.562 ns after placement, **missed**
     - 0.485 and 0.390 ns lost
     - ``make check-slack-correlation``
   * - capacitance correlation
     - 95% within 10%
     - 33.7% to 46.2%, **missed**
     - 30.2% to 41.7%
     - ``make check-rc-correlation``
   * - bench at 133 MHz
     - every run and own check
     - pass: 26 runs, every own bench check, and the sign-off's design and 12 bench runs of each level at 7.5 ns
     -  
     - ``make check-grade-133``, ``-benches``, ``check-signoff-133``
   * - coverage
     - 90% of lines and branches
     - 100% / 100% (partition), 99.5% / 99.5% (top)
     - 99.4/99.1%, 99.1/99.0%
     - sign-off ``coverage``
   * - mutants
     - 85% of all, 70% of control
     - 28 of 30 and 20 of 20 (partition), **24 of 30** and 18 of 20 (top)
     - top 28 of 30
     - sign-off ``mutants``
   * - pins and outlines
     - release 1.1's
     - equal
     -  
     - ``make check-pins-lane``, ``-top``
   * - planted cases
     - each fails
     - 152 of 152 (working build at commit b8987cb, with the release build's final DEFs)
     - 150 of 150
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

Closed: the four faults of release 5.0's RTL (Design review, RS-1 to RS-4)
and the partition outputs that a lane reset clears under the top's
registers (RS-5), each with requests-meet cases that fail on the RTL before
the change, and the documents' corrections of the acquisition window, the
marker bounds, the wait states of both grades and the cycle rules.

Open (``signoff/pending``): the top's mutant draw (24 of 30), the top's port
register skew in mode ``shift`` (0.103 ns), the scaled power target
(125.3 mW against 122.0 mW), the partition's reset recovery correlation
(0.562 ns), the capacitance correlation (33.7% to 46.2%) and the lockstep
comparison with release 3.0, whose mismatches in 4 of 8 cases follow
outcomes that release 5.1 changes on purpose but were not traced one by one.

Listed in the verification plan and the design review: RS-6 and RS-7, found
by reading and not simulated, and the earlier T-1 and T-6 of release 5.0.

Building and testing
--------------------

The test command, which CI runs through ``.ci/run``, is

.. code-block:: text

   make ci

``make all`` builds both levels to GDS at 150 MHz and writes the hand-off
views and the pictures, ``make GRADE=133`` lays out from 7.5 ns copies of the
constraints, and ``make signoff`` adds the whole sign-off and every own check
at both grades. Earlier releases build from their own commits.
