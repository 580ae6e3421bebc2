Release 5.0
===========

Release 5.0 is release 4.1's design at the 150 MHz grade: the core clock and
the four lane clocks run at 6.667 ns, ``hclk`` stays at 20 ns and scan shift
at 40 ns. The RTL, the pins and the outlines are release 4.1's. Release 4.1
(commit 4d43980) stays the 133 MHz grade, and the same RTL runs at 133 MHz in
own checks of this release. It was made from a fresh clone of main at commit
d3662c0, with the build folder an empty directory, in two steps:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record
   signoff run signoff/rsmp_lane.toml --release -j 3 --out build/release/rsmp_lane
   signoff run signoff/rsmp_top.toml --release -j 3 --out build/release/rsmp_top

The first step synthesized both levels, took them through every layout
stage to GDS and the hand-off views, ran the whole sign-off command on the
partition and then on the top with ``--record``, and then every own check
on the final layouts at both grades. It took 2 h 3 min on eight cores. The
partition's release run started when the partition's sign-off had ended and
the top's when the top's had, so they ran beside the top's sign-off or the
own checks, and the seeded mutant draws and the planted-case run shared the
machine for part of the time.

The final DEF files equal those of lane-500-3 and top-500-2 byte for byte
(digests 9f831e19... and 0c76eacd...).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - ``rsmp_lane``, whole sign-off with ``--record``
     - SIGNOFF PASS, 28 passed, not applicable: lock, frozen, rebuilt,
       levels, faults, record
   * - ``rsmp_top``, whole sign-off with ``--record``
     - SIGNOFF PASS, 29 passed, not applicable: lock, frozen, rebuilt,
       faults, record
   * - ``rsmp_lane``, ``--release``
     - SIGNOFF PASS, 30 passed, lock among them, not applicable: frozen,
       rebuilt, levels, faults (56 min 1 s)
   * - ``rsmp_top``, ``--release``
     - SIGNOFF PASS, 31 passed, lock among them, not applicable: frozen,
       rebuilt, faults (64 min 3 s)
   * - own checks, from ``make signoff``
     - every check passes except ``check-power-recovery``,
       ``check-rc-correlation`` and ``check-slack-correlation`` (OPEN, listed as
       ``power_recovery``, ``rc_correlation`` and ``slack_correlation``)
   * - ``make signoff``
     - ``signoff: OPEN``, exit 0

The clone stood where the sign-off command finds no lock to compare, so the
two runs inside ``make signoff`` report ``lock`` as not applicable. The lock
was then made readable beside the clone, and both ``--release`` runs
compared it and passed, as does ``signoff lock`` in the clone. The own
checks' result lines are in ``signoff/excerpts/own_checks.txt``.

The design is not signed off. The busy power misses its scaled target of
122.0 mW (124.1 mW), and the slack and capacitance correlations miss. All
three stand in ``signoff/pending`` with their figures and causes.

Layout plan
-----------

This plan was written before the first layout of the release and reviewed
before that layout started, against the specification, the constraints, the
trial's records and the kit's Liberty. Nothing was run on a layout for the
review. Its findings are rows LP-1 to LP-9 of the design review table, and
the plan below is the one after them.

Clock budgets. Both levels close setup at the slow corner with 5% on-chip
variation and 225 ps of setup uncertainty. A stage that starts and ends on the
slow corner's scan flop (clock-to-output 0.44 ns derated, setup 0.34 ns) has
6.667 - 0.44 - 0.34 - 0.225 = 5.662 ns for logic and wire. The clock tree
stage closes to 5% of the period (0.333 ns), so a stage holds at most
(5.662 - 0.333) / 1.05 = 5.07 ns of late-derated logic, against 5.83 ns at
7.5 ns. Placement closes to 7% of the period (0.467 ns) with ideal clocks.
The trial's worst classes (Speed trial at 6.667 ns, section Worst paths) were
the SRAM read (+0.564 ns), the Farrow multiplies (+0.620 ns), the restart
fanout to the correlator lags (+0.660 ns) and the timing loop (+0.764 ns).

Boundary split. Every east-edge signal of the partition is registered on
both sides. The top's side keeps its fixed 3.5 ns (clock-to-output of about
0.5 ns, buffering, and wire across the 20 um channel), so the partition's
side shrinks from 4.0 to 3.167 ns, uncertainty included. The partition's
east-edge registers sit at its pins, so its side needs about 0.44 ns of
clock-to-output and 0.3 ns of wire and buffering. The trial timed the
boundary flat at +3.426 ns (top into the partition) and +4.397 ns
(partition into the top). ``core_rst_n`` is the exception: it enters the
partition unregistered and drives the reset tree of the ``core_clk``
registers, so its side is a buffer tree and a recovery check. At 7.5 ns its
routed recovery slack was 1.18 to 1.48 ns, which the shorter period cuts to
about 0.35 to 0.65 ns. It is a class of its own at the partition's gates,
and the reset buffers keep their sizes through repair as before.

Port budgets. The port delays stay in nanoseconds. Of the 6.667 ns period,
the lane inputs (3.0 ns) leave 3.44 ns to the partition's first register, the
epoch strobe (4.1 ns) leaves 2.342 ns for its input buffer, wire and the
register's setup, and the aligned vector (3.4 ns) leaves 3.042 ns from its
register's clock edge, 2.60 ns after the clock-to-output. The AHB ports keep 10 ns each on the 20 ns ``hclk``.

Crossing bounds. Each bound between asynchronous clocks is one core period,
6.667 ns, or for ``hresetn`` the AHB budget plus one core period, 16.667 ns.
Each still lets the data settle before it is taken: a request's held data are
taken two ``core_clk`` cycles after the toggle at the earliest (13.3 ns), the
response's two ``hclk`` cycles after (40 ns), and the Gray write pointer's
bits stay within one lane period of each other. Three ``core_clk`` periods
are 20.001 ns, so ``core_clk`` and ``hclk`` edges drift past each other by
1 ps every 20 ns, and a synchronous check between them would take edges 1 ps
apart. Every path between the two must therefore be bounded without clock
latency or false. The scan data that a chain carries from one clock to
another through its lockup latch is bounded in mode ``func`` as the other
crossings are (one core period), because ``scan_en`` holds the scan flop on
its functional input there. Mode ``shift`` keeps the path fully timed.

``hclk`` tree. With the scan path bounded, no path in mode ``func`` needs
``hclk``'s latency to follow ``core_clk``'s. Mode ``shift`` still does: all
clocks come from the tester in phase, ``hclk``'s registers send the request
toggle and held data to ``core_clk``'s registers, and the tester takes the
AHB outputs at ``core_clk``'s mean. On release 4.1's top these hold checks
read +0.23 to +0.30 ns with the root delay (``make check-clock-crossings``,
mode ``shift``), and an undelayed ``hclk`` tree ends about 1.6 ns earlier.
The root delay therefore stays.

SRAM read. The macro's ``B_DOUT`` access at the slow corner is 5.33 to
5.35 ns at a clock slew of 0.12 to 0.19 ns and 10 fF, 5.59 to 5.61 ns with the
late derate. Of the period, 6.667 - 5.61 - 0.34 - 0.225 = 0.49 ns remain for
wire and clock skew between the macro's clock pin and its capture register,
against 1.3 ns at 7.5 ns. The capture registers already sit within 50 um of
the pins with no logic before them. The read is judged at the tree stage's
gate of 0.333 ns and again at sign-off. If it falls under, the capture
registers' clock is made later than the macros' by a buffer stage ahead of
leaves that drive capture registers alone. The next stage from them, the bank
mux into ``window_q``, had +4.079 ns placed. The macros' input setup (about
0.3 to 0.5 ns on ``B_MEN`` and ``B_REN``) does not move, because the macros'
clock does not, and the capture hold has the macro's fast-corner minimum of
1.87 ns.

Epoch strobe. ``u_epoch_generator.strobe_q`` is placed at the legal site
nearest the ``epoch_strobe`` pin, with the port's input buffer between them,
before the timing-driven placement, and is held there. Its input buffer then
drives a few micrometres of wire, so the buffer that the flow inserts at the
port stays at the size that repair gives it. The long wire moves to the
register's output, into the generator's count and event logic, a stage with
the whole period less the register's own timing. The register stays a port
register of ``core_clk``, held to the 0.10 ns skew bound, and its input hold
from a 0 ns minimum delay is repaired at the pin.

Farrow multiplies and restart fanout. If routing loses more than the stage
margin on the restart fanout, the restart register is duplicated per lag
group in the RTL, as the sample already is, and the comparison with release
4.1's RTL is extended. The Farrow paths have no such fix in the RTL, and are
closed by placement and sizing. The slack correlation leaves little room:
release 4.1 lost up to 0.394 ns from placement and 0.317 ns from the tree,
against the new margins of 0.467 and 0.333 ns.

Clock trees. The specification's bounds stay: port register skew at most
0.10 ns and partition insertion within 0.10 ns of the top's own registers,
because hold (0.1 ns margin) still binds below the setup margin (0.333 ns).
Release 4.1's clock balance slowed early leaves by sizing them to 1x, which
left a clock slew of 147.6 ps at the typical corner. The balance now keeps
leaves at 2x or larger and delays an early group by a buffer stage ahead of
its leaf, about 50 to 70 ps, against the window of 0.07 ns. Clock slew at
every clock pin must be at most 135 ps at the typical corner, a project
margin of 10% under the sign-off's 150 ps.

Power scaling. Dynamic power scales with frequency and leakage does not.
Scaling all of release 4.1's standard-cell power (83.95 mW) by 7.5 / 6.667
overstates the leakage share, so the bound is safe: 94.44 mW, plus 3% for
cells sized up for speed, 97.28 mW. The SRAMs are counted per access, and the
same workload in cycles makes the same accesses in 6.667 / 7.5 of the time,
so their 26.65 mW scale alone to 29.98 mW. Busy power is then at most
127.3 mW at 150 MHz (97.27 + 29.98 = 127.26). The figures are measured on the
150 MHz workload case with its own windows, whose lanes run at 6666 and
6668 ps, so the scaling is a forecast. Release 4.1 scaled the same way gives
124.4 mW, over the scaled 85% target of 122.0 mW, so ``power_recovery`` is
expected to stay listed. The same layout on the 133 MHz workload must stay within
3% of release 4.1's standard cells: 86.47 mW busy, 8.66 mW idle and 113.1 mW
busy in all. Release 3.0's 85% target, 108.45 mW, scales to 122.0 mW.

Gates. The partition goes on to its clock tree when its placed worst slack at
the slow corner is at least +0.467 ns in each class. The top is timed flat
at placement, with the routed partition's netlist and exceptions, as in the
trial, and goes on when its own, port and boundary classes hold +0.467 ns.

Constraints
-----------

Each level's functional constraints set ``core_period`` and ``lane_period``
to 6.667 ns, and every bound follows from them (Specification, section
Derived constraint figures). The scan data that a chain carries through its
lockup latch from one clock to another (``lane_clk`` to ``core_clk`` in the
partition, ``core_clk`` to ``hclk`` at the top) is now bounded in mode
``func`` by one period without clock latency and has no hold check (Q-1),
with a comment above each line. ``make check-clock-crossings`` lists every
timed path between ``core_clk`` and ``hclk`` at the top: in mode ``func``
85 ends, every one a bound, none with a hold check, and the one scan data
input among them (``u_reset_control.u_ahb_crossing_reset.stage1_q``, from
chain 19's lockup latch, +3.840 ns) has its scan enable at 0. In mode
``shift`` that path is timed in full (506 ends, none bounded). The
constraints without the scan data bounds fail the check.

``make check-constraints-release`` reads the 133 MHz copy of both levels'
constraints on the placed netlists, whose scan flops the new bounds name,
and compares it with release 4.1's one end at a time. The only differences
are the four statements of each level that the check names: the bound and
the false hold path from each clock into the other's scan data inputs (2,230
and 68 ends in the partition, 1,712 and 89 at the top). An extra false path
into the scan data inputs fails it at both levels. ``make
check-constraints-table`` passes at both grades.

``hclk``'s root delay stays (LP-1). In mode ``shift`` all clocks come in
phase, and ``hclk``'s registers send the request toggle and its held data to
``core_clk``'s registers and drive the AHB outputs, which the tester takes at
``core_clk``'s mean. With the delay these hold checks read +0.214 ns and more
on this top, and an undelayed tree ends about 1.6 ns earlier.

Classes
-------

Setup slack at the slow corner in ns. Placed figures are ideal clocks on
placement estimates: the partition on its own (``3_place``), the top flat
with the routed partition (``make top-placed-gate``). Routed figures are the
final layouts timed flat with extraction and the trees as built (``make
classes-final``). Sign-off figures are the sign-off's ``slack`` item of the
level. The trial is runs/speed_trial.rst. Release 4.1's column is ``make
classes-final GRADE=133`` on release 4.1's layouts, at 7.5 ns.

.. list-table::
   :header-rows: 1

   * - class
     - trial, placed
     - release 4.1, routed at 7.5 ns
     - placed
     - routed
     - fix
   * - SRAM read
     - +0.564
     - +1.225
     - +0.577
     - +0.463 (sign-off +0.458)
     - none needed; the balance keeps the macros' leaf early
   * - Farrow multiplies
     - +0.620
     - +1.109
     - +0.768
     - +0.567
     - none needed
   * - restart fanout to the correlator lags
     - +0.660
     - +1.192
     - +0.892
     - +0.567
     - none needed, so the restart register is not duplicated
   * - timing loop
     - +0.764
     - +1.192
     - +0.749
     - +0.574
     -
   * - ``core_rst_n`` recovery in the partition (LP-3)
     - not timed
     - -
     - +0.944
     - sign-off +0.785
     -
   * - lane data into the write side
     - +1.975
     - +2.510
     - +2.225
     - +1.655
     -
   * - top into the partition
     - +3.426
     - +3.520
     - +2.843
     - +2.200
     -
   * - partition into the top
     - +4.397
     - +4.243
     - +4.347
     - +3.486
     -
   * - slip arbiter
     - +1.991
     - +1.849
     - +1.938
     - +1.021
     -
   * - aligner
     - +2.237
     - +1.608
     - +2.101
     - +1.248
     -
   * - epoch strobe into its register (T-4)
     - +1.214
     - +2.190
     - +1.886
     - +1.165
     - register placed 11 um from its pin
   * - epoch generator after the strobe register
     - not a class
     - +1.568
     - +1.541
     - +0.870
     - (the wire now on the register's output)
   * - aligned vector
     - +2.409
     - +3.051
     - +2.373
     - +2.164
     -
   * - AHB inputs and outputs
     - +5.204 / +9.028
     - +3.726 / +8.920
     - +5.131 / +9.049
     - +2.652 / +8.962
     -

Every class met the gate of +0.467 ns at placement, and every routed class
keeps more than the stage margin of 0.333 ns. No RTL change was needed, so
the comparison with release 3.0's RTL stands as before and was not extended.
The partition's flow closed at +0.577 ns placed, +0.489 ns after the tree
(0.333 ns margin) and +0.463 ns routed, the top's at +0.517 ns routed.

Clock trees
-----------

Release 4.1's clock balance slowed early leaves by sizing them to 1x, which
left a clock slew of 147.6 ps at the top (Q-2). The balance now keeps
leaves at 2x or larger. An early leaf gets a buffer stage ahead of it, and
each buffer size (2x, 4x, 8x) is tried with the leaf at its own size and one
or two sizes larger; the pair that brings the groups nearest the window is
kept, and of equals the one that delays least. A partition whose pin cannot
come as early as the top's own registers now sets the target for the other
partitions. The partition's balance delayed six leaves, the SRAMs' among them
by 0.077 ns, and brought its skew from 0.110 to 0.081 ns; the top's brought
the registers of both levels in mode ``shift`` from 0.137 to 0.091 ns in the
flow's measure.

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - partition
     - top
   * - clock slew, typical (sign-off ``clocks``)
     - 135 ps
     - 101.9 ps
     - 92.9 ps
   * - port register skew on ``core_clk``, slow, mode ``shift``
     - 0.10 ns
     - 0.081 ns
     - 0.085 ns (10,632 registers, partitions included)
   * - the same at the fast corner
     - 0.10 ns
     - 0.053 ns
     - 0.071 ns
   * - partition insertion against the top's registers
     - -0.10 to +0.10 ns
     -
     - +0.007 to +0.011 ns (the flow's measure)

``make check-clock-tree-lane`` and ``-top`` pass in both modes at both
corners.

Power
-----

``make check-power-bounds`` measures busy and idle power at the slow corner
on each grade's own workload case and windows (1,000 core cycles each), with
the SRAMs counted per access, and judges the hard bounds (RO-1). The
sign-off's own power check takes its activity from the bench run
``+test=workload`` of the top's design description, which reads
``tests/cases/grade_150/workload`` at 6.667 ns (166,687 ns of workload).

.. list-table::
   :header-rows: 1

   * - figure (mW)
     - release 4.1 at 133 MHz
     - release 5.0 at 133 MHz
     - bound
     - release 4.1 at 150 MHz activity
     - release 5.0 at 150 MHz
     - bound
   * - busy, cells and SRAMs
     - 110.604
     - 110.342
     - 113.1
     - 124.404
     - 124.103
     - 127.3
   * - standard cells, busy
     - 83.952
     - 83.690
     - 86.47
     - 94.419
     - 94.118
     -
   * - standard cells, idle
     - 8.406
     - 8.340
     - 8.66
     - 9.431
     - 9.361
     -
   * - SRAMs, busy
     - 26.652
     - 26.652
     -
     - 29.985
     - 29.985
     -
   * - idle share of the standard cells
     - 10.01%
     - 9.97%
     -
     - 9.99%
     - 9.95%
     - 15%

No figure rose against release 4.1's layout at the same activity: the new
layouts draw 0.26 to 0.30 mW less, and the SRAM figures are equal, as the
RTL is. The 150 MHz figures rise against the 133 MHz ones by the clock rate
alone (94.118 / 83.690 = 1.125, 7.5 / 6.667 = 1.125). The scaled 85% target
of 122.0 mW is missed by 2.1 mW at 150 MHz and stays listed as
``power_recovery``; at 133 MHz release 5.0's 110.3 mW is the best figure so
far against 108.5 mW.

Correlations
------------

``make check-slack-correlation`` fails on release 5.0's partition and stands
listed as ``slack_correlation``. Three endpoints lose 0.468 to 0.485 ns from
placement (margin 0.467 ns) and five lose 0.374 to 0.390 ns from the tree
stage (margin 0.333 ns), all partial-product registers of the Farrow filter
with 1.0 to 1.1 ns of routed slack. ``make slack-trace`` puts the whole loss
in detailed routing: the global route keeps the placement's slack (1.572
against 1.607 ns for ``u_step1.carry_q[21]``), and detailed routing adds
0.415 ns of data delay. The routed path's worst arcs are 1x drivers on long
nets: ``u_farrow.fraction_k_q[3]`` (a 1x scan flop driving 78 fF, 0.714 ns),
``rebuffer918`` (``sg13g2_buf_1``, 36 fF), ``_22369_`` (``sg13g2_nor2b_1``,
39 fF); single nets there carry up to 32% more load than the global route's
estimate (``net1550``, 16.4 against 24.2 fF, coupling share 0.65).

Three settings aimed at that cause were tried, each on the release's
partition in a build of its own:

.. list-table::
   :header-rows: 1

   * - setting
     - worst loss after placement
     - result
   * - estimates that forecast extraction from the kit's rules
     - 0.481 ns
     - no gain, dropped
   * - placement density 0.55 instead of 0.62, to thin the filter's wires
     - setup 0.219 ns
     - the reset tree then lost 0.83 ns of recovery from placement, dropped
   * - scan flops sizable between 1x and 2x in repair
     - 0.721 ns
     - worse, dropped

No margin was changed, since no trace shows a loss that no setting of the
flow removes. Release 4.1 lost 0.394 and 0.317 ns at 7.5 ns. The
capacitance correlation stays listed with release 5.0's figures (30.1% to
42.0% of long nets within 10% per layer).

Flat timing
-----------

``make check-flat-timing`` first failed on this layout by 0.266 ns at
``lane2_q[3]``: the lane inputs' launch was taken from the mean arrival at
the partitions' lane registers, 1.92 ns, while the top's own timing, as the
sign-off reads it with the partitions as blocks, takes it from the clock at
the port. The hold delay cells that the top's timing puts on the lane inputs
(2.6 ns at the slow corner) then left the flat setup short. The flat session
now takes the top's port budgets from the top's own registers as the
sign-off does (commit 989689b), and passes.

.. list-table::
   :header-rows: 1

   * - session
     - setup
     - hold
   * - ``func``, slow / fast, 6.667 ns
     - +0.463 / +1.852 ns
     - +0.245 / +0.100 ns
   * - ``shift``, slow / fast
     - +16.801 / +18.735 ns
     - +0.122 / +0.029 ns
   * - ``func``, slow / fast, 7.5 ns (``make check-flat-timing-133``)
     - +1.296 / +2.685 ns
     - +0.245 / +0.100 ns

Layouts
-------

The partition's global route ends with no overflow (Q-4), as does the top's.
The top's clock balance reroutes its changed nets incrementally, and that
route leaves five gcell edges over the adjusted capacity by seven tracks in
all, with free tracks on each; the detailed router reports no DRC marker at
either level. Placed cells are 18,158 in the partition and 9,657 in the top
(82,289 in all, release 4.1: 81,729). The pins and outlines equal release
1.1's lists (``make check-pins-lane``, ``-top``), and the spare cells pass.

Function
--------

The sign-off's twelve bench runs of each level now read
``tests/cases/grade_150`` at 6.667 ns (every run carries ``+case_root``), and
pass at both levels on the RTL and, in the gate-level check, on the
synthesized and final netlists from four start states each. The workload
run gives the sign-off's activity for power: ``+test=workload`` of the top's
design description, 25,000 core cycles (166,687 ns) of the 150 MHz case. It
delivers 20,855 vectors with 6 slips in 20,861 cycles, a deficit of 0, and
no slip waits more than 6 cycles beyond the grants ahead of it (``make
check-slip-latency``, 17 slips).

The 133 MHz grade runs on the same RTL as own checks in ``make signoff``:
``check-grade-133`` (both levels' runs at 7.5 ns on ``tests/cases``, and
``settle`` and ``epoch_minimum``), ``check-grade-133-benches`` (every own
bench check at ``GRADE=133``) and ``check-signoff-133`` (the sign-off's
design and bench checks on a 7.5 ns copy of both configurations).
All pass in the release build: 26 runs of ``check-grade-133``, every own
bench check at 7.5 ns (1,300 reset-crossing cases, 34 requests that meet,
124 of 124 synchronizer-jitter runs, 12 of 12 clock-phase runs, the lock,
register-write, marker-record, resync-cycle, slip-latency, four-state and
``advance_parity`` checks), and the sign-off's design check and twelve bench
runs of each level on the 7.5 ns copy. The same own checks pass at
6.667 ns.

T-1. Mutant 90 holds bit 0 of lane 2's ``advanced`` at 0, so an advance slip
from an even net is lost. At 150 MHz the contention copy gives lane 2 an odd
first move and takes its one even-net advance a cycle after the stretch
ends, so no compared epoch sees the loss. The new case ``advance_parity``
(both roots, written by the model with its decision checked) gives every
lane an advance from an even and from an odd net, each compared at a later
epoch. The bench runs it unchanged as ``+test=contention
+case=advance_parity``. No run of the sign-off's twelve can carry it: nine
compare the held cases and the other three are the stimulus-only ``ahb``,
``crossing`` with ``lock`` and ``irqmask``. It runs as ``make
check-advance-parity`` at both grades, in ``make signoff`` and in CI, and a
count check with the mutant's fault fails it. A seed 2 draw with the case
added as an extra bench caught mutant 90 and mutant 8 (27 of 30 and 17 of
20, against 26 and 16 without it). In the sign-off's own draws mutant 90
stays a survivor.

T-6. A probe (``make check-resync-cycle``) shows the RTL and the model
putting the resync pulse at the lanes in the same cycle, 204, and the next
epoch index in 904, at both grades. The earlier 205 and 905 came from
reading the RTL against the model's epoch flags, which run a cycle late
until the first resync: the model releases the core reset one cycle after
the RTL's two-stage synchronizer and sends a rollover pulse on the counter's
first 0, which the RTL does not. The specification now gives these cycles,
and the RTL is right. A model fix changes 72 held case files, so the model
stays as released, and the item stays listed with its trace
(runs/peak_analysis.rst, section Resync pulse cycle).

Mutants
-------

The sign-off's own draws at 150 MHz, in ``make signoff`` and again with
``--release``, hold the bars with release 4.1's figures: 28 of 30 and 20 of
20 in the partition, 28 of 30 and 18 of 20 at the top. The seeded draws ran
with ``signoff run signoff/NAME.toml --only mutants --seed N -j 2``, three
at a time, beside the release runs and the own checks of ``make signoff``,
with the load average between about 7 and 14 on 15 cores, under the core count
(T-2). The top's seed 2 ran once more alone (load 4 to 6) with the same result.
Mutant 29 (the window's ``gate_enable`` never reset) survives in both: the
sign-off's report does not say whether its proof ran out of time or found
a difference, so it counts and is listed as a survivor. Caught of 30 and of 20:

.. list-table::
   :header-rows: 1

   * - draw
     - partition, release 5.0
     - partition, commit 759ebb8
     - top, release 5.0
     - top, commit 759ebb8
   * - seed 1
     - 26 and 15
     - 26 and 15
     - 27 and 15
     - 27 and 15
   * - seed 2
     - 26 and 15
     - 26 and 15
     - 26 and 16
     - 26 and 16
   * - seed 3
     - 28 and 17
     - 28 and 17
     - 26 and 19
     - 26 and 19

Every seeded draw holds both bars, and each is as at commit 759ebb8 or
better. The survivors without a test are listed in the verification plan,
mutant 90 among them (T-1).

Planted cases
-------------

``make -k check-faults check-correlation-faults handoff-faults`` ran on a
working build whose final DEF files equal the release build's, one thread
for each check, beside the release runs and the seeded draws, in 53 min
36 s. All 150 planted cases failed as they must (release 4.1: 118). The new
ones are the constraints comparison's extra exception at each level, the
unbounded scan path of ``check-clock-crossings``, the count check without
the even-net advance, the resync pulse a cycle late, the power bounds'
made-up reports and the layout with the partition's capacitance doubled,
and the 133 MHz checks' runs at 6.667 ns and planted sign-off reports.

Against release 4.1
-------------------

Release 4.1's figures come from its release build at commit 4d43980
(:doc:`release_4_1`).

.. list-table::
   :header-rows: 1

   * - figure
     - release 4.1
     - release 5.0
     - cause
   * - core and lane clock period
     - 7.5 ns
     - 6.667 ns
     - the 150 MHz grade
   * - setup slack (sign-off), partition and top
     - +1.161 and +0.197 ns
     - +0.458 and +0.500 ns
     - the shorter period, with the SRAM read binding in the partition; at
       the top the lockup latch path into ``hclk`` is now bounded (Q-1)
   * - worst hold or removal (sign-off), partition and top
     - +0.087 and +0.107 ns
     - +0.082 and +0.035 ns
     - the top's is the removal of ``core_rst_n`` into the core reset
       synchronizer in mode ``shift`` at the fast corner, under a
       ``core_clk`` tree that now ends with the latest partition
   * - flat timing, worst setup and hold
     - +0.104 and +0.054 ns
     - +0.463 and +0.029 ns
     - the period, the bounded lockup path, and the top's port budgets now
       counted from its own registers
   * - clock slew (sign-off, typical)
     - 80.8 and 147.6 ps
     - 101.9 and 92.9 ps
     - at the top, no 1x leaves; in the partition a new tree, whose worst
       pin (``u_farrow.g_part[0].u_step1.sum_q[25]``) sits on a 2x leaf,
       not traced further
   * - port register skew on ``core_clk``, partition and top in mode
       ``shift``
     - 0.072 and 0.099 ns
     - 0.081 and 0.085 ns
     - the partition's tree came out at 0.110 ns and is now balanced by
       delay stages; the partitions are centred on the latest one
   * - busy power at 133 MHz, slow
     - 110.604 mW
     - 110.342 mW
     - new layouts, not traced further
   * - static IR drop, partition and top
     - 0.047% and 0.093%
     - 0.059% and 0.085%
     - the shorter period raises the partition's current; new layouts
   * - synthesized cells, partition and top
     - 15,110 and 6,729
     - 15,177 and 6,760
     - synthesis at 6.667 ns
   * - placed cells, partition and top
     - 18,008 and 9,697
     - 18,158 and 9,657
     - repair at 6.667 ns
   * - global route of the partition
     - one Metal2 gcell edge one track over
     - no overflow
     - the new placement
   * - slack correlation, worst loss after placement and after the tree
     - 0.394 and 0.317 ns
     - 0.485 and 0.390 ns, listed
     - detailed routing's load on 1x drivers in the Farrow filter (section
       Correlations)
   * - capacitance correlation, per layer
     - 29.3% to 57.9%
     - 30.2% to 41.7%
     - the new partition layout

CI
--

CI's time was measured once on a machine running nothing else (T-5): a clean
clone of commit 57ddb4b (whose tree equals that of the commit the run
cloned) with an empty HOME, ``.ci/run``, passed 33 of 33 steps in 14 min
47 s. The run before it, with every step one after another, had taken
11 minutes for the first twelve steps when it was stopped. Commit 57ddb4b
starts the sign-off function checks of both levels (11 min 33 s and 13 min
41 s), the 133 MHz bench checks and two chains of bench checks in the
background once the kit's files exist, and runs the rest and the layout
steps meanwhile. The load average rose to about 40 on 15 cores for two
minutes while every step compiled its bench, and stayed near 14 after. The
comparison with release 3.0's RTL, the constraints comparison with release
4.1's and the clock-crossing check are not in CI, because they need the
repository's history or a placed top.
