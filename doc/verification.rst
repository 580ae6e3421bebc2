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

The model also holds the top's CTRL and, from release 1.1, IRQ_MASK with its
reset value 0x0000FFFF and bits 31:16 reading 0, and gives ``irq`` by the
interrupt rule of the specification. Since commit 6aa67fc an EPOCH_LEN write
below 511 stores 511 in the model, as in the specification and the RTL. It
does not model the skew monitor, so SKEW stays out of its STATUS and of its
``irq``.

``tests/model/test_model.py`` checks the model itself: the pilot sequence,
the Farrow arithmetic against hand values and floating point, the loop
arithmetic, the slip plan, round robin, the count flag, the resync status, the
workload's throughput accounting, the interrupt rule for each STATUS bit with
its mask bit set and clear and with IRQ_EN clear, IRQ_MASK's width and reset
value, the samples near each search jump, and that the case files are current
with their generators. At commit d315fb2 it passes 21 of 21 tests, and with
``RSMP_MODEL_WRONG=1``, which plants one wrong expected value, it fails 1 of
21 as it must. Copies of the model were seen to fail as well: with an
interrupt that ignores IRQ_MASK 2 of 21 fail, with bits 31:16 of IRQ_MASK kept
1 of 21, and with one more sample after each jump 2 of 21.

Since commit 94831c0 it also checks that a marker's toggle is seen one cycle
before its sample's write pointer, and both decisions of the ``settle`` case
(Marker toggle and the record). At commit 85c58f8 it passes 23 of 23 tests,
and fails 1 of 23 with ``RSMP_MODEL_WRONG=1``. A copy of the model that takes
the toggle with its sample, as the model did before commit 3345afe, fails 3
of 23: the two new tests and the ``settle`` case's ``expect.hex``.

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
       NOROLL_TIME, and RESYNC_ARM cleared after its strobe. Since commit
       574ef4e the case sets CTRL.LOCK once every lane tracks and then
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
       next write performed.
   * - ``xcheck``
     - A 600-cycle run from reset in four states. No control output unknown
       after reset, ID, STATUS, IRQ_MASK and every lane out of TRACK. From
       release 1.1 it is run by ``make check-xcheck`` only, and ``irqmask``
       takes its place in the sign-off command's list, which holds twelve
       runs at most. ``irqmask`` starts with the same checks.
   * - ``irqmask``
     - Release 1.1's IRQ_MASK on the ``workload`` case, without the vector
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

The ``irqmask`` run raises the STATUS flags as follows. Each row's flags are
read from STATUS before the mask checks, and the checks cover whatever is
read. The figures are from the sign-off runs of the bench at commits 2528eae
and 1de1fe2 (Release 1.1 runs) and of release 2.0's build at commit a816004,
seed 20, which read the same flags and end after 9,736 core cycles.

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

Held bench
~~~~~~~~~~

From release 4.0 the testbench in ``tb/`` and the compared cases in
``tests/cases`` are held by the sign-off command's lock check and stay as
release 3.0 left them. A change of the RTL is met by the runs as they stand.
A weakness found in them is met by an own check or probe outside the held
files, or listed. Release 4.0's read enables and clock gates were not
written into the bench, and the runs reach them only through the compared
vectors and register reads (Design review, P-1 and P-2).

Bench results
-------------

Release 3.0's build at commit 4de7c86 was made from a fresh clone with an
empty build folder by ``make signoff SIGNOFF_FLAGS=--record``
(runs/release_3_0.rst), as release 2.0's at commit a816004 was. Its sign-off
runs of both levels (``signoff run signoff/rsmp_lane.toml`` and
``signoff/rsmp_top.toml``) ran all twelve runs on the RTL in a two-state
simulator, each from a random start state with its own seed. The partition is
tested through the top, as its four instances in the testbench, and its list
holds ``xcheck`` where the top's holds ``irqmask``. Every run passes at both
levels.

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
   * - ``ahb``, ``resets``, ``crossing`` with the lock run joined
     - pass
   * - ``xcheck`` (partition), ``irqmask`` (top)
     - pass

In the same sign-off runs the twelve runs also passed on the synthesized and
the final netlists of both levels, each from four start states (three random
seeds and all ones), 24 of 24 at each level. The gate-level runs have no cell
or wire delays.

Release 1.1 runs
~~~~~~~~~~~~~~~~

In release 1.1's build at commit 050bea2 (runs/release_1_1.rst), where the
sign-off command took a copy of the RTL with release 1.1's patches applied,
all twelve runs passed on the RTL and on the synthesized and final
netlists at both levels. Coverage was 99.1% of lines and 99.0% of branches
for ``rsmp_top`` and 99.4% and 99.1% for ``rsmp_lane``, and the mutants 29 of
30 and 18 of 20 (top) and 26 of 30 and 20 of 20 (partition), with the
survivors named below. The paragraphs that follow record the runs made while
the patches were written.

The RTL of release 1.1 maps 0x024, so the bench of release 1.0 fails its
``ahb`` run there, with 0x024 read as 0x0000FFFF where an unmapped word must
read 0. This was seen in the four-state simulator.

``signoff run signoff/rsmp_top.toml --only lock,design,bench,coverage`` was
run on the release 1.1 RTL twice: with the bench at commit 2528eae, which adds
the IRQ_MASK checks and ``irqmask`` in place of ``xcheck``, and at commit
1de1fe2, which adds the samples near search jumps. Both passed the design
check and all twelve runs. The workload's figures are unchanged (20,861
cycles in the window, 20,855 vectors, 6 slips). In the second run every run
that compares vectors found its samples near search jumps on ``out_data`` as
the model gives them, from 24 (``workload``) to 144 (``window``), and the
``ahb``, ``crossing`` and ``irqmask`` runs said that they do not check them.
There is no shared lock folder, so the lock check was not applicable.

The partition's sign-off tests it through the same testbench and the top's
RTL, so ``signoff run signoff/rsmp_lane.toml --only design,bench,coverage``
was run with the bench at commit 1de1fe2 as well. Its list still holds
``xcheck`` and not ``irqmask``. All twelve runs passed, and the partition's
coverage is as in release 1.0's build (99.4% of lines and 99.1% of branches).

All thirteen tests of the bench at both commits, ``xcheck`` included, also
passed on the release 1.1 RTL in the four-state simulator, with the kit's
cell and SRAM models as ``tools/checks.mk`` gives them and the simulator's
default seed.

The IRQ_MASK checks were seen to fail on two copies of the register file
kept outside ``rtl/``, with the bench at commit 1de1fe2 in the four-state
simulator. With release 1.0's register file, ``irqmask`` fails with 46
errors: IRQ_MASK reads 0, ``irq`` stays high with every set flag masked, and
8 times the STATUS read after that finds that ``irq`` was high with no flag
under the mask. ``marker`` fails with 1 error, and ``ahb`` and ``resets``
with 2 and 3. With the interrupt level of that file held at 0, ``irqmask``
fails with 79 errors and ``marker`` with 3, of which 10 and 1 are ``irq`` low
after a STATUS read that shows a flag under the mask. The check of the
samples near search jumps fails on the mutants 99, 102 and 103 of the
sign-off draw (Release 1.1 mutants).

With release 1.1's function in the sources themselves and the benches of
commit 8f4c2bc, all twelve runs pass at both levels, with the coverage and
mutants given in Mutants of the sources with release 1.1.

Clock phases and seeds
~~~~~~~~~~~~~~~~~~~~~~

The plusargs ``core_phase_ps``, ``hclk_phase_ps`` and ``laneK_phase_ps`` delay
the first edge of a clock by the given time. ``make check-clock-phases``, one
of ``make checks``, builds the bench with the top's RTL in the same two-state
simulator and makes the runs below, listed in
``tests/cases/clock_phases/runs.txt``. Each starts from a random start state
with ``+verilator+rand+reset+2`` and the seed given. A run passes when its log
shows the delayed first edges, vectors without a mismatch, no error and
``BENCH PASS`` as the bench's last line. A failed build, a run that does not
start, a time-out (120 s) or a missing log fails the check.

The runs were first made by hand with the bench as of commit b4f8b7d, and
every one passed. The results below are from ``make check-clock-phases`` on
commit e6a2489, which holds the clock gates and SRAM read enables of commits
10ae96a to 392c3a0. Every run passed. The build took 6 min 27 s on four
cores, and the twelve runs 6.5 s together.

.. list-table::
   :header-rows: 1
   :widths: 14 10 58 18

   * - run
     - seed
     - first edges delayed by (ps)
     - result
   * - ``window``
     - 14
     - lanes 0 to 3: 3000, 1500, 5000, 700
     - pass, 0.4 s
   * - ``window``
     - 41
     - hclk 7000
     - pass, 0.4 s
   * - ``window``
     - 42
     - hclk 13000, lane 0 6000
     - pass, 0.4 s
   * - ``window``
     - 43
     - core 1000, hclk 3500
     - pass, 0.4 s
   * - ``window``
     - 44
     - core 2500, lane 0 4000, lane 2 2000
     - pass, 0.4 s
   * - ``ahb``
     - 19
     - lane 0 3000, lane 3 5500
     - pass, 0.6 s
   * - ``ahb``
     - 51
     - hclk 7000
     - pass, 0.7 s
   * - ``ahb``
     - 52
     - hclk 13000, lanes 0, 1 and 3: 6000, 2500, 2000
     - pass, 0.7 s
   * - ``ahb``
     - 53
     - core 1000, hclk 3500
     - pass, 0.6 s
   * - ``ahb``
     - 54
     - core 2500, lane 2 4000
     - pass, 0.7 s
   * - ``workload``
     - 61
     - lane 0 3000, lane 2 5000
     - pass, 0.6 s
   * - ``workload``
     - 62
     - core 1000, hclk 13000
     - pass, 0.6 s

``make check-clock-phases-faults``, one of ``make check-faults``, makes the
same runs on a copy of the RTL with the mutant ``!window_open_q`` stuck at 0
in ``state_code``. It passes only when the check fails and the ``window`` runs
of seeds 41, 42 and 43 each fail at the read in the first IDLE cycle (``lane 0
STATE reads 1 in a cycle after its window copy falls``). On commit e6a2489
it passed in 6 min 17 s, 6 min 8 s of them the build. All five ``window``
runs failed with that error, seeds 14 and 44 as well, and the ``ahb`` and
``workload`` runs passed.

Commit e6a2489 still holds the gates of the partition's register block, the
top's register file and the loop filter terms, which release 4.0 takes out
again (commits 6c74c7d and 972d8f7). In release 4.0's build at commit
8f26dd4 ``make signoff`` ran the twelve runs on its RTL, and all passed.

In the runs by hand this mutant, and a second with the lane-clock window
synchronizer's first stage never reset, were run on the partition's mutated
netlist from its sign-off mutant run. With the second the ``ahb`` runs of
seeds 19, 51 and 54 failed at the FILL reads of lanes 0 and 3. The second
mutant has no make target and was not run again.

The bench as of commit 87c84a0, with its reads at fixed times, was run the
same way for comparison. Its ``ahb`` run of seed 19 with lane 0 delayed by
3000 ps failed on the real RTL (FILL 55 where 52 was expected), and its
``window`` run of seed 41 with hclk delayed by 7000 ps passed with the IDLE
mutant in, because its read no longer fell in the first IDLE cycle.

Coverage
--------

Line and branch coverage of the twelve RTL runs, from the sign-off runs of
release 3.0's build at commit 4de7c86 (the bar is 90%):

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
   * - ``rsmp_lane``
     - 99.4% (615 of 619)
     - 99.1% (219 of 221)
   * - ``rsmp_top``
     - 99.1% (1,022 of 1,031)
     - 99.0% (385 of 389)

Release 2.0's build at commit a816004, without LOCK, gave 99.1% (1,019 of
1,028) and 99.0% (383 of 387) for ``rsmp_top`` and the partition's figures
above. The runs with release 1.1's RTL at commits 2528eae, 1de1fe2 and 79fffe3 gave
the same figures. Release 1.0's build, without IRQ_MASK, gave 99.1% of lines
(1,015 of 1,024) and 99.0% of branches (380 of 384) for ``rsmp_top`` and the
partition's figures above, with the same branches unreached.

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
     - 3 and 2
   * - ``rsmp_top``
     - 28 of 30 (93.3%)
     - 15 of 20 (75%)
     - 0 and 1

The figures are from the sign-off runs of release 1.0's build at commit
a816878, except the partition's control draw, which is from ``signoff run
signoff/rsmp_lane.toml --only mutants`` with the cases as of commit 64a5eeb.
Release 1.0's build gave 16 of 20 there, with survivor 91, which the
``window`` case now catches. The last recorded sign-off before release 1.0
(commit 258c23b) gave 26 of 30 and 17 of 20 for the partition and 26 of 30
and 14 of 20 for the top. Every other survivor below was listed before, and
four earlier survivors at the top are now caught.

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

Survivors of release 1.0's build, by the number that the sign-off command
gives each, and what became of them:

.. list-table::
   :header-rows: 1
   :widths: 8 30 14 48

   * - level
     - mutant
     - outcome
     - test or reason
   * - partition
     - ``u_control.wait_q`` never reset (0)
     - survives, caught since commit 8f4c2bc
     - Every exit from a core reset passes through the window opening, which
       loads the settle count. A lane reset does not, and the ``ahb`` run
       now puts a marker in the first sample written after one (Mutants of
       the sources with release 1.1).
   * - partition
     - bit 10 of ``u_pilot.generator_q`` inverted in the hold path (2)
     - survives
     - The hold path runs only while the pipeline fills after a read-side
       reset, for an even number of cycles, so the inverted bit returns
       before the first step.
   * - partition
     - ``u_pointer.flags_a_q`` never reset (22)
     - survives
     - No compared result changed, the first search's PEAK included.
   * - partition
     - ``u_correlator.scan_lag_q`` never reset (25)
     - survives
     - It is loaded at every capture before it is read.
   * - partition
     - bit 2 of ``u_control.wait_next`` stuck at 0 on a restart (91), so
       ACQUIRE waits 3 cycles instead of 7 before it records the marker
       toggle
     - caught
     - New in release 1.0's build, where it survived. ``+test=window`` catches
       it since commit 64a5eeb: the case's fifth closure starts in the cycle
       that leaves lane 0's marker sample in its input registers, and that
       sample is written at the first gated lane edge after the opening.
       With a wait of 3 the read side records the toggle before the held
       marker's toggle has crossed, parks on the old marker and searches one
       epoch early. Lane 0 then ends with a retard slip, COUNT_FLAG 0, PEAK
       amplitude 17,592 where the model gives 324,848, and only 4 of the 5
       stretches are seen.
   * - partition, top
     - ``u_control.prefetch_side`` inverted or stuck at 0 in one of the two
       prefetch indices, ``u_control.prefetch`` stuck at 1 in the search's
       countdown (partition 94, 97, 108), lane 2's ``found_move[0]`` stuck at
       1 in the second prefetch (top 102), lane 3's ``u_window.prefetch_q``
       inverted (top 99) and a bit of lane 0's side sample stuck (top 103)
     - survive, all six caught since commit 1de1fe2 (Release 1.1 mutants
       below)
     - Each changes only the two side samples that fill slots 0 and 1 of
       the window at the search's jump, so only the first two interpolated
       samples after the jump differ. The lane counts as tracking, and
       ``out_valid`` can rise, only at the next epoch vector, hundreds of
       cycles later. The two samples reach ``out_data`` only with
       ``out_valid`` low, where release 1.0's bench compared nothing,
       and they left MU, FREQ and PEAK unchanged in every run.
   * - top
     - lane 0's ``u_farrow.flags_h2_q`` never reset (1)
     - survives
     - The first gated edge after a reset passes its start value to the next
       stage for one index while the lane is in ACQUIRE. Its valid flag
       cannot raise ``out_valid`` there, and its epoch, first and last flags
       are overwritten by the next epoch and the search's own dump before any
       result is kept.
   * - top
     - ``u_window.gate_enable`` never reset (29)
     - survives
     - The register only enables the aligner's clock gate. While the core
       reset is asserted the aligner's registers are held in reset whether
       their clock runs or not, and one cycle after the release the register
       holds the synchronized window, as the design's does. The bench starts
       it at 0, the reset value, so its start value is never seen either.
   * - top
     - ``u_register_access.start`` stuck at 1 as the load condition of
       ``access_wdata`` (92)
     - survives
     - The AHB half holds ``request_wdata`` from its launch until the next
       launch, which follows the acknowledge. ``access_wdata`` is used only in
       the cycle after ``start``, by the register file and by the boundary
       register towards the partitions, and then holds the value taken at
       ``start`` in both designs.
   * - top
     - lane 0's ``u_control.start`` stuck at 1 in ``dumping_q || start``
       (94)
     - survives
     - The read side accumulates through the search's 32-index countdown, so
       the correlator restarts a dump with its first flag. The jump restarts
       the count before that dump reaches its last sample, so nothing is
       captured, and the jump uses the lag captured at the search dump's end.

Four survivors of earlier runs were drawn again at the top and caught by
checks of the bench:

* Lane 3's ``u_lane_reset_sync.stage1_q`` stuck at 1 (21), by ``+test=ahb``.
  With lane 3's reset alone, one sample of the fourth lane cycle is written
  (FILL 1).
* The aligner gate's test enable inverted (27), by ``+test=fifo``. When it
  was first caught, by ``+test=window`` and ``+test=workload``, ``out_data``
  changed in the fifth to seventh cycles of a low window.
* Lane 2's core clock gate's test enable inverted (28), by
  ``+test=contention``. When it was first caught, by ``+test=window`` and
  ``+test=workload``, lane 2's slice of ``out_data`` changed twice in the 24
  cycles after the window opened, because the read side flushed its samples
  in flight while the window was closed.
* Bit 0 of the constant in ``state_next == READ_SEARCH`` inverted in lane
  0's ``checked`` (96), by ``+test=ahb`` since commit 7fb671c. The index
  check then runs in ACQUIRE and TRACK instead of SEARCH and TRACK, so a
  fill failure in SEARCH is acted on only when TRACK is entered. At the end
  of the run lane 0 is reset between two markers and its samples are dropped
  from 60 to 520 lane cycles after the next marker. The fill drains in the
  search, and UNDERFLOWS must count 1 and OVERFLOWS 0 by 800 cycles after
  the marker. With the mutant the fill has wrapped past 500 by TRACK, and
  lane 0 reads UNDERFLOWS 0 and OVERFLOWS 1.

The run named first for each is the one that the mutant table of release
1.0's build (``mutants.csv`` of the sign-off command) gives as catching it.

Survivor 91 was also run on a copy of ``lane_control`` outside ``rtl/`` that
loads a wait of 1 to 7 in lane 0 alone. The ``window`` run failed with waits
of 1, 2 and 3 and passed with 4 to 7, both in the two-state simulator of the
sign-off runs (seed 14) and in the four-state simulator (seed 1). The RTL
passed in both, in the four-state simulator with seeds 1 and 2. With lane 0's
first edge moved by 0 to 7,000 ps in steps of 500 ps, and the closure found
again by ``model/cases.py`` for each phase, a wait of 3 failed and a wait of 4
passed at all 15 phases. At the nominal synchronizer latency the held
marker's toggle has crossed by the time a wait of 4 records it, so the bench
cannot tell a wait of 4 to 6 from 7. The synchronizer latency runs below
catch waits of 4 and 5.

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

Release 1.1 mutants
~~~~~~~~~~~~~~~~~~~

``signoff run signoff/rsmp_top.toml --only mutants`` drew the top's mutants
from the release 1.1 RTL, first with the bench at commit 2528eae and then at
commit 1de1fe2. Both runs drew the same mutants.

.. list-table::
   :header-rows: 1

   * - level and bench
     - all
     - control
     - proved equivalent
   * - ``rsmp_top``, release 1.0 RTL, release 1.0's build
     - 28 of 30 (93.3%)
     - 15 of 20 (75%)
     - 0 and 1
   * - ``rsmp_top``, release 1.1 RTL, commit 2528eae
     - 29 of 30 (96.7%)
     - 15 of 20 (75%)
     - 1 and 1
   * - ``rsmp_top``, release 1.1 RTL, commit 1de1fe2
     - 29 of 30 (96.7%)
     - 18 of 20 (90%)
     - 1 and 1
   * - ``rsmp_lane``, release 1.0's build and commit 64a5eeb
     - 26 of 30 (86.7%)
     - 17 of 20 (85%)
     - 3 and 2
   * - ``rsmp_lane``, release 1.1 RTL, commit 1de1fe2
     - 26 of 30 (86.7%)
     - 20 of 20 (100%)
     - 3 and 2

With the bench at commit 2528eae the survivors were 1, 92, 94, 99, 102 and
103, the same changes at the same places as in the table of release 1.0's build
above. Mutant 29 (``u_window.gate_enable`` never reset) was proved
equivalent in this draw and replaced. Mutant 20 (``out_data`` of lane 3's
aligner slice never reset) is caught by ``irqmask``, through the check of the
outputs in the core reset that it takes from ``xcheck``.

Mutants 99, 102 and 103 each change a side sample loaded for the search's
jump. The specification gives the partition's sample of every read index in
SEARCH and TRACK and passes it to ``out_data`` two cycles later whatever
``out_valid`` is, so the bench at commit 1de1fe2 compares the samples read
from two cycles before to three after each jump on ``out_data``. The sample
of the jump itself differs under each of these mutants, in every run that
compares vectors, for example in ``workload`` lane 0's sample of cycle 1312
reads 0xE1830C where the model gives 0xE1C30C (103) and lane 3's reads 0
where the model gives 0x19431D (99). The sign-off run names ``rollover`` as
catching all three. These runs were first made in the four-state simulator on
the sign-off command's mutated netlist, with ``+signoff_mutant=N``, which
also showed that the new check leaves 1, 92 and 94 alive.

The survivors of the bench at commit 1de1fe2 are 1, 92 and 94, and the
reasons in the table of release 1.0's build stand. Mutant 1 changes flags of one
index in ACQUIRE that are overwritten before any result is kept, 92 changes
``access_wdata`` only in cycles in which nothing reads it, and 94 restarts a
dump that the jump cuts before it captures anything. None of them changes a
port or a register read in any run, so no test was added for them.

The partition's lane RTL is unchanged in release 1.1, but its sign-off runs
the same testbench, so ``signoff run signoff/rsmp_lane.toml --only mutants``
was run with the bench at commit 1de1fe2 too. Mutants 94, 97 and 108 of
this draw are the prefetch changes of release 1.0's table, and they
are caught by the samples near the search jump (``rollover`` for 94 and 108,
``contention`` for 97). Mutant 91 stays caught by ``window``. The survivors
are 0, 2, 22 and 25, the same changes as in release 1.0's table, and
its reasons stand: the reset values of ``u_control.wait_q``,
``u_pointer.flags_a_q`` and ``u_correlator.scan_lag_q`` are never used, and
the inverted bit of the pilot generator returns before the first step.

The draws hold two mutants of ``top_register_file`` (14 and 104), neither in
IRQ_MASK or the interrupt level, and both caught, so they say nothing of the
new logic. The bad inputs in Release 1.1 runs stand in for it there.

Mutants of the sources with release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With release 1.1's function in the sources themselves, ``signoff run
signoff/rsmp_top.toml --only mutants,coverage`` and the same for
``signoff/rsmp_lane.toml`` were run at commit 79fffe3, whose benches are
those of commit 8f4c2bc, each with its own ``--out``. They drew the same
mutants as the draws above:

.. list-table::
   :header-rows: 1

   * - level
     - all
     - control
     - proved equivalent
     - survivors
   * - ``rsmp_top``
     - 29 of 30 (96.7%)
     - 18 of 20 (90%)
     - 1 and 1
     - 1, 92, 94
   * - ``rsmp_lane``
     - 27 of 30 (90%)
     - 20 of 20 (100%)
     - 3 and 2
     - 2, 22, 25

The sign-off table names ``ahb`` as catching the partition's mutant 0. The
same draws at commit d43120e, before the bench changes of this plan's
synchronizer latency, requests that meet and ``irq`` sections, and at commit
d9e8194, after them but before the ``ahb`` run's lane reset ahead of a
marker, gave 26 of 30 at the partition, with 0 among the survivors, and the
top's figures above. Each survivor was
looked at again:

* Top 1 (lane 0's ``u_farrow.flags_h2_q`` never reset) and partition 22
  (``u_pointer.flags_a_q`` never reset) hold index flags that every gated
  read-side edge loads from the stage before. The start value passes down
  the pipeline for one index while the lane is in ACQUIRE, where its valid
  flag cannot raise ``out_valid`` and ``out_epoch`` follows ``out_valid``.
  Its epoch, first and last flags are overwritten by the next epoch and the
  search's own dump before any result is kept. No port or register shows
  the flags, so no test can.
* Top 92 (``access_wdata`` loaded in every cycle) changes the register only
  in cycles in which nothing reads it. The AHB half holds ``request_wdata``
  from its launch to the next launch, which follows the acknowledge, so in
  the cycle after ``start`` both designs hold the same value.
* Top 94 (a dump restarted by ``start`` during the search's countdown) is
  cut by the jump before it reaches its last sample, so nothing is
  captured, and the jump uses the lag captured at the search dump's end.
* Partition 0 (``u_control.wait_q`` never reset) survived because no run
  put a marker in the first cycles after a lane reset. A lane reset alone
  leaves the partition's window copy high, so no restart follows, and the
  read side counts its wait from the reset value of 7. With the mutant it
  keeps the 0 of TRACK and never records the toggle, so the first toggle
  change counts as a new marker. Since commit 8f4c2bc the ``ahb`` run
  releases lane 0's reset five lane edges before a marker's capture. That
  marker is the first sample written after the reset, and its toggle is seen
  in the seventh cycle after the read side leaves reset, the cycle of the
  record, so lane 0 must wait for the next marker. On a copy of
  ``lane_control`` without that reset value the run fails with ``ERROR lane
  0 STATE 2 900 cycles after a marker in its first written sample``, and the
  RTL passes. The earlier reason given for this survivor, that every exit
  from reset passes through the window opening, holds for the core reset
  only.
* Partition 2 (bit 10 of the pilot generator inverted in the hold path): the
  generator holds only while the ``present`` flag is low, which happens only
  while the pipeline fills after a read-side reset, for an even number of
  cycles, so the bit is back before the first step. A copy of
  ``lane_pilot`` with the bit inverted while ``present`` is low passed
  ``+test=rollover`` in the four-state simulator, and one with the bit
  inverted in every step failed it with 13 errors, so the hold path is the
  one the mutant changes. No input makes ``present`` low for an odd number
  of cycles, so no test can show it.
* Partition 25 (``u_correlator.scan_lag_q`` never reset) is loaded at every
  capture before it is read.

The coverage of the same runs is unchanged: 99.1% of lines (1,019 of 1,028)
and 99.0% of branches (383 of 387) for ``rsmp_top``, and 99.4% (615 of 619)
and 99.1% (219 of 221) for ``rsmp_lane``, with the branches listed under
Coverage unreached. The bench passed all twelve runs at both levels in
``signoff run --only lock,design,bench`` at commit 79fffe3, each level with
its own ``--out``. The sign-off runs of release 2.0's build at commit
a816004 gave the same mutant figures and survivors at both levels.

Draws with LOCK in the sources
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With LOCK in ``rtl/`` at commit 39a335a, ``signoff run signoff/rsmp_top.toml
--only mutants --seed N -j 3 --out build/so_mut_top_N`` and the same for
``signoff/rsmp_lane.toml`` were run for seeds 1, 2 and 3 (``-j 4`` for seed
2). Draw 2 at the top holds the same mutants, with the same numbers and
outcomes, as the second draw of Release 2.1 lock. Draws 1 and 3 are not the
default draw that the figures above come from, which the command makes
without ``--seed``.

.. list-table::
   :header-rows: 1

   * - level
     - seed
     - all
     - control
     - proved equivalent
     - survivors
   * - ``rsmp_top``
     - 1
     - 24 of 30 (80%)
     - 14 of 20 (70%)
     - 0 and 2
     - 0, 4, 9, 17, 22, 26, 96, 99, 102, 104, 105, 108
   * - ``rsmp_top``
     - 2
     - 25 of 30 (83.3%)
     - 15 of 20 (75%)
     - 3 and 1
     - 1, 7, 15, 16, 24, 96, 97, 99, 100, 107
   * - ``rsmp_top``
     - 3
     - 24 of 30 (80%)
     - 18 of 20 (90%)
     - 0 and 1
     - 0, 1, 2, 9, 16, 21, 99, 101
   * - ``rsmp_lane``
     - 1
     - 27 of 30 (90%)
     - 16 of 20 (80%)
     - 5 and 0
     - 1, 2, 23, 90, 92, 106, 108
   * - ``rsmp_lane``
     - 2
     - 26 of 30 (86.7%)
     - 16 of 20 (80%)
     - 2 and 2
     - 6, 8, 14, 18, 96, 100, 110, 111
   * - ``rsmp_lane``
     - 3
     - 27 of 30 (90%)
     - 18 of 20 (90%)
     - 0 and 0
     - 10, 14, 17, 106, 107

The top fails its bar of 85% in all three draws. The partition passes both
bars in all three. Each run took 416 to 744 s on three or four cores.

New checks of the bench, each in its own task or block:

* ``hrdata`` must hold while ``hreadyout`` is low and between transfers. It
  may change only on the edge that raises ``hreadyout`` at the end of a
  transfer's wait states, or with ``hresetn``. Checked in every run.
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
  until the lane's next search.

The checks were seen to fail on a copy of the RTL in the build folder with
each mutant applied by hand and selected by a plusarg, in the two-state
simulator with the sign-off runs' plusargs, and the copy without a mutant
passed all twelve runs. The failing runs and first errors were:

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - draw and number
     - mutant
     - failing runs and error
   * - top 2, 15
     - ``acknowledged`` inverted as the load condition of ``hrdata``
     - all twelve, ``hrdata changed from 00000000 to 000f0000 with
       hreadyout 0``
   * - top 2, 16
     - lane 1's UNDERFLOWS decode stuck at 1
     - ``irqmask``, lane 1 UNDERFLOWS 0 after the writes, 1 before
   * - top 1, 4
     - lane 3's OVERFLOWS decode at word 2 (MU)
     - ``irqmask``, lane 3 OVERFLOWS 0 after the writes, 1 before
   * - top 3, 9
     - COUNT_TIME loaded while its flag is set
     - ``marker`` and ``irqmask``, COUNT_TIME 0 went from 00000000 to
       00006012 with its flag set
   * - top 3, 99
     - lane 2 never records the marker toggle at the end of its wait
     - ``ahb``, lane 2 STATE 2 900 cycles after a marker in its first
       written sample
   * - top 2, 100
     - lane 0's ``pending_q`` never reset
     - ``irqmask``, lane 0 in TRACK 150 cycles after an epoch
   * - partition 2, 18
     - ``parked_q`` never reset (lane 0)
     - ``irqmask``, lane 0 STATE 2 900 cycles after a reset while parked

With the bench of commit def3694, ``signoff run signoff/rsmp_top.toml --only
design,bench,mutants --seed 2 -j 4 --out build/so_after_top_2`` passed the
design check, all twelve runs and the mutants:

.. list-table::
   :header-rows: 1

   * - level and bench
     - all
     - control
     - proved equivalent
     - survivors
   * - ``rsmp_top``, seed 2, commit 39a335a
     - 25 of 30 (83.3%)
     - 15 of 20 (75%)
     - 3 and 1
     - 1, 7, 15, 16, 24, 96, 97, 99, 100, 107
   * - ``rsmp_top``, seed 2, commit def3694
     - 27 of 30 (90%)
     - 16 of 20 (80%)
     - 3 and 1
     - 1, 7, 24, 96, 97, 99, 107
   * - ``rsmp_top``, seed 1, commit f1960c5
     - 25 of 30 (83.3%)
     - 14 of 20 (70%)
     - 0 and 2
     - 0, 9, 17, 22, 26, 96, 99, 102, 104, 105, 108
   * - ``rsmp_top``, seed 3, commit f1960c5
     - 25 of 30 (83.3%)
     - 19 of 20 (95%)
     - 0 and 1
     - 0, 1, 2, 16, 21, 101

The sign-off table names ``rollover`` as catching 15 and ``irqmask`` as
catching 16 and 100. Draws 1 and 3 at the top were run again on release
3.0's bench (commit f1960c5, ``signoff run signoff/rsmp_top.toml --only
mutants --seed N -j 2``, 18 min 12 s and 15 min 1 s beside the release
build). Draw 1 now catches top 1's 4, and draw 3 catches 9 and 99, as the
copy with hand-applied mutants showed. Both stay at 25 of 30, below the bar
of 85% that the sign-off command holds its own draw to, and each of their
survivors has a written reason below or stands open. Seed 1's control draw
is at its bar of 70%. The three draws of the partition were not run again
with the new bench, so their figures above are those of commit 39a335a,
all above both bars.

The new checks lengthen ``irqmask`` from 10,522 to 14,808 core cycles and
``ahb`` from 21,052 to 23,691, and the twelve runs from 127,509 to 134,434
cycles in all (5.4%). In the sign-off run above the twelve runs took 2.6 s
of simulation together, far below the limit of 40 s. Its mutant check took
927 s on four cores against 585 s for the same draw at commit 39a335a, on a
machine shared with other runs, so the two times are not a clean measure of
the change. The CI job (``--only lock,design,bench,coverage,mutants`` at both
levels) was not timed with the new bench.

Survivors with no test, and why:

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
       its marker. No case has such a lane.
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
situation, and no test was written for them yet. They stay open:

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
  that exact cycle.
* Top 2, 96 (lane 2's parked base loaded whenever ``park`` is low). It
  differs when a second marker follows within 448 samples and its pointer
  changes in the two core cycles before an epoch, while the lane is parked
  on the first. The lane then searches one epoch later.
* Top 1, 26 (lane 1's lane clock gate on the falling edge). The write side
  acts half a lane cycle late, which shows only where a crossing is judged to
  the cycle. The sign-off cases keep 8 cycles from every such limit.
* Top 1, 96 (lane 1's tag not moved on an advance). It shows at an epoch
  index within three indices after an advance slip of lane 1.
* Top 1, 99 and partition 3, 10 (lane 0's ``present`` flag stuck at 1 in a
  Farrow stage, the chip delay line never reset). Both change the chips
  before the first epoch after a read-side reset, so a search at that epoch
  gives another PEAK magnitude. This needs a case with the model's PEAK of
  such a search.
* Partition 2, 100 (``search_done`` through the search). PEAK is loaded
  with the last scan during a search, which a PEAK read during a search
  after a window reopening would show.
* Partition 2, 96 (``!zero`` stuck at 1 in ``mu_at_least_one``). It shows
  only at a zero index with ``mu`` of 1 or more held from before the lane
  left TRACK.
* Partition 1, 92 and 106, partition 2, 110 (pipeline flags never reset)
  and partition 1, 1 and partition 2, 6 (bits of the Horner steps) were not
  analysed in full.

Coverage and mutants of release 4.0
-----------------------------------

Release 4.0 adds the read enables and five clock gates to the partition's
RTL, and the sign-off command draws its mutants from them as from the rest.
The bench and its compared cases are held, so a drawn mutant in the new
logic can survive where the earlier draws had none. A mutant that holds a
read enable high changes power alone and no compared output. From release
4.0, coverage and the mutant draws of both levels run on each change of
``rtl/`` before layout, with

.. code-block:: text

   signoff run signoff/rsmp_lane.toml --only lock,design,bench,coverage,mutants
   signoff run signoff/rsmp_top.toml --only lock,design,bench,coverage,mutants

each with its own ``--out``. The bars are those of section Coverage (90% of
lines and branches) and section Mutants (85% of the first draw and 70% of
the control draw). A bar that fails is listed with each survivor and the
test that would catch it, and the design is not changed to remove a
survivor.

Release 4.0's figures come from the sign-off runs of its release build at
commit 8f26dd4, and the same figures and survivors came from the runs above
on the same RTL (commit fdd87c6) before its layout.

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - first draw
     - control draw
     - survivors
   * - ``rsmp_lane``
     - 99.4%
     - 99.1%
     - 28 of 30
     - 20 of 20
     - 2 (a pilot generator bit inverted), 22 (``u_pointer.flags_a_q``
       never reset)
   * - ``rsmp_top``
     - 99.1%
     - 99.0%
     - 28 of 30
     - 18 of 20
     - 1 (``u_farrow.flags_h2_q`` never reset), 23 (the window's prefetch
       gate held open), 93 and 95 (control)

Every bar holds. Survivor 23 of the top's draw is the one in release 4.0's
new logic. With the gate held open the prefetch registers take the bank's
word in every cycle between a prefetch and the search jump, and no compared
vector shows it. A test would need a valid output right after a jump that
follows its prefetch by a step. The bench is held, so the test is named and
listed, not added. Sections Coverage and Mutants above keep the figures and
survivors of the earlier releases, and the branches and survivors listed
there stay listed.

Equivalence
-----------

In the sign-off runs of release 2.0's build at commit a816004 the final
netlist of each level was proved equal to its synthesized netlist on every
output, register, clock, reset and macro input, with ``scan_en`` and
``test_mode`` at 0 and ``scan_out`` left out.
Against the RTL the top, with its partitions as boxes compared at their pins,
was proved in full. In the partition 2,274 of 2,298 register next states were
proved. The other 24, among them bits of ``u_farrow.g_part[0].addend1_q``,
rest on 64 random runs of 20,000 cycles, which found no difference.
``make equivalence-lane`` proves the placed partition equal to its RTL in CI.
It takes the placed netlist, not the final one, and was not run on release
2.0's build.

Own checks
----------

The project's own checks measure what the sign-off command does not. In
release 2.0's build at commit a816004 ``make signoff`` ran each of them after
the sign-off runs, on the final netlists and DEFs of both levels: the groups
``make checks`` and ``make check-correlation`` and the hand-off checks. The
figures below are from that build. Each check was seen to fail on a bad
input with ``make check-faults`` or ``make check-correlation-faults`` on
earlier builds, which the release build did not repeat.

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
       top (16 of 574, 4 of 450), with no mismatch and no unknown bit.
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
     - Standard-cell power of 7,500 ns of the workload's busy and idle
       stretches, simulated on the final netlists and analysed with each
       level's extracted parasitics. Slow corner, judged: busy 89.181 mW,
       idle 8.995 mW, 10.09% against at most 15%. Typical 10.25%, fast
       10.26%. The SRAMs are not counted.
     - pass
     - the idle stretch moved onto the busy one (100%), and made-up reports
       with idle at 20%, a dump without activity or missing, a missing
       section or corner, an unparsed line, partition power in the top and a
       cell net without parasitics
   * - TopMetal2 spacing (``check-tm2-spacing``)
     - The top's final DEF has 68 TopMetal2 shapes, none wider than 5 um, so
       the 5 um spacing rule does not arise.
     - pass
     - a 6 um line 4 um from another over more than 50 um
   * - clock tree (``check-clock-tree-lane``, ``check-clock-tree-top``)
     - Port register skew of every clock and the insertion offset of each
       partition, on the final netlists and extraction at the slow and fast
       corners in both modes, eight sessions, in the table below.
     - pass
     - small netlists with a port register three buffers late (0.415 ns of
       skew), both partitions four buffers late (+0.535 ns), a clock net
       without parasitics, a renamed clock, constraints without port delays
       and a missing extraction file
   * - flat timing (``check-flat-timing``)
     - Both levels' final netlists and extraction timed flat, in the table
       below.
     - pass
     - the top's parasitics stretched on the worst path (-0.442 ns), and a
       partition's parasitics missing
   * - wire capacitance (``check-rc-correlation``)
     - The partition's global-route estimate against the slow-corner
       extraction on the 1,630 nets over 100 um, in the table below. 95% of
       each layer's nets must lie within 10%.
     - fail
     - the extraction read 15% high (0% within)
   * - slack correlation (``check-slack-correlation``)
     - The routed partition's 1,000 worst endpoints lose at most 0.401 ns
       (setup) and 0.341 ns (recovery) from placement, against a margin of
       0.45 ns, and 0.282 ns and 0.206 ns from the clock tree stage, against
       0.375 ns.
     - pass
     - the routed parasitics three times the extraction (1,000 endpoints
       beyond)
   * - floorplan and scan (``check-floorplan-lane``, ``check-floorplan-top``)
     - Utilization, keep-outs, pin sides, bank orientation, chains and
       routing layers of the placement: 58.4% in the partition's core and
       68.2% in the top's column, within 50% to 70%. ``make signoff`` does
       not run it, and CI runs it on the partition. The figures come from
       ``scripts/check_floorplan.py`` with the options of these targets, run
       separately on the placements of release 2.0's build.
     - pass
     - each of eight planted faults (``tests/cases/floorplan``)
   * - spare cells (``check-spare-cells-lane``, ``check-spare-cells-top``)
     - The spares of the final DEFs by type and cluster, every spare input
       tied low in its own cluster, no spare output or spare flop clock on a
       design net, and the farthest register from a cluster: 375 spares of
       18,393 placed cells in the partition and 165 of 9,639 at the top,
       206.4 um and 161.3 um against bounds of 270 um and 180 um.
     - pass
     - copies of the partition's layout with a spare output or input on a
       design net, a floating input, a cluster or a spare removed, a flop
       clock on a clock net, an overloaded tie, a changed or unknown master,
       no spares, and a missing DEF
   * - pins (``check-pins-lane``, ``check-pins-top``)
     - The outline and every pin shape of each level's abstract against the
       list written from release 1.1's abstract: 178 pins and 252 shapes in
       the partition, 347 pins and 413 shapes at the top, all equal.
     - pass
     - copies of the partition's abstract with a pin moved, missing, on
       another layer or of the other direction, and a changed outline

Clock tree bounds on the final layouts, in ns. The bounds are 0.10 ns of
port register skew and -0.10 to +0.10 ns of partition offset:

.. list-table::
   :header-rows: 1

   * - figure
     - ``func``, slow
     - ``func``, fast
     - ``shift``, slow
     - ``shift``, fast
   * - ``rsmp_lane`` ``core_clk`` port register skew
     - 0.051
     - 0.034
     - 0.051
     - 0.034
   * - ``rsmp_lane`` ``lane_clk`` port register skew
     - 0.005
     - 0.003
     - 0.027
     - 0.012
   * - ``rsmp_top`` ``core_clk`` port register skew
     - 0.041
     - 0.033
     - 0.078
     - 0.076
   * - ``rsmp_top`` ``laneK_clk`` and ``hclk`` port register skew, worst
     - 0.009
     - 0.007
     - 0.027
     - 0.012
   * - partition offsets from the top's own ``core_clk`` registers
     - +0.003 to +0.020
     - +0.032 to +0.038
     - +0.003 to +0.020
     - +0.032 to +0.038

The same check gives the mean insertion delay of the top's own ``core_clk``
registers as 2.201 ns at the slow corner and 0.871 ns at the fast one, and
of the partitions' ``core_clk`` registers, through both trees, 2.205 to 2.221
ns and 0.903 to 0.909 ns.

Flat timing, worst slack in ns:

.. list-table::
   :header-rows: 1

   * - session
     - setup
     - hold
   * - ``func``, slow
     - +0.151
     - +0.225
   * - ``func``, fast
     - +0.708
     - +0.044
   * - ``shift``, slow
     - +18.681
     - +0.218
   * - ``shift``, fast
     - +19.351
     - +0.044

Wire capacitance of the partition's nets over 100 um:

.. list-table::
   :header-rows: 1

   * - layer
     - nets
     - within 10%
     - median error
   * - Metal2
     - 104
     - 46.2%
     - +6.9%
   * - Metal3
     - 528
     - 41.7%
     - -1.1%
   * - Metal4
     - 325
     - 41.5%
     - +6.2%
   * - Metal5
     - 673
     - 29.9%
     - +4.2%

This miss stands in ``signoff/pending`` as ``rc_correlation``.

Power recovery
--------------

``make check-power-recovery``, one of ``make checks``, judges release 4.0's
power against release 3.0's at the slow corner. It runs after ``make
check-idle-power`` and reads that check's reports and dumps. The SRAMs are
counted per access by ``scripts/sram_power.py``: each rising clock edge of a
port is priced with the Liberty's energy for the enables found high at that
edge, and the leakage is added. ``tests/cases/power_recovery/base.txt`` holds
release 3.0's corner, span, windows and figures from the build of commit
4de7c86. The check fails on any bound missed:

.. list-table::
   :header-rows: 1

   * - figure
     - bound
   * - busy power, standard cells and SRAMs
     - 85% of release 3.0's, 108.452 mW
   * - standard cells, busy
     - release 3.0's 89.231 mW
   * - standard cells, idle
     - release 3.0's 9.082 mW
   * - idle share
     - 15%

It also fails when a dump log or the workload log gives another window or
span than the base, when another corner is judged, and on a missing, empty
or incomplete SRAM count or base line. ``checks.mk`` sets the idle power
span, corners and judged corner with ``override``, so that the command line
and the environment cannot change the measurement. A change of the
measurement is run on release 3.0 as well.

.. list-table::
   :header-rows: 1

   * - figure (mW)
     - release 3.0
     - release 4.0
     - verdict on 4.0
   * - SRAMs busy, counted
     - 38.360
     - 26.652
     -
   * - busy power, cells and SRAMs
     - 127.591
     - 110.674
     - fail
   * - standard cells busy
     - 89.231
     - 84.021
     - pass
   * - standard cells idle
     - 9.082
     - 8.482
     - pass
   * - idle share of the standard cells
     - 10.18%
     - 10.09%
     - pass

Release 3.0's column comes from the check on release 3.0's build, where it
fails the busy bound as the base must (run record SRAM power by access
count). Release 4.0's comes from the check on its layouts (run record Power
recovery). The busy bound stays missed and is listed as ``power_recovery``
in ``signoff/pending``.

``make check-power-recovery-faults``, one of ``make check-faults``, passes
its good case and must see each of fifteen planted cases fail: busy power
over 85%, standard cells busy and idle over the base, idle share over 15%, a
wrong busy window, idle window and span, the typical corner judged, a
missing, empty or incomplete SRAM count, a base file without a figure or
with an unknown line, and two dumps for the SRAM count, one with an SRAM
missing and one with an unknown write enable at a clock edge.

The judged busy slice holds only plain steps, in which each read port is
enabled at 500 of the 1,000 core cycles in release 4.0. ``make
power-recovery-use`` also counts each read port's enabled reads and new
words over the whole RTL workload run (25,001 core cycles, with acquisition,
six slips and the closed window) and checks the slice against the dump's
count. It is run by hand and is not part of ``make checks``. On release
4.0's layout each read port was enabled in 11,192 to 11,197 of the 25,001
cycles (44.8%) and returned a new word in 10,940 to 10,943 (43.8%), against
22,975 (91.9%) and 10,944 to 10,947 in release 3.0 (run record Power
recovery).

Not checked:

* The count leaves out the internal power of the SRAMs' address, data and
  mask pins.
* The simulation has no cell delays, so a glitch on an SRAM clock or enable
  does not show.
* Only one workload is priced, over one busy and one idle slice.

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

Every synchronizer is delayed at random. Before commit 5166e75 three of
them kept their nominal latency, because the bench timed a read by them: the
``rx_window`` pin synchronizer (``u_window.u_window_sync``) and the register
request synchronizer (``u_register_access.u_request_sync``) for the ``window``
run's reads of STATE in the first cycle of a closed window and the cycle
before, and the core-ready synchronizer (``u_ahb_slave.u_ready_sync``) for the
``resets`` run's read of SKEW_LIMIT right after a write refused after
``hresetn``. Three changes make those runs independent of the latency:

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
  stable for the whole reset, so a real first stage cannot miss it. Before
  this, the pin synchronizer took the rise after the core reset late at
  random, the lanes restarted one cycle later than the model gives, and
  ``resets`` read lane 1's PEAK amplitude as 340,344 where the model gives
  343,118 (seed 4, all four shifts).

``+sync_jitter=2`` takes every change one edge late, the slowest that a real
synchronizer gives.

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

With the fix of the miss below (a wait of 7 cycles on entry to ACQUIRE) and
the request synchronizer also at its nominal latency, ``make
check-sync-jitter`` passed 108 of 108 runs: the four cases at the four shifts
and the held-marker case at its 11 shifts, seeds 1 to 4 each, in 2 min 11 s on
three cores. ``check-sync-jitter-faults`` failed as it must on each of its
four bad inputs. In release 1.0's build at commit a816878, which also runs the
``resync`` case at the four shifts, ``make signoff`` ran the check with
seeds 1 to 4 and all 124 runs passed. On the release 1.1 RTL ``make
check-sync-jitter`` passed all 124 runs with the bench at commit 2528eae and
again at commit 1de1fe2, where every run also found its samples near search
jumps as the model gives them. The faults were not run again.

With every synchronizer delayed (commit 5166e75), ``make check-sync-jitter
JITTER_JOBS=4`` passed 124 of 124 runs in 1 min 55 s on four cores, and the
``window`` and ``resets`` cases at seeds 5 to 12 (``JITTER_SEEDS="5 6 7 8 9
10 11 12" JITTER_CASES="window resets" JITTER_HELD_SHIFTS=``) passed 64 of 64.
The closure reads of these runs met all four pairs of a late or nominal
request and fall. Before the bench and the model were changed, the same 124
runs with no synchronizer held passed 52. Of the others, 68 saw ``out_data``
change in the fifth cycle of a low window, and the four ``resets`` runs of
seed 4 read lane 1's PEAK amplitude as given above. ``make
check-sync-jitter-faults`` failed as it must on each of its five bad inputs.
The fifth is the ``window`` run with every change taken late on a copy of
``rsmp_lane`` whose STATE reads IDLE one cycle late after the window copy
falls (``!window_open_q`` stuck at 0 in ``state_code``), which fails with
``ERROR lane 0 STATE reads 1 in a cycle after its window copy falls``. The same
copy fails at nominal latency. With random delays it is caught only where the
request and the fall are taken alike, and seed 1 passed it. At commit 79fffe3
``make check-sync-jitter JITTER_JOBS=4`` passed 124 of 124 runs again, in
1 min 28 s on four cores, and ``make check-sync-jitter-faults`` failed as it
must on each of its five bad inputs. In release 2.0's build at commit
a816004 ``make signoff`` ran the check with seeds 1 to 4, every synchronizer
delayed, and all 124 runs passed. The faults were not run there.

``+test=resync`` was left out of the list at first. Up to commit 1ace559 it
failed in the four-state simulator at zero delay with the design's own
synchronizer (no lane acquires, STROBE_TIME count 1) and passed in the
two-state simulator of the sign-off runs. The fault was in the testbench. Its
event loop forks each register write of the case and reads the next event
before the forked process starts. The four-state simulator starts that process
when the loop blocks, as IEEE 1800, section Parallel blocks, requires, so it
wrote CTRL = 1 at the time of the EPOCH_LOAD write and address 0 for the three
writes after it. EPOCH_LOAD stayed 0, the resync in core cycle 200 loaded 0
instead of 300, and every epoch came about 550 cycles after the lanes'
markers, which had turned old by then (lane 0 parks in cycle 650 and drops the
marker in cycle 1,099, before the epoch in cycle 1,204). The two-state
simulator copies the loop's variables when the fork is executed, which hid the
fault. The testbench now copies the address and data in the fork (commit
ee9dfef). The run then passes in both simulators with the same stamps
(STROBE_TIME 0x0000212d, SYNC_TIME and NOROLL_TIME 0x0000312c), and so do the
other eleven runs in the four-state simulator. An epoch generator that loads 0
in a resync, or that inverts ``on_time`` in ``noroll_event``, fails the fixed
run in both simulators, as it failed the old run in the two-state one. With
the delay model, ``make check-sync-jitter JITTER_CASES=resync
JITTER_HELD_SHIFTS=`` passed 16 of 16 runs at the four shifts and seeds 1 to
4.

Before commit b3d051a the generator of the held-marker case placed every
closure one cycle late. It took ``rx_window`` as low at the edge of the
closure's own cycle, although the pin falls half a cycle after that edge, so
the lane gate passed one edge more than it assumed. The marker was then
written at the last gated edge before the stop and the sample after it was
held, as a trace of lane 0's write side showed for a closure in cycle 12,763
in a copy of the ``window`` case. Another lane's marker was held at some of
those closures only because the lanes' markers fall within a cycle of each
other, as lane 3's at lane 0's closure in the run described below. Every
held-marker figure above comes from those cases. The generator now takes each
closure from ``held_line`` in ``model/cases.py``, which the ``window`` case
uses too, and the marker itself is held. With it, ``make check-sync-jitter``
passed 124 of 124 runs (the five cases at the four shifts and the held-marker
case at its 11 shifts, seeds 1 to 4 each) in 2 min 32 s on three cores, and
``make check-sync-jitter-faults`` failed as it must on each of its four bad
inputs. On the copy of ``lane_control`` above, with the wait changed in every
lane, the held-marker case at shifts 0, 2,046, 4,092 and 6,138 gave these
results:

.. list-table::
   :header-rows: 1

   * - wait
     - delay
     - seeds
     - result
   * - 3
     - off
     - 1
     - 0 of 4 pass
   * - 4
     - on
     - 1 and 2
     - 0 of 8 pass
   * - 5
     - on
     - 1 and 2
     - 2 of 8 pass
   * - 6
     - on
     - 1 and 2
     - 8 of 8 pass
   * - 7
     - off
     - 1
     - 4 of 4 pass

``check-sync-jitter-faults`` passes the held-marker case with the delay off,
and fails the same log judged as a run with delays, a wrong expected vector,
the design's synchronizer in place of the model, ``lane_control`` with a
wait of one cycle on entry to ACQUIRE, and the partition whose STATE reads
IDLE one cycle late. The check is part of ``make checks``
and CI.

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
entry to ACQUIRE covered cycle ``c + 4`` only. The RTL now waits 7 cycles
(Design review, R3-1), and the held-marker runs pass.

Open and not run
----------------

Release 4.0 lists three open items in ``signoff/pending``: the busy power
target (``power_recovery``, section Power recovery), the slack correlation
(``slack_correlation``, Specification, section Timing budgets) and the
capacitance correlation (``rc_correlation``). Its coverage, mutants, clock
phase runs and sign-off results come from its build. The paragraphs below
record release 2.0's build, and the limits listed there stay listed.

Release 2.0's build at commit a816004 was made from a fresh clone with an
empty build folder by ``make signoff SIGNOFF_FLAGS=--record``, which ended
with the verdict OPEN. Both levels give SIGNOFF PASS and every own check
passes but one, so the design is not signed off. This item is open:

* The wire capacitance correlation fails (``rc_correlation`` in
  ``signoff/pending``). In release 2.0's build 29.9% (Metal5) to 46.2%
  (Metal2) of the partition's nets over 100 um lie within 10%, against 95%.
  Releases 1.0 and 1.1, which share one partition layout, gave 26.9% to
  46.2%. The best result of any attempt was 41.9% to 64.6%, with the
  router's forecast of the extraction on lane-final-6, which the flow does
  not keep because 13 endpoints then lost up to 0.526 ns from placement,
  beyond the placement margin. A net's capacitance follows the neighbours
  that detailed routing gives it (a coupling share of 0.1 to 0.7), and no
  estimate on the global routes was seen to follow them.

``signoff run --release`` then gave SIGNOFF PASS at both levels on the
same build. ``make -k check-faults`` ran on it afterwards: every planted
case failed as it must, except that the idle power check's own good case
stopped it, because its generator lacked the spare-output count; that is
fixed in commit d2796fa (runs/release_2_0.rst).

These were not run on release 2.0's build:

* the other bad inputs of the own checks (``make
  check-correlation-faults`` and ``make handoff-faults``), which were seen
  to fail on earlier builds
* the floorplan check and the equivalence of the placed partition with its
  RTL, which CI runs and ``make signoff`` does not. The floorplan script was
  run separately on the build's placements, with the figures above.
* the model's self-test and the runs with delayed clock phases

The checks that were run have these limits:

* Gate-level simulation has no timing, and power comes from activity without
  cell delays, so glitch power is left out.
* The idle power covers 1,000 cycles of each stretch of one workload, in
  mode ``func`` only.
* The sign-off DRC did not check density, and the IR drop analysis feeds the
  grid at its pin shapes with ideal supplies.
* In the partition's equivalence with the RTL, 24 register next states rest
  on random simulation, not on a proof.
* The partition was not timed alone again with the top's pin arrivals after
  the lane clocks were balanced. The flat timing covers those paths.
* The slack and capacitance correlations are run on the partition only.
* The slip latency is measured in RTL simulation only.
* No test of the SRAMs and no pattern generation for scan exist.
* Waits of 4 and 5 cycles on entry to ACQUIRE are caught only with the
  synchronizer delay on, and a wait of 6 only by the requests-meet case
  ``resync_settle`` and by the ``settle`` case (Mutants above, Marker toggle
  and the record).

Release 1.1's build did not run ``irqmask`` or the other changed runs on
the netlists, and this plan does not cover its equivalence, timing and
layout checks. Release 2.0's build ran ``irqmask`` on the synthesized and
final netlists of the top and the equivalence, timing and layout checks of
the same function. The runs with delayed clock phases were last made with
the bench of commit b4f8b7d, before IRQ_MASK.

The IRQ_MASK checks have these limits:

* No mutant of the sign-off draws fell in IRQ_MASK or the interrupt level.
  The checks were seen to fail on copies of the register file instead
  (Release 1.1 runs, Requests that meet).
* An IRQ_MASK write in the cycle in which a flag is set, and the order of an
  IRQ_MASK write and a STATUS clear, are not placed by the ``irqmask`` run.
  The interface names the requests-meet cases for them.
* In the ``irqmask`` run the latency of ``irq`` is bounded from the end of
  each write, not from the edge on which the write takes effect, and the
  underflows also set COUNT_FLAG 2 in seed 20, so UNDERFLOW 11:8 are checked
  with that flag set beside them. The requests-meet cases measure ``irq``
  from the edge on which a flag sets or a write to IRQ_MASK, CTRL or STATUS
  takes effect (``irq_latency`` and the IRQ_MASK meets), and
  ``irq_mask_underflow`` checks UNDERFLOW 1 alone (Requests that meet).
  Since release 4.1 the requests-meet bench judges ``irq`` at the second
  ``hclk`` edge after the level's change, so an interrupt path one ``hclk``
  register or one or two core registers slower fails it (section Release
  4.1 bench and model).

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

With the bench of commit b0a5c6a on the frozen RTL all 1,300 cases of the
four seeds passed, in 52 s on two cores (``make -j2 check-reset-crossings
SIM_THREADS=1``). An undisturbed read took 7 ``hclk`` cycles in every run.
Seeds 5 to 8 (``RESET_SEEDS="5 6 7 8"``) passed as well, and so did seed 1
run once in four states without the random start. In release 1.0's build at
commit a816878 ``make signoff`` ran the check again, and all 1,300 cases
passed. On the release 1.1 RTL, ``make -j4 check-reset-crossings
SIM_THREADS=1`` passed all 1,300 cases with the bench agents at commit
2528eae and again at commit 1de1fe2, in 27 s and 23 s on four cores, and
at commit 79fffe3, in 23 s. In release 2.0's build at commit a816004 ``make
signoff`` ran it again, and all 1,300 cases passed, in 189,936 to 189,939
core cycles a seed. The reset bench takes the package, the ADC source
and the output monitor from the main testbench, which these commits change.

``make check-reset-crossings-faults`` runs seeds 1 and 2 on a copy of the RTL
whose AHB acknowledge synchronizer is reset by ``hresetn`` alone. There a read
cut by the core reset in cycle 0, 4 or 5 ended OKAY instead of ERROR, and the
check failed as it must. A copy whose lane reset leaves the write pointer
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

With the bench of commit 1fcd4b9 on the frozen RTL all 15 cases pass in 54,605
core cycles, in about 5 s on one core (``make check-requests-meet
SIM_THREADS=1``). In release 1.0's build at commit a816878 ``make signoff``
ran the check again, with the same result. With the bench of commit 33cfcf2
on the release 1.1 RTL (commit a1e326a) all 18 cases pass in 57,664 core
cycles, in about 6 s on one core (``make check-requests-meet SIM_THREADS=1``).
With the bench of commit e672877 on the RTL of release 1.1 all 24 cases pass in
97,287 core cycles, in about 5 s on one core, and again at commit 79fffe3
and in ``make signoff`` of release 2.0's build at commit a816004. With the
bench of commit 64223fc on the RTL of release 2.0 all 25 cases pass in
128,287 core cycles, in about 7 s on one core.
The outcomes themselves confirm the placement, because
neighbouring cycles give different results: ``ctrl_arms`` and
``ctrl_arms_early`` differ by one cycle of the write, and so do the second and
third clears of ``strobe_mismatch_clear``, ``sync_clear`` and ``count_clear``,
the two clears of ``underflow_clear``, the two reads of ``slips_read`` and
the two trials of ``resync_settle``.
The IRQ_MASK cases take the edge on which STROBE_MISMATCH is set from
``strobe_mismatch_clear``, whose second and third clears fix it.
``make check-requests-meet-faults`` runs the bench on six copies of the RTL
(``tests/cases/requests_meet/make_bad.py``), and the check fails on each as it
must. With the bench of commit e672877, and again at commit 79fffe3, on the
first four, and with the bench of commit 64223fc on all six, where
``slow_irq`` also fails ``irq_mask_overflow`` and the others fail as before:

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

The interface lets ``irq`` follow on the third ``hclk`` edge after the level
register's change, so a path up to one ``hclk`` period slower is within it.
Copies with one and with two more registers on the interrupt level (7.5 and
15 ns) passed every case, as they must, and no test held to the interface
can tell them from the design. Three registers (22.5 ns) fail only where the
first ``hclk`` edge after the change comes within 2.5 ns of it, which the
cases place at 1 ns. A copy whose level register takes IRQ_MASK one cycle
late fails ``irq_mask_underflow``, ``irq_mask_count_flag``,
``irq_mask_flag_set`` and ``irq_mask_sync``. For SKEW, which is set in every
cycle, such a register is only one cycle slower. These copies were run once,
outside the faults target.

The IRQ_MASK cases were also run once, outside the faults target, on six
copies of the release 1.1 RTL, each with one change to the top's register
file, with the bench of commit 33cfcf2. Every copy failed the check. The
bench of commit 3ffaf73 ran ``irq_mask_status_clear`` with an ``hclk`` edge
in the cycle after the first write's edge only, and the copy whose level
register takes an IRQ_MASK write one cycle early passed it. The case was then
given its second ``hclk`` phase, which catches that copy.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - change to the register file
     - cases that fail
   * - IRQ_MASK resets to 0
     - ``irq_mask_after_reset``, ``strobe_mismatch_clear``, ``sync_clear``
   * - the level register takes IRQ_MASK one cycle late
     - ``irq_mask_flag_set``, run with the ``hclk`` edge in the next cycle
   * - the level register takes STATUS one cycle early (its next value)
     - ``irq_mask_flag_set``, run with the ``hclk`` edge in the flag's cycle
   * - the level register takes an IRQ_MASK write one cycle early
     - ``irq_mask_status_clear``, mask write first, run with the ``hclk``
       edge in the first write's cycle
   * - IRQ_MASK bits 31:16 read 1
     - ``irq_mask_flag_set``, ``irq_mask_status_clear``,
       ``irq_mask_after_reset``
   * - IRQ_MASK bit 14 cannot be cleared
     - ``irq_mask_flag_set``, ``irq_mask_status_clear``,
       ``irq_mask_after_reset``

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
  toggle from the RTL's two synchronizer stages. The model takes the toggle
  in the same cycle since commit 3345afe, and ``make check-marker-record``
  runs the same decision against the model (Marker toggle and the record).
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
* A level register that holds the new flag with the old mask, or the
  reverse, for one core cycle shows at ``irq`` only if an ``hclk`` edge
  falls in that cycle. The IRQ_MASK cases place one in the cycle of the
  write's edge and one in the cycle after. Every ``hclk`` edge of the bench
  comes 1 ns or more after the level's change, where the synchronizer's
  first stage cannot miss it, so ``irq`` must follow on the second edge
  (section Release 4.1 bench and model). To place these
  ``hclk`` edges, the bench holds ``hclk`` low after the write's toggle, so
  that ``hclk`` cycle lasts up to 35 ns.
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
ACQUIRE restarts, and a marker whose toggle it first sees in that cycle is
recorded and not used (Aracari-RSMP interface, section Requests that meet).
The reference model took the toggle in the cycle of its sample's write
pointer, one cycle after the RTL's two synchronizer stages give it, and the
cases' margin of 8 cycles hid this. Since commit 3345afe the model takes the
toggle in the cycle after the second core edge that follows the write. A
probe of the RTL's synchronized toggle, run once outside the checks on the
``resync``, ``window`` and ``resets`` cases, gave the model's cycle for every
marker except the one that the ``window`` case holds through a closure, which
the model writes before the closure by its own choice. Every case was
generated again, and no generated file changed.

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
the simulator's exit status 0. At commit 85c58f8 it passes with 3,202 vectors
in 3 stretches and the 72 samples near search jumps as the model gives them.
``make check-marker-record-faults`` runs it twice more, and each run fails as
it must:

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

The sign-off command's bench holds twelve runs, its maximum, so it does not
carry the case. ``make check-sync-jitter`` leaves it out too, because a
synchronizer one edge late moves the toggle past the record and turns the
decision by design.

With the model of commit 3345afe, ``make check-sync-jitter JITTER_JOBS=3``
passed 124 of 124 runs at commit b6c6b2d, in 1 min 44 s on three cores, and
``make check-sync-jitter-faults`` failed as it must on each of its five bad
inputs. ``signoff run signoff/rsmp_top.toml --only lock,design,bench`` and the
same for ``signoff/rsmp_lane.toml``, each with its own ``--out``, passed the
design check and all twelve runs at commit 64223fc, and the lock check had
nothing to compare. Coverage, mutants and the gate-level runs were not run
again, as the RTL is unchanged and the twelve runs' cases are the same.

The same probe found two more differences of the model's timing, which the
margin of 8 cycles hides and no case shows. They are listed as weaknesses:

* Until release 4.1 the model recorded the toggle one cycle late after a
  window opening (cycle 3,534 against 3,533 in the ``window`` case), two
  cycles late after a lane reset (2,518 against 2,516 in the ``resets``
  case) and two cycles early after the core reset (30 against 32 in every
  case). The model now records in the RTL's cycle after every restart
  (section Release 4.1 bench and model).
* Until the first resync, the model's epoch index reaches the read sides one
  cycle after the RTL's (cycle 1,025 against 1,024), and the model's epoch
  counter reads one less than the RTL's. From a resync on the two agree. The
  ``settle`` case therefore resyncs before the lanes acquire: without it, a
  strobe on time for the model set SYNC_NOROLL in the RTL and moved the
  RTL's epoch by one cycle, and the samples near the next search jump were
  read one cycle late.

Release 2.1 lock
----------------

Release 3.0 holds the changes of this section in ``rtl/``, ``tb/``,
``model/`` and ``tests/`` from commit 39a335a, and ``make check-lock`` and
``make check-lock-faults`` run on them there. The text below records how
release 2.1 was built and checked, on its patched copy.

Release 2.1 adds LOCK in CTRL bit 2 (Specification, section Configuration
lock), made as a metal-only ECO on release 2.0's routed top. ``rtl/``,
``tb/``, ``model/`` and ``tests/cases/`` stay those of release 2.0, and every
change of release 2.1 is a patch of ``eco/lock/``, which ``make eco-source``
applies in name order to a copy in ``build/lock/source``: the RTL
(``1_rtl.patch``), the model and its self-test (``2_model.patch``), the main
testbench and the sign-off list (``3_bench.patch``) and the requests-meet
bench (``4_meet.patch``). The model and both benches were written from the
specification's rule before the RTL patch was read, and then run on it.

The model holds LOCK and, for the rule, SKEW_LIMIT as a register without the
skew monitor. The self-test adds two tests: the rule on the register file,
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

Seven requests-meet cases place LOCK against another request or a reset,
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

The four reset cases are in the requests-meet bench, because their outcome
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
     - ``hresetn_clears``, LOCK cleared by the core half's crossing reset:
       the lock run (CTRL 0x2 where 0x6 is due), ``lock_after_reset``,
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
     - ``lock_set_late``, LOCK set one edge late from a flop that the
       crossing reset clears: ``lock_set_hresetn`` (CTRL 0x3 where 0x7 is
       due)
   * - a write cut by a reset and performed after the release
     - ``meet: lock_set_hresetn``, ``meet: lock_set_core_reset``, ``meet:
       lock_write_core_reset``, each reset one edge before the fourth edge
     - ``request_kept``, the core half's request kept through its reset:
       all three cases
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

With the patches of commit 6ddf522, ``signoff run signoff/rsmp_top_lock.toml
--only lock,design,bench,coverage,mutants`` gave SIGNOFF PARTIAL with every
check that it ran passing. The lock check had nothing to compare, as there
is no shared lock folder. All twelve runs passed. Coverage was 99.1% of
lines (1,022 of 1,031) and 99.0% of branches (385 of 389), with the four
branches listed under Coverage unreached and every new line and branch
reached. The mutants were 29 of 30 (96.7%) and 18 of 20 (90%), with 1 and 1
proved equivalent and release 2.0's survivors 1, 92 and 94. Two mutants fell
in the writes that the lock gates. Control mutant 96 inverts ``!lock_q`` in
EPOCH_LOAD's write enable, so that EPOCH_LOAD takes writes only while locked.
The sign-off table names ``resync`` as catching it, and the crossing run
with the lock run failed too on a copy with the same change in the
four-state simulator. Mutant 14, bit 13 of SKEW_LIMIT's written value stuck
at 1, is caught by the crossing run with the lock run. The same run with the patches of commit
e913d34, before main's OVERFLOW meet and ``settle`` case were merged, drew
the same mutants with the same outcomes.

A second draw, ``signoff run signoff/rsmp_top_lock.toml --only mutants
--seed 2`` with the patches of commit e913d34, drew no mutant in the lock
logic. It caught 25 of 30 (83.3%) and 15 of 20 (75%), with 3 and 1 proved
equivalent, below the bar of 85% that the sign-off holds its own draw to.
Its ten survivors lie in release 2.0's logic, whose bench this change leaves
as it is, and are analysed under Mutants, Draws with LOCK in the sources. By
that draw's numbers they are lane
3's side-tag load condition inverted (1), a bit of the slip arbiter's
direction select stuck at 0 (7), the AHB slave's ``acknowledged`` inverted as
the load condition of ``hrdata`` (15), lane 1's UNDERFLOWS write decode stuck
at 1 (16), lane 1's write-pointer synchronizer's first stage never reset
(24), lane 2's ``park`` inverted as the load condition of the parked base
(96), a pointer bit of lane 0's ``write_odd`` stuck at 1 (97), lane 0's
correlator capture stuck at 1 (99), lane 0's ``pending_q`` never reset (100)
and ``test_mode`` stuck at 0 in the aligner gate's test enable (107).

``make check-lock`` at commit 6ddf522 ran the copy's model self-test
(25 of 25 pass), the lock run in the four-state simulator alone and after
``crossing`` (both pass, with the lock checks taking 4,048 and 4,051 core
cycles and the joined run 12,098) and ``make check-requests-meet`` on the
copy (28 of 28 cases in 130,809 core cycles). ``make check-lock-faults``
failed on all 14 RTL copies, 7 requests-meet runs and 5 model copies, each
as it must. With ``RSMP_MODEL_WRONG=1`` the copy's self-test fails 1 of 25,
as it must. On the copy, with ``SOURCE_PREFIX=build/lock/source/``, ``make
check-reset-crossings`` passed 1,300 of 1,300 cases, ``make
check-sync-jitter`` 124 of 124 runs, and ``make check-xcheck`` and ``make
check-marker-record`` passed. On release 2.0's RTL the lock run fails with
24 errors, from the first CTRL read after the lock on. Both targets are
steps of CI (``scripts/ci.sh``), and ``make ci`` was not run with these
steps.

``signoff run signoff/rsmp_lane.toml --only lock,design,bench``, whose design
description is now the copy's, passed the design check and all twelve runs of
the partition's list with the patched bench. That list holds ``xcheck`` and
``crossing`` without the lock run.

Release 2.1's build at commit 8c4a749 (runs/release_2_1.rst) then ran the
whole sign-off of the partition and of ``signoff/rsmp_top_lock.toml`` on the
ECO's layout, both SIGNOFF PASS: the partition's bench, coverage and mutants
with the patched bench, and at the top all twelve runs with the lock run
joined to ``crossing``, coverage of 99.1% of lines and 99.0% of branches,
mutants 29 of 30 and 18 of 20, the gate-level runs on the synthesized and
final netlists, and equiv and rtl against the patched RTL. Its ``make
signoff`` passed ``check-lock``, the requests-meet bench (28 cases) and every
other own check on the copy and the ECO's layout. ``make -k check-faults``
on that build is recorded there. The runs with delayed clock phases were
not run for release 2.1.

``make check-lock`` at commit 055a53d ran the model's self-test (25 of 25
pass), the lock run alone and after ``crossing`` (both pass, with the lock
checks taking 7,755 core cycles and the joined run 15,802) and ``make
check-requests-meet`` (32 of 32 cases in 137,261 core cycles), in 23 s
pinned to two cores. ``make check-lock-faults`` at the same commit failed on
all 17 RTL copies in the lock run, 10 in the requests-meet bench and 5 model
copies, each as it must, in 2 min 18 s. Each lane's OVERFLOWS and UNDERFLOWS
read 1 before their clears in both lock runs. ``signoff run
signoff/rsmp_top.toml --only lock,design,bench`` at the same commit passed
the design check and the bench's 20 items, its twelve runs among them, in
6 min 46 s, and the lock check had nothing to compare. In its two-state run
of ``+test=crossing +then=lock`` the lock checks took 7,755 core cycles, as
in the four-state simulator.

The lock tests have these limits:

* A lock that took effect up to 18 core cycles after its write would pass,
  because the next transfer acts 19 core edges later at the soonest. No bus
  access can see the difference. ``lock_set_hresetn`` catches a late lock
  only where ``hresetn`` clears what holds it, as in ``lock_set_late``.
* Until release 4.1 the reset cases placed each reset at two points only.
  The sweep cases of release 4.1 place every reset, each lane reset alone
  among them, 1 ns after every core edge of a locked write and of the write
  that sets LOCK (section Release 4.1 bench and model). Points at other
  phases within an ``hclk`` cycle are not placed.
* No planted fault lets a locked register take a write that ``hresetn``
  cuts. The crossing reset clears the core half's write at once, so a fault
  in the lock's own gating does not act only then.
* ``reset_keeps`` leaves LOCK unknown from power-up in the four-state
  simulator, so on that copy the requests-meet bench fails from
  ``skew_clear`` on and stops at its error limit before the lock cases. It
  runs in the lock run alone, and ``power_on_clears`` stands in for it in the
  requests-meet bench. All seven lock cases fail on that copy, because each
  ends with a core reset that leaves LOCK set. ``lock_write_core_reset`` and
  ``lock_set_core_reset`` fail on their own core resets as well.
* The lane clears are checked from a count of 1 only, in the lanes of the
  ``workload`` case.

Locked writes and the EPOCH_LEN minimum in compared vectors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Until commit 6aa67fc the model stored an EPOCH_LEN write below 511 as
written, against the specification (section Epoch generator) and the RTL
(Design review, case M-1). Until commit 574ef4e no case of the model wrote
CTRL bit 2. Two cases now put both rules into the compared vectors:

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

``make check-register-writes-faults`` (``tests/cases/register_writes/make_bad.py``)
plants four faults. Each compared run must fail with vectors other than
expected, and each model copy's self-test in the test named for it:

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

At commit 7d1b7b8, with every run pinned to two CPUs and the simulator on
one thread:

* the model's self-test passed 27 of 27 in 14.5 s, and failed 1 of 27 with
  ``RSMP_MODEL_WRONG=1``
* ``make check-register-writes check-register-writes-faults`` passed both
  runs and saw all four faults fail as listed, in 35 s
* ``signoff run signoff/rsmp_top.toml --only lock,design,bench -j 2 --out
  build/so_bench`` gave SIGNOFF PARTIAL with the design check and all
  twelve runs passing, the lock check not applicable, and the workload's
  figures unchanged (20,861 cycles in the window, 20,855 vectors, 6 slips).
  The bench check took 321 s, nearly all of it the simulator's build, and
  the runs themselves about 2 s together. The ``resync`` run ends after
  6,459 core cycles, 75 more than at commit 6aa67fc for the bench's four
  added register reads.
* the same for ``signoff/rsmp_lane.toml`` with ``--out
  build/so_lane_bench``, whose list holds ``+test=resync`` too, passed the
  design check and all twelve runs, the bench check in 334 s
* ``make check-lock`` and ``make check-lock-faults`` still passed (27 of 27
  self-tests, 28 of 28 meet cases, and all 26 planted faults failing), and
  so did ``make check-marker-record``
* ``make check-sync-jitter JITTER_CASES=resync JITTER_HELD_SHIFTS=
  JITTER_JOBS=2`` passed 16 of 16 runs of the changed case, at four lane
  clock shifts and seeds 1 to 4, in 15 s. The other cases of the check were
  not run.

The lock faults ``epoch_len_unlocked``, ``epoch_load_unlocked`` and
``skew_limit_unlocked`` of ``tests/cases/lock/make_bad.py``, each run once as
``+test=resync`` in the four-state simulator, failed with 17, 15 and 2
errors. The first two cut or lost a stretch of the compared vectors. The
third left every vector as the model gives it and failed only on the
SKEW_LIMIT read-back and STATUS.SKEW.

The two cases have these limits:

* SKEW_LIMIT changes no compared vector, as the model leaves out the skew
  monitor. Its lock shows in ``resync`` through the bench's read-back and
  STATUS read alone.
* ``epoch_minimum`` writes EPOCH_LEN once, with 100, while the counter is
  below 511. A write below 511 while the counter is above 511, the values
  510 to 512 and 0 on the RTL, and such a write while locked are not run.
  The model's self-test checks the stored values only.
* Coverage, the mutants, the gate-level runs and the runs with delayed clock
  phases were not run with the changed ``resync`` case, so the mutants of
  the lock logic that it may now catch are not counted.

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
this comparison's register check or a power figure shows it. The earlier
statement that a test would need an output right after a jump that follows
its prefetch by a step described a case that cannot occur. Held open by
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

Release 4.1 bench and model
---------------------------

Release 4.1 adds to the bench, never taking from it. The compared cases'
files are unchanged byte for byte.

Interrupt latency. ``irq`` passes the interrupt level register through the
two stages of its ``hclk`` synchronizer. The interface allows a third edge
only where the first stage misses the change, which it cannot do 1 ns or
more after it. Since commit 389f15f the requests-meet bench allows the third
edge only where the first ``hclk`` edge comes less than 1 ns after the change
(``SYNC_MISS_PS``), which no edge of the bench does. The planted fault
``hclk_irq`` (one more ``hclk`` register on ``irq``) fails 8 cases with 38
errors in ``make check-requests-meet-faults``, and copies with the level
register one or two core cycles later, run once by hand, fail the same 8
cases.

Marker record. A probe of every lane's record strobe
(``scripts/marker_record_probe.sv``, counting a record only where the gated
clock loads it) gave the RTL's record cycles. The model now records 6 cycles
after a window opening, 5 after a lane reset and 9 after the core reset,
counted from the read side's first running cycle, and 7 after a resync or a
fill failure as before (commit fb7dc48). ``make check-marker-record`` runs
the probe on ``resync``, ``window``, ``resets``, ``settle`` and
``workload`` and compares every lane's record cycles with the model's. All
20 lanes agree, the old model fails with 20 differences in ``make
check-marker-record-faults``, and the model's self-test
``test_record_cycles_of_the_rtl`` fails on it too. Every case's files were
made again with the fixed model and none changed.

Resets in a locked write. The requests-meet cases ``lock_write_reset_sweep``
and ``lock_set_reset_sweep`` assert each reset (``hresetn``, ``core_rst_n``,
every lane reset alone, and all at once) 1 ns after each core edge from the
write's address phase (edge -7) to the cycle after its data phase (edge 10),
18 points each, for a write to each locked register and for the CTRL write
that sets LOCK. The points cover the request toggle in the synchronizer and
every ``hclk`` cycle of the data phase. Each point is judged by the
interface's rules for that reset and reports at most one error. The lock
faults ``hresetn_clears``, ``lock_set_late`` and ``request_kept`` fail the
sweep cases, at edges -1 and 0. The bench grew from 137,261 to 171,430 core
cycles (9.8 s on one core).

At commit 8235a8d ``make check-requests-meet`` (34 of 34 cases),
``check-lock``, ``check-marker-record`` and ``check-register-writes``
passed, and their ``-faults`` targets failed on every planted case, on one
simulator thread.

These stay listed:

* The OVERFLOW meet still runs lane 1's clock at 5 ns, outside the
  specification. With both clocks at 7.5 ns the fill rises in TRACK only by
  retard slips, and a tracking lane starts at a fill of 451 or less, so
  about 50 slips are needed. Trials that left samples out of lane 1's stream
  as a fast pilot did not overflow repeatably, because the loop's answer
  depended on how long the lane had tracked, and a drift the loop follows
  needs about 15,000 cycles for each of the case's 16 trials, more than the
  whole bench takes.
* After lane 1's overflow in ``fifo`` (lane clock 7.0 ns) the RTL records
  the toggle in cycle 4,221 and the model in 4,220. It was not traced, and
  ``fifo`` is left out of the record comparison.
* The model's epoch index reaches the read sides one cycle after the RTL's
  until the first resync (section Marker toggle and the record).
* No planted fault acts only at the sweep's points away from edges -1 and 0,
  and ``power_on_clears`` reaches the bench's error limit before the sweep
  cases.

Release 4.1 bench tests
-----------------------

Release 4.1 adds checks for the open mutant survivors and for the lock's
timing, each as a phase at the end of an existing run after its compared
section (commits 664a818 and 8c8e4c4). The compared cases of release 4.0
are unchanged, ``workload`` is not touched, and the sign-off list keeps its
twelve runs.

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
   * - ``resets``
     - ``rx_window`` is closed, the core reset pulsed, and the window opened
       for single core cycles. FILL must read 0 after one, two and three
       edges of the read sides' gated clock, and at least one lane must
       show its pointer after the fourth. Under the synchronizer latency
       check's bench model an opening taken one edge late stretches or
       drops its gated edge, so there the phase is not judged and prints a
       note (in all 16 ``resets`` runs of that check).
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

The twelve runs grew from 138,213 to 156,168 core cycles at the top
(``offsets`` from 4,419 to 19,630), and took 4.3 s together on one thread
against the limit of 40 s. Each mutant below was applied to one instance of
a copy of ``rtl/`` in the build folder, and the bench was built on the copy
as ``make check-clock-phases`` builds it. The copy without a mutant passed
all twelve runs at both levels.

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

These survive with a written argument, and an argued survivor still counts
as one:

* Top 23 of release 4.0 (the prefetch gate held open). The prefetches fill
  both side registers in the two cycles just before the jump, so no output
  can differ (section Comparison with release 3.0). The copy passed all
  twelve runs. The samples near each jump, now with moves of +2 and -1 in
  ``edge_lags``, exercise the side registers.
* Top 1 and partition 22 of release 4.0 (``u_farrow.flags_h2_q`` and
  ``u_pointer.flags_a_q`` never reset). A lane reset flushes both with the
  clock running. From a random start state both were caught on the copy,
  because a present flag set at the start steps the pilot generator once
  more before the first search, but from an all-zero start, as in the
  sign-off draws, both pass every run. No reason was found why a core reset
  in mid-run cannot show them, so no equivalence is claimed.
* Top 3, 1 of commit 664a818 (``u_farrow.fraction_h2_q`` never reset). The
  first index after a read-side reset has a window of zeros.
* Top 93 and 95 of release 4.0 and top 3, 101 of commit 664a818, partition
  2 of release 4.0, and the others whose reasons stand under Survivors with
  no test, and why.
* Partition 3, 10 (the chip delay line never reset). The copy passed every
  run, ``edge_lags`` included. The three older taps are shifted out by the
  first three indices with the present flag, about eleven read cycles after
  the reset, before any search can start. This was reasoned, not proved.

These stay open without a test: top 1, 95 of commit 664a818 (lane 1's tag
not moved on an advance, which needs an advance slip of lane 1 within three
indices before an epoch index in a case of the model), top 1, 102 (bit 9 of
a retard slip counter, 512 slips of one lane), top 2, 7 and 96 of commit
f1960c5, and partition 2, 96, partition 1, 92, 106 and 1 and partition 2,
110 and 6 of commit 39a335a, which were not analysed further.

The lock's weaknesses:

* SKEW_LIMIT's lock shows in no compared vector, and none can show it. The
  register reaches only the skew monitor's comparison, which sets
  STATUS.SKEW and through it ``irq``, neither of them in a vector, and the
  model leaves the skew monitor out. Its hold is checked by the ``resync``
  run's read-back and STATUS read and by the lock run's SKEW_LIMIT write
  while locked.
* A lock that takes effect late is now caught without ``hresetn`` from 15
  core edges after its write, by the read in the write's data phase, and
  from 18 by the CTRL read-back. On a copy with LOCK set D edges late, D of
  1 to 14 passed and 15 to 30 failed. A lock up to 14 edges late acts on
  nothing that a bus access can reach before it.

The model and the RTL give different PEAK magnitudes in ``search_phases``
after the lane resets at 602, 610 and 614 cycles past a rollover, by about
1% in every lane with the same lag (lane 2: 285,098, 285,160 and 282,116 in
the RTL against 281,958, 282,018 and 285,264 in the model), and agree after
the other five. The two likely step the pilot generator a different number
of times between a lane reset and the next epoch index, and the
specification's sentence (section Pilot and correlator) that the generator
steps at every read index but an epoch index, the first after reset
included, does not settle which is right. Neither was changed. The
comparison of these magnitudes stays in the bench behind
``+search_phases_magnitudes``, with which ``offsets`` fails with 4 errors,
and is listed as a miss. Without it only the case's PEAK lags are compared.

Coverage and mutants of release 4.1
-----------------------------------

The sign-off draws come from release 4.1's release build, and the seeded
draws from ``signoff run signoff/rsmp_top.toml --only mutants --seed N -j
2`` and the same for ``signoff/rsmp_lane.toml``, each with its own
``--out``, on the RTL and bench of commit 581e5f8, beside the release
build. The release's bench (commit 4d43980) differs from it only in
leaving the FILL-after-reset phase unjudged where the synchronizer model
took a window opening late, which the sign-off bench never does. Every draw holds both bars, 85% of the first 30 and 70% of the
control 20. Commit 57c29c9 changed the RTL that the seeded draws are taken
from, so their numbers are not those of the earlier draws, while the
sign-off draws hold the same mutants as release 4.0's.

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

The sign-off draws' survivors are those of release 4.0, each with its test
or argument in section Release 4.1 bench tests. The seeded draws' survivors
were not analysed one by one. Many are of a kind that has a written reason
under Survivors with no test, and why, or in section Release 4.1 bench
tests: ``halved[15]`` stuck at 1 in the saturation compare (top 1, 0),
``total[2]`` stuck at 1 in ``total < 0`` (top 1, 17), a marker
synchronizer stage inverted (top 1, 23), a bit of side slot 0 (top 1, 108),
``partition_slip_go`` never reset (top 1, 104, top 3, 17), the count
check's ``net`` never reset (top 1, 105, top 3, 0), ``test_mode`` stuck at
0 in a reset synchronizer or a gate's scan input (top 2, 16 and 105, top 3,
22, partition 1, 11, partition 2, 14), a Farrow fraction never reset (top
3, 1, partition 1, 2), ``dumping_q`` stuck at 1 (top 3, 101, partition 1,
109), the chip delay line and ``delay_underflow`` never reset (partition 3,
10 and 14), ``checked`` in ACQUIRE (partition 3, 107) and a read enable held
high, which changes power alone (partition 2, 106). The others stand listed
without a test, among them lane 1's tag not moved on an advance (top 1 and
top 2, 95), a bit of the retard slip counter (top 1, 102), the slip
arbiter's candidate (top 2, 8), the window's ``gate_enable`` never reset
(top 2, 29) and the partition's pipeline flags and Horner digits (partition
1, 1, 24, 90, 92, 106, 107, partition 2, 6, 8, 18, 96, 109, 111, 112,
partition 3, 108, 111).

Coverage of release 4.1's release build is 99.4% of lines and 99.1% of
branches at the partition, and 99.1% and 99.0% at the top, with the same
branches unreached as in release 4.0.
