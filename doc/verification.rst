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
which each sample becomes visible in the synchronized write pointer, and each
marker through the cycle before it, in which the read side sees the marker's
toggle.

A case is described once in ``tests/cases/NAME/case.json``, written by
``model/cases.py``. ``model/stimulus.py`` turns it into the clock, reset and
event list and the ADC samples of each lane, with the pilot shaped by a
raised-cosine pulse, noise and a fractional delay. ``model/expect.py`` runs the
model on the same files and writes every expected vector and a summary of
slips, status, stretches and events. The testbench and the model therefore
read every number from one source. The model's own timing choices, and the
margin of 8 cycles that the cases keep from every limit that depends on them,
are listed in the test cases' README.

The model also holds the top's CTRL with LOCK, IRQ_MASK with its reset value
0x0000FFFF and bits 31:16 reading 0, and SKEW_LIMIT as a register for the
lock rule. It gives ``irq`` by the interrupt rule of the specification. An
EPOCH_LEN write below 511 stores 511, as in the specification and the RTL. It
does not model the skew monitor, so SKEW stays out of its STATUS and of its
``irq``. It takes a marker's toggle in the cycle after the second core edge
that follows the marker's write, and records the toggle on a restart of
ACQUIRE in the RTL's cycle (section Marker toggle and the record).

``tests/model/test_model.py`` checks the model itself: the pilot sequence,
the Farrow arithmetic against hand values and floating point, the loop
arithmetic, the slip plan, round robin, the count flag, the resync status, the
workload's throughput accounting, the interrupt rule for each STATUS bit with
its mask bit set and clear and with IRQ_EN clear, IRQ_MASK's width and reset
value, the samples near each search jump, and that the case files are current
with their generators. It also checks that a marker's toggle is seen one
cycle before its sample's write pointer, both decisions of the ``settle``
case, the lock rule on the register file and in the ``resync`` and
``resets`` cases, the stored EPOCH_LEN (``test_epoch_len_minimum``), the
lock in the ``resync`` case (``test_lock_in_resync_case``) and the record
cycles of the RTL (``test_record_cycles_of_the_rtl``). With
``RSMP_MODEL_WRONG=1``, which plants one wrong expected value, it fails
exactly one test. The model copies of the lock and register-write faults fail
the tests named for them.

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
* ``irq`` seen high since the last write of CTRL, IRQ_MASK or STATUS when the
  next STATUS read shows no flag under the IRQ_MASK that the bench wrote.
  Flags stay set until they are written, so a flag that raised ``irq`` is
  still set at that read.
* ``irq`` low, from four ``hclk`` edges after a STATUS read that shows a flag
  under the mask with IRQ_EN set, until the next write of CTRL, IRQ_MASK or
  STATUS
* a stretch of ``out_valid`` that does not start with an epoch vector, epoch
  vectors not ``L`` cycles apart, or a rollover vector dropped inside a stretch
* a vector that differs from the model's, or a stretch that ends earlier than
  the model allows
* a sample read near a search jump that differs on its slice of ``out_data``
  from the model's (``summary.hex`` of the case lists them). These samples
  leave while ``out_valid`` is still low, because a lane counts as tracking
  only from the next epoch vector, and the bench places them by the latency
  of the first vector. Runs without the vector comparison skip this and say
  so.
* ``out_data`` changing after the fourth cycle of a low window, because the
  aligner's gate enable follows ``rx_window`` through the top's synchronizer
  and its own register
* a lane's slice of ``out_data`` changing fewer than 8 times in the 24 cycles
  after the window opens again, following a closure that cut a stretch. The
  read side's pipeline stops with its gated clock, so the samples in flight at
  the closure leave after it, and a read side clocked through the closure
  would have flushed them.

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
       it, ``irq`` with IRQ_EN set, low with the flag's IRQ_MASK bit clear and
       high with that bit alone set, COUNT_TIME near the rollover, the flag
       kept until written and ``irq`` low after.
   * - ``contention``
     - Four slip requests in one cycle, served in round-robin order, and
       ``rx_window`` falling with two pending. SLIPS, FIFO counts and STATUS
       against the model.
   * - ``window``
     - ``rx_window`` closed between a request and its apply index, in
       mid-epoch, 100 cycles before a rollover with the next marker unread,
       just after a rollover, and for 100 cycles from the cycle that leaves
       lane 0's marker sample in its input registers. That marker is written
       after the opening and must not be used. Vectors, slips and STATUS
       against the model.
       After the case, two closures of the bench's own with lane 0's STATE
       read in the last cycle before and in the first cycle after the
       partition's window copy falls.
   * - ``rollover``
     - A grant that meets the epoch waits one cycle. Vectors and SLIPS against
       the model.
   * - ``resync``
     - EPOCH_LOAD of 300, an armed strobe, a late unarmed strobe and a strobe
       moved by one cycle with a resync. STATUS, STROBE_TIME, SYNC_TIME and
       NOROLL_TIME, and RESYNC_ARM cleared after its strobe. The case then
       sets CTRL.LOCK once every lane tracks and
       writes EPOCH_LEN 599, EPOCH_LOAD 700 and SKEW_LIMIT 0, which the lock
       refuses. LOCK and the three registers read back after the case, and
       STATUS.SKEW is clear.
   * - ``epoch_minimum``
     - EPOCH_LEN written with 100 in the first epoch, which stores 511, and
       512-cycle epochs with a 512-chip pilot. Vectors, slips and STATUS
       against the model, and EPOCH_LEN read back as 511. It is run by
       ``make check-register-writes``, as the sign-off command's list holds
       twelve runs at most.
   * - ``fifo``
     - Lane 1 overflows from a 7% fast clock and lane 3 underflows after its
       clock stops. OVERFLOWS, UNDERFLOWS and the STATUS flags, cleared by
       their writes.
   * - ``offsets``
     - Lane 1's data one sample late against its marker (peak ``c - 1``, move
       +1) and lane 2 slipping back before its first qualifying rollover. PEAK
       and the move in STATE.
   * - ``ahb``
     - Reset values, IRQ_MASK's included, unmapped words, field widths, ERROR
       for every size but 32 bits, a read in the data phase of a write to the
       same word, ``irq``, ERROR during the core reset (an IRQ_MASK write
       among the accesses) and for a core reset in a write, ``hresetn``
       in a write with the next write neither lost nor replayed, and a write
       in the first cycle after each reset. Each lane reset alone in turn,
       with the other lanes tracking through it, no sample written from the
       first four lane cycles after it, and re-acquisition. Lane 0 reset so
       that a marker is its first written sample, which must not be used
       (STATE reads ACQUIRE 900 cycles later).
   * - ``resets``
     - ``lane2_rst_n``, ``hresetn`` and ``core_rst_n`` alone in mid-traffic.
       Lane 2's state in the first cycle after its reset, the other lanes
       tracking through it, re-acquisition, registers kept through
       ``hresetn`` and IRQ_MASK through the lane reset, reset values after the
       core reset, and a write in the first cycle after each reset.
   * - ``crossing``
     - Every reset released at its minimum length, then ``hresetn``, the core
       reset, a lane reset and all resets together asserted in every cycle of
       a write. No hang, a write either performed or ended with ERROR, and the
       next write performed. After ``hresetn`` the write must be performed
       where the reset falls after the ``hclk`` edge that ends the write's
       first data cycle (cycle 2 on) and must leave the register unchanged
       where it falls before. With ``+then=lock`` the lock run follows in the
       same simulation (section Configuration lock).
   * - ``xcheck``
     - A 600-cycle run from reset in four states. No control output unknown
       after reset, ID, STATUS, IRQ_MASK and every lane out of TRACK. It is
       run by ``make check-xcheck`` and in the partition's sign-off list,
       and ``irqmask`` takes its place in the top's list, which holds twelve
       runs at most. ``irqmask`` starts with the same checks.
   * - ``irqmask``
     - IRQ_MASK on the ``workload`` case, without the vector
       comparison. The checks of ``xcheck`` after the core reset, then
       IRQ_MASK's reset value, each of its 32 bits written alone (bits 31:16
       read 0), CTRL and word 0x028 beside it, and ``irq`` low with IRQ_EN
       and no flag. The bench then raises every STATUS flag in turn, as
       listed below, and with IRQ_EN set checks that ``irq`` is low with every
       set flag masked and high with each one unmasked, alone and with every
       clear flag. CTRL.IRQ_EN clear keeps ``irq`` low with IRQ_MASK at
       0xFFFF, at the flag's bit alone and at 0. IRQ_MASK is kept through
       ``hresetn`` and a lane reset and reads 0x0000FFFF after the core
       reset, and a read and a write of it in the core reset end with ERROR.

Every run also checks that ``hrdata`` holds while ``hreadyout`` is low and
between transfers. It may change only on the edge that raises ``hreadyout``
at the end of a transfer's wait states, or with ``hresetn``. Besides the
table's checks, ``irqmask`` and ``ahb`` hold these:

* ``irqmask`` writes LOOP, STATE and MU of every lane and then UNDERFLOWS,
  with both event counters above 0, and each counter must be kept by the
  writes to the other words.
* ``irqmask`` delays every lane's marker a second time while the count flags
  are set, and COUNT_TIME must keep the time of the first event.
* ``irqmask`` resets lane 0 a dump and 16 indices after the epoch of its
  search, while the first update in TRACK is pending, and the lane must not
  be in TRACK 150 cycles after the next epoch, because a search takes 288
  indices.
* ``irqmask`` resets lane 0 a second time 20 lane edges after the first
  marker that follows a reset, while the lane is parked on it, and 900
  cycles later the lane must still be in ACQUIRE.
* ``ahb`` resets lane 2 before a marker, as it does lane 0, and each lane
  reset of ``ahb`` is followed by a read of that lane's PEAK, which must be 0
  until the lane's next search. It also releases lane 0's reset five lane
  edges before a marker's capture, so that the marker is the first sample
  written after the reset and lane 0 must wait for the next marker.

Phases after the compared section
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Seven checks run as phases at the end of existing runs, after their compared
section, so the compared cases and ``workload`` stay as they are and the
sign-off list keeps its twelve runs.

.. list-table::
   :header-rows: 1

   * - run
     - phase added at its end
   * - ``offsets``
     - The bench stops every clock and plays the case ``edge_lags`` from its
       own time 0, compared with the model like any case (2,174 vectors,
       samples near search jumps, slips, counts, STATUS and PEAK). Lanes 0
       and 2 peak on lag 0 and lane 1 on lag 3, and lane 0 searches at the
       first epoch after its own reset. The bench also reads the PEAK lags
       and moves.
   * - ``offsets``
     - Then the case ``search_phases``: every lane is reset for 12 cycles
       once an epoch, 600 to 614 cycles after a rollover in steps of two,
       so the search jumps fall at eight points against the read side's
       reset, and each search must end on the centre lag with a magnitude.
       The last search's PEAK, lag and magnitude, is compared with the
       model's. The magnitude takes the centre tap's chip from the read
       index before the epoch index, so it shows how often the pilot
       generator steps between a lane reset and that epoch index
       (Specification, section Pilot and correlator). The bench fails with
       4 errors on the summary of the model that held the generator at the
       first read index after a reset (runs/peak_analysis.rst).
   * - ``resets``
     - ``rx_window`` is closed, the core reset pulsed, and the window opened
       for single core cycles. FILL must read 0 after one, two and three
       edges of the read sides' gated clock, and at least one lane must
       show its pointer after the fourth. Under the synchronizer latency
       check's bench model an opening taken one edge late stretches or
       drops its gated edge, so there the phase is not judged and prints a
       note (in all 16 ``resets`` runs of that check).
   * - ``resets``
     - Then the case ``rollover`` three times from its own time 0, without
       the vector comparison, with one lane 3 sample offered twice at cycle
       2,100, so that lane 3 asks for a slip. The first play finds the grant
       from the ports: ``out_valid`` drops one vector 18 cycles after the
       grant register is set (Specification, sections Slip handshake,
       Partition outputs and Output aligner), and SLIPS 3 must count one
       grant with the other lanes' SLIPS unchanged. The second play asserts
       ``lane3_rst_n`` at the falling edge of the cycle before the grant, so
       lane 3 reads RESET in the grant's cycle and SLIPS 3 must not count it
       (Specification, section AHB-Lite register slave, and Interface,
       section Resets in transfers between clocks). The third asserts it one
       cycle later, in the grant's cycle, and SLIPS 3 must count the grant,
       which shows that the grant was placed right.
   * - ``ahb``
     - Each lane is reset away from its markers and its clock stopped after
       the 12th lane edge. FILL must read 7 in ACQUIRE.
   * - ``crossing``
     - A core reset released where the first one was, modulo the epoch.
       Lane 0's PEAK is read between the end of the peak scan and the jump
       and must still read 0, and after the jump the centre lag.
   * - lock run
     - CTRL is read in the data phase of the write that sets LOCK, the
       soonest access after it, and must show LOCK.

The twelve runs take 156,168 core cycles at the top on release 4.1's bench,
4.3 s together on one thread against the sign-off command's limit of 40 s.

STATUS flags of the irqmask run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``irqmask`` run raises the STATUS flags as follows. Each row's flags are
read from STATUS before the mask checks, and the checks cover whatever is
read. The figures are from the sign-off runs of the bench at commits 2528eae
and 1de1fe2 (Verification history, section Release 1.1) and of release 2.0's
build at commit a816004, seed 20, which read the same flags and end after
9,736 core cycles.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - flags
     - how the bench raises them
     - STATUS 15:0 read
   * - SKEW
     - SKEW_LIMIT 0 with all lanes tracking, restored to 0x3FFFF before the
       clear
     - 0x8000
   * - STROBE_MISMATCH
     - an unarmed strobe while TIME counts between 100 and 800
     - 0x4000
   * - COUNT_FLAG 3:0
     - the next marker of every lane moved one sample late in the ADC
       source
     - 0x000F
   * - UNDERFLOW 11:8
     - every lane's samples dropped in TRACK, with the stream going on in
       time, until the four flags are read
     - 0x0F04
   * - OVERFLOW 7:4
     - every lane clock at 5,000 ps until its flag is read, then no sample
       sent for as many lane cycles as it gained, so that its markers lead
       the rollover as before
     - 0x00F0
   * - SYNC_GEN, SYNC_NOROLL
     - a strobe with RESYNC_ARM set while TIME counts between 100 and 800.
       SYNC_GEN alone is left by a clear of SYNC_NOROLL, and SYNC_NOROLL
       alone by a second armed strobe and a clear of SYNC_GEN.
     - 0x3000, 0x1000, 0x2000

The drained lanes also read a stale epoch sample, so COUNT_FLAG 2 is set with
the underflows. ``irq`` is judged from the third ``hclk`` edge after the end
of each IRQ_MASK or CTRL write for eight edges, because the write takes effect
before its acknowledge returns and the interrupt level register and its
synchronizer follow within one ``core_clk`` edge and three ``hclk`` edges.
The requests-meet bench holds ``irq`` to that latency from the edge itself.

Bench results
~~~~~~~~~~~~~

The sign-off runs of both levels (``signoff run signoff/rsmp_lane.toml`` and
``signoff/rsmp_top.toml``) run all twelve runs on the RTL in a two-state
simulator, each from a random start state with its own seed. The partition is
tested through the top, as its four instances in the testbench, and its list
holds ``xcheck`` where the top's holds ``irqmask``. The same runs are made on
the synthesized and the final netlists of both levels, each from four start
states (three random seeds and all ones). The gate-level runs have no cell
or wire delays.

In release 4.1's release build (commit 4d43980) both levels gave SIGNOFF PASS
with every sign-off check that applies passing, the bench's among them, and
``workload`` gave 20,861 cycles in the window, 20,855 vectors, 6 slips and a
throughput deficit of 0 (run record Release 4.1).

Clock periods and grades
------------------------

The testbench takes its clock periods from plusargs. ``+period_ns`` sets
``core_clk`` and the lane clocks, and ``+hclk_period_ns`` sets ``hclk`` (20 ns
by default). A run that compares vectors runs at its case's periods, and a
plusarg more than 1% from them fails the run. A case can give each lane its
own period, as ``workload`` does (7,499 and 7,501 ps) and ``fifo`` for an
overflowing lane. The ``ahb``, ``crossing``, ``xcheck``, ``irqmask`` and
``lock`` runs take the workload case as stimulus alone and run at the
plusargs' periods. Each lane period is scaled from the case's by the ratio of
the core periods, and every event after the first core edge is moved by the
same ratio, so each event stays in its core cycle. Every run measures the
core and ``hclk`` periods between their first two rising edges and fails
where they differ from the plusargs. The reset and requests-meet benches
take ``+period_ns``, ``+lane_period_ns`` and ``+hclk_period_ns``, which
default to 7.5, 7.5 and 20 ns.

Two grades are defined, 150 MHz (core and lane clocks at 6.667 ns) and 133 MHz
(7.5 ns), both with ``hclk`` at 20 ns. The sign-off runs at 150 MHz, the
default of the make variable ``GRADE``, and every bench run of the sign-off
reads its cases with ``+case_root=tests/cases/grade_150/``. ``GRADE=133`` on
the make command line runs every own check of the three benches at 7.5 ns
with the cases under ``tests/cases``. ``make signoff-grade GRADE=133`` runs the
sign-off's function checks (design, bench, gatesim, coverage, mutants) on a
configuration written outside ``signoff/`` with the grade's clocks and case
root and the release's netlists.

The 150 MHz grade has a copy of every compared case under
``tests/cases/grade_150``, with the core and lane clocks at 6,667 ps (lane
offsets of 0, +150 and -150 ppm, +600 ppm in ``contention``) and ``hclk`` at
20 ns. ``model/cases.py`` searches with the model, at each grade, the
constants that place each decision: the contention close, the window's slip
request, the rollover delay, the locked writes of ``resync`` and the core
release of ``resets``, and the data offset of ``contention``, the first of
0, +1 and -1 samples with which every lane has both an odd and an even move
among the search jumps whose samples the bench compares (0 at 133 MHz, +1 at
150 MHz). An even move never shows the word that the earlier of the two
prefetches before a jump brings, so without the odd move a lost prefetch
changes no output. Where a slip would fall after the bench's count read,
it shortens the run. ``make cases`` rewrites both roots, writes the 133 MHz
files as released, and fails when a case loses its decision.
``tests/model/test_model.py`` runs its decision tests on both roots, and
copies with a constant about one cycle off must fail the decision check.
``make check-grade-133`` runs the bench runs of both levels' design
descriptions at ``+period_ns=7.5`` on the 133 MHz cases.
The case root's README gives each period and offset.

Where a bench needs an ``hclk`` edge clear of the core edges, it counts the
``hclk`` edges to the first one that lies at least 200 ps from every core
edge. The offsets against the core clock step by the ``hclk`` period modulo
the core period and repeat within one core period of steps, so the search
ends at any ratio, and where no edge qualifies the run fails with a plain
message. At 20 and 7.5 ns the first or second edge serves. At 20 and 6.667 ns
the offsets step back by 1 ps and up to 399 edges are waited, where three
tries missed at 397 of 6,667 start phases. The reset bench starts each case
on the same edge of the clocks' common pattern where that spans at most 16
``hclk`` cycles, and otherwise on the next clear edge. The requests-meet
bench holds the edge after a write's toggle into the next core cycle where
the free-running edges skip that cycle. ``make check-bench-periods`` sweeps
the search over every start phase at both ratios and runs ``xcheck`` at the
grade's periods, and ``make check-bench-periods-faults`` fails as it must on
an hclk of exactly three core periods started at a core edge, a clearance
wider than half the core period, and a copy of the bench without its
``+period_ns`` read.

Clock phases and seeds
----------------------

The plusargs ``core_phase_ps``, ``hclk_phase_ps`` and ``laneK_phase_ps`` delay
the first edge of a clock by the given time. ``make check-clock-phases``, one
of ``make checks``, builds the bench with the top's RTL in the same two-state
simulator and makes the runs below, listed in
``tests/cases/clock_phases/runs.txt``. Each starts from a random start state
with ``+verilator+rand+reset+2`` and the seed given. A run passes when its log
shows the delayed first edges, vectors without a mismatch, no error and
``BENCH PASS`` as the bench's last line. A failed build, a run that does not
start, a time-out (120 s) or a missing log fails the check.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - run
     - seed
     - first edges delayed by (ps)
   * - ``window``
     - 14
     - lanes 0 to 3: 3000, 1500, 5000, 700
   * - ``window``
     - 41
     - hclk 7000
   * - ``window``
     - 42
     - hclk 13000, lane 0 6000
   * - ``window``
     - 43
     - core 1000, hclk 3500
   * - ``window``
     - 44
     - core 2500, lane 0 4000, lane 2 2000
   * - ``ahb``
     - 19
     - lane 0 3000, lane 3 5500
   * - ``ahb``
     - 51
     - hclk 7000
   * - ``ahb``
     - 52
     - hclk 13000, lanes 0, 1 and 3: 6000, 2500, 2000
   * - ``ahb``
     - 53
     - core 1000, hclk 3500
   * - ``ahb``
     - 54
     - core 2500, lane 2 4000
   * - ``workload``
     - 61
     - lane 0 3000, lane 2 5000
   * - ``workload``
     - 62
     - core 1000, hclk 13000

``make check-clock-phases-faults``, one of ``make check-faults``, makes the
same runs on a copy of the RTL with the mutant ``!window_open_q`` stuck at 0
in ``state_code``. It passes only when the check fails and the ``window`` runs
of seeds 41, 42 and 43 each fail at the read in the first IDLE cycle (``lane 0
STATE reads 1 in a cycle after its window copy falls``).

In release 4.1's build ``make signoff`` ran the check, and all twelve runs
passed. Its planted case failed as it must among the 118 planted cases of
the release (run record Release 4.1).

Coverage
--------

Line and branch coverage of the twelve RTL runs, from the sign-off runs of
release 4.1's release build at commit 4d43980 (the bar is 90%):

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
   * - ``rsmp_lane``
     - 99.4%
     - 99.1%
   * - ``rsmp_top``
     - 99.1%
     - 99.0%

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

Coverage and the mutant draws of both levels run on each change of ``rtl/``
before layout, with

.. code-block:: text

   signoff run signoff/rsmp_lane.toml --only lock,design,bench,coverage,mutants
   signoff run signoff/rsmp_top.toml --only lock,design,bench,coverage,mutants

each with its own ``--out``. A bar that fails is listed with each survivor
and the test that would catch it, and the design is not changed to remove a
survivor. A mutant that holds a read enable high changes power alone and no
compared output.

The figures below are release 4.1's. The sign-off draws come from its release
build, and the seeded draws from ``signoff run signoff/rsmp_top.toml --only
mutants --seed N -j 2`` and the same for ``signoff/rsmp_lane.toml``, each with
its own ``--out``, on the RTL and bench of commit 581e5f8, beside the release
build. The release's bench (commit 4d43980) differs from it only in leaving
the FILL-after-reset phase unjudged where the synchronizer model took a window
opening late, which the sign-off bench never does. Every draw holds both bars,
85% of the first 30 and 70% of the control 20. Commit 57c29c9 changed the RTL
that the seeded draws are taken from, so their numbers are not those of the
earlier draws, while the sign-off draws hold the same mutants as release
4.0's.

.. list-table::
   :header-rows: 1

   * - draw
     - all
     - control
     - survivors
     - time
   * - ``rsmp_lane``, sign-off
     - 28 of 30
     - 20 of 20
     - 2, 22
     - in the release build
   * - ``rsmp_lane``, seed 1
     - 26 of 30
     - 15 of 20
     - 1, 2, 11, 24; 90, 92, 106, 107, 109
     - 14 min 10 s
   * - ``rsmp_lane``, seed 2
     - 26 of 30
     - 15 of 20
     - 6, 8, 14, 18; 96, 106, 109, 111, 112
     - 13 min 20 s
   * - ``rsmp_lane``, seed 3
     - 28 of 30
     - 17 of 20
     - 10, 14; 107, 108, 111
     - 11 min 46 s
   * - ``rsmp_top``, sign-off
     - 28 of 30
     - 18 of 20
     - 1, 23, 93, 95
     - in the release build
   * - ``rsmp_top``, seed 1
     - 27 of 30
     - 15 of 20
     - 0, 17, 23; 95, 102, 104, 105, 108
     - 17 min 45 s
   * - ``rsmp_top``, seed 2
     - 26 of 30
     - 17 of 20
     - 1, 8, 16, 29; 95, 96, 105
     - 16 min 19 s
   * - ``rsmp_top``, seed 3
     - 26 of 30
     - 19 of 20
     - 0, 1, 17, 22; 101
     - 15 min 19 s

The draws were taken again at both grades on commit 759ebb8, whose RTL is
release 4.1's, with the bench and cases prepared for the 150 MHz grade
(runs/grade_150.rst). At 133 MHz the sign-off draws come from ``make
signoff`` and the seeded draws from ``signoff run signoff/NAME.toml --only
mutants --seed N -j 2``, at 150 MHz from the configuration that ``make
signoff-grade GRADE=150`` writes, with the same options. The figures are
caught mutants of all 30 and of the control 20.

.. list-table::
   :header-rows: 1

   * - draw
     - 133 MHz
     - 150 MHz
     - survivors at 133 MHz
     - survivors at 150 MHz
   * - ``rsmp_lane``, sign-off
     - 28, 20
     - 28, 20
     - 2, 22
     - 2, 22
   * - ``rsmp_lane``, seed 1
     - 26, 15
     - 26, 15
     - 1, 2, 11, 24; 90, 92, 106, 107, 109
     - as 133 MHz
   * - ``rsmp_lane``, seed 2
     - 26, 15
     - 26, 15
     - 6, 8, 14, 18; 96, 106, 109, 111, 112
     - as 133 MHz
   * - ``rsmp_lane``, seed 3
     - 28, 17
     - 28, 17
     - 10, 14; 107, 108, 111
     - as 133 MHz
   * - ``rsmp_top``, sign-off
     - 28, 18
     - 28, 18
     - 1, 23, 93, 95
     - as 133 MHz
   * - ``rsmp_top``, seed 1
     - 27, 15
     - 27, 15
     - 0, 17, 23; 95, 102, 104, 105, 108
     - as 133 MHz
   * - ``rsmp_top``, seed 2
     - 27, 17
     - 26, 16
     - 1, 8, 16; 95, 96, 105
     - 1, 8, 16, 29; 90, 95, 96, 105
   * - ``rsmp_top``, seed 3
     - 26, 19
     - 26, 19
     - 0, 1, 17, 22; 101
     - as 133 MHz

Every draw holds both bars. Survivors are given as those of the first 30,
then those of the control 20. The 133 MHz survivors are release 4.1's, less
mutant 29 of the top's seed 2 (the window's ``gate_enable`` never reset),
which the ``ahb`` run now catches. At 150 MHz that mutant was proved
equivalent in one draw and set aside in another, and in this draw, taken on
a machine loaded with other runs, its proof did not finish, so it counts as
a survivor. Mutant 90 of the top's seed 2 (``advanced[0]`` of lane 2's count
check stuck at 0) survives at 150 MHz only: the 133 MHz ``contention`` run
catches it, and so did the 150 MHz copy before its data offset. Its trace
and the case that catches it are given in section Mutant 90 at 150 MHz. No
run of the sign-off list carries that case, so the mutant still survives the
draw of the sign-off configuration; ``make check-advance-parity`` runs the
case at both grades.

Release 5.0's seeded draws at 150 MHz (runs/release_5_0.rst, section
Mutants) give the same figures as the table's 150 MHz column: 26 and 15, 26
and 15, 28 and 17 in the partition, 27 and 15, 26 and 16, 26 and 19 at the
top. They ran with the load average under the core count, and the top's seed
2 once more alone at a load of 4 to 6. Mutant 29 survives in both of those
draws. The sign-off's report does not say whether its proof ran out of time
or found a difference, so it is listed as a survivor.

Mutant 91 of the top's seed 1 draw (``countdown_q == 5'd2`` stuck at 0 in
``lane_control``, lane 3's earlier prefetch before a search jump lost) and
mutant 107 of its seed 3 draw (lane 0's ``track`` stuck at 0 in
``mu_negative``) first survived every run at 6.667 ns, while the 133 MHz
``contention`` run catches both. Every jump of lane 3 in the 150 MHz cases
moved by 0 or 2 samples, and the 150 MHz ``contention`` case made no retard
slip. The case's data offset above now gives every lane an odd and an even
move at both grades, and the 150 MHz copy also makes one retard slip in each
lane. With mutant 91 its run fails with ``lane 3 sample read in cycle 1312
near its search jump is 000000 on out_data, expected 1fe29d``.

The sign-off draws' survivors are those of release 4.0, each with its test or
argument in sections Survivors of the sign-off draws and Survivors caught by
the end phases. The seeded draws' survivors were not analysed one by one. Many
are of a kind that has a written reason under Survivors with no test, and why,
or in section Survivors caught by the end phases: ``halved[15]`` stuck at 1 in
the saturation compare (top 1, 0), ``total[2]`` stuck at 1 in ``total < 0``
(top 1, 17), a marker synchronizer stage inverted (top 1, 23), a bit of side
slot 0 (top 1, 108), ``partition_slip_go`` never reset (top 1, 104, top 3,
17), the count check's ``net`` never reset (top 1, 105, top 3, 0),
``test_mode`` stuck at 0 in a reset synchronizer or a gate's scan input (top
2, 16 and 105, top 3, 22, partition 1, 11, partition 2, 14), a Farrow fraction
never reset (top 3, 1, partition 1, 2), ``dumping_q`` stuck at 1 (top 3, 101,
partition 1, 109), the chip delay line and ``delay_underflow`` never reset
(partition 3, 10 and 14), ``checked`` in ACQUIRE (partition 3, 107) and a read
enable held high, which changes power alone (partition 2, 106). The others
stand listed without a test, among them lane 1's tag not moved on an advance
(top 1 and top 2, 95), a bit of the retard slip counter (top 1, 102), the slip
arbiter's candidate (top 2, 8), the window's ``gate_enable`` never reset (top
2, 29) and the partition's pipeline flags and Horner digits (partition 1, 1,
24, 90, 92, 106, 107, partition 2, 6, 8, 18, 96, 109, 111, 112, partition 3,
108, 111).

Two checks of the bench catch mutants only in one exact cycle, and both are
placed from events rather than from fixed times.

* Lane 0's STATE must read IDLE from the first cycle after the partition's
  window copy falls. The copy falls as many core edges after ``rx_window`` as
  a read request takes through its own synchronizer, so the read sees exactly
  that cycle when its request toggle and the fall of ``rx_window`` are first
  taken by the same core edge. After the ``window`` case the bench starts the
  read on an hclk edge at least 200 ps from every core edge and drops
  ``rx_window`` at that edge, or one core cycle later for the read before it.
  This catches the IDLE code one cycle late (``!window_open_q`` stuck at 0 in
  ``state_code``).
* After a lane reset, samples are offered in the first four lane cycles only
  and then dropped, while the stream goes on in time, until lane K's FILL has
  been read. FILL must read 0 in ACQUIRE. The write side's window copy is back
  from the fifth lane edge, so one written sample means that the lane clock
  gate opened early. This is counted in lane cycles from the reset's release
  and holds for any phase. It catches the lane-clock window synchronizer's
  first stage never reset and the first stage of a lane reset synchronizer
  stuck at 1, for each of the four lanes.

The wait on entry to ACQUIRE is 7 cycles (Design review, R3-1). The
``window`` run holds lane 0's marker through its fifth closure, and a
wait of 3 cycles or less fails it: the read side then records the toggle
before the held marker's toggle has crossed, parks on the old marker and
searches one epoch early. At the nominal synchronizer latency the held
marker's toggle has crossed by the time a wait of 4 records it, so the
bench cannot tell a wait of 4 to 6 from 7. The held-marker runs of the
synchronizer latency check catch waits of 4 and 5.

A wait of 6 is caught by the requests-meet case ``resync_settle`` since
commit a8593ea. A resync restarts ACQUIRE at a cycle the bench can place, so
the record can be put in the very cycle in which a marker's toggle is first
seen, and a wait of 6 records one cycle early and uses the marker. On a copy
of the RTL with ``wait_next = 3'd6`` the case fails with ``ERROR lane 0
STATE 2, expected ACQUIRE with the marker recorded``. Since commit 85c58f8
``make check-marker-record`` catches it as well, with the same decision in the
``settle`` case against the model's vectors. The held marker cannot show a
wait of 6. With the lanes at the core's rate, the wait for the first
lane edge of the window synchronizer and the wait for the first core edge of
the marker synchronizer add up to one cycle, so the held marker's toggle is
seen by cycle ``c + 6`` even with both synchronizers one edge late. A copy
with a wait of 6 in every lane passed the held-marker case at shifts 0 to
7,000 ps in steps of 500 ps with every change taken late
(``+sync_jitter=2`` with the model of commit 5166e75, seed 1), as did the
RTL. The specification's ``c + 7`` adds both waits as whole cycles.

Survivors of the sign-off draws
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 5.2's draws catch 28 of 30 and 20 of 20 at the partition (survivors
3 and 23) and 27 of 30 and 18 of 20 at the top (survivors 0, 2 and 29, and
93 and 95 of the control draw), in its release build. The top's 25 (the
window's prefetch gate held open) and 28 (the aligner gate's enable never
reset) are proved equivalent there. Partition 3 and 23 are partition 2 and
22 below, top 2 is top 1 below, and top 93 and 95 are the same mutants.

* Top 0 (the slave's held write data never reset). The data is loaded in
  the write's data phase before the core half takes it, so its reset value
  is never read.
* Top 29 (the crossing's clear stuck inactive). In two states every toggle
  tracks its source while the clocks run through the reset. In four states
  the unknown acknowledge toggle holds the first read in its wait state, and
  ``check-xcheck`` fails on it by its bench's verdict.
* Top 2 has one more reading. In the mutated netlist only the ``last`` flag
  loses its reset. A stale ``last`` after a core reset causes one extra
  capture in ACQUIRE while the accumulators are still zero, so the captured
  magnitudes and lag equal their reset values, and the search's own capture
  overwrites them before PEAK or the loop reads them. A four-state copy
  with the whole register unreset is caught by the ``resets`` run's PEAK
  comparison.

The draws of release 4.1 held the survivors below, with the reasons given
then.

The sign-off draws of release 4.1 hold the same mutants as release 4.0's, and
the same survivors: 2 and 22 at the partition, 1, 23, 93 and 95 at the top.

* Partition 2 (bit 10 of the pilot generator inverted in the hold path): the
  generator holds only while the ``present`` flag is low, which happens only
  while the pipeline fills after a read-side reset, for an even number of
  cycles, so the bit is back before the first step. A copy of
  ``lane_pilot`` with the bit inverted while ``present`` is low passed
  ``+test=rollover`` in the four-state simulator, and one with the bit
  inverted in every step failed it with 13 errors, so the hold path is the
  one the mutant changes. No input makes ``present`` low for an odd number
  of cycles, so no test can show it.
* Top 1 and partition 22 (``u_farrow.flags_h2_q`` and
  ``u_pointer.flags_a_q`` never reset) hold index flags that every gated
  read-side edge loads from the stage before. The start value passes down
  the pipeline for one index while the lane is in ACQUIRE, where its valid
  flag cannot raise ``out_valid`` and ``out_epoch`` follows ``out_valid``.
  Its epoch, first and last flags are overwritten by the next epoch and the
  search's own dump before any result is kept. A lane reset flushes both
  with the clock running. From a random start state both were caught on a
  copy of the RTL, because a present flag set at the start steps the pilot
  generator once more before the first search, but from an all-zero start,
  as in the sign-off draws, both pass every run. No reason was found why a
  core reset in mid-run cannot show them, so no equivalence is claimed.
* Top 23 (the window's prefetch gate held open). The prefetches fill both
  side registers in the two cycles just before the jump, so no output can
  differ (section Comparison with release 3.0). A copy with the gate held
  open passed all twelve runs. The samples near each jump, with moves of
  +2 and -1 in ``edge_lags``, exercise the side registers. The mutant costs
  power alone, and only the comparison's register check or a power figure
  shows it.
* Top 93 and 95 (control), whose reasons stand under Survivors with no test,
  and why, as do those of top 3, 101 of commit 664a818 and the others of
  that kind.

The reasons given for top 92 and 94 and partition 25 of the draws of
releases 1.0 to 2.1 stand:

* ``access_wdata`` loaded in every cycle changes the register only in cycles
  in which nothing reads it. The AHB half holds ``request_wdata`` from its
  launch to the next launch, which follows the acknowledge, so in the cycle
  after ``start`` both designs hold the same value.
* A dump restarted by ``start`` during the search's countdown is cut by the
  jump before it reaches its last sample, so nothing is captured, and the
  jump uses the lag captured at the search dump's end.
* ``u_correlator.scan_lag_q`` never reset (partition 25 of those draws) is
  loaded at every capture before it is read.

Survivors caught by the end phases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each mutant below was applied to one instance of a copy of ``rtl/`` in the
build folder, and the bench was built on the copy as ``make
check-clock-phases`` builds it. The copy without a mutant passed all twelve
runs at both levels. Draw and number are those of the seeded draw at the
commit given.

.. list-table::
   :header-rows: 1

   * - survivor
     - mutant
     - now caught by
   * - top 3, 1 (commit f1960c5)
     - bit 1 of lane 2's lag 0 magnitude stuck at 0
     - ``offsets`` (``edge_lags``), on the copy
   * - top 1, 9 (f1960c5)
     - bit 3 of lane 0's lag 0 accumulator inverted
     - ``offsets`` (``edge_lags``), on the copy and in draw 1
   * - top 1, 99 (f1960c5)
     - lane 0's present flag stuck at 1 in a Farrow stage
     - ``offsets`` (``edge_lags``), in draw 1
   * - top 1, 26 (f1960c5)
     - lane 1's lane clock gate on the falling edge
     - ``ahb``, on the copy
   * - top 2, 24 (f1960c5)
     - lane 1's write-pointer synchronizer's first stage never reset
     - ``resets``, on the copy
   * - partition 2, 100 (39a335a)
     - ``search_done`` high through the search
     - ``crossing`` at both levels, on the copy
   * - top 3, 11 (664a818)
     - lane 2's ``capture_q`` inverted in the scan gate's enable
     - ``offsets`` (``search_phases``), on the copy and in draw 3

Top 3, 1 of commit 664a818 (``u_farrow.fraction_h2_q`` never reset) survives
because the first index after a read-side reset has a window of zeros.
Partition 3, 10 (the chip delay line never reset) passed every run on the
copy, ``edge_lags`` included. The three older taps are shifted out by the
first three indices with the present flag, about eleven read cycles after the
reset, before any search can start. This was reasoned, not proved. An argued
survivor still counts as one.

These stay open without a test: top 1, 95 of commit 664a818 (lane 1's tag
not moved on an advance, which needs an advance slip of lane 1 within three
indices before an epoch index in a case of the model), top 1, 102 (bit 9 of
a retard slip counter, 512 slips of one lane), top 2, 7 and 96 of commit
f1960c5, and partition 2, 96, partition 1, 92, 106 and 1 and partition 2,
110 and 6 of commit 39a335a, which were not analysed further.

Survivors with no test, and why
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The numbers are those of the seeded draws of the top at commit f1960c5 and
of the partition at commit 39a335a (Verification history, section Release
3.0).

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - draw and number
     - mutant
     - reason
   * - top 2, 1; partition 2, 8
     - the side tag of the search's jump
     - Equivalent in function. The tag is the jump index's, which is read
       only by the count check at an epoch index. The jump comes 288
       indices after the epoch that starts the search, and ``L`` is at least
       512.
   * - top 1, 108
     - a bit of slot 0 of the side samples loaded in every cycle
     - Equivalent in function. Slot 0 is ``x[m-1]`` at the jump, where
       ``mu`` is 0 and its weight in the Farrow filter is 0, and the next
       step drops it.
   * - top 2, 99; top 3, 1; top 1, 9
     - the centre lag's magnitude loaded in every cycle (lane 0), bit 1 of
       lag 0's magnitude stuck at 0 (lane 2), bit 3 of lag 0's accumulator
       inverted (lane 0)
     - The centre lag and lag 0 are read only by the peak scan, whose
       result is used at the end of a search. In SEARCH the accumulators
       hold after the dump, so the centre lag's magnitude stays the captured
       one through the scan. Lag 0 changes the scan only when it is the
       peak or within a few counts of it, with a lane two samples late on
       its marker. Top 3, 1 and top 1, 9 are caught by ``offsets``
       (``edge_lags``) since release 4.1, whose lanes peak on lag 0.
   * - top 1, 17
     - bit 2 of ``total`` stuck at 1 in ``total < 0`` (lane 2)
     - Equivalent in function: the comparison depends on the sign bit
       alone.
   * - top 1, 22
     - lane 0's marker synchronizer output inverted
     - Equivalent in function. ``toggle_new`` compares the synchronized
       toggle with its value taken at the record or the park, and both take
       the inverted value. Every read of ``toggle_new`` follows a record.
   * - top 1, 0
     - bit 15 of ``halved`` stuck at 1 in the saturation compare (lane 0)
     - The compare changes only for ``halved`` below -32768, which windows
       of 12-bit samples with ``mu`` from -0.25 to 1.25 cannot reach.
   * - top 1, 105; top 3, 0
     - the count check's ``net`` never reset
     - Loaded on each lane's entry into TRACK before any read.
   * - top 1, 104; top 3, 16
     - a boundary register's ``partition_slip_go`` never reset
     - It takes 0 at the first core edge of the core reset, which the
       partition's input register ignores while held in reset.
   * - top 3, 2; partition 1, 2
     - a Farrow stage's fraction never reset (lane 0, partition)
     - The first index after a read-side reset has a window of zeros,
       which gives 0 for any fraction.
   * - top 3, 101; partition 1, 108
     - ``dumping_q`` stuck at 1
     - The search then accumulates through its 32-index countdown. The
       jump restarts the accumulators before that dump is captured.
   * - partition 1, 90; partition 2, 111
     - a park never dropped at an epoch
     - A park that lasts through an epoch is old (fill above 448) by the
       next one, because ``L`` is at least 512, and the next marker parks
       again, so the lane searches at the same epoch.
   * - partition 1, 23
     - ``epoch_sync`` 2'b10 taken as a resync
     - The top never drives 2'b10, as its resync qualifier always comes
       with the pulse.
   * - partition 3, 107
     - ``park`` set through the settle wait
     - The record at the end of the wait reloads the toggle, and the parked
       base is read only while parked.
   * - partition 3, 14
     - ``delay_underflow`` never reset
     - On the free-running clock it takes 0 at the first edge of any reset.
   * - top 2, 97
     - lane 0's ``write_odd`` for every sample
     - Each even sample is written into the odd bank one lane cycle before
       its odd neighbour replaces it. The read side reads a word only once
       the synchronized pointer shows it written, and the sample overwritten
       early is 511 behind, beyond the overflow limit of 500.
   * - top 2, 107; top 3, 21; partition 2, 14
     - ``test_mode`` stuck at 0 in a clock gate's or reset synchronizer's
       test input
     - Only in test mode, which the functional specification excludes.
       The bench raises ``test_mode`` only in the first nanosecond, before
       any clock edge.
   * - top 1, 102
     - bit 9 of lane 3's retard count stuck at 0
     - A long counter: 512 retard slips of one lane.
   * - partition 3, 106
     - ``checked`` in ACQUIRE
     - It raises the partition's ``sample_valid`` in ACQUIRE, which the top
       ignores, because the count check takes only lanes in TRACK. No top
       port shows it, and the bench sees only the top's ports.

These survivors change a port or a register read in some reachable
situation. Those without a note of a later test have none and stay open:

* Top 2, 7 (bit 0 of the slip arbiter's candidate stuck at 0 for the
  direction, where the candidate is the lane granted last). A second grant
  in a row to lane 1 or 3 takes the direction of lane 0 or 2, which moves
  the count check's net the wrong way and sets a count flag at the next
  epoch. No run grants an odd lane twice in a row. A phase that ran lane 1
  at 7,510 ps for 4,000 cycles in ``irqmask`` gave no retard slip of lane 1,
  for a cause not found, and was taken out again.
* Top 2, 24 (lane 1's write-pointer synchronizer's first stage never
  reset). After a core reset it shows for one core cycle, in FILL, the
  write pointer taken before the reset instead of 0, and after every reset
  at once a FILL above the lane edges since the release. A read must fall in
  that exact cycle. Caught by ``resets`` on a copy since release 4.1.
* Top 2, 96 (lane 2's parked base loaded whenever ``park`` is low). It
  differs when a second marker follows within 448 samples and its pointer
  changes in the two core cycles before an epoch, while the lane is parked
  on the first. The lane then searches one epoch later.
* Top 1, 26 (lane 1's lane clock gate on the falling edge). The write side
  acts half a lane cycle late, which shows only where a crossing is judged to
  the cycle. The sign-off cases keep 8 cycles from every such limit.
  Caught by ``ahb`` on a copy since release 4.1.
* Top 1, 96 (lane 1's tag not moved on an advance). It shows at an epoch
  index within three indices after an advance slip of lane 1.
* Top 1, 99 and partition 3, 10 (lane 0's ``present`` flag stuck at 1 in a
  Farrow stage, the chip delay line never reset). Both change the chips
  before the first epoch after a read-side reset, so a search at that epoch
  gives another PEAK magnitude. This needs a case with the model's PEAK of
  such a search. Top 1, 99 is caught by ``offsets`` (``edge_lags``) since
  release 4.1, and partition 3, 10 is argued above.
* Partition 2, 100 (``search_done`` through the search). PEAK is loaded
  with the last scan during a search, which a PEAK read during a search
  after a window reopening would show. Caught by ``crossing`` at both
  levels on a copy since release 4.1.
* Partition 2, 96 (``!zero`` stuck at 1 in ``mu_at_least_one``). It shows
  only at a zero index with ``mu`` of 1 or more held from before the lane
  left TRACK.
* Partition 1, 92 and 106, partition 2, 110 (pipeline flags never reset)
  and partition 1, 1 and partition 2, 6 (bits of the Horner steps) were not
  analysed in full.

Mutant 90 at 150 MHz
~~~~~~~~~~~~~~~~~~~~

Mutant 90 of the top's seed 2 holds bit 0 of lane 2's ``advanced`` at 0 in
``top_count_check`` (the ``$mux`` output of line 41). ``advanced`` is the net
base move after a granted advance slip (section Count check of the
specification). From an even net the advance is lost, because the sum is
odd and its bit 0 is forced to 0. From an odd net it is kept. The count check
samples the net into the expected tag at the next rollover, so a lost advance
sets COUNT_FLAG 2 and cuts the stretch at the next compared epoch, unless
the lane acquires again first, which reloads the net with its search move.

Lane 2 of both ``contention`` copies is granted two advance slips and one
retard slip. The grants below are from the model, in grant cycles.

.. list-table::
   :header-rows: 1

   * - copy
     - move at TRACK
     - advances (net before)
     - first stretch ends
     - next compared epoch
   * - 133 MHz
     - 0
     - 2372 (0), 3511 (1)
     - 3510
     - 3025
   * - 150 MHz
     - +1
     - 2445 (1), 3798 (2)
     - 3797
     - 6025, after a new entry into TRACK at 5314

At 150 MHz the data offset of +1 gives the first search a move of +1, so
the first advance starts from an odd net. The second starts from an even net
but is granted in the cycle after the stretch ends at the window's closure,
and the new acquisition, which enters TRACK at 5314, reloads the net before
any epoch compares it. The
retard slip does not use ``advanced``. A copy of the model's count check that
drops every advance of lane 2 from an even net (``LostEvenAdvance`` in
``tests/model/test_model.py``) gives COUNT_FLAG 0100 and other vectors on
the 133 MHz copy, and COUNT_FLAG 0000 with the same vectors on the 150 MHz
copy.

The case ``advance_parity`` (both roots, written by ``model/cases.py``) runs
every lane at the contention period (+600 ppm at 150 MHz, +667 ppm at
133 MHz) with its data on its marker, so each lane enters TRACK with a net of
0. Its decision check requires one clean stretch with no COUNT_FLAG, and for
every lane an advance from an even net and one from an odd net that the
count check compares at a later epoch with no new acquisition between. At
150 MHz lane 2 is granted advances at 2370 from net 0 and at 3563 from net
1, compared at 3025 and 4025. ``test_lost_even_advance`` checks that the
model with one lane's even-net advances lost sets that lane's COUNT_FLAG
alone and changes the vectors, for each lane at both grades, and a planted
copy with the lanes at the core rate fails the decision check with ``an even
and an odd net needed``. Lane 3 is also granted three slips in a row (3635,
3655 and 3708 at 150 MHz), which the survivor of the slip arbiter's
candidate needs (top 2, 7 in section Survivors with no test, and why).

The testbench runs the case unchanged as ``+test=contention
+case=advance_parity``. No run of the sign-off list can carry it. The nine
runs that compare a case each compare a held case, the testbench takes a
second case in one run only as ``edge_lags`` and ``search_phases`` after
``offsets``, ``+then`` continues a run only with ``lock``, and ``ahb``,
``crossing`` and ``irqmask`` take the workload as stimulus and compare no
vector. An extra bench in the top's sign-off configuration or an own make
target can carry it, and neither is part of this change. An extra bench
counts for the mutant draws but not at a release.

The first run below was made on commit c4bf05f, whose RTL, testbench and
held cases commit d2fd03c keeps, and the second on commit d2fd03c, with a copy
of the top's sign-off configuration in the build folder to which the run was
added as an extra bench (``[[extra_bench]]`` with ``top = "rsmp_tb"``, the
testbench's files and ``+test=contention +case=advance_parity
+verilator+rand+reset+2 +verilator+seed+21
+case_root=tests/cases/grade_150/``):

.. code-block:: text

   signoff run signoff/rsmp_top.toml --only design,bench -j 4
   signoff run build/m90_config/rsmp_top.toml --only design,bench,mutants --seed 2 -j 4

Both bench checks passed. They run the twelve runs of the list, and the
mutant check ran the extra bench on the RTL without a mutant, where it passed,
before the draw. The testbench built by the first run also passed the case at
6.667 ns on ``tests/cases/grade_150/`` (3,460 vectors, no mismatch) and at
7.5 ns on ``tests/cases/`` (3,614 vectors).

.. list-table::
   :header-rows: 1

   * - draw of the top, seed 2, 150 MHz
     - all
     - control
     - survivors
   * - sign-off runs (commit 759ebb8, as above)
     - 26 of 30
     - 16 of 20
     - 1, 8, 16, 29; 90, 95, 96, 105
   * - sign-off runs and ``advance_parity``
     - 27 of 30
     - 17 of 20
     - 1, 16, 29; 95, 96, 105

The second draw reports 86.7% of all and 80% of control by the sign-off runs
alone, the first row's figures. ``advance_parity`` catches mutant 90 and
mutant 8 (bit 0 of the slip arbiter's candidate stuck at 0 for the
direction). Mutant 29 (the window's ``gate_enable`` never reset)
survives, as in the first row. The 133 MHz copy of the runs was not rerun, because no run of the
list changed.

Correlator size 12
~~~~~~~~~~~~~~~~~~

The top builds its four partitions at ``NUM_LAGS = 4``, and the sign-off
bench overrides no parameter, so the sign-off runs, coverage and mutant
draws of both levels see the correlator at that size alone. The
specification allows 4 to 12, even (section Pilot and correlator).

Some constants of ``lane_pilot`` cannot change an output at size 4. The
newest tap's chip at an epoch index is bit 14 of ``s(NUM_LAGS - 1 - c)``,
and the generator's first 15 states from its reset state all have bit 14 at
1. At sizes 4, 6, 8 and 10 that state is ``s(1)`` to ``s(4)``, and even
``s(NUM_LAGS - 1 + c)``, ``s(5)`` to ``s(14)``, gives the same chip. A pilot
that took the chip from ``s(NUM_LAGS - 1 + c)`` therefore changes no output
at any of those sizes. At size 12 it takes ``s(17)``, whose bit 14 is 0, so
the newest tap after every epoch index and after reset holds the wrong chip.
Every lag's reference then differs in one chip an epoch, the magnitudes and
the loop's updates change, and with them the interpolated samples that the
partitions give to ``out_data`` and the PEAK magnitudes.

``make check-num-lags`` runs the bench's workload test on the case
``num_lags_12`` (the workload scenario with ``num_lags`` 12, written by
``model/cases.py`` at both grades) through ``scripts/num_lags_probe.sv``,
which sets every partition of the bench's top to ``NUM_LAGS = 12`` and
prints the sizes it built. The run is judged as the ``advance_parity`` run
is, and the sizes' line is required. It runs at both grades in CI and in
``make signoff``. Its two planted copies must fail: the generator above,
``s(NUM_LAGS - 1 + c)`` for the newest tap's chip, and the case run on the
partitions at their default size.

Runs at commit b237542, RTL as in release 5.3, four threads, one run each:

.. list-table::
   :header-rows: 1

   * - run
     - 6.667 ns
     - 7.5 ns
   * - design, ``NUM_LAGS = 12``
     - 20,858 vectors, no mismatch, BENCH PASS
     - 20,858 vectors, no mismatch, BENCH PASS
   * - planted: newest tap's chip from ``s(NUM_LAGS - 1 + c)``
     - 4,727 mismatches, four PEAK magnitudes wrong, fails
     - 1,717 mismatches, four PEAK magnitudes wrong, fails
   * - planted: partitions at ``NUM_LAGS = 4``
     - 8,565 mismatches, fails
     - 8,127 mismatches, fails

The check and its planted copies take about 15 s at each grade. Its limits:
sizes 6, 8 and 10 are not simulated; the workload scenario is the only case
run at size 12, so the outer lags and the resets of ``edge_lags`` and
``search_phases`` are not run there; only RTL is simulated at size 12, with no
netlist or layout; and the run counts toward neither the sign-off's coverage
nor its mutant draws. The case's decision check requires every search on lag
6 and the workload's stretch and slips, but it does not itself prove that the
case separates the two generators; the planted copy shows that it does.

Equivalence
-----------

The sign-off command proves the final netlist of each level equal to its
synthesized netlist on every output, register, clock, reset and macro input,
with ``scan_en`` and ``test_mode`` at 0 and ``scan_out`` left out, and the
netlists equal to the RTL, the top with its partitions as boxes compared at
their pins. The correlator's peak-scan read stays inside its array, so the
proofs run with every x of the RTL free (Design review, X-1). ``make
equivalence-lane`` proves the placed partition equal to its RTL in CI. It
takes the placed netlist, not the final one. In release 4.1 both levels gave
SIGNOFF PASS, the equivalence checks among them, and CI's proof of the placed
partition passed (run record Release 4.1).

Own checks
----------

The project's own checks measure what the sign-off command does not. ``make
signoff`` runs each of them after the sign-off runs, on the final netlists
and DEFs of both levels: the groups ``make checks`` and ``make
check-correlation`` and the hand-off checks. Each has planted cases in
``make check-faults``, ``make check-correlation-faults`` or ``make
handoff-faults``, and all 118 of release 4.1 failed as they must on its
layouts (run record Release 4.1). The checks added for the 150 MHz grade
and release 5.0 add planted cases of their own (runs/grade_150.rst, runs/release_5_0.rst). Release 4.1's figures of these checks are given in
the record Results of release 4.1.

.. list-table::
   :header-rows: 1
   :widths: 18 48 34

   * - check
     - what it measures
     - planted cases
   * - constraints table (``check-constraints-table``)
     - Both levels' functional constraints read into the timer at each
       grade's period, against the specification's table of derived figures
       (section Derived constraint figures). A clock or bound that the table
       lacks fails too.
     - at 6.667 ns a window bound left at 7.5 ns and an ``hresetn`` bound
       without the AHB input delay, and the two grades' readings compared
       as equal
   * - constraints against release 4.1 (``check-constraints-release``)
     - The 133 MHz copy of both levels' functional constraints, read on the
       placed netlists and compared one end at a time with release 4.1's
       from git history. The only differences allowed are the scan data
       bounds between clocks (Q-1), four statements a level, and at the top
       the one-period bound and false hold into the first stage of the
       core-alive synchronizer, which release 5.2 added, each named. Not in
       CI, which may lack the history and has no placed top.
     - an extra false path into the scan data inputs, at each level
   * - paths between clocks (``check-clock-crossings``)
     - Every timed path between ``core_clk`` and ``hclk`` at the top, flat
       with the partitions, and between ``lane_clk`` and ``core_clk`` in the
       partition, at the slow corner, listed one end a line. In mode
       ``func`` each must be a bound without clock latency with no hold
       check, so every synchronizer's first stage must be in the
       constraints' crossing lists, and a scan data input among the ends
       must have its scan enable at 0. In mode ``shift`` the scan path
       through the lockup latch must be timed in full, setup and hold.
     - the top's functional constraints without the scan data bounds; the
       partition's without the receive window's first stage
   * - reset-domain crossings (``check-reset-domains``)
     - The top's RTL flattened by yosys, with the clock gates and SRAM
       wrappers as black boxes. Each register's asynchronous reset is traced
       to the reset ports through the reset synchronizers, the release
       registers beside the partitions and the resets' gates, with
       ``test_mode`` at 0. Every register or SRAM input whose logic fan-in
       holds a register that some reset clears while it is not cleared is a
       crossing, listed by receiver, source and reset. The list must equal
       ``scripts/reset_domains.txt``, each of whose entries gives its
       judgement and the section that states the outcome, and an entry
       marked UNJUDGED fails. It finds 273 crossings in 29 entries in about
       20 s.
     - a copy of the RTL whose boundary ``delay_move`` has no reset
       (``tests/cases/reset_domains/make_bad.py``), the list without its
       ``delay_frac`` entry, an entry that no longer occurs, and a missing
       yosys
   * - ``advance_parity`` (``check-advance-parity``)
     - The bench's contention test on the case ``advance_parity`` at the
       grade's period, judged as the sign-off's runs are. It answers mutant
       90 of the top's seed 2 (section Mutant 90 at 150 MHz), which no run of
       the sign-off list can carry. Runs at both grades and in CI.
     - a count check that holds bit 0 of lane 2's advanced net at 0
   * - correlator size 12 (``check-num-lags``)
     - The bench's workload test on the case ``num_lags_12`` with every
       partition at ``NUM_LAGS = 12``, at the grade's period, judged as the
       sign-off's runs are, and the partitions' sizes as printed (section
       Correlator size 12). The sign-off's runs see size 4 alone. Runs at
       both grades and in CI.
     - a pilot generator that takes the newest tap's chip at an epoch index
       from ``s(NUM_LAGS - 1 + c)``, and the case run on the partitions at
       size 4
   * - stricter antenna deck (``check-antenna-strict``)
     - The top's GDS, partitions and SRAMs included, under a copy of the
       kit's antenna deck that counts a diode at each metal only once the
       layers up to it join it (runs/antenna_strict.rst).
     - an inverter input on a 300 um Metal1 line
   * - clock periods (``check-bench-periods``)
     - The edge search over every start phase at 20 / 7.5 and 20 / 6.667 ns,
       and ``xcheck`` at the grade's periods, which must drive them.
     - no clear edge at an hclk of three core periods, a clearance over half
       a period, a bench without its ``+period_ns`` read
   * - 133 MHz runs (``check-grade-133``)
     - The twelve bench runs of each level's design description in the
       four-state simulator at 7.5 ns on the cases under ``tests/cases``,
       without the sign-off simulator's seed and random-start options, and
       ``settle`` and ``epoch_minimum``, which neither list runs. Each log must
       give the driven core period of 7,500 ps and the case read from
       ``tests/cases``.
     - the 150 MHz workload at 6.667 ns, and the partition's ``xcheck`` run
       at 6.667 ns
   * - 133 MHz bench checks (``check-grade-133-benches``)
     - Every own bench check again with ``GRADE=133``, in
       ``build/checks/grade_133_checks``. The plain targets run at the
       default 150 MHz grade.
     - those of each bench check
   * - 133 MHz sign-off bench (``check-signoff-133``)
     - The sign-off's design and bench checks of both levels on the 7.5 ns
       copy of their configurations. Each report must give SIGNOFF PARTIAL
       with no failed check or bench item, each core and lane clock at
       7.5 ns, and the copy's design description as read. It runs in ``make
       signoff`` and not in CI, because each level builds its bench again.
       The gate-level, coverage and mutant checks of the copy are run only by
       ``make signoff-grade GRADE=133``, because the mutant draws take long.
     - reports of the design check alone with a bench check added: a failed
       run, a clock at 6.667 ns, a FAIL verdict, no bench check, and the
       sign-off's own configuration in place of the copy
   * - scan shift (``check-scan-shift-lane``, ``check-scan-shift-top``)
     - In mode ``shift`` a pattern shifted through every chain twice its
       length, with no mismatch and no unknown bit.
     - a chain that skips one flop
   * - four-state run (``check-xcheck``, ``check-xcheck-netlist``)
     - ``+test=xcheck`` in the four-state simulator on the RTL and on the
       final netlists. No control output is unknown from the core reset's
       release to the end of the run. On the RTL the bench's verdict must
       also pass, because an unknown inside the design can hold an output
       at a known value. The netlist run is judged on the dump alone.
     - a dump in which ``irq`` turns unknown after reset, and a copy of the
       RTL whose crossing clear is held high
       (``tests/cases/xcheck/make_bad_rtl.py``). The dump of that copy
       passes, with ``hreadyout`` at 0 from the first read at 322 ns to
       the end of the run, and its bench fails with ``ERROR AHB read of
       0x000 ended with TIMEOUT`` and the watchdog. The unknown
       acknowledge toggle is taken to hold the read, which the dump does
       not show.
   * - slip latency (``check-slip-latency``)
     - The slips of ``+test=workload``, ``+test=rollover`` and
       ``+test=contention`` on the RTL. None may move more than 6 cycles
       after its request beyond the grants ahead of it.
     - a log with one uncontended slip applied after 7 cycles
   * - idle power (``check-idle-power``)
     - Standard-cell power of 1,000 core cycles of the workload's busy and
       idle stretches at the grade's period, simulated on the final netlists
       and analysed with each level's extracted parasitics and the grade's
       constraints, judged at the slow corner against at most 15%. The SRAMs
       are not counted.
     - the idle stretch moved onto the busy one (100%), and made-up reports
       with idle at 20%, a dump without activity or missing, a missing
       section or corner, an unparsed line, partition power in the top and a
       cell net without parasitics
   * - TopMetal2 spacing (``check-tm2-spacing``)
     - The top's TopMetal2 shapes in the final DEF against the 5 um spacing
       rule beside lines wider than 5 um over 50 um.
     - a 6 um line 4 um from another over more than 50 um
   * - clock tree (``check-clock-tree-lane``, ``check-clock-tree-top``)
     - Port register skew of every clock and the insertion offset of each
       partition, on the final netlists and extraction at the slow and fast
       corners in both modes, eight sessions. The bounds are 0.10 ns of port
       register skew and -0.10 to +0.10 ns of partition offset.
     - small netlists with a port register three buffers late (0.415 ns of
       skew), both partitions four buffers late (+0.535 ns), a clock net
       without parasitics, a renamed clock, constraints without port delays
       and a missing extraction file
   * - flat timing (``check-flat-timing``, ``check-flat-timing-133``)
     - Both levels' final netlists and extraction timed flat, in modes
       ``func`` and ``shift`` at the slow and fast corners, and in mode
       ``func`` on a 7.5 ns copy of the constraints. The top's port budgets
       count from the mean arrival at the top's own registers, as the
       sign-off reads the top with its partitions as blocks, so a lane
       clock's ports count from the clock at the port.
     - the top's parasitics stretched a hundredfold on every net of the top
       along the worst path that has any (-161.9 ns on release 5.3's top),
       and a partition's parasitics missing
   * - wire capacitance (``check-rc-correlation``)
     - The partition's global-route estimate against the slow-corner
       extraction on the nets over 100 um. 95% of each layer's nets must lie
       within 10%.
     - the extraction read 15% high (0% within)
   * - slack correlation (``check-slack-correlation``)
     - The routed partition's 1,000 worst endpoints against placement and
       the clock tree stage, each within its stage margin.
     - the routed parasitics three times the extraction (1,000 endpoints
       beyond)
   * - floorplan and scan (``check-floorplan-lane``, ``check-floorplan-top``)
     - Utilization, keep-outs, pin sides, bank orientation, chains and
       routing layers of the placement, utilization within 50% to 70%.
       ``make signoff`` does not run it, and CI runs it on the partition.
     - each of eight planted faults (``tests/cases/floorplan``)
   * - spare cells (``check-spare-cells-lane``, ``check-spare-cells-top``)
     - The spares of the final DEFs by type and cluster, every spare input
       tied low in its own cluster, no spare output or spare flop clock on a
       design net, and the farthest register from a cluster against bounds of
       270 um (partition) and 180 um (top).
     - copies of the partition's layout with a spare output or input on a
       design net, a floating input, a cluster or a spare removed, a flop
       clock on a clock net, an overloaded tie, a changed or unknown master,
       no spares, and a missing DEF
   * - pins (``check-pins-lane``, ``check-pins-top``)
     - The outline and every pin shape of each level's abstract against the
       list written from release 1.1's abstract.
     - copies of the partition's abstract with a pin moved, missing, on
       another layer or of the other direction, and a changed outline

The wire capacitance correlation misses, and stands in ``signoff/pending``
as ``rc_correlation``.

Power recovery
--------------

Power is counted the same way at every grade. The workload of the grade
(``tests/cases/grade_150/workload`` at 150 MHz, ``tests/cases/workload`` at
133 MHz) is simulated on the final netlists with the grade's core and lane
clock period, and each window is 1,000 core cycles in the middle of the busy
or idle stretch, the cycles of release 3.0's windows at 7.5 ns (89,784 to
97,284 ns and 175,883 to 183,383 ns). At 6.667 ns they are 79,813 to 86,480 ns
and 156,349 to 163,016 ns. Busy power is the standard cells at the slow corner
plus the SRAMs counted per access by ``scripts/sram_power.py``: each rising
clock edge of a port is priced with the Liberty's energy for the enables
found high at that edge, and the leakage is added. Each grade's outputs go
to a folder of their own (``build/checks/idle_power`` at 150 MHz,
``build/checks/idle_power_grade_133`` at 133 MHz).

``make check-power-recovery``, one of ``make checks``, judges busy power
against 85% of release 3.0's 127.591 mW scaled by 7.5 ns over the grade's
period. It runs after ``make check-idle-power`` at the same grade and reads
that check's reports and dumps. ``tests/cases/power_recovery/base.txt``
holds release 3.0's corner, period, span, windows and figures from the build
of commit 4de7c86.

.. list-table::
   :header-rows: 1

   * - grade
     - target, busy power
     - release 4.1's layout
   * - 150 MHz
     - 122.003 mW
     - 124.404 mW, missed
   * - 133 MHz
     - 108.452 mW
     - 110.604 mW, missed

Release 4.1's layout was made at 7.5 ns, and its figures come from ``make
check-power-bounds`` and ``make check-power-recovery`` at both grades (run
record Power recovery, section Power at 150 MHz). The target stays missed and
is listed as ``power_recovery`` in ``signoff/pending``. The check also fails
when a dump log, the workload log or the SRAM count gives another window or
span than release 3.0's cycles at the grade's period, when a log was simulated
at another period, when another corner is judged, and on a missing, empty or
incomplete SRAM count or base line. ``checks.mk`` sets the window length in
cycles, the corners and the judged corner with ``override``, so that the
command line and the environment cannot change the measurement.

``make check-power-bounds``, one of ``make checks`` and never listed in
``signoff/pending``, judges hard bounds at both grades on the same layout.
It runs the power flow once with ``GRADE=150`` and once with ``GRADE=133``,
each on its own workload and windows, into
``build/checks/power_bounds/grade_150`` and ``grade_133``, and
``scripts/power_bounds.py`` judges both. The bounds come from release 4.1's
figures at 7.5 ns: standard cells 83.952 mW busy and 8.406 mW idle, SRAMs
26.65 mW. At 6.667 ns the cells are scaled by 7.5/6.667 and given 3% for
cells sized up for speed, and the SRAMs are scaled alone. At 7.5 ns the 3%
is given to the standard cells only.

.. list-table::
   :header-rows: 1

   * - grade
     - figure
     - bound
   * - 150 MHz
     - busy power, standard cells and SRAMs
     - 127.3 mW
   * - 150 MHz
     - idle share, with and without the SRAMs
     - 15%
   * - 133 MHz
     - busy power, standard cells and SRAMs
     - 113.1 mW
   * - 133 MHz
     - standard cells, busy
     - 86.47 mW
   * - 133 MHz
     - standard cells, idle
     - 8.66 mW

The same input checks as in ``check-power-recovery`` apply to each grade,
and a folder or file of either grade that is missing fails the check.

``make check-power-recovery-faults``, one of ``make check-faults`` and of CI,
passes its good cases at 7.5 and 6.667 ns and must see each of fifteen
planted cases fail: busy power over the target at both periods, a wrong busy
window, idle window and span, 7.5 ns windows judged at 6.667 ns, a log of
the wrong period, the typical corner judged, a missing, empty or incomplete
SRAM count, a base file without a figure or with an unknown line, and two
dumps for the SRAM count, one with an SRAM missing and one with an unknown
write enable at a clock edge.

``make check-power-bounds-faults``, one of ``make check-faults``, passes a
made-up good pair of grades and must see twelve made-up pairs fail: each of
the five bounds exceeded (the idle share twice, once with the SRAMs and once
without), 133 MHz activity in the 150 MHz folder, a missing grade folder, a
missing SRAM count, a report without its Clock section, an unknown listing
line and a figure that is not a number. It then copies the partition's final
layout with every extracted capacitance doubled
(``tests/cases/power_bounds/make_layout.py``), runs the 150 MHz flow on it
and must see the 150 MHz busy bound fail. It is not in CI, which has no
layout.

``make power-recovery-use``, run by hand and not part of ``make checks``,
counts each read port's enabled reads and new words over the whole RTL
workload run (25,001 core cycles, with acquisition, six slips and the closed
window) and checks the judged busy slice, which holds only plain steps,
against the dump's count.

Not checked:

* The count leaves out the internal power of the SRAMs' address, data and
  mask pins.
* The simulation has no cell delays, so a glitch on an SRAM clock or enable
  does not show.
* Only one workload is priced per grade, over one busy and one idle slice.
* The hard bounds are judged at the slow corner only.
* ``make check-power-bounds`` runs the power flow at 150 MHz again although
  ``make check-idle-power`` ran it before at the same grade, because each
  keeps its own folder.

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

Every synchronizer is delayed at random. Three measures keep the runs that
time a read by a synchronizer independent of its latency:

* The model records each one-bit change that it takes late, with its instance
  and time, in the bench's package. The ``window`` run judges each read at a
  closure from the latencies of its own request and of that fall: a late
  request reads one cycle later, and a late fall moves the window copy one
  cycle later. The check that ``out_data`` holds from the fifth cycle of a low
  window allows one cycle more when the pin synchronizer took the fall late.
  With the design's own synchronizer nothing is recorded, so the sign-off
  runs judge exactly as before.
* The ``resets`` run repeats the read after the refused write while the core
  half refuses it, up to four times.
* The model takes a difference that ``d`` already showed at the edge before
  at once. Such a difference remains only after a reset release, with ``d``
  stable for the whole reset, so a real first stage cannot miss it.

``+sync_jitter=2`` takes every change one edge late, the slowest that a real
synchronizer gives.

The runs move every lane clock later by a shift, and the model's expectation
is made again for each shifted case. The held-marker case is the window case
with each of its five closures timed so that a lane's last sample before its
write clock stops is a marker (``tests/cases/sync_jitter/make_cases.py``).

The check runs ``window``, ``workload``, ``fifo``, ``resets`` and ``resync``
at lane clock shifts of 0, 2,046, 4,092 and 6,138 ps and the held-marker case
at 11 shifts from 0 to 6,820 ps in steps of 682 ps, each with seeds 1 to 4,
124 runs in all. ``JITTER_SEEDS``, ``JITTER_CASES``, ``JITTER_HELD_SHIFTS``
and ``JITTER_DELAY=0`` (delay off) select other runs. The ``resets`` run's
phase that reads FILL after single-cycle window openings is not judged where
the model took an opening one edge late, because the phase counts one gated
edge per opening, and the run prints a note there. The held-marker case
guards the wait of 7 cycles on entry to ACQUIRE (Design review, R3-1). A
marker written as the last sample before a lane's gated write clock stops
stays in the write side's input registers and is written at the first gated
lane edge after the window opens, and its toggle can reach the read side as
late as cycle ``c + 7`` from the window copy's rising edge in cycle ``c``.

``check-sync-jitter-faults`` passes the held-marker case with the delay off,
and fails the same log judged as a run with delays, a wrong expected vector,
the design's synchronizer in place of the model, ``lane_control`` with a
wait of one cycle on entry to ACQUIRE, and the partition whose STATE reads
IDLE one cycle late. The check is part of ``make checks``
and CI.

In release 4.1's release build (commit 4d43980) the check passed 124 of 124
runs, and its five planted cases failed as they must (run record Release
4.1).

Resets in transfers between clocks
----------------------------------

``make check-reset-crossings`` runs ``tb/rsmp_reset_tb.sv`` on the RTL from
four random start states (seeds 1 to 4) and judges the logs with
``scripts/reset_crossings.py``. Each run asserts every reset at its minimum
length, alone and all together, in every cycle of an AHB read, of each
lane's marker and write pointer crossing and of the window copy into
``lane_clk``, and checks the outcome that Aracari-RSMP interface, section
Resets in transfers between clocks, gives for that cycle. A run holds 325
cases in about 190,000 core cycles. Its first reset brings the design out of
the simulator's two-state random start values, and each seed also draws the
phases of ``hclk`` and the lane clocks.

The reset bench takes the package, the ADC source and the output monitor
from the main testbench. In release 4.1's build all 1,300 cases of the four
seeds passed (run record Release 4.1).

``make check-reset-crossings-faults`` runs seeds 1 and 2 on a copy of the RTL
whose core reset clears the core half's read data and acknowledge toggle.
There a read cut by the core reset in cycle 4 or 5 ended OKAY with 0 in place
of the value read before the reset, and the check failed as it must (8
errors in the run at commit 943e83c's RTL). A copy whose lane reset leaves the write pointer
alone fails the check too, through FILL in the first access after a lane reset
(seed 1, 60 errors).

No case fails, so there is no miss to list. The check has these limits:

* The window copy's reset by the lane reset is not seen. With the lane
  reset taken off the ``lane_clk`` synchronizer of ``rx_window`` in a copy of
  the RTL, all 325 cases of seed 1 still pass, because the write side only
  resumes two lane cycles earlier and only FILL shows it. The ``ahb`` run of
  the main testbench, run in the simulator on that copy, fails on it (lane 0
  FILL 54 instead of 52).
* Every clock runs at its nominal period and the lane clocks at the core
  rate, so the phases drawn by a seed stay fixed for the run and repeat every
  60 ns. The read cases all start on the same edge of that pattern.
* A marker toggle that the lane reset leaves alone is not seen. The read side
  records the toggle as it stands four cycles after its own release, so no
  port shows the difference, and a copy of the RTL with that reset removed
  passes seed 1.
* The random start state precedes the first reset only. Later cases start
  from the states that the earlier ones leave.
* Core resets released at other points of the epoch (read and window cases)
  can leave the rollovers where the lanes take no marker. Before the next
  group the bench therefore releases one more core reset 20 cycles after a
  marker of lane 0.
* Writes are left to the main testbench's ``crossing`` run and are not
  repeated here.
* The lanes play the samples of the ``workload`` case's lanes 0 and 3, wound
  back by 20,000 samples whenever they near the end, which the pilot and the
  markers allow because they repeat every 1,000 samples at the core rate.
* Only the RTL is run, not the netlists, and the sign-off command's bench
  does not carry these cases, because it already has twelve runs, its
  maximum.

Requests that meet
------------------

``make check-requests-meet`` runs ``tb/rsmp_meet_tb.sv`` on the RTL in the
four-state simulator and judges its log with ``scripts/requests_meet.py``. The
bench places two requests in the cycles that Aracari-RSMP interface, section
Requests that meet, names for each case and checks the outcome given there at
the ports and registers. Its lanes play the ``workload`` case's lanes 0 and 3
at the core rate, as the reset-crossing bench does.

An access is placed from the crossing's pipeline as the interface gives it.
The core half takes a request on the third core edge after its toggle changes
and acts on the fourth, and a read returns the value of the cycle before that
edge. The toggle changes on the ``hclk`` edge that ends the address phase of a
read, and one edge later for a write. The bench holds ``hclk`` low before the
address phase, so that the toggle falls in the middle of the core cycle that
ends three edges before the chosen one, and checks that the address phase
fell on its planned edge. Strobes are driven on ``epoch_strobe`` for one core
cycle. The epoch counter is mapped to core cycles by a read of TIME placed in
the same way, and mapped again after every resync.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - case
     - requests and outcome checked
   * - ``lane_reset_reads``
     - Lane 2 starves until it underflows, then its reset is held while its
       registers are read. STATE reads RESET with move and fill 0, MU, PEAK
       and FREQ read 0, OVERFLOWS and UNDERFLOWS keep their counts
       (UNDERFLOWS 1), and a LOOP write is performed.
   * - ``skew_clear``
     - SKEW_LIMIT 0 with SKEW_NOW at 2,822. A clear of SKEW leaves it set,
       and with the limit restored a clear takes.
   * - ``marker_closed``
     - ``rx_window`` falls 100 cycles before lane 0's marker and rises 20
       cycles after it, 230 cycles before the rollover that the marker leads.
       Every lane is in ACQUIRE 700 cycles after the marker and in TRACK 700
       cycles after the next one.
   * - ``underflow_clear``
     - Lane 1 starves from 100 lane cycles after the read of its fill 60
       cycles after a marker, in repeated trials, with the same fill (251)
       in each. Reads of
       UNDERFLOWS placed over the trials find the first edge that returns
       the new count. A clear placed one edge earlier, in the cycle of the
       underflow, leaves the count at 1, and a clear on that edge leaves 0.
   * - ``slips_read``
     - Lane 1 is reset and acquires again before each trial, and one of its
       samples is left out 100 lane cycles after a marker. Its loop then asks
       for a retard slip whose vector has ``out_valid`` low 896 cycles after
       that marker in every trial, so the grant register holds the grant 18
       cycles before (apply index 3 cycles later, 13 cycles to ``sample_*``
       and 2 to ``out_*``). A SLIPS read in the grant cycle returns the count
       from before the grant, and a read one cycle later counts it.
   * - ``slip_resync``
     - The same slip, met by an armed strobe on time (EPOCH_LOAD set to the
       count that follows it), whose resync pulse reaches the lanes at the
       slip's apply index. SLIPS counts the grant, every lane is in ACQUIRE,
       and SYNC_GEN is the only flag, also once the lanes track again.
   * - ``resync_settle``
     - An armed strobe on time whose resync sends lane 0 to ACQUIRE so that
       the read side records the marker toggle one cycle before, and then in
       the cycle in which, it first sees the toggle of lane 0's next marker.
       The bench places the strobe from the marker's lane edge: the resync
       reaches the lanes' ``epoch_sync`` register four cycles after the
       strobe register holds the strobe, the record follows seven cycles
       later, and the read side sees the toggle from the cycle after the
       second core edge that follows its change. 900 cycles after the marker
       lane 0 reads TRACK in the first trial, as it used the marker, and
       ACQUIRE in the second, as it waits for the next one.
   * - ``count_clear``
     - EPOCH_LEN 998, so every lane's tag mismatches in every epoch at the
       same count. A mismatch with COUNT_FLAG set keeps COUNT_TIME. A clear
       in the cycle of a mismatch leaves the four flags set and COUNT_TIME
       takes that mismatch's stamp. A clear one cycle after a mismatch clears
       them and leaves the stamp of the mismatch one epoch before.
   * - ``strobe_mismatch_clear``
     - Three unarmed strobes. The first sets STROBE_MISMATCH and ``irq``. The
       second sets the flag in the cycle of a clear, and the flag stays set
       with ``irq`` high at every ``hclk`` edge. The third sets it one cycle
       before a clear, which takes. STROBE_TIME holds each strobe's stamp.
   * - ``sync_clear``
     - The same with three armed strobes, with EPOCH_LOAD 300, 200 and 100,
       for SYNC_GEN and SYNC_NOROLL with SYNC_TIME and NOROLL_TIME.
   * - ``ctrl_keeps_arm``
     - A CTRL write of 1 in the cycle in which a resync clears RESYNC_ARM.
       RESYNC_ARM reads 1 and the next strobe resyncs.
   * - ``ctrl_disarms``
     - RESYNC_ARM set and a CTRL write of 0 in the cycle in which the strobe
       register holds a strobe. The strobe resyncs, RESYNC_ARM reads 0 and
       the next strobe mismatches.
   * - ``ctrl_arms``
     - RESYNC_ARM clear and a write of 1 in that cycle. The strobe
       mismatches, RESYNC_ARM reads 1 and the next strobe resyncs.
   * - ``ctrl_arms_early``
     - As ``ctrl_arms`` with the write one cycle earlier. The strobe resyncs
       and RESYNC_ARM has cleared itself.
   * - ``last_count_load``
     - EPOCH_LOAD 300 and an armed strobe registered while the counter reads
       999. A read of TIME 40 cycles later shows the same epoch and count
       338, SYNC_TIME and NOROLL_TIME hold that epoch and count 300, and
       SYNC_GEN and SYNC_NOROLL are set.
   * - ``last_count_zero``
     - The same with EPOCH_LOAD 0. The epoch number steps once, SYNC_TIME
       holds count 0 and SYNC_NOROLL stays clear.
   * - ``irq_mask_flag_set``
     - CTRL.IRQ_EN set and an unarmed strobe that sets STROBE_MISMATCH on
       the edge on which an IRQ_MASK write takes effect. A write that clears
       bit 14 keeps ``irq`` low at every ``hclk`` edge, and a write that sets
       it raises ``irq`` on the second or third ``hclk`` edge after the next
       core edge. Each write is run with an ``hclk`` edge in the cycle after
       that edge and with one in the cycle of that edge, and the write that
       sets the bit also with an ``hclk`` edge 1 ns after the next core edge.
       STATUS then shows the flag alone, ``irq`` is high with IRQ_MASK at the
       flag's bit alone and low with IRQ_EN clear, and low once the flag is
       cleared.
   * - ``irq_mask_sync``
     - The same with an armed strobe off the expected count, which sets
       SYNC_GEN and SYNC_NOROLL on the same edge, against bits 13:12.
   * - ``irq_mask_count_flag``
     - The same with EPOCH_LEN 998, where every lane's COUNT_FLAG is set on
       the edge after the mismatch that ``count_clear`` places, against bits
       3:0.
   * - ``irq_mask_underflow``
     - The same with lane 1 starved as in ``underflow_clear``, against
       bit 9. STATUS reads placed over repeated trials, from two edges before
       the first read that shows the new UNDERFLOWS count, find the edge on
       which UNDERFLOW 1 sets. STATUS reads 0x0200 after each trial,
       UNDERFLOW 1 alone.
   * - ``irq_mask_overflow``
     - The same against bit 5, with lane 1 flooded: from 100 lane cycles
       after a marker its clock runs at 5,000 ps for 840 cycles, which takes
       its fill from 251 past 500, and it then sends nothing for the 280
       samples it gained, so that every trial starts with the same fill and
       its next marker on time. STATUS reads over repeated trials, every 40
       edges and then halving the span, find the edge on which OVERFLOW 1
       sets (607 after the marker). Besides the writes on that edge, a write
       that clears bit 5 and one that sets it are run one edge before and one
       edge after it, with an ``hclk`` edge in the cycle after the write's
       edge. STATUS reads 0x0020 after each trial, OVERFLOW 1 alone.
   * - ``irq_mask_skew``
     - SKEW_LIMIT 0 with all lanes tracking, so SKEW is set in every cycle.
       An IRQ_MASK write that sets bit 15 raises ``irq``, and one that clears
       it lowers ``irq``, each with the latency of the interface from the
       write's edge.
   * - ``irq_latency``
     - STROBE_MISMATCH set with IRQ_MASK 0x0000FFFF and IRQ_EN, then CTRL
       writes that clear and set IRQ_EN, IRQ_MASK writes that clear and set
       bit 14, and a STATUS clear. ``irq`` is judged at every ``hclk`` edge
       from the edge on which the flag sets or the write takes effect, once
       with the ``hclk`` phase as it falls and once with an ``hclk`` edge
       1 ns after the next core edge.
   * - ``irq_mask_status_clear``
     - STROBE_MISMATCH set with its IRQ_MASK bit clear, then a STATUS clear
       and an IRQ_MASK write of 0x0000FFFF back to back, the second address
       phase in the data phase of the first. With the clear first ``irq``
       stays low. With the mask write first ``irq`` rises and falls with the
       latency that Aracari-RSMP interface, section Interrupt mask register,
       gives for each write. The two writes act 19 or 20 core edges apart.
       Each order is run twice, with an ``hclk`` edge in the cycle after the
       first write's edge and with one in the cycle of that edge.
   * - ``irq_mask_after_reset``
     - A read and a write of IRQ_MASK in the first ``hclk`` cycle after
       ``hresetn``, lane 2's reset and ``core_rst_n``, each reset alone at
       its minimum length. After ``hresetn`` and ``core_rst_n`` the access
       ends with ERROR and the write has no effect. IRQ_MASK then reads its
       value from before the reset after ``hresetn`` and 0x0000FFFF after
       ``core_rst_n``. After the lane reset the access ends OKAY, the read
       returns the value from before and the write is performed.
   * - ``loop_gains_update``
     - Lane 0 in TRACK with KP and KI 6. LOOP is written to KI 7 so that it
       takes effect three, two and one cycles before an update index and in
       it. At each update ``mu``'s step must equal the new ``freq`` plus the
       proportional term, read through the loop's internal names.
   * - ``skew_lane_reset``
     - Four lanes tracking, SKEW_LIMIT above the tracking lanes' peak and
       below a cleared fraction's. Lane 1's reset at four phases against
       ``core_clk`` must leave SKEW_MAX at the peak, SKEW clear and ``irq``
       low.
   * - ``skew_half_cleared``
     - As ``skew_lane_reset``, with the register beside lane 1 forced to a
       partly cleared fraction and TRACK for one edge of the reset.
   * - ``hresetn_write_edge``
     - A write of 0xFFFF to IRQ_MASK with ``hresetn`` just before its fourth
       edge, the core half's held access forced back in groups where the
       reset changes it. The write must be performed whole, with LOCK and
       every other register unchanged.
   * - ``hresetn_take_edge``
     - As ``hresetn_write_edge``, with ``hresetn`` just before the third edge
       and the slave's held request and toggle forced back.
   * - ``core_reset_read``
     - After an odd number of transfers, a read of a top register holding
       0xab cut by ``core_rst_n`` in cycles 1 to 5, the slave's acknowledge
       flag held across an ``hclk`` edge where the reset clears the
       synchronizer. The read must end with ERROR or OKAY with 0xab.
   * - ``core_reset_lane_read``
     - As ``core_reset_read`` for lane 2's LOOP, also 100 ps before the
       acknowledge edge with the lane read data register forced back.
   * - ``lane_reset_epoch_tag``
     - Lane 2's reset in the cycle of its epoch sample, the register beside
       the partition forced to the epoch flag, TRACK and a half-cleared tag
       for one cycle. COUNT_FLAG 2 and COUNT_TIME 2 must stay clear.
   * - ``lane_reset_slip_direction``
     - Lane 1's reset under a pending advance request, the register beside
       the partition forced to the request, TRACK and a cleared direction,
       so that the arbiter grants it. SLIPS 1 must not change, and every
       other lane's SLIPS must count the grants seen outside its resets.
   * - ``lane_reset_slip_direction_3``
     - The same for lane 3 and SLIPS 3, last in the list. The lanes are
       first restarted on the epoch edge of the start, because the core
       resets of the cases before it leave them out of TRACK. The register
       file takes each lane's reset on its own input, so lane 1's case does
       not show lane 3's.
   * - ``hresetn_write_retarget``
     - A write of 0xEF0 to EPOCH_LOAD with a write to SKEW_LIMIT waiting in
       its address phase, and ``hresetn`` 100 ps after the ``hclk`` edge on
       which the first write leaves the slave. The slave's transfer state
       and bus outputs clear at once, and its ready synchronizer is held at
       its old value across the next ``hclk`` edge where the reset changes
       it, while the waiting address phase is still on the bus. The core
       half's request synchronizer takes the toggle one edge late, so the
       request is taken after that edge at both grades. EPOCH_LOAD must read
       0xEF0 and SKEW_LIMIT its old value. The same with IRQ_MASK written to
       0xFFFF and a CTRL write waiting, which must leave CTRL unchanged and
       LOCK clear.
   * - ``lane_reset_vector``
     - Lane 1's reset 100 ps before a core edge, with every lane tracking and
       ``out_valid`` high. The register beside the partition takes the
       cleared sample on that edge, and its valid and state registers are
       forced to their values from before the reset for one cycle where the
       reset changed their inputs. Until lane 1 tracks again, every vector
       with ``out_valid`` high must carry in lane 1's field one of the
       partition's last eight samples before the reset. The same with the
       clears landing together.
   * - ``lane_reset_event_count``
     - Lane 1 starves until it underflows, and then floods until it
       overflows, with its reset 100 ps before the edge on which the
       register block counts the event and the count set to 0x00FF before
       it. Where the reset clears the event first, the counter's high byte
       takes the count with the event and its low byte the count without
       it. UNDERFLOWS and OVERFLOWS must read 0x00FF or 0x0100 in the reset.
   * - ``lane_reset_register_read``
     - Reads of lane 1's STATE, MU, PEAK and FREQ, with the lane's reset
       100 ps before the edge on which the register block loads the word.
       Where the reset changes the read data, the loaded word takes the
       cleared value in its lowest differing bit and the old value in the
       others. The read must return the word from before the reset or the
       one read while the lane is held in reset.

The lock cases are listed in section Configuration lock. The 48 cases ran in
236,247 core cycles at 150 MHz and in 226,200 at 133 MHz in ``make
check-requests-meet``, within the bench's watchdog of 300,000, in about half a
minute with four simulator threads. The counts are the same on the RTL of
release 5.1, where ``hresetn_write_retarget``, ``lane_reset_vector``,
``lane_reset_event_count`` and ``lane_reset_register_read`` fail, and on that
RTL with the held request, the vector's valid, the lane event flags and the
lane read data kept whole under a lane reset or ``hresetn``, where all 48
pass.

The outcomes themselves confirm the placement, because
neighbouring cycles give different results: ``ctrl_arms`` and
``ctrl_arms_early`` differ by one cycle of the write, and so do the second and
third clears of ``strobe_mismatch_clear``, ``sync_clear`` and ``count_clear``,
the two clears of ``underflow_clear``, the two reads of ``slips_read`` and
the two trials of ``resync_settle``.
The IRQ_MASK cases take the edge on which STROBE_MISMATCH is set from
``strobe_mismatch_clear``, whose second and third clears fix it.

``irq`` passes the interrupt level register through the two stages of its
``hclk`` synchronizer. The interface allows a third edge only where the first
stage misses the change, which it cannot do 1 ns or more after it. The bench
therefore allows the third edge only where the first ``hclk`` edge comes
less than 1 ns after the change (``SYNC_MISS_PS``), which no edge of the
bench does. A path one ``hclk`` register or one or two core registers slower
fails it.

``make check-requests-meet-faults`` runs the bench on copies of the RTL
(``tests/cases/requests_meet/make_bad.py``), and the check fails on each as
it must:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - copy
     - cases that fail
   * - STATUS clear wins over a set in the same cycle, UNDERFLOWS write wins
       over an underflow (``clears``)
     - ``underflow_clear``, ``count_clear``, ``strobe_mismatch_clear``,
       ``sync_clear``, 10 errors
   * - ACQUIRE waits 6 cycles (``short_wait``)
     - ``resync_settle``: ``ERROR lane 0 STATE 2, expected ACQUIRE with the
       marker recorded``
   * - the interrupt level passes through three more ``core_clk`` registers
       (``slow_irq``)
     - every IRQ_MASK meet and ``irq_latency``, each with the ``hclk`` edge
       1 ns after the level's edge, for example ``ERROR STROBE_MISMATCH,
       IRQ_MASK bfff to ffff, hclk edge 1 ns after the level's edge: irq 0
       after the hclk edge at 692626000 ps, expected 1``
   * - an underflow of lane K also sets COUNT_FLAG K (``underflow_count``)
     - ``irq_mask_underflow``: ``STATUS flags 0202, expected 0200`` and
       ``irq`` high with bit 9 masked
   * - the interrupt level takes the OVERFLOW flags whatever their IRQ_MASK
       bits (``overflow_unmasked``)
     - ``irq_mask_overflow`` alone, 26 errors, ``irq`` high after every
       write that clears bit 5, on the flag's edge and one edge before and
       after it
   * - the interrupt level takes the OVERFLOW flags with the IRQ_MASK bits of
       the cycle before (``overflow_old_mask``)
     - ``irq_mask_overflow`` alone: ``ERROR OVERFLOW 1, IRQ_MASK ffff to
       ffdf, hclk edge in the next cycle: irq 1 after the hclk edge at
       482843750 ps, expected 0``
   * - one more ``hclk`` register on ``irq`` (``hclk_irq``)
     - 8 cases with 38 errors
   * - the register file never sees lane 3 in RESET (``lane3_slips``)
     - ``lane_reset_slip_direction_3`` alone: ``ERROR SLIPS 3 00010000 in
       the reset, 00000000 before it``

Copies with the level register one or two core cycles later, run once by
hand, fail the same 8 cases as ``hclk_irq``.

No case fails, so there is no miss to list. These rows of the table, or parts
of them, have no test:

* An OVERFLOWS write in the cycle of an overflow. Lane 1 floods in
  ``irq_mask_overflow``, but the bench finds the flag's edge by STATUS reads
  and places no OVERFLOWS write.
* A SKEW_MAX write in the cycle of a new peak. The outcome differs from that
  of a write one cycle away only for a peak that lasts one cycle, which no
  request here makes, and a read cannot follow a write by one cycle, so the
  one cycle of 0 cannot be read.
* A marker on the last sample captured before the write side's clock stops.
  Whether it is taken depends on the phase of the lane clock against the
  read side's synchronizer, which this zero-delay bench does not vary. It is
  left to a bench of its own.
* Of the slip in flight and the resync, only a resync at the apply index of a
  granted slip. A resync before the grant, with a request still waiting, and
  a strobe with RESYNC_ARM set during a slip are not run.

The check has these limits:

* ``resync_settle`` takes the cycle in which the read side sees a marker
  toggle from the RTL's two synchronizer stages. The model takes the toggle in
  the same cycle, and ``make check-marker-record`` runs the same decision
  against the model (Marker toggle and the record).
* Only the RTL is run, with one set of clock phases (``hclk`` from 2 ns,
  lanes from 1.3, 3.1, 4.9 and 6.4 ns). ``hclk`` is held low before each
  placed access, which the bus allows but no other bench does.
* ``marker_closed`` cannot tell whether the marked sample was written. A
  toggle that changes during the closure is recorded as it stands after the
  opening, so the lanes would wait for the next marker either way.
* ``skew_clear`` does not place its clear, because SKEW is set in every cycle
  above the limit.
* The IRQ_MASK meets take one flag of each set rule: STROBE_MISMATCH and
  SYNC_GEN with SYNC_NOROLL for the epoch generator, every COUNT_FLAG at
  once, lane 1's UNDERFLOW and OVERFLOW for the lanes' fill events, and
  SKEW.
* Lane 1 floods with its clock at 5,000 ps, faster than the specification's
  133 MHz, because no input at the lane rate raises the fill: the write side
  writes at most one sample per lane cycle and the read side takes one per
  core cycle. The write pointer then steps by up to two between core edges,
  which the zero-delay simulation passes through the Gray code intact.
* The OVERFLOW writes one edge before and after the flag's edge are judged
  by the latency rule alone. A write that clears bit 5 one edge late leaves
  the level register high for one cycle, and ``irq`` may or may not pulse,
  so the bench allows either. Only the writes on the flag's edge tell a level
  register that holds the old mask, as ``overflow_old_mask`` shows.
* A level register that holds the new flag with the old mask, or the reverse,
  for one core cycle shows at ``irq`` only if an ``hclk`` edge falls in that
  cycle. The IRQ_MASK cases place one in the cycle of the write's edge and one
  in the cycle after. Every ``hclk`` edge of the bench comes 1 ns or more
  after the level's change, where the synchronizer's first stage cannot miss
  it, so ``irq`` must follow on the second edge. To place these ``hclk``
  edges, the bench holds ``hclk`` low after the write's toggle, so that
  ``hclk`` cycle lasts up to 35 ns.
* The second write of an ``irq_mask_status_clear`` pair is not placed. Its
  edge is taken from the bus, four core edges after the ``hclk`` edge that
  follows its address phase, and the second or third ``hclk`` edge of the
  interrupt's latency leaves about one ``hclk`` period of tolerance there.
* ``irq_mask_after_reset`` applies each reset alone, resets lane 2 only, and
  runs with the receive window closed and every lane idle.
* ``lane_reset_reads`` reads with the lane reset held for many cycles, not in
  the cycles of its synchronizer.
* ``underflow_clear``, ``irq_mask_overflow``, ``slips_read`` and
  ``slip_resync`` rest on trials that repeat the same lane state. The bench
  checks that lane 1's fill after the marker is the same in every trial of
  ``underflow_clear`` and ``irq_mask_overflow``, and the cycle of the dropped
  vector in every trial of ``slips_read``.
* The grant cycle in ``slips_read`` and ``slip_resync`` is taken from the
  slip plan's latencies in the specification, and only one retard slip of
  lane 1 is run.
* The sign-off command's bench does not carry these cases, because it
  already has twelve runs, its maximum.

Marker toggle and the record
----------------------------

The read side records the marker toggle as it stands seven cycles after
ACQUIRE restarts on a resync or a fill failure, and a marker whose toggle it
first sees in that cycle is recorded and not used (Aracari-RSMP interface,
section Requests that meet). The model takes the toggle in the cycle after
the second core edge that follows the write, as the RTL's two synchronizer
stages give it. It records 6 cycles after a window opening, 5 after a lane
reset and 9 after the core reset, counted from the read side's first running
cycle, and 7 after a resync or a fill failure, which are the RTL's record
cycles as a probe of every lane's record strobe gave them
(``scripts/marker_record_probe.sv``, counting a record only where the gated
clock loads it).

The ``settle`` case reaches the decision. An armed strobe with EPOCH_LOAD 300
aligns the epoch before the lanes acquire. Two armed strobes on time then
restart ACQUIRE, so that lane 0's read side records the toggle one cycle
before it first sees the toggle of its next marker, and after the second
strobe in that very cycle. Lanes 1 to 3 see their markers 20 cycles later and
use them both times. Lane 0 uses the first marker and waits one epoch after
the second, so the last stretch starts in core cycle 7,904. The model with
the toggle one cycle late uses both markers and starts that stretch in cycle
6,904. ``summary.txt`` warns of both decisions, as they lie inside the margin.

``make check-marker-record`` runs the testbench on the RTL with
``+test=settle`` and judges its log with ``scripts/bench_verdict.py``: the
named test, vectors compared without a mismatch, no error, one BENCH PASS and
the simulator's exit status 0. It also runs the probe on ``resync``,
``window``, ``resets``, ``settle`` and ``workload`` and compares every lane's
record cycles with the model's, 20 lanes in all. ``make
check-marker-record-faults`` runs it on bad inputs, and each fails as it
must:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - run
     - result
   * - the expectation of a model that takes the toggle with its sample
       (``tests/cases/settle/make_bad.py``)
     - 17 problems: the last stretch ends after 749 vectors where that model
       gives 1,695, all 749 differ, and lane 0's PEAK amplitude reads 324,981
       where it gives 325,036
   * - a copy of the RTL whose ACQUIRE waits 6 cycles (``short_wait`` of the
       requests-meet faults)
     - 16 problems: lane 0 uses the marker met by the record, 1,680 vectors
       differ, and lane 0's PEAK amplitude reads 325,036 where the model
       gives 324,981
   * - the record cycles of the model from before release 4.1
     - 20 differences, and the model's self-test
       ``test_record_cycles_of_the_rtl`` fails on that model too

The sign-off command's bench holds twelve runs, its maximum, so it does not
carry the case. ``make check-sync-jitter`` leaves it out too, because a
synchronizer one edge late moves the toggle past the record and turns the
decision by design.

The model's timing differs from the RTL's in two places, which the margin of
8 cycles hides and no compared case shows. They are listed as weaknesses:

* Until the first resync, the model's epoch index reaches the read sides one
  cycle after the RTL's (cycle 1,025 against 1,024), and the model's epoch
  counter reads one less than the RTL's. From a resync on the two agree. The
  ``settle`` case therefore resyncs before the lanes acquire: without it, a
  strobe on time for the model set SYNC_NOROLL in the RTL and moved the
  RTL's epoch by one cycle, and the samples near the next search jump were
  read one cycle late.
* After lane 1's overflow in ``fifo`` (lane clock 7.0 ns) the RTL records
  the toggle in cycle 4,221 and the model in 4,220. It was not traced, and
  ``fifo`` is left out of the record comparison.

Configuration lock
------------------

LOCK is CTRL bit 2 (Specification, section Configuration lock). The model
and both benches were written from the specification's rule before the RTL
was read, and then run on it.

The model holds LOCK and, for the rule, SKEW_LIMIT as a register without the
skew monitor. The self-test has two lock tests: the rule on the register file,
and the rule in two cases, ``resync`` with LOCK set before its EPOCH_LOAD
write, whose armed strobes then load 0 instead of 300, and ``resets``, whose
core reset clears LOCK so that a later EPOCH_LOAD write is taken.

``+test=lock`` runs on the ``workload`` case without the vector comparison
and checks, in this order:

* CTRL reads 0 after the core reset, a CTRL write of 0x3 reads back 0x3
  with LOCK clear, and EPOCH_LOAD and SKEW_LIMIT take writes (0x123 and
  0x3F00F).
* With every lane tracking, a CTRL write of 0x7 reads back 0x7. CTRL is then
  written with every value of bits 2:0 and reads back each with LOCK set.
* Writes of EPOCH_LEN 600, EPOCH_LOAD 0x456 and SKEW_LIMIT 0 end OKAY and
  read back the old values. The old values still act: STATUS.SKEW stays
  clear with SKEW_NOW above 0, TIME counts past 610, and an armed strobe
  later stamps SYNC_TIME with EPOCH_LOAD 0x123. That resync clears
  RESYNC_ARM and leaves LOCK.
* IRQ_MASK, SKEW_MAX, STATUS and every writable lane register take their
  writes while locked. LOOP is written in all four lanes and each is read
  back. Every lane then starves until it underflows and, once the lanes track
  again, floods until it overflows, as ``underflow_clear`` and
  ``irq_mask_overflow`` do for one lane, so that each OVERFLOWS and UNDERFLOWS
  reads 1 before its clear and 0 after it. SKEW_MAX is cleared from its peak
  with the window closed, where SKEW_NOW is 0, and the lanes' flags are
  cleared there too. With STROBE_MISMATCH set, CTRL writes of 0x4 and 0x6
  take ``irq`` low and high again, and the STROBE_MISMATCH clear takes it low.
* After ``hresetn`` CTRL reads LOCK and IRQ_EN as before, and writes to the
  three registers change nothing.
* After the core reset CTRL reads 0, and the three registers read their
  reset values and take writes.

The sign-off list already holds twelve runs, its maximum, so the lock run
joins the ``crossing`` run: ``+test=crossing +then=lock`` runs the lock
checks after the crossing cases in the same simulation. After another test
the lock run first releases a core reset at the epoch phase of the run's
first release, so that the markers keep their lead and the lanes acquire
again. ``+test=lock`` alone runs the same checks from the case's own reset.

Nine requests-meet cases place LOCK against another request or a reset,
with these outcomes on the RTL. They agree with Aracari-RSMP interface,
section Requests that meet, Configuration lock.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - case
     - requests and outcome checked
   * - ``lock_resync_clear``
     - RESYNC_ARM set and a CTRL write with bit 2 set on the edge on which
       a resync clears RESYNC_ARM, as ``ctrl_keeps_arm`` places it. A write
       of 0x5 leaves CTRL at 0x5 and the next strobe resyncs. A write of 0x4
       leaves CTRL at 0x4 and the next strobe mismatches. In both, CTRL
       reads 0x4 after the next strobe and EPOCH_LOAD refuses a write.
   * - ``lock_next_transfer``
     - The CTRL write that sets LOCK and a write to EPOCH_LEN, EPOCH_LOAD or
       SKEW_LIMIT back to back, the second address phase in the data phase
       of the first. The second write acts 19 core edges after the first.
       With the lock first the register keeps its value, and with the lock
       second it takes the write. A CTRL read in the data phase of a write
       of 0x6 returns 0x6.
   * - ``lock_after_reset``
     - LOCK set, then a write of EPOCH_LOAD in the first ``hclk`` cycle
       after ``hresetn``, lane 2's reset and ``core_rst_n``, each at its
       minimum length. After ``hresetn`` the write ends with ERROR and LOCK
       is kept. After the lane reset it ends OKAY and changes nothing. After
       ``core_rst_n`` it ends with ERROR, CTRL and EPOCH_LOAD read 0, and
       the next write is taken.
   * - ``lock_write_hresetn``
     - LOCK set, then a write to EPOCH_LEN, EPOCH_LOAD or SKEW_LIMIT with
       ``hresetn`` asserted 1 ns after the core edge before the write's
       fourth edge, and again 1 ns after the fourth edge. The write ends
       without a response, CTRL reads 0x4, the register keeps its value, and
       a write after the release changes nothing.
   * - ``lock_write_core_reset``
     - The same writes with ``core_rst_n`` alone, which ends the write with
       ERROR, and with every reset at once, which ends it without a
       response. At both points CTRL reads 0, the register reads its reset
       value and takes the next write.
   * - ``lock_set_hresetn``
     - A CTRL write of 0x7 with ``hresetn`` at the same two points. Before
       the fourth edge CTRL reads 0, also 100 core cycles later, and
       EPOCH_LOAD takes a write. After it CTRL reads 0x7 and EPOCH_LOAD
       refuses the write.
   * - ``lock_set_core_reset``
     - The same CTRL write with ``core_rst_n`` alone and with every reset.
       At both points CTRL reads 0 and EPOCH_LOAD takes a write.
   * - ``lock_write_reset_sweep``
     - Each reset (``hresetn``, ``core_rst_n``, every lane reset alone, and
       all at once) asserted 1 ns after each core edge from the address
       phase of a write to each locked register (edge -7) to the cycle after
       its data phase (edge 10), 18 points each. The points cover the
       request toggle in the synchronizer and every ``hclk`` cycle of the
       data phase. Each point is judged by the interface's rules for that
       reset and reports at most one error.
   * - ``lock_set_reset_sweep``
     - The same for the CTRL write that sets LOCK.

The reset cases are in the requests-meet bench, because their outcome
turns on the core edge at which the reset falls against the write's fourth
edge, and that bench places an access to act on a given core edge. The reset
bench applies resets by ``hclk`` cycle in AHB reads from random start states,
and its judge holds the outcomes of section Resets in transfers between
clocks, which has no lock rows. The ``crossing`` run places each reset in
every ``hclk`` cycle of a write to SKEW_LIMIT, EPOCH_LOAD or a lane's LOOP,
with LOCK clear.

The failing cases that the change must guard against are listed below with
the tests that would show each and the planted faults that they were seen to
fail on. The faults are copies of the sources written by
``tests/cases/lock/make_bad.py``. ``make check-lock-faults`` runs the lock
run on 17 RTL copies, the requests-meet bench on 10 RTL copies, 8 of them
among the 17, and the model's self-test on 5 model copies. Each must fail,
the lock run with the error named for the fault and the requests-meet bench
with every case named for it. ``lock_set_late`` and ``request_kept`` act only
when a reset cuts a transfer, which the lock run never does, so only the
requests-meet bench runs them.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - failing case
     - tests
     - planted faults, and what failed
   * - LOCK cleared by ``hresetn``
     - lock run, CTRL and the three registers after ``hresetn``; ``meet:
       lock_after_reset``, ``meet: lock_write_hresetn``, ``meet:
       lock_set_hresetn``
     - ``hresetn_clears``, LOCK cleared by ``hresetn`` as well as by the
       core reset: the lock run (CTRL 0x2 where 0x6 is due), ``lock_after_reset``,
       ``lock_write_hresetn`` and ``lock_set_hresetn``
   * - LOCK kept by the core reset
     - lock run, CTRL after the core reset; ``meet: lock_after_reset``,
       ``meet: lock_write_core_reset``, ``meet: lock_set_core_reset``; model
       self-test
     - ``reset_keeps``: the lock run; ``power_on_clears``, LOCK cleared only
       while ``core_rst_n`` and ``hresetn`` are both asserted: the lock run,
       ``lock_write_core_reset`` and ``lock_set_core_reset``;
       ``model_reset_keeps``: both lock tests
   * - LOCK set after the edge of its CTRL write
     - ``meet: lock_set_hresetn``, ``hresetn`` right after the fourth edge
     - ``lock_set_late``, LOCK set one edge late from a flop that
       ``hresetn`` clears: ``lock_set_hresetn`` (CTRL 0x3 where 0x7 is
       due)
   * - a write cut by a reset and performed after the release
     - ``meet: lock_set_core_reset``, ``meet: lock_write_core_reset``, each
       reset one edge before the fourth edge
     - ``request_kept``, the core half's access kept through the core
       reset: both cases
   * - a locked register that still takes a write
     - lock run, read back and the old values acting, and again after
       ``hresetn``; ``meet: lock_next_transfer``; model self-test
     - ``skew_limit_unlocked``, ``epoch_len_unlocked``,
       ``epoch_load_unlocked``: the lock run and ``lock_next_transfer``;
       ``model_skew_limit_unlocked``: the register file's lock test
   * - a CTRL write with bit 2 set that drops IRQ_EN or RESYNC_ARM
     - lock run, the write of 0x7, every value while locked and ``irq``
       after writes of 0x4 and 0x6; ``meet: lock_resync_clear``, ``meet:
       lock_next_transfer``; model self-test
     - ``drops_irq_en``: the lock run (also ``irq`` low after 0x6) and
       ``lock_next_transfer``; ``drops_resync_arm``: the lock run and
       ``lock_resync_clear``; ``model_drops_irq_en``: the register file's
       lock test
   * - a lock that does not read back
     - lock run and every lock meet, CTRL read with every bit compared;
       model self-test
     - ``no_readback``: the lock run and all three lock meets;
       ``model_no_readback``: both lock tests
   * - a CTRL write with bit 2 at 0 that clears or sets LOCK
     - lock run, CTRL written before and while locked; model self-test
     - ``zero_write_clears``, ``any_write_locks``: the lock run;
       ``model_zero_write_clears``: both lock tests
   * - a lock that refuses another register
     - lock run, IRQ_MASK, CTRL's RESYNC_ARM and IRQ_EN, SKEW_MAX, STATUS,
       and LOOP, OVERFLOWS and UNDERFLOWS of every lane written while locked
     - ``irq_mask_locked``, ``ctrl_locked``, ``skew_max_locked``,
       ``status_locked``: the lock run; ``lane_writes_locked``, every lane
       write refused at the lane requests in the top, and
       ``lane_clears_locked``, lane 3's OVERFLOWS and UNDERFLOWS clears
       refused: the lock run

The lock faults ``hresetn_clears``, ``lock_set_late`` and ``request_kept``
also fail the sweep cases, at edges -1 and 0.

The lock tests have these limits:

* A lock that took effect up to 18 core cycles after its write would pass,
  because the next transfer acts 19 core edges later at the soonest. No bus
  access can see the difference. ``lock_set_hresetn`` catches a late lock
  only where ``hresetn`` clears what holds it, as in ``lock_set_late``.
* The sweep cases place every reset, each lane reset alone among them,
  1 ns after every core edge of a locked write and of the write that sets
  LOCK. Points at other phases within an ``hclk`` cycle are not placed.
* No planted fault lets a locked register take a write that ``hresetn``
  cuts. ``hresetn`` does not reach the core half, so a fault in the lock's
  own gating does not act only then.
* ``reset_keeps`` leaves LOCK unknown from power-up in the four-state
  simulator, so on that copy the requests-meet bench fails from
  ``skew_clear`` on and stops at its error limit before the lock cases. It
  runs in the lock run alone, and ``power_on_clears`` stands in for it in the
  requests-meet bench. All seven lock cases fail on that copy, because each
  ends with a core reset that leaves LOCK set. ``lock_write_core_reset`` and
  ``lock_set_core_reset`` fail on their own core resets as well.
* The lane clears are checked from a count of 1 only, in the lanes of the
  ``workload`` case.
* No planted fault acts only at the sweep's points away from edges -1 and 0,
  and ``power_on_clears`` reaches the bench's error limit before the sweep
  cases.
* SKEW_LIMIT's lock shows in no compared vector, and none can show it. The
  register reaches only the skew monitor's comparison, which sets
  STATUS.SKEW and through it ``irq``, neither of them in a vector, and the
  model leaves the skew monitor out. Its hold is checked by the ``resync``
  run's read-back and STATUS read and by the lock run's SKEW_LIMIT write
  while locked.
* A lock that takes effect late is caught without ``hresetn`` from 15
  core edges after its write, by the read in the write's data phase, and
  from 18 by the CTRL read-back. On a copy with LOCK set D edges late, D of
  1 to 14 passed and 15 to 30 failed. A lock up to 14 edges late acts on
  nothing that a bus access can reach before it.

Locked writes and the EPOCH_LEN minimum in compared vectors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two cases put the EPOCH_LEN minimum (Specification, section Epoch generator)
and the lock into the compared vectors:

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - case
     - register writes
     - what a taken write would change
   * - ``epoch_minimum``
     - EPOCH_LEN 100 in cycle 40, while the counter is below 511. The pilot
       and the markers repeat every 512 samples.
     - Epochs of 101 cycles, in which no lane qualifies, so no vector
   * - ``resync``
     - CTRL 0x4 in cycle 2,000 with every lane tracking, then EPOCH_LEN 599,
       EPOCH_LOAD 700 and SKEW_LIMIT 0 in cycles 2,100, 2,200 and 2,300
     - EPOCH_LEN ends the first stretch after 600 of its 1,301 vectors.
       EPOCH_LOAD, loaded by the armed strobe, moves the markers past the
       fill limit, so the second stretch is lost. SKEW_LIMIT sets
       STATUS.SKEW only.

The ``resync`` case's expected vectors and summary are the same as before
the writes. Its run is in the sign-off list, and both runs are made by
``make check-register-writes``. The bench reads EPOCH_LEN back as 511 after
``epoch_minimum``, and LOCK, EPOCH_LEN 999, EPOCH_LOAD 300, SKEW_LIMIT
0x3FFFF and STATUS.SKEW clear after ``resync``. The output monitor's epoch
spacing follows the case's EPOCH_LEN writes by the same two rules. The
model's self-test adds ``test_epoch_len_minimum`` (the stored value of writes
from 0 to 0xFFF and the case's 512-cycle epochs) and
``test_lock_in_resync_case`` (the held registers, both resyncs loading 300,
and other vectors from the case without the lock).

``make check-register-writes-faults``
(``tests/cases/register_writes/make_bad.py``) plants four faults. Each
compared run must fail with vectors other than expected, and each model copy's
self-test in the test named for it:

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - planted fault
     - run
     - what failed
   * - ``epoch_len_as_written``, RTL storing the written value
     - ``epoch_minimum``
     - no vector of the model's one stretch (10 errors), EPOCH_LEN read as
       0x064, COUNT_FLAG 3:0 set
   * - ``lock_refuses_nothing``, RTL taking all three writes while locked
     - ``resync``
     - the first stretch ends after 600 of 1,301 vectors and the second is
       missing (15 errors), the three registers read as written, SKEW set
   * - ``model_epoch_len_as_written``
     - ``epoch_minimum``
     - the copy expects no vector, and the RTL gives 4,936 beyond it;
       ``test_epoch_len_minimum`` fails
   * - ``model_lock_open``, the model's lock taking every write
     - ``resync``
     - the copy expects 600 vectors, and the RTL gives 1,970 mismatching
       ones; 6 of 27 self-tests fail, ``test_lock_in_resync_case`` among
       them

The two cases have these limits:

* SKEW_LIMIT changes no compared vector, as the model leaves out the skew
  monitor. Its lock shows in ``resync`` through the bench's read-back and
  STATUS read alone.
* ``epoch_minimum`` writes EPOCH_LEN once, with 100, while the counter is
  below 511. A write below 511 while the counter is above 511, the values
  510 to 512 and 0 on the RTL, and such a write while locked are not run.
  The model's self-test checks the stored values only.
* The runs with delayed clock phases leave out ``resync``. Coverage, the
  mutant draws and the gate-level runs take in the changed case through the
  sign-off list from release 3.0's build on.

Comparison with release 3.0
---------------------------

Release 4.0's read enables and clock gates must change no output in any
cycle. ``make check-release-compare`` simulates release 4.1's RTL and
release 3.0's (commit 4de7c86) side by side on the same random stimulus and
compares them cycle by cycle. It runs in ``make signoff``. It is not in CI,
because it reads release 3.0's RTL from the repository's history and fails
plainly where that commit is absent, and CI's checkout is not known to carry
the history.

The method is a lockstep simulation, not a proof. Release 3.0's peak scan
still reads its magnitude array one index past the last lag, which a proof
would have to let take any value, and the gated registers could be matched
only under equivalence settings that take a gate's latch as an enable. Both
say less than they appear to, while the simulation runs both designs as
they are, release 3.0's unused read included.

Release 3.0's files (as ``designs/rsmp_top.json`` and
``designs/rsmp_lane.json`` of that commit list them) are copied out of the
history into the build folder, and every module and package name takes the
prefix ``r30_``. The harness ``tests/compare/release_compare_tb.sv`` holds
both tops, driven by the same pins, and four partition pairs, each driven by
its lane's pins and what the current top's boundary registers give its own
partition, so that both copies of a pair see the same inputs. It reuses the
bench's clock generator, lane source and AHB master, and runs in Verilator,
two-state, from random start values, as ``make check-clock-phases`` does.
``scripts/release_compare.py`` writes one random case per seed through the
model's stimulus writer and judges the logs.

.. list-table::
   :header-rows: 1

   * - level
     - compared at every falling edge of
     - signals
   * - top
     - ``core_clk``
     - ``out_valid``, ``out_data``, ``out_epoch``, ``irq``, ``scan_out``,
       ``hrdata``, ``hreadyout``, ``hresp``
   * - top, AHB side
     - ``hclk``
     - ``hrdata``, ``hreadyout``, ``hresp``, ``irq``
   * - partition, four pairs
     - ``core_clk``
     - every output port
   * - registers behind the gates, in every partition of both tops and
       pairs
     - ``core_clk``
     - ``u_window.side_sample_q`` and ``side_tag_q``, the correlator's
       ``magnitude_q``, ``scanning_q``, ``scan_lag_q``,
       ``best_magnitude_q``, ``best_lag_q``, ``peak_lag`` and
       ``peak_magnitude``, ``u_loop.freq_q``

The gated registers load in exactly the cycles in which release 3.0's
enables loaded them, so they are compared too. The banks' read data and the
window's capture registers are not, because they keep an old word wherever
a read is now left out. The verdict fails on any difference, on a run that
did not end or that exited non-zero, on fewer compared core cycles than the
bench's ``workload`` run (20,861), and on a run in which an event below did
not occur or a read enable or gate enable was not seen both high and low.

Each case runs 25,000 core cycles with lane clocks 133 to 400 ppm fast or
slow (at least one of each) at random first edges, and in every fourth case
one lane 7% fast so that it overflows in TRACK; ``hclk`` of 15, 20 or 27 ns;
random pilot delay, amplitude and noise; one pulse each of ``core_rst_n``,
a lane reset and ``hresetn``; up to three window closures of 3 to 2,000
cycles; two gaps in a lane's samples and one stopped lane clock; three
unarmed strobes and one resync armed through CTRL; and AHB writes of
IRQ_MASK, CTRL, SKEW_LIMIT, STATUS, EPOCH_LOAD and the lanes' LOOP and
counter words, with random reads of the map and of unmapped addresses.

At commit c3677ed (release 4.1's RTL), seeds 1 to 8 compared 199,848 core
cycles at the top and found no difference at any port or register. The runs
held 63,224 cycles with ``out_valid`` high, 85 advance and 108 retard slips,
188 epochs, 8 resyncs, 8 resets of each kind, 24 window openings, 8 clock
stops, 16 sample gaps, 2 overflows and 1 underflow, 112 AHB writes and 6,490
reads. In every run each read enable was high in 41 to 48% of the running
lane cycles, the result gate opened once per search, the magnitude and
frequency gates in 197 to 304 cycles and the scan gate in 985 to 1,440. A
wider run by hand, seeds 101 to 140 (999,240 core cycles, 10 overflows and
22 underflows), found no difference either.

``make check-release-compare-faults`` makes each fault in a copy of the RTL
in the build folder and requires the comparison to fail on seeds 1 and 2 at
the named level. It also requires a missing commit to fail.

.. list-table::
   :header-rows: 1

   * - planted fault
     - first difference, seed 1
   * - the window's prefetch gate held open (its enable tied to 1)
     - no port; ``u_window.side_sample_q`` at cycle 27
   * - ``enable_even`` held low in the one step that reads word 0x4d of the
       even bank
     - partition 2 ``sample_i`` at cycle 1,380, top ``out_data`` at 1,382,
       ``hrdata`` at ``hclk`` cycle 791
   * - ``COMPARE_COMMIT=0000000``
     - ``FAIL release compare: commit 0000000 is not in this clone``

The prefetch gate held open (survivor 23 of release 4.0's top-level draw)
changes no output port. With the gate open ``side_sample_q`` takes the
bank's word in every cycle, but only the search jump reads it, and the
control issues the two prefetches and the jump at countdowns 2, 1 and 0 of
the same search in consecutive indices, carried to the window on the same
clock without enables. No load can therefore fall between the second
prefetch and the jump, and a restart between them cancels the jump, whose
successor has its own prefetches. The mutant costs power alone, and only
this comparison's register check or a power figure shows it. Held open by
hand on seeds 1 and 2, the magnitude, scan and result gates changed the
outputs (``out_data`` at cycles 1,613 and 1,327, a PEAK read at 2,361),
while the frequency gate held open and both read enables held high changed
nothing, since release 3.0 loaded and read there in every cycle.

The two targets take 41 s and 60 s on three cores. The comparison leaves out
scan shift and test mode (``scan_en`` and ``test_mode`` are low after the
first nanosecond), unknown values (it is two-state), the netlists, partition
inputs that the top never gives, NUM_LAGS other than 4, EPOCH_LEN and LOCK
writes, and states that the random cases reach seldom, such as an overflow
in SEARCH or a resync that moves the epoch by more than 100 cycles.

Limits
------

Two items stand open in ``signoff/pending``: the busy power target
(``power_recovery``, section Power recovery) and the capacitance correlation
(``rc_correlation``, section Own checks). The comparison with release 3.0 is
not in CI. The checks have these limits:

* Gate-level simulation has no timing, and power comes from activity without
  cell delays, so glitch power is left out.
* The idle power covers 1,000 cycles of each stretch of one workload per
  grade, in mode ``func`` only.
* The sign-off DRC did not check density, and the IR drop analysis feeds the
  grid at its pin shapes with ideal supplies.
* In the partition's equivalence with the RTL in release 2.0's build, 24
  register next states rested on random simulation, not on a proof.
* The partition was not timed alone again with the top's pin arrivals after
  the lane clocks were balanced. The flat timing covers those paths.
* The slack and capacitance correlations are run on the partition only.
* The slip latency is measured in RTL simulation only.
* No test of the SRAMs and no pattern generation for scan exist.
* Waits of 4 and 5 cycles on entry to ACQUIRE are caught only with the
  synchronizer delay on, and a wait of 6 only by the requests-meet case
  ``resync_settle`` and by the ``settle`` case (sections Mutants and Marker
  toggle and the record).

The IRQ_MASK checks have these limits:

* No mutant of the sign-off draws fell in IRQ_MASK or the interrupt level.
  The checks were seen to fail on copies of the register file instead
  (section Requests that meet, and Verification history, section Release
  1.1).
* An IRQ_MASK write in the cycle in which a flag is set, and the order of an
  IRQ_MASK write and a STATUS clear, are not placed by the ``irqmask`` run.
  The interface names the requests-meet cases for them.
* In the ``irqmask`` run the latency of ``irq`` is bounded from the end of
  each write, not from the edge on which the write takes effect, and the
  underflows also set COUNT_FLAG 2 in seed 20, so UNDERFLOW 11:8 are checked
  with that flag set beside them. The requests-meet cases measure ``irq``
  from the edge on which a flag sets or a write to IRQ_MASK, CTRL or STATUS
  takes effect (``irq_latency`` and the IRQ_MASK meets), and
  ``irq_mask_underflow`` checks UNDERFLOW 1 alone. The requests-meet bench
  judges ``irq`` at the second ``hclk`` edge after the level's change, so an
  interrupt path one ``hclk`` register or one or two core registers slower
  fails it (section Requests that meet).

Misses and weaknesses
---------------------

Besides the limits above and those of each check's section, these stay
listed:

* In ``resync`` the RTL's lanes see the first resync pulse and the next epoch
  index one core cycle later than the model (cycles 205 and 905 against 204
  and 904), so the RTL's pilot generator has stepped once more before that
  epoch index. The first search's PEAK agrees only because the two chips are
  equal, and vectors are compared in order, not by cycle, so no compared
  output shows the offset (runs/peak_analysis.rst).
* The ``ahb``, ``crossing`` and ``irqmask`` runs were not traced against the
  model's pilot, since their events are in no case.
* The OVERFLOW meet runs lane 1's clock at 5 ns, outside the specification.
  With both clocks at 7.5 ns the fill rises in TRACK only by retard slips,
  and a tracking lane starts at a fill of 451 or less, so about 50 slips are
  needed. Trials that left samples out of lane 1's stream as a fast pilot did
  not overflow repeatably, because the loop's answer depended on how long the
  lane had tracked, and a drift the loop follows needs about 15,000 cycles
  for each of the case's 16 trials, more than the whole bench takes.
* The model's record after an overflow in ``fifo`` and its epoch index until
  the first resync (section Marker toggle and the record).
* The four requests-meet cases for clears that land apart each emulate one
  split: the ready synchronizer late against the slave's transfer state, the
  valid and state registers late against the sample, one counter byte late
  against the other, and one read data bit early against the rest. Other
  splits and other edges of the reset are not run. ``hresetn_write_retarget``
  also holds the first stage of the core half's request synchronizer for one
  core edge, a timing choice and not an effect of the reset, because at
  150 MHz the core half otherwise takes the request before the ``hclk`` edge
  that the waiting address phase meets. ``lane_reset_vector`` judges lane 1's
  field by value, against the partition's last eight samples before the
  reset, not by the edge that took it.
* SKEW_LIMIT's lock in no compared vector, and a lock up to 14 core edges
  late (section Configuration lock).
* The mutant survivors without a test (section Mutants).
* The correlator is simulated at sizes 4 and 12 only, and at 12 only in the
  workload scenario on RTL (section Correlator size 12).
* Mutant 90 of the top's seed 2 at 150 MHz has a case, ``advance_parity``,
  that no run of the sign-off list carries (section Mutant 90 at 150 MHz).
  Neither ``make check-grade-150`` nor the case roots' READMEs name the case
  yet.
