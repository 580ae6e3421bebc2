Results of release 5.2
======================

Release 5.2 is release 5.1 with three more reset crossings mended at their
cause: the AHB slave keeps a pending state on the crossing reset, so
``hresetn`` can no longer retarget a write that has left, the aligner drops a
vector when any lane reads RESET on the edge that takes it, and the
partition's event flags are on the core reset only, with the top taking a
lane read of STATE, MU, PEAK or FREQ as 0 when the lane reads RESET on the
edge after the load. The top's clock balance gathers the partitions' pins
by size, and both levels are laid out afresh at the 150 MHz grade. The
record of the build is :doc:`release_5_2`, and release 5.1's results are in
:doc:`results_5_1`.

Targets and results
-------------------

Every figure comes from release 5.2's build, a fresh clone of commit
bc2d2b6 with an empty build folder, built and signed off by ``make signoff
SIGNOFF_FLAGS=--record`` (:doc:`release_5_2`), unless its row says
otherwise. The sign-off figures are in ``runs/signoff.csv``, and excerpts of
the reports in ``signoff/excerpts/``.

.. list-table::
   :header-rows: 1
   :widths: 16 18 32 18 16

   * - target
     - required
     - release 5.2 at 150 MHz
     - release 5.1, where it differs
     - source
   * - core clock
     - 6.667 ns (7.5 ns), slow corner
     - setup +0.494 ns (partition), +0.897 ns (top)
     - +0.520, +0.334 ns
     - sign-off ``slack``
   * - hold and removal
     - both corners and modes
     - +0.093 ns (partition), +0.028 ns (top, reset removal in mode ``shift``)
     - +0.080, +0.097 ns
     - sign-off ``slack``
   * - flat timing
     - no negative slack, both grades
     - setup +0.495 ns, hold +0.025 ns; at 7.5 ns +0.921, +0.101 ns
     - +0.292, +0.072 ns; +1.125, +0.098 ns
     - ``make check-flat-timing``, ``-133``
   * - timing classes
     - +0.467 ns placed, +0.333 ns routed
     - least routed +0.495 ns (SRAM read)
     - least routed +0.385 ns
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
     - 124.6 mW, 110.8 mW at 133 MHz
     - 125.3, 111.4 mW
     - ``make check-power-bounds``
   * - power target
     - 122.0 mW (85% of release 3.0, scaled)
     - 124.6 mW, **missed**
     - 125.3 mW, missed
     - ``make check-power-recovery``
   * - idle power
     - at most 15%
     - 10.09%
     - 9.95%
     - ``make check-idle-power``
   * - static IR drop
     - 1% per rail
     - 0.050% (partition), 0.077% (top)
     - 0.048%, 0.164%
     - sign-off ``ir``
   * - placed cells
     - about 72,000
     - 82,605
     - 82,883
     - sign-off ``placement``
   * - clock slew
     - 135 ps (sign-off 150 ps)
     - 80.0 ps (partition), 102.8 ps (top)
     - 86.9, 101.9 ps
     - sign-off ``clocks``
   * - clock tree bounds
     - skew and offsets within 0.10 ns
     - partition 0.059 ns; top 0.078 ns in ``func``, 0.091 ns in ``shift``
     - top 0.103 ns in ``shift``, missed
     - ``make check-clock-tree-lane``, ``-top``
   * - paths between core_clk and hclk
     - none synchronous in ``func``
     - 85 bounded, **1 synchronous, missed** (the new core-alive synchronizer)
     - 85 bounded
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
     - the last global route ends 1 gcell edge (partition) and 3 (top) over the adjusted capacity, with no overflow in the final congestion report and no DRC
     - none, 2
     - runs/runs.rst
   * - slack correlation
     - within 0.467 and 0.333 ns
     - setup 0.326 and 0.266 ns lost, reset recovery 0.274 and 0.129 ns
     - recovery 0.562 ns lost
     - ``make check-slack-correlation``
   * - capacitance correlation
     - 95% within 10%
     - 27.3% to 56.5%, **missed**
     - 33.7% to 46.2%
     - ``make check-rc-correlation``
   * - bench at 133 MHz
     - every run and own check
     - pass: 26 runs, every own bench check, and the sign-off's design and 12 bench runs of each level at 7.5 ns
     -  
     - ``make check-grade-133``, ``-benches``, ``check-signoff-133``
   * - coverage
     - 90% of lines and branches
     - 100% / 100% (partition), 99.5% / 99.3% (top)
     - top 99.5/99.5%
     - sign-off ``coverage``
   * - mutants
     - 85% of all, 70% of control
     - 28 of 30 and 20 of 20 (partition), 27 of 30 and 18 of 20 (top)
     - top **24 of 30**
     - sign-off ``mutants``
   * - pins and outlines
     - release 1.1's
     - equal
     -  
     - ``make check-pins-lane``, ``-top``
   * - planted cases
     - each fails
     - 156 of 156 (working build at commit 00d0e09, with the release build's final DEFs)
     - 152 of 152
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

Closed: the three reset crossings of release 5.1 (Design review, RS-7 to
RS-9), each with a requests-meet case that fails on release 5.1's RTL, the
top's mutant bar and its port register skew in mode ``shift``, and the
documents' marker bound in Lane states and the cycle from which a new
EPOCH_LEN counts.

Open (``signoff/pending``): one synchronous path between core_clk and hclk
in mode ``func`` (the new core-alive synchronizer, which the constraints do
not name), the scaled power target (124.6 mW against 122.0 mW), the
capacitance correlation (27.3% to 56.5%) and the lockstep comparison with
release 3.0, whose mismatches in 4 of 8 cases follow outcomes changed on
purpose but were not traced one by one.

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
