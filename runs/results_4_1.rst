
Results of release 4.1
======================

Release 4.1 is commit 4d43980. It keeps release 4.0's function, pins and
outlines and repairs four review findings (Design review, S-1, X-1, G-1 and
B-1). The partition's slack correlation, which release 4.0 missed, passes:
a trace through every saved stage found that the setup repairs after
placement moved cells of the Farrow filter off the supply rails that sag
most, and these repairs now leave every cell in place
(:doc:`stage_slack`). The correlator's peak-scan read stays inside its
array, so the equivalence proof runs with every x of the RTL free again. A
lockstep simulation compares the RTL with release 3.0's on every output port
in every cycle, and the bench has new checks for the mutant survivors and the
lock. Both levels are laid out afresh. Busy power is 110.6 mW (release 4.0:
110.7 mW) against the target of 108.5 mW, which stays **missed**. Release
4.0 is commit 8f26dd4, release 3.0 is commit 4de7c86, release 2.1 (commit
8c4a749) made LOCK as a metal-only ECO, release 2.0 (commit a816004) laid
release 1.1's function out with spare cells, release 1.1 (commit 050bea2)
added IRQ_MASK as a functional ECO, and release 1.0 is commit a816878. The
sign-off command gives **SIGNOFF PASS** at ``rsmp_lane`` and ``rsmp_top``, also
with ``--release``, and every own check passes except two, so the design is
**not signed off**: the power target and the capacitance correlation stand
in ``signoff/pending`` and under Status below. The commits after 4d43980 add
the release's records, documents and pictures; no layout or sign-off input
changes (:doc:`release_4_1`).

Targets and results
-------------------

Every figure comes from release 4.1's build: a fresh clone of commit
4d43980 with an empty build folder, built and signed off by ``make signoff
SIGNOFF_FLAGS=--record`` in 56 min 37 s, and then checked by ``signoff run
--release`` at both levels (:doc:`release_4_1`). The sign-off figures are
in ``runs/signoff.csv``, and excerpts of the reports in ``signoff/excerpts/``.

.. list-table::
   :header-rows: 1
   :widths: 18 27 37 18

   * - target
     - required
     - measured
     - source
   * - core clock
     - 133 MHz (7.5 ns), slow corner, 5% OCV, 225 ps uncertainty
     - met: setup slack +1.161 ns (partition), +0.197 ns (top), extracted
     - sign-off ``slack``
   * - hold
     - slow and fast corners, both modes
     - met: +0.087 ns (partition), +0.107 ns (top)
     - sign-off ``slack``
   * - flat timing across the hierarchy
     - no negative slack
     - setup +0.104 ns, hold +0.054 ns, worst of modes ``func`` and ``shift`` at the slow and fast corners
     - ``make check-flat-timing``
   * - throughput
     - one vector per core cycle less one per slip
     - 20,855 vectors and 6 slips in 20,861 cycles, deficit 0
     - bench ``+test=workload``
   * - slip grant latency
     - at most 6 core cycles
     - at most 6 over 17 slips
     - ``make check-slip-latency``
   * - busy power (release 4.0)
     - at most 85% of release 3.0's 127.59 mW, standard cells plus SRAMs counted per access, slow corner: 108.45 mW; from release 4.1 not above release 4.0's 110.67 mW
     - 110.60 mW (standard cells 83.95, SRAMs 26.65), 86.7%: **missed**
     - ``make check-power-recovery``
   * - standard-cell power (release 4.0)
     - busy and idle not above release 3.0's 89.23 and 9.08 mW; from release 4.1 not above release 4.0's 84.02 and 8.48 mW
     - 83.95 mW busy, 8.41 mW idle
     - ``make check-power-recovery``
   * - idle power
     - at most 15% of full load
     - 10.01% (8.41 of 83.95 mW standard-cell power, routed and extracted, slow corner)
     - ``make check-idle-power``
   * - static IR drop
     - 1% per rail at each level
     - 0.047% (partition), 0.093% (top), fed over every top-layer pin shape
     - sign-off ``ir``
   * - partition size
     - about 15,500 cells, NUM_LAGS 4 to 12
     - 15,110 synthesized cells at NUM_LAGS = 4
     - sign-off ``size``
   * - top size
     - about 10,000 cells of its own
     - 6,729 synthesized cells; the specification corrects the planned size with its reason
     - sign-off ``size``
   * - all placed cells
     - about 72,000
     - 81,729 (4 x 18,008 + 9,697), buffers, ties and 1,665 spare cells included
     - sign-off ``placement``
   * - outline
     - rectangle 1.5:1, 52% starting utilization; die area goals 858,800 and 4,039,000 um2
     - partition 2,248.80 x 381.78 um (858,547 um2), top 2,461.44 x 1,640.52 um (4,038,042 um2, 1.50:1), held by ``flow/outline.py``
     - sign-off ``goals``, ``flow/outline.py``
   * - channels between partitions
     - at most 40 um
     - 20.16 um
     - ``flow/top_floorplan.tcl``
   * - TopMetal2 spacing
     - 5 um beside lines wider than 5 um over 50 um
     - no line wider than 5 um
     - ``make check-tm2-spacing``
   * - clock tree bounds (specification)
     - port register skew at most 0.10 ns, partition insertion within 0.10 ns of the top's registers
     - skew at most 0.099 ns (top, shift, slow), partition 0.072 ns, offsets +0.007 to +0.034 ns, 8 of 8 level, mode and corner sessions
     - ``make check-clock-tree-lane``, ``-top``
   * - clock slew
     - sign-off limit 150 ps at typical
     - 80.8 ps (partition), 147.6 ps (top), where the clock balance took 1x leaves
     - sign-off ``clocks``
   * - DRC and LVS
     - no marker, no waiver
     - 0 markers, LVS clean at both levels
     - sign-off ``drc``, ``lvs``
   * - capacitance correlation
     - 95% of nets over 100 um within 10% on each layer
     - 29.3% to 57.9% per layer; fourth attempt (routing rules, not taken) 45.5% to 59.1%: **missed**
     - ``make check-rc-correlation``
   * - slack correlation
     - 1,000 worst endpoints lose no more than the stage margin (0.525 ns at placement, 0.375 ns after the tree)
     - met: the worst loses 0.394 ns from placement and 0.317 ns from the tree, since the repairs after placement move no cell (release 4.0 missed it)
     - ``make check-slack-correlation``
   * - resets
     - each reset at its minimum length, alone and together, from random start states, in every cycle of each transfer between clocks
     - 1,300 cases from 4 start states, each as the interface gives
     - ``make check-reset-crossings``
   * - synchronizer latency
     - every synchronizer one cycle late at random, none held at its nominal latency
     - 124 of 124 runs pass
     - ``make check-sync-jitter``
   * - clock phases
     - the bench with delayed first clock edges and other seeds
     - 12 of 12 runs pass; the planted IDLE fault fails them
     - ``make check-clock-phases``
   * - requests that meet
     - outcome as the interface gives
     - 34 of 34 cases, 9 of them LOCK's, two with every reset at every core edge of a locked write; ``irq`` judged at the second ``hclk`` edge
     - ``make check-requests-meet``
   * - LOCK
     - set and read back, three registers held, the rest and every lane's writable, kept over ``hresetn``, cleared by the core reset, each reset in the middle of a locked write
     - lock run passes alone and after the crossing run
     - ``make check-lock``
   * - register writes in compared vectors
     - an EPOCH_LEN write below 511 stores 511; locked writes change no vector
     - ``epoch_minimum`` (5,023 vectors) and ``resync`` (2,828) as the model gives
     - ``make check-register-writes``
   * - coverage
     - 90% of lines and branches
     - 99.4% / 99.1% (partition), 99.1% / 99.0% (top)
     - sign-off ``coverage``
   * - mutants
     - 85% of all, 70% in control
     - 28 of 30 and 20 of 20 (partition), 28 of 30 and 18 of 20 (top) in the sign-off draw; seeded draws 1 to 3 hold both bars at both levels
     - sign-off ``mutants``
   * - spare cells (specification)
     - about 2% of placed cells, every register within the bound of a cluster, inputs tied, outputs free
     - 375 in 25 clusters (partition, 2.1%), 165 in 11 (top, 1.6%), all unused; farthest register 170.9 um (bound 270) and 161.6 um (bound 180)
     - ``make check-spare-cells-lane``, ``-top``
   * - pins and outlines
     - those of release 2.1, which are release 1.1's
     - equal to release 1.1's abstracts: 178 and 347 pins
     - ``make check-pins-lane``, ``-top``
   * - global routing
     - no overflow
     - none at the top; the partition leaves one Metal2 gcell edge by the even bank's pins one track over its adjusted capacity, with free tracks there and no DRC marker
     - :doc:`release_4_1`
   * - planted cases of the own checks
     - each fails as it must
     - 118 of 118, on a working build with the release's layouts (:doc:`release_4_1`)
     - ``make -k check-faults check-correlation-faults handoff-faults``
   * - equivalence of the placed partition
     - proved with every x of the RTL free
     - proved (CI and ``make equivalence-lane``)
     - ``make equivalence-lane``
   * - RTL against release 3.0
     - every output port in every cycle
     - no difference in 199,848 core cycles over 8 random cases; its 3 planted faults fail
     - ``make check-release-compare``
   * - sign-off verdict
     - SIGNOFF PASS at every level
     - SIGNOFF PASS at ``rsmp_lane`` and ``rsmp_top``, with ``--release``
     - ``signoff run``, ``signoff/excerpts/``

Release 4.1's power figures stay at or below release 4.0's, and the figures
that moved are listed with their causes in :doc:`release_4_1`. The top's
clock balance took 1x leaves where the partitions' trees came 0.11 to
0.13 ns after the top's registers, which raised the top's clock slew to
147.6 ps against the limit of 150 ps.

Release 4.0 saved 11.7 mW in the SRAMs, whose read ports are now enabled in
50% of the busy window's cycles (44.8% over the whole workload) against
100%, and 5.2 mW of standard-cell power, mostly in the clock trees and the
correlator. The power record gives every attempt, its figure and why it
was or was not kept.

The fourth attempt at the capacitance correlation routed the clock trunks and
every partition net over 75 um of global route under non-default rules
(:doc:`wire_rules`). On the partition lane-rules-3 every layer's share rose,
to 50.6%, 45.5%, 57.7% and 59.1% on Metal2 to Metal5, but every top on that
partition missed the port register skew bound (0.101 to 0.152 ns), so releases
3.0 to 4.1 take no rule. The first picture below shows lane-rules-3's ruled
nets (``long_rule`` dark green, ``clock_rule`` red, drawn by ``make
images-rules``), the second release 4.1's partition congestion in the router's
own global route, per layer and 7.2 um gcell, each colour step 10% of the
tracks that cross a gcell edge after the flow's adjustment, white above 100%
and grey an SRAM on the layers it blocks. Metal2, Metal3 and Metal5 peak at
100% on a few edges and Metal4 at 83%. The route stage's own global route
leaves one Metal2 edge, in the channel by the even bank's pins, one track over
its adjusted capacity, where the router reports free tracks. The same map of
lane-rules-3 is ``doc/images/rsmp_lane_rules_congestion.png``.

.. image:: ../doc/images/rsmp_lane_rules.png
   :alt: rsmp_lane of lane-rules-3, routed with the non-default rules: long_rule nets dark green, clock_rule nets red

.. image:: ../doc/images/rsmp_lane_congestion.png
   :alt: Global-route usage of release 4.1's rsmp_lane per layer, as a share of the tracks of each gcell edge

The partition's power density is drawn by ``make images-power`` from a final
partition layout and the per-instance report of ``make power-analysis`` on it
(slow corner, busy window of the idle power workload). Each standard cell's
power, the mean of the four lanes, is placed at its centre in 20 um tiles, and
both releases are drawn on one scale of 30 mW/mm2 steps up to 300 mW/mm2.
Release 3.0's standard cells take 19.76 mW, a mean of 23.0 mW/mm2 with a peak
of 189.3 mW/mm2 in one tile, and the two SRAM macros, outlined and left out of
the map, take 7.99 mW of the 27.75 mW total. Release 4.0's standard cells take
18.66 mW, a mean of 21.7 mW/mm2, and its SRAMs 3.63 mW as the router's power
report books them. Its peak of 260.6 mW/mm2 is the tile at (1300, 160) um that
holds the root buffer of the gated core clock (16x), the core clock gate and
three upper buffers of the core clock, and it raised the scale from 200
mW/mm2.

.. image:: ../doc/images/rsmp_lane_power_3_0.png
   :alt: Busy power density of release 3.0's rsmp_lane per 20 um tile, standard cells only, SRAM macros outlined

.. image:: ../doc/images/rsmp_lane_power_4_0.png
   :alt: Busy power density of release 4.0's rsmp_lane per 20 um tile, on the same scale

The layout of the top is shown in the README:

.. image:: ../doc/images/rsmp_top.png
   :alt: Final layout of rsmp_top: four partitions stacked on the west side, the top's own column on the east

Status
------

The RTL was frozen at commit 0b808c3 and has changed five times since: at
commit 1ace559 before release 1.0 (Design review, R3-1), by IRQ_MASK
(Design review, C-1), which ``rtl/`` holds from commit 8395daf, by LOCK
(Design review, C-3), which release 2.1 applied as a patch series to a copy
and ``rtl/`` holds from commit 39a335a, by release 4.0's SRAM read enables and
clock gates (Design review, P-1 and P-2), and by release 4.1's in-range
peak-scan read (Design review, X-1). The last two change no port, register
value or output cycle, which ``make check-release-compare`` shows against
release 3.0 on random cases. Release 2.0 added spare cells to the layout only
(Design review, C-2). The model stores an EPOCH_LEN write below 511 as 511,
as the specification and the RTL do (Design review, M-1), and records the
marker toggle in the RTL's cycle after every restart.

Closed:

* specification, interface (with the outcome wherever requests meet),
  review table with release 4.1's findings S-1, X-1, G-1, B-1 and W-1 to
  W-5, integration notes and verification plan in ``doc/``;
* reference model and twelve bench runs, all passing at both levels, with
  release 4.1's checks for the open survivors and the lock's timing, and
  the bench's runs with delayed clock phases as an own check;
* the partition's slack correlation, with a trace of the worst endpoints
  through every saved stage (``make slack-trace``, :doc:`stage_slack`);
* the equivalence proof of the placed partition with every x of the RTL
  free, and a lockstep comparison of the RTL with release 3.0's that fails
  on its planted faults;
* the power analysis of releases 3.0 and 4.0 and the four routed attempts
  of release 4.0 (:doc:`power_recovery`);
* both levels synthesized, scanned, placed with spare-cell clusters,
  clock-tree built with 2x leaves, routed, balanced on extraction, taken
  through the ECO stage and streamed to GDS by the project's flow, with
  release 2.1's pins and outlines and the hand-off views and their pin
  check;
* the whole sign-off command on both levels, SIGNOFF PASS, also with
  ``--release``;
* the project's own checks on release 4.1: scan shift through every chain,
  four-state run, reset crossings, synchronizer latency, clock phases,
  requests that meet, marker record, register writes, LOCK, the comparison
  with release 3.0, spare cells, pins, flat timing, slip latency, idle power
  and the power-recovery bounds on the routed layout, TopMetal2 spacing,
  clock tree bounds, slack correlation and the hand-off views, and their
  planted cases;
* ``make signoff`` ends non-zero unless every level passes or is open only on
  listed items, and every own check passes or is listed.

Open (``signoff/pending``):

* ``power_recovery``: busy power 110.6 mW against 108.5 mW (85% of release
  3.0's 127.6 mW, SRAMs counted per access). Release 4.0's attempts 2 and 3
  reached 105.7 and 107.9 mW with clock gates on the register blocks and
  the loop filter, but their gated registers came up to 0.15 ns late in the
  clock tree and the top's port register skew in mode ``shift`` then read
  0.126 to 0.128 ns against 0.100 (:doc:`power_recovery`).
* ``rc_correlation``: estimated wire capacitance before routing against
  extraction, on the partition, 29.3% to 57.9% per layer in release 4.1.
  Four attempts missed: a wire pattern with a neighbour on every third
  track, the kit's crowding factors, the router's forecast of the
  extraction (41.9% to 64.6%, not kept because the slack correlation then
  failed) and non-default routing rules (45.5% to 59.1% on lane-rules-3,
  not taken because the top then missed its port register skew bound). With
  the rules, the misses follow the difference between a net's detailed and
  global route lengths, which no value per layer or rule follows.

Not done: metal fill beyond fill cells (left to the chip), a bump or pad map
for the IR-drop feed points and the stricter antenna deck on the top's GDS.
The comparison with release 3.0 is not in CI, because it reads release 3.0
from the repository's history. Listed weaknesses are in the verification
plan:

* the OVERFLOW meet floods a lane with a 5 ns lane clock, outside the
  specification, because an overflow at the specification's clocks needs
  about 50 slips and more cycles than the whole bench;
* the model and the RTL differ by about 1% in PEAK magnitude after three of
  the eight reset phases of the case ``search_phases``, which the
  specification does not settle; the comparison stays in the bench behind
  ``+search_phases_magnitudes`` and fails there;
* after an overflow in ``fifo`` the model records the marker toggle one cycle
  before the RTL, and until the first resync its epoch index reaches the
  read sides one cycle late;
* SKEW_LIMIT's lock shows in no compared vector, and none can show it, and
  a lock up to 14 core edges late shows at no port;
* mutant survivors without a test: the prefetch gate held open (argued:
  it changes no port, and only the comparison's register check sees it),
  the pipeline flags never reset (caught only from a random start state),
  lane 1's tag not moved on an advance, a bit of a 512-slip counter, and
  some of the partition's, each with its reason or listed open;
* the partition's global route leaves one Metal2 gcell edge one track over
  its adjusted capacity.

Building and testing
--------------------

The test command, which CI runs through ``.ci/run``, is

.. code-block:: text

   make ci

It runs the model's self-test, the planted cases of the floorplan check and of
the sign-off verdict, the reset-crossing, synchronizer latency, requests-meet,
marker record, lock and register-write checks with their planted faults, the
power-recovery check's planted cases, the sign-off command's lock, design,
bench, coverage and mutant checks on both levels, the flow through placement
of the partition with the spare-cell check, its equivalence proof against the
RTL and the floorplan and scan check, and the sign-off command's early run on
both levels. It passed 24 of 24 in 18 min 26 s on a clean clone of commit
abbfc38 with an empty HOME, on 15 cores, three of which ran release 4.1's
top-level release sign-off for its first 15 minutes. ``make all`` builds both
levels to GDS and writes the hand-off views and the layout pictures, and
``make signoff`` adds the whole sign-off of both levels and every own check.

Earlier releases build from their own commits:

.. code-block:: text

   git checkout 8f26dd4    # release 4.0
   # 4de7c86 for 3.0, 8c4a749 for 2.1, a816004 for 2.0, 050bea2 for 1.1, a816878 for 1.0
   make signoff

The project needs the installed ``signoff`` command, which is its sign-off:
only SIGNOFF PASS at every level, with every own check passing, is signed off.
It also needs the IHP SG13G2 kit in ``$PDK_ROOT``, OpenROAD-flow-scripts'
platform files in ``$FLOW_HOME``, OpenROAD, Verilator, KLayout and Python 3.
The synthesis, layout, simulation and equivalence tools and the steps each
runs are listed in the tools' README. ``build/`` holds every result and is
rebuilt from the committed files.

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - folder
     - content
   * - ``rtl/``
     - SystemVerilog of both levels, one module per file, and the SRAM, clock-gate and synchronizer wrappers
   * - ``tb/``
     - self-checking top-level testbench, the reset-crossing and requests-meet benches, and the synchronizer latency model
   * - ``model/``
     - bit-accurate reference model and the generators of the test cases
   * - ``tests/``
     - test cases (``tests/cases/``), the model's self-test and the harness of the comparison with release 3.0 (``tests/compare/``)
   * - ``constraints/``
     - SDC of both levels, one file per mode
   * - ``flow/``
     - kit set-up with the routing rules' values, floorplan with release 1.1's pin lists, power grid, scan, placement, spare cells, clock tree, routing, clock balance, timing ECO, finishing and view scripts
   * - ``scripts/``
     - the project's own checks, the hand-off and pin checks, the pictures, the sign-off verdict and the CI script
   * - ``signoff/``
     - sign-off configuration, locked limits, the open items and report excerpts
   * - ``designs/``
     - design descriptions read by sign-off
   * - ``doc/``
     - specification, interface, design review, integration notes, verification plan
   * - ``runs/``
     - table and records of the layout runs and of the releases
   * - ``tools/``
     - everything that names the tools, with their versions
