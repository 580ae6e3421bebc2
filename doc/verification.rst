Verification plan
=================

Aracari-RSMP is checked against a bit-accurate reference model written from
the specification before the RTL. One self-checking testbench drives the top
``rsmp_top`` with the stimulus of each generated case and compares every
output vector, the slip counts and the status with the model's prediction.
Further runs of the same testbench check the register slave and the resets,
where the model has no part. The sign-off command checks the testbench on RTL
and netlists, mutants, equivalence, crossings, timing, layout and the decks,
and the project's own scripts cover the targets that the command does not
measure.

Reference model
---------------

``model/rsmp_model.py`` follows the specification cycle by cycle on
``core_clk``: the Farrow arithmetic, the pilot and correlator, the timing loop,
the slip plan, acquisition, the epoch generator, the count check and the
output rules. The lanes' write sides enter it only through the core cycle in
which each sample becomes visible in the synchronized write pointer.

A case is described once in ``tests/cases/NAME/case.json``, written by
``model/cases.py``. ``model/stimulus.py`` turns it into the clock, reset and
event list and the ADC samples of each lane, with the pilot shaped by a
raised-cosine pulse, noise and a fractional delay. ``model/expect.py`` runs the
model on the same files and writes every expected vector and a summary of
slips, status, stretches and events. The testbench and the model therefore
read every number from one source. The model's own timing choices, and the
margin of 8 cycles that the cases keep from every limit that depends on them,
are listed in the test cases' README.

``tests/model/test_model.py`` checks the model itself: the pilot sequence,
the Farrow arithmetic against hand values and floating point, the loop
arithmetic, the slip plan, round robin, the count flag, the resync status, the
workload's throughput accounting, and that the case files are current with
their generators. It passes 17 of 17 tests, and with ``RSMP_MODEL_WRONG=1``,
which plants one wrong expected value, it fails 1 of 17 as it must.

Testbench
---------

``tb/rsmp_tb.sv`` instantiates ``rsmp_top`` with an AHB-Lite master, one ADC
source for each lane and an output monitor. A run is chosen with
``+test=NAME`` and takes its case from ``tests/cases``. In every run the
testbench fails on:

* ``out_valid`` high more than 8 cycles after ``rx_window`` falls or a lane
  reset is asserted, or during the core reset
* ``out_valid`` or ``out_epoch`` unknown out of reset
* ``irq`` high or unknown while CTRL.IRQ_EN is clear
* a stretch of ``out_valid`` that does not start with an epoch vector, epoch
  vectors not ``L`` cycles apart, or a rollover vector dropped inside a stretch
* a vector that differs from the model's, or a stretch that ends earlier than
  the model allows

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - run
     - what it checks besides the above
   * - ``workload``
     - 25,000 cycles with lane clocks of 7500, 7499, 7501 and 7500 ps and a
       2,000-cycle idle stretch. All lanes tracking at the first vector with
       fills of 4 to 500, SKEW_NOW and SKEW_MAX for lanes within two samples
       and STATUS.SKEW against a lower limit, FREQ of the fast and slow lanes,
       MU within -0.25 to 1.25, the peak at the centre lag, the IDLE state,
       slips in both directions. Throughput: the window's cycles less its
       vectors less its slips is at most 0, ``out_valid`` is low exactly once
       for each slip, and the window has at least 20,000 cycles and two
       slips. It prints the figures for throughput and power.
   * - ``marker``
     - Lane 2's fourth marker one sample late. COUNT_FLAG as the model gives
       it, ``irq`` with IRQ_EN set, COUNT_TIME near the rollover, the flag kept
       until written and ``irq`` low after.
   * - ``contention``
     - Four slip requests in one cycle, served in round-robin order, and
       ``rx_window`` falling with two pending. SLIPS, FIFO counts and STATUS
       against the model.
   * - ``window``
     - ``rx_window`` closed between a request and its apply index, in
       mid-epoch, 100 cycles before a rollover with the next marker unread,
       and just after a rollover. Vectors, slips and STATUS against the model.
   * - ``rollover``
     - A grant that meets the epoch waits one cycle. Vectors and SLIPS against
       the model.
   * - ``resync``
     - EPOCH_LOAD of 300, an armed strobe, a late unarmed strobe and a strobe
       moved by one cycle with a resync. STATUS, STROBE_TIME, SYNC_TIME and
       NOROLL_TIME, and RESYNC_ARM cleared after its strobe.
   * - ``fifo``
     - Lane 1 overflows from a 7% fast clock and lane 3 underflows after its
       clock stops. OVERFLOWS, UNDERFLOWS and the STATUS flags, cleared by
       their writes.
   * - ``offsets``
     - Lane 1's data one sample late against its marker (peak ``c - 1``, move
       +1) and lane 2 slipping back before its first qualifying rollover. PEAK
       and the move in STATE.
   * - ``ahb``
     - Reset values, unmapped words, field widths, ERROR for every size but 32
       bits, a read in the data phase of a write to the same word, ``irq``,
       ERROR during the core reset and for a core reset in a write, ``hresetn``
       in a write with the next write neither lost nor replayed, and a write
       in the first cycle after each reset.
   * - ``resets``
     - ``lane2_rst_n``, ``hresetn`` and ``core_rst_n`` alone in mid-traffic.
       Lane 2's state in the first cycle after its reset, the other lanes
       tracking through it, re-acquisition, registers kept through
       ``hresetn``, reset values after the core reset, and a write in the
       first cycle after each reset.
   * - ``crossing``
     - Every reset released at its minimum length, then ``hresetn``, the core
       reset, a lane reset and all resets together asserted in every cycle of
       a write. No hang, a write either performed or ended with ERROR, and the
       next write performed.
   * - ``xcheck``
     - A 600-cycle run from reset in four states. No control output unknown
       after reset, ID, STATUS and every lane out of TRACK.


Bench results
-------------

The sign-off runs of both levels on the design as of commit 4371a9c, recorded
by commit f182152, ran all twelve runs on the RTL in a two-state simulator,
each from a random start state with its own seed. The partition is tested
through the top, as its four instances in the testbench. Every run passes at
both levels.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``workload``
     - passes, 20,861 cycles in the window, 20,855 vectors, 6 slips,
       throughput deficit 0
   * - ``marker``, ``contention``, ``window``, ``rollover``, ``resync``,
       ``fifo``, ``offsets``
     - pass, vectors, slips and status as the model gives them
   * - ``ahb``, ``resets``, ``crossing``
     - pass
   * - ``xcheck``
     - passes

The same runs pass as gate-level simulations of the synthesized and the final
netlists of both levels, each from four start states (three random seeds and
all ones). The gate-level runs have no cell or wire delays.

Coverage
--------

Line and branch coverage of the twelve RTL runs, from the same sign-off runs
(the bar is 90%):

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
   * - ``rsmp_lane``
     - 99.4% (615 of 619)
     - 99.1% (219 of 221)
   * - ``rsmp_top``
     - 99.1% (1,015 of 1,024)
     - 99.0% (380 of 384)

No run reaches these branches:

* the clamps of ``freq`` in the timing loop, as no case drives the frequency
  to its limit
* an AHB write whose launch finds the core half not ready
* SKEW_NOW saturating at 0x3FFFF

Mutants
-------

For each level the sign-off command draws 30 mutants from the whole design
and 20 more from its control logic, and runs the bench on each. Mutants
proved equivalent to the design are replaced and not counted. The bars are
85% of the first draw and 70% of the control draw.

.. list-table::
   :header-rows: 1

   * - level
     - all
     - control
     - proved equivalent
   * - ``rsmp_lane``
     - 26 of 30 (86.7%)
     - 17 of 20 (85%)
     - 3 and 3
   * - ``rsmp_top``
     - 26 of 30 (86.7%)
     - 14 of 20 (70%)
     - 1 and 1

The mutant figures of the partition are from its sign-off run on the design
as of commit a387c13 (recorded in commit 258c23b), after two timed register
reads were added to the bench. A read of lane 0's STATE in the first cycle
after the partition's window copy falls (``+test=window``) catches the IDLE
code one cycle late, and a read of its fill 400 ns after its lane reset ends
(``+test=ahb``) catches the never-reset lane-clock window synchronizer. Both
reads depend on the fixed clock phases of their runs and fail, rather than
pass, if those phases change. The four surviving mutants of the partition
change registers that no port shows:

.. list-table::
   :header-rows: 1

   * - mutant
     - why no run sees it
   * - ``u_control.wait_q`` never reset
     - Every exit from reset passes through the window opening, which loads
       the settle count, so the reset value is never used.
   * - bit 10 of ``u_pilot.generator_q`` inverted in the hold path
     - The hold path runs only while the pipeline fills after a read-side
       reset, for an even number of cycles, so the inverted bit returns
       before the first step.
   * - ``u_pointer.flags_a_q`` never reset
     - No compared result changed, the first search's PEAK included.
   * - ``u_correlator.scan_lag_q`` never reset
     - It is loaded at every capture before it is read.

The partition's three surviving control mutants change the prefetch logic of
``u_control`` and were not analysed, as that bar is met. The top's survivors
were not analysed either. They are ``u_lane0.u_farrow.flags_h2_q`` never
reset, the first stage of lane 3's lane reset synchronizer stuck at 1, the
test enable of the aligner's clock gate and of lane 2's core clock gate
inverted, and six control mutants in the register access, the read side's
control and the window's side samples.

Equivalence
-----------

In the same sign-off runs the final netlist of each level was proved equal
to its synthesized netlist on every output, register, clock, reset and macro
input, with ``scan_en`` and ``test_mode`` at 0 and ``scan_out`` left out.
Against the RTL the top, with its partitions as boxes compared at their pins,
was proved in full. In the partition 2,274 of 2,298 register next states were
proved. The other 24, among them bits of ``u_farrow.g_part[0].addend1_q``,
rest on 64 random runs of 20,000 cycles, which found no difference.
``make equivalence-lane`` proves the placed partition equal to its RTL in CI.
It takes the placed netlist, not the final one.

Own checks
----------

The project's own checks measure what the sign-off command does not. Each was
run with ``make checks`` on the final netlists and DEFs of both levels, and
the flat timing and both correlation checks with ``make check-correlation``,
on the layouts of the sign-off runs above. Each was seen to fail on a bad input with ``make check-faults``
or ``make check-correlation-faults``, run on an earlier build.

.. list-table::
   :header-rows: 1
   :widths: 16 42 10 32

   * - check
     - what it measured on the final layout
     - result
     - bad input it failed on
   * - scan shift (``check-scan-shift-lane``, ``check-scan-shift-top``)
     - In mode ``shift`` a pattern shifted through every chain twice its
       length, 4 chains of 574 flops in the partition and 20 chains at the
       top (16 of 574, 4 of 446), with no mismatch and no unknown bit.
     - pass
     - a chain that skips one flop (37 of 68 bits wrong)
   * - four-state run (``check-xcheck``, ``check-xcheck-netlist``)
     - ``+test=xcheck`` in the four-state simulator on the RTL and on the
       final netlists. No control output is unknown from the core reset's
       release at 150 ns to 4,512.5 ns.
     - pass
     - a dump in which ``irq`` turns unknown after reset
   * - slip latency (``check-slip-latency``)
     - The 17 slips of ``+test=workload``, ``+test=rollover`` and
       ``+test=contention`` on the RTL. None moved more than 6 cycles after
       its request beyond the grants ahead of it, and the worst uncontended
       slip took 6 cycles.
     - pass
     - a log with one uncontended slip applied after 7 cycles
   * - idle power (``check-idle-power``)
     - Standard-cell power of the workload's busy and idle stretches on the
       final netlists, at the typical corner with wires estimated from
       placement. Busy 126.3 mW, idle 13.5 mW, 10.7% against at most 15%.
       The SRAMs are not counted.
     - pass
     - the idle stretch moved onto the busy one (100%)
   * - TopMetal2 spacing (``check-tm2-spacing``)
     - The top's final DEF has 68 TopMetal2 shapes, none wider than 5 um, so
       the 5 um spacing rule does not arise.
     - pass
     - a 6 um line 4 um from another over more than 50 um
   * - clock tree (``check-clock-tree-lane``, ``check-clock-tree-top``)
     - Insertion delay and skew at the port registers after the clock tree
       stage, in the table below. It fails only where a register hangs on a
       clock net without a tree.
     - pass
     - 16 flops on the clock port with no tree
   * - flat timing (``check-flat-timing``)
     - Both levels' final netlists and extraction timed flat, in the table
       below.
     - pass
     - the top's parasitics stretched on the worst path (-0.442 ns), and a
       partition's parasitics missing
   * - wire capacitance (``check-rc-correlation``)
     - The partition's global-route estimate against the slow-corner
       extraction on the 1,499 nets over 100 um, in the table below. 95% of
       each layer's nets must lie within 10%.
     - fail
     - the extraction read 15% high (0% within)
   * - slack correlation (``check-slack-correlation``)
     - The routed partition's 1,000 worst endpoints lose at most 0.262 ns
       (setup) and 0.215 ns (recovery) from placement, and 0.165 ns and
       0.077 ns from the clock tree stage, against a margin of 0.375 ns.
     - pass
     - the routed parasitics three times the extraction (1,000 endpoints
       beyond)
   * - floorplan and scan (``check-floorplan-lane``, ``check-floorplan-top``)
     - Utilization, keep-outs, pin sides, bank orientation, chains and
       routing layers of the final build's placement: 57.5% in the
       partition's core and 66.1% in the top's column, within 50% to 70%.
       CI runs it on the partition.
     - pass
     - each of eight planted faults (``tests/cases/floorplan``)

Clock tree report, typical corner, wires estimated from placement:

.. list-table::
   :header-rows: 1

   * - level and clock
     - insertion delay (ns)
     - port registers (ns)
     - port register skew (ns)
   * - ``rsmp_lane`` ``core_clk``
     - 0.627 to 0.960
     - 0.920 to 0.956
     - 0.036
   * - ``rsmp_lane`` ``lane_clk``
     - 0.627 to 0.909
     - 0.668 to 0.677
     - 0.009
   * - ``rsmp_top`` ``core_clk``
     - 0.314 to 1.273
     - 0.314 to 1.273
     - 0.959
   * - ``rsmp_top`` ``hclk``
     - 1.243 to 1.246
     - 1.243 to 1.246
     - 0.004

The report's search for port registers at the top takes in registers away
from the ports, so its 0.959 ns is no port skew. Sign-off's clock check, which
judges the registers at the top's ports, gives 0.056 ns for ``core_clk`` at
the slow corner in mode ``shift`` and 0.052 ns in mode ``func``.

Flat timing, worst slack in ns:

.. list-table::
   :header-rows: 1

   * - session
     - setup
     - hold
   * - ``func``, slow
     - +0.102
     - +0.263
   * - ``func``, fast
     - +0.661
     - +0.079
   * - ``shift``, slow
     - +17.875
     - +0.263
   * - ``shift``, fast
     - +19.113
     - +0.079

Wire capacitance of the partition's nets over 100 um:

.. list-table::
   :header-rows: 1

   * - layer
     - nets
     - within 10%
     - median error
   * - Metal2
     - 75
     - 46.7%
     - +9.4%
   * - Metal3
     - 509
     - 42.2%
     - +3.5%
   * - Metal4
     - 292
     - 43.2%
     - +7.4%
   * - Metal5
     - 623
     - 26.5%
     - +8.1%

This miss stands in ``signoff/pending`` as ``rc_correlation``.

Synchronizer latency uncertainty
--------------------------------

A two-flop synchronizer takes a change up one destination cycle early or late
depending on where it falls against the edge, while the RTL simulation always
gives the same latency. ``make check-sync-jitter`` runs the testbench in the
four-state simulator with ``tb/rsmp_sync_jitter.sv`` in place of
``rsmp_sync``. The model takes each input change at the next destination edge
or one edge later, chosen at random from the simulator's seed. Bits that change
at the same edge move together, so the Gray-coded write pointer never shows a
code out of order. The check uses the bench's pass and fail lines, and fails a
run whose log has no exit status, no model summary, or no delayed change.

Two synchronizers keep their nominal latency, because the bench times a read
by them. Runs of the same model with every synchronizer delayed failed as
follows:

.. list-table::
   :header-rows: 1

   * - synchronizer
     - read that depends on its latency
     - failures with the delay on
   * - ``rx_window`` pin (``u_window.u_window_sync``)
     - ``+test=window`` reads STATE in exactly the first cycle of the closed
       window
     - seeds 6 and 8 of 1 to 8, at all 11 lane clock phases
   * - core ready (``u_ahb_slave.u_ready_sync``)
     - ``+test=resets`` reads SKEW_LIMIT right after a write refused after
       ``hresetn``
     - seeds 2 and 3 of 1 to 3 at shift 0, and seed 3 at 2,046 ps

The pin synchronizer moves the window of every lane alike, and the
specification gives the core-ready delay as about three ``hclk`` cycles, so
these are weaknesses of the two timed reads, not of the design.

The runs move every lane clock later by a shift, and the model's expectation
is made again for each shifted case. The held-marker case is the window case
with each of its five closures timed so that a lane's last sample before its
write clock stops is a marker (``tests/cases/sync_jitter/make_cases.py``).
These runs were made with ``make check-sync-jitter`` on commit 00b873a, with
``JITTER_SEEDS`` set for seeds 5 to 12 and ``JITTER_DELAY=0`` for the delay
off:

.. list-table::
   :header-rows: 1

   * - cases
     - shifts (ps)
     - seeds
     - result
   * - ``window``, ``workload``, ``fifo``, ``resets``
     - 0, 2,046, 4,092, 6,138
     - 1 to 4
     - 64 of 64 pass
   * - held marker, delay on
     - 0 to 6,820 in steps of 682 (11)
     - 1 to 12
     - 0 of 132 pass: **listed miss**
   * - held marker, delay off
     - the same 11
     - 1 to 4
     - 44 of 44 pass

``+test=resync`` is not in the list. It fails in the four-state simulator at
zero delay with the design's own synchronizer (no lane acquires, STROBE_TIME
count 1), and it passes in the two-state simulator of the sign-off runs.
``check-sync-jitter-faults`` passes the held-marker case with the delay off,
and fails the same log judged as a run with delays, a wrong expected vector,
the design's synchronizer in place of the model, and ``lane_control`` with a
wait of one cycle on entry to ACQUIRE. The check is not part of ``make
checks`` while its miss stands.

The miss is the marker held through a window closure. The last sample a lane
takes before its gated write clock stops stays in the write side's input
registers and is written at the first gated lane edge after the window opens.
When it carries a marker, its toggle can reach the read side after ACQUIRE has
recorded the toggle, so the lane parks on a marker from before the closure.
In held-marker shift 0, seed 1, lane 3's window copy rises at core cycle 2,967,
the held marker is written in cycle 2,970, the record takes the toggle in cycle
2,971 and the synchronized toggle changes in cycle 2,973, when the lane parks
on pointer 692. From the window copy's rising edge in cycle ``c``, the toggle
can reach the synchronizer's output as late as cycle ``c + 7``: the window
synchronizer's two lane edges, the first within one lane cycle, and a possible
third, the gated edge after them that writes the held sample, then the marker
synchronizer's two core edges and a possible third. The wait of 4 cycles on
entry to ACQUIRE covers cycle ``c + 4`` only.

Open and not run
----------------

* Both levels give SIGNOFF PASS, but the design is not signed off while the
  capacitance correlation fails.
* The wire capacitance correlation fails, as above.
* Gate-level simulation has no timing, and power comes from activity without
  cell delays, so glitch power is left out.
* The idle power check uses placement wire estimates, not the extraction.
* The sign-off DRC did not check density, and the IR drop analysis feeds the
  grid at its pin shapes with ideal supplies.
* The partition was not timed alone again with the top's pin arrivals after
  the lane clocks were balanced. The flat timing covers those paths.
* The slack correlation is run on the partition only.
* The slip latency is measured in RTL simulation only.
* No test of the SRAMs and no pattern generation for scan exist.
