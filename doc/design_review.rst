Design review
=============

Aracari-RSMP aligns four ADC lanes in four hardened ``rsmp_lane`` partitions
under ``rsmp_top``. Before design work its plan went to reviewers who had no
part in it and were given only the requirements and the plan. They worked
concrete cases through it step by step and reported only faults they could
show, each with its failing case (DR-1 to DR-11). A second review of the
same kind found six more cases (R2-1 to R2-6). Every case held for the plan,
and the specification now states the fix of each. A bench with synchronizer
latency uncertainty, written after RTL freeze, found one more (R3-1), fixed
in the RTL with the specification. Release 1.1 adds one register after
hand-off (C-1), release 2.0 adds spare cells (C-2), and release 2.1 adds a
configuration lock to CTRL as a metal-only change (C-3). Their rows give
what each change touches and what would show it wrong. None of them changes
a port, clock, crossing or partition, and none was put through a separate
review. One case (M-1) lies in the reference model, which disagreed with the
specification, and is fixed in the model alone. Release 4.0 recovers power
with release 3.0's function, pins and outlines through two RTL changes, the
SRAM read enables (P-1) and the clock gates of register groups (P-2), whose
rows are written as those of C-1 to C-3. A review of the power recovery found
five cases (PR-1 to PR-5) in how the saving is measured and how the layout
keeps its timing. The cases use an epoch of L = 1000 cycles.

Bench runs are named by their plusarg. Unless a row says otherwise, a result
comes from the release build at commit a816878, made from a clean checkout
by ``make signoff``. In its sign-off runs of both levels all twelve bench
runs pass on the RTL, and again on the synthesized and the final netlists
from four start states each. The own checks named in a row were run by the
same command on the same final layouts. The results of C-1 come from
release 1.1's build (runs/release_1_1.rst), and those of C-2 from release
2.0's build at commit a816004 (runs/release_2_0.rst), in which the same
bench runs, sign-off checks and own checks pass again. C-3 names the test
for each of its failing cases, and the table holds no result of them yet.
The rows P-1, P-2 and PR-1 to PR-5 take their power, clock tree and slack
figures from the runs on release 4.0's layouts in the run record Power
recovery, and their sign-off results from release 4.0's build at commit
8f26dd4 (runs/release_4_0.rst), in which the bench runs, the sign-off
checks rtl and equiv at both levels, the scan shift, clock tree, clock
phase and own checks pass, and the power recovery and slack correlation
stand listed. The rows S-1, X-1, G-1, B-1 and W-1 to W-5 take their figures
from the runs named in them and from release 4.1's build at commit 4d43980
(runs/release_4_1.rst). A reading of release 4.1 as landed, without a flow
run, found five cases (Q-1 to Q-5), and a reading of the plan for a 150 MHz
grade against the bench, the model, the cases and the sign-off's rules five
more (BP-1 to BP-5), which take their figures from the runs named in them.
A reading of the 150 MHz preparation found six cases (T-1 to T-6), and the
order for release 5.0 was corrected for five of its own before it was given
(RO-1 to RO-5). The 150 MHz layout plan (runs/release_5_0.rst, section
Layout plan) was reviewed before the first layout, apart from its writing,
against the specification, the constraints, the trial's records and the
kit's Liberty, with no layout run, and nine cases came back (LP-1 to LP-9). Rows T-1 to LP-9 take their figures from release
5.0's build (runs/release_5_0.rst). Four faults of release 5.0's RTL (RS-1
to RS-4), the partition outputs that a lane reset clears under the top's
registers (RS-5) and two hazards left after the change (RS-6, RS-7) take
their figures from release 5.1's build (runs/release_5_1.rst). RS-7 was
mended in release 5.2, with two faults of the same cause (RS-8, RS-9), whose
rows take their figures from release 5.2's build (runs/release_5_2.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - case
     - failing case
     - severity
     - fix in the design
     - covered by
   * - DR-1
     - An advance slip makes a lane read 1,001 samples in one epoch, so its
       marked sample shows tag 1 at every later rollover and a working lane is
       flagged. A retard slip fails the same way with tag 103.
     - serious
     - The top keeps each lane's net moves since acquisition (search move and
       granted slips, modulo L) and expects that value as the tag of the epoch
       sample.
     - ``+test=workload`` passes (6 slips in both directions over about 20
       epochs, no count flag). ``+test=marker`` passes (a late marker sets
       COUNT_FLAG 2 with its time stamp and ``irq``).
   * - DR-2
     - ``mu`` wraps at a dump end but the read address moves several cycles
       later, so the samples in between are interpolated one whole sample off
       and leave as valid vectors.
     - serious
     - ``mu`` travels with its read index, may run a quarter sample past
       [0, 1) while a slip is pending, and gives the whole sample to the base
       at the apply index.
     - Sample-exact comparison with the reference model through slips in
       both directions passes in ``+test=workload``, ``+test=rollover`` and
       ``+test=window``.
   * - DR-3
     - A lane holds ``slip_req`` and the arbiter grants it again in each
       cycle, five slips for one wrap. Masking a served lane until its request
       falls loses the grant if the lane's clock stops.
     - serious
     - Four-phase handshake with a one-cycle ``slip_go`` to every lane and
       ``slip_ack`` held until ``slip_req`` falls. A lane takes a grant only
       when ``slip_ack`` rises while its request is high. No grant while the
       window is closed or to a lane outside TRACK.
     - ``+test=contention`` passes (four requests in one cycle, round robin,
       window closing with two pending). SLIPS is compared with the model in
       every run with slips. ``make check-slip-latency`` saw 10 slips in that
       run, 7 of them behind other grants, and 2 requests withdrawn.
   * - DR-4
     - The window closes mid-epoch. The frozen lanes show marker 0 while the
       count check runs on, so every lane is flagged in every transmit slot,
       and ``out_valid`` can stay high on a frozen vector.
     - serious
     - The count check and skew monitor take a lane only while it tracks with
       the window open. ``out_valid`` comes from a free-running register,
       falls before the gate closes and stays low through idle and
       acquisition.
     - ``+test=window`` passes (four closures in an epoch and in a slip, no
       count flag), and so does ``+test=workload`` (2,000 idle cycles). Every
       run checks that ``out_valid`` is low 8 cycles after ``rx_window``
       falls.
   * - DR-5
     - About once in L slips the dropped vector is the rollover vector, so
       ``out_epoch`` rides on a vector with ``out_valid`` low, and an advance
       slip loses the lane's marked sample.
     - serious
     - The arbiter delays such a grant by one cycle and the move comes in
       cycle 6, within the six cycles allowed.
     - ``+test=rollover`` passes (a grant meets the epoch and waits one
       cycle, the monitor fails on a dropped rollover vector). ``make
       check-slip-latency`` measures that slip at 6 cycles, and no slip of the
       17 in the workload, rollover and contention runs at more than 6 cycles
       beyond the grants ahead of it. The latency is measured in RTL
       simulation only.
   * - DR-6
     - After ``hresetn`` alone the ``hclk`` half's toggle restarts while the
       core half keeps its value, so the next write is acknowledged and lost.
       After ``core_rst_n`` alone the core half replays the last write. An
       access during the core reset stalls the fabric.
     - serious
     - Either reset clears both halves of the crossing. A core-ready bit on
       ``hclk`` ends an access with a two-cycle ERROR while the core half is
       in reset or enters reset during the access.
     - ``+test=ahb``, ``+test=resets`` and ``+test=crossing`` pass (each
       reset alone in every cycle of a write, an access in the first cycle
       after each reset). Sign-off's crossing check of the top passes, but it
       judges structure only, and the reset order of the two halves rests on
       these runs.
   * - DR-7
     - The strobe moves by one cycle with the one-time resync armed. The
       rollover moves but no lane re-acquires, so all lanes are flagged at
       every epoch. The plan also likened an every-strobe mode to the
       reference's RESYNC, which acts on rollover.
     - serious
     - A resync pulse has its own qualifier on ``epoch_sync``, is not checked
       and sends every lane to ACQUIRE. SYNC_GEN and SYNC_NOROLL are set with
       time stamps. There is no every-strobe mode.
     - ``+test=resync`` passes (EPOCH_LOAD 300, an armed strobe, a late
       strobe, the phase moved by one with a resync).
   * - DR-8
     - With the scan flop's 0.44 ns clock-to-output, 0.34 ns setup and 225 ps
       uncertainty at the slow corner, a stage holds at most 6.19 ns of logic,
       5.83 ns with the 5% margin. The plan's 6.5 ns Farrow stage fails.
     - serious
     - Every stage holds at most 5.8 ns of logic. Each Horner step is a
       partial-product stage and a final-add stage.
     - Sign-off timing on the extracted layouts at the slow corner with 5%
       OCV and 225 ps uncertainty passes with +0.868 ns (partition) and
       +0.131 ns (top) of setup slack. ``make check-flat-timing`` gives
       +0.083 ns on the flat design. The 5.8 ns logic budget of each stage is
       not measured on its own, only through this slack.
   * - DR-9
     - SRAM input hold is 0.85 ns at the slow corner and 0.34 ns at the fast
       one. A plain register into ``B_ADDR`` misses hold by 0.66 ns at slow,
       on about 52 pins per SRAM.
     - serious
     - The slow corner binds. Each SRAM input carries about 0.7 ns of
       early-derated delay, and hold is repaired with both corners loaded.
     - Sign-off hold of the partition passes at every corner. The worst
       SRAM pin is ``A_DIN[15]`` with +0.244 ns at the slow corner and
       ``A_DIN[11]`` with +0.101 ns at the fast one.
   * - DR-10
     - The plan's outlines filled the partition to 50% and the top column to
       45%, and at 52% their shapes gave 1.44:1.
     - minor
     - ``flow/outline.py`` derives both outlines from the synthesized areas at
       52% and 1.5:1.
     - ``make outline`` gives 1.500:1 at ``NUM_LAGS = 4``, and the final die
       is 2,461.44 by 1,640.52 um. The floorplan check holds utilization,
       keep-outs, pin sides, bank orientation, chains and routing layers, and
       fails on each of its planted faults. The final partition fills 58.7%
       of its core, and the top's cells fill 65.9% of the column after
       placement (``scripts/check_floorplan.py`` with the options of ``make
       check-floorplan-top``, run on the release build's placement, which
       ``make signoff`` does not check).
   * - DR-11
     - Each lag's pilot chip drives 26 loads (24 adder inputs and two
       carry-ins) against the kit's fanout limit of 8.
     - minor
     - Every register that would drive more than eight loads is duplicated.
       Each pilot tap has four copies.
     - Sign-off's electrical check passes at both levels and every corner.
       The largest fanout is 8, at the limit.
   * - R2-1
     - Each lane tracks around the peak lag it found. Lanes whose peaks differ
       by one lag settle a whole sample apart with ``out_valid`` high and no
       flag. Drift that slips corrected returns after every transmit slot, and
       a peak at an end lag has no neighbour for early-minus-late.
     - serious
     - One centre lag ``c = NUM_LAGS / 2`` for every lane. After the search the
       base moves by ``c - p``, the lane tracks around ``c``, and the move
       counts in the net moves of the count check.
     - ``+test=offsets`` passes (lane 1 one sample late, peak ``c - 1``,
       move +1, vectors aligned), and so does ``+test=window`` (moves of +2
       and -1 after re-acquisition). PEAK is compared with the model.
   * - R2-2
     - A lane enters TRACK with ``mu = 0`` while its delay is -0.1 and slips
       back before its first qualifying rollover. Its marker then always
       leaves one cycle off the epoch, so a rule that waits for that keeps
       ``out_valid`` low all window.
     - serious
     - A lane counts as tracking from the first epoch sample after its search
       whose tag matches its net moves since acquisition, slips included.
     - ``+test=offsets`` passes (lane 2 slips back before its first
       qualifying rollover and is counted with tag 103).
   * - R2-3
     - With the rollover tied to the strobe, a marker written 40 cycles after
       the strobe could only be aligned at the next rollover, about 4,050
       samples later, in a 512-sample FIFO. The plan stated no window for the
       marker.
     - serious
     - EPOCH_LOAD sets the count loaded at an armed strobe and expected at
       every strobe. A marker must be written 448 to 4 cycles before the
       rollover at which it is placed, and an epoch is at least 512 cycles.
     - ``+test=resync`` passes (EPOCH_LOAD 300). In ``+test=fifo``, which
       passes, two lanes see markers beyond a fill of 448 after an overflow
       and an underflow, and the outcome is compared with the model.
   * - R2-4
     - The window closes 100 cycles before a rollover with the next marker
       written but unread. On reopening, acquisition takes that old marker and
       the lane tracks misaligned data with ``out_valid`` high.
     - serious
     - On entering ACQUIRE the read side waits 4 cycles, records the marker
       toggle and accepts only a later change, so a marker written before idle
       or a resync is never used.
     - ``+test=window`` passes (its third closure is this case).
   * - R2-5
     - A lane reset alone restarts the write pointer while the read side
       tracks on, so the lane outputs stale words and then stays 92 samples
       late with ``out_valid`` high. The crossing table had no path from the
       lane reset to ``core_clk``.
     - serious
     - The lane reset enters ``core_clk`` through a reset synchronizer that
       holds the read side in RESET, so the arbiter grants it nothing and
       ``out_valid`` falls. The lane re-acquires after the release.
     - ``+test=resets`` passes (``lane2_rst_n`` alone in mid-traffic), and so
       does ``+test=crossing`` (a lane reset in every cycle of a write).
       Sign-off's crossing check of the partition finds the lane reset's 4
       crossings behind its reset synchronizer.
   * - R2-6
     - Acquisition sets the read pointer and a slip moves it by two, so a Gray
       read pointer crossing into ``lane_clk`` can be taken with one of six
       changed bits and read as full. Simulation and a structural crossing
       check both pass it.
     - serious
     - There is no read-pointer crossing. The write side always writes, and
       overflow is detected on ``core_clk`` from the synchronized write
       pointer, which steps by one. It jumps only in a lane reset, which also
       holds the read side and its synchronizer in reset.
     - ``+test=fifo`` passes (overflow from a 7% fast clock, underflow from
       a stopped clock). Sign-off's crossing check finds the Gray pointer's
       11 synchronized bits, and its constraint check finds every path
       between the clocks timed or bounded. The Gray coding itself is
       checked only by simulation, as the crossing check judges structure
       alone.
   * - R3-1
     - A marker on the last sample a lane takes before the window closes is
       held in the input registers and written at the first gated lane edge
       after the opening. With the read side recording the marker toggle 4
       cycles after its restart, the toggle of that write can still be in
       the marker synchronizer, so the lane parks on a marker from before
       the closure. Found after RTL freeze by the bench with synchronizer
       latency uncertainty (0 of 132 held-marker runs passed), and by a probe
       with 0.4 ns of clock-to-output delay added.
     - serious
     - The read side waits 7 cycles before it records the toggle: the write
       comes 4 cycles after the window copy rises at worst, and the toggle
       crosses in 3 more.
     - ``make check-sync-jitter`` passes 124 of 124 runs, among them the
       held-marker cases at 11 lane clock phases and seeds 1 to 4.
       ``+test=window`` holds a marker through its fifth closure (since
       commit 64a5eeb) and fails with a wait of 3 cycles or less, which
       catches the mutant that shortens the wait to 3 (Verification plan,
       section Mutants).
   * - C-1
     - Release 1.1 adds IRQ_MASK at 0x024 so that a flag that stays set,
       such as SKEW, need not hold ``irq`` high. The change touches the
       top's register block and interrupt level on ``core_clk`` only: a word
       decode, sixteen register bits, the read multiplexer's word 9 and the
       interrupt level's flag terms. No port, clock, crossing or partition
       changes, and the partition's layout and views stay those of release
       1.0. It would be shown wrong by a reset value other than 0x0000FFFF
       (firmware of release 1.0 would lose interrupts), by bits 31:16 reading
       other than 0, by a masked flag raising ``irq`` or an enabled one not
       raising it, by a flag and a mask write on one edge being judged with
       the old mask, by an access while the core half is in reset ending
       other than in ERROR, and in the layout by a moved start cell, a
       changed pin or a new flop off the core_clk tree or out of the scan
       chains.
     - change
     - The register is added by a patch to the RTL and by a functional ECO on
       the routed release 1.0 top (Integration notes, section Release 1.1).
     - ``+test=irqmask``; ``meet: irq_mask_flag_set``, ``meet:
       irq_mask_status_clear``, ``meet: irq_mask_after_reset``; the sign-off
       checks frozen, equiv and rtl of release 1.1; ``make
       check-scan-shift-top`` on the ECO's chains; ``make
       check-release-partition`` of release 1.1's build.
   * - C-2
     - Release 2.0 lays release 1.1's function out afresh and adds spare
       cells at both levels (Specification, section Spare cells): clusters
       of flops, gates and tie cells on a grid, each input tied low and no
       output driving a net. They add cells only, with no function. They
       would be shown wrong by a spare input left floating or tied to a
       live net, a spare output driving a net, a spare flop on a clock tree
       or in a scan chain, a spare resized, moved far or removed by repair,
       a cluster missing so that a register lies beyond the distance bound,
       and by any change of the pins, outlines or partition placements of
       release 1.1.
     - change
     - The spares are placed and tied by ``flow/spares.tcl`` and kept out
       of repair. The outline script holds the top's column at its frozen
       width.
     - ``make check-spare-cells-lane`` and ``-top`` (counts by type, ties,
       free outputs, distance bound) on the final layouts, which fail on
       the planted layouts of ``make check-spare-cells-faults``; ``make
       check-pins-lane`` and ``-top`` against pin lists of release 1.1's
       abstracts; the sign-off checks equiv, rtl, structure and placement;
       ``make check-scan-shift-lane`` and ``-top``.
   * - C-3
     - Release 2.1 adds LOCK in CTRL bit 2, which holds EPOCH_LEN,
       EPOCH_LOAD and SKEW_LIMIT from the CTRL write that sets it until the
       core reset (Specification, section Configuration lock). The change
       touches the top's register block on ``core_clk`` only: one flop, its
       set term, three write enables and CTRL's read multiplexer. No port,
       clock, crossing or partition changes, and the partition's layout and
       views stay those of release 2.0. It would be shown wrong by a lock
       that ``hresetn`` clears or the core reset leaves set, a locked
       register that still takes a write, a lock that holds any other
       register, a CTRL write with bit 2 set that drops IRQ_EN or
       RESYNC_ARM, a CTRL write with bit 2 at 0 that clears LOCK, a lock
       that does not read back, and in the layout by a spare whose
       connection breaks another net, a cell added, removed, moved or
       resized, or a change in a thick-metal layer (TopVia1, TopMetal1,
       TopVia2, TopMetal2).
     - change
     - LOCK is added by a patch series to a copy of the RTL and made on
       release 2.0's routed top with the top's spare cells, connected in
       Metal1 to Metal5 and Via1 to Via4 alone. ``rtl/`` and the flow stay
       release 2.0's. Release 3.0 holds the change in ``rtl/`` and lays
       both levels out afresh.
     - The bench run ``+test=lock``, joined to the crossing run in the
       sign-off list and run alone by ``make check-lock``, which sets LOCK,
       writes EPOCH_LEN, EPOCH_LOAD and SKEW_LIMIT while it is set and
       reads them and CTRL back (a locked register that takes a write, a
       lock that does not read back), writes every other register and CTRL
       with bit 2 at 0 while it is set (a lock that holds another register,
       a write of 0 that clears LOCK), and reads CTRL after ``hresetn``
       and after the core reset (a lock that ``hresetn`` clears or the
       core reset leaves set); the requests-meet cases
       ``lock_resync_clear``, ``lock_next_transfer`` and
       ``lock_after_reset`` and the lock run's CTRL writes of 0x4 and 0x6
       with ``irq`` judged (a CTRL write with bit 2 set that drops
       RESYNC_ARM or IRQ_EN); ``make check-lock-faults``, fourteen copies
       of the patched RTL with one of these faults each and five copies of
       the model, each failing the run or case named for it; sign-off's
       frozen check of release 2.1's top against release 2.0's routed top,
       with base_layers, ports, pins, pin order and outline kept and the
       four thick layers held, and the sign-off goals of no cell added,
       removed, moved or resized (a thick-metal layer that changes, a
       connection that changes a cell or a base layer); the sign-off checks
       equiv, against the patched RTL synthesized as the top was, and lvs
       of release 2.1's top (a spare whose connection breaks another net);
       ``make check-spare-cells-top`` with the ECO's report of used spares,
       which fails on the planted lists of ``make
       check-spare-cells-used-faults`` (a spare output on a net outside the
       change, and an unused spare whose input has left its tie);
       ``make check-eco-start`` (a start that is not release 2.0's layout).
       Since commit 574ef4e the case of ``+test=resync`` sets LOCK and then
       writes the three registers with values that would change its
       compared vectors. At commit 7d1b7b8 ``make
       check-register-writes-faults`` failed on an RTL copy and a model copy
       whose lock refuses nothing.
   * - M-1
     - The reference model stored an EPOCH_LEN write below 511 as written,
       where the specification (section Epoch generator) and the RTL store
       511. A case that wrote 100 would have expected epochs of 101 cycles,
       so a correct design would fail against the model, and a design that
       stored the written value would pass. Release 2.0's model did the
       same. No case wrote below 511, so no run showed it.
     - minor
     - The model follows the specification and stores 511 (commit 6aa67fc).
       The RTL is unchanged.
     - The case ``epoch_minimum`` writes EPOCH_LEN 100 in its first epoch
       and runs 512-cycle epochs with a 512-chip pilot. ``make
       check-register-writes`` compares its vectors on the RTL and reads
       EPOCH_LEN back as 511, and the model's self-test
       ``test_epoch_len_minimum`` checks the stored value of writes from 0
       to 0xFFF and the case's 512-cycle epochs. At commit 7d1b7b8 both
       passed, and ``make check-register-writes-faults`` failed on an RTL
       copy and a model copy that store the written value, with vectors
       other than expected, and the model copy failed
       ``test_epoch_len_minimum`` (Verification plan, section Locked writes
       and the EPOCH_LEN minimum in compared vectors).
   * - P-1
     - Release 4.0 reads a sample bank only when the window takes its word
       (Specification, section Sample banks). A step takes sample ``p + 1``
       alone and a hold takes nothing, so the bank of ``p`` is read only for
       a prefetch, an advance slip, a park or the search move. The change
       touches the read pointer's address stage (two enable registers and
       their terms) and the banks' read enables in ``rsmp_lane``. No port,
       clock, crossing or partition changes. It would be shown wrong by a
       word that the window takes but that was not read in its index, so
       that the bank's held word from an earlier read enters the window: a
       stale sample in a step, slip, park or search move, or a side sample
       that is the word of the step before. Each changes interpolated
       samples, the samples near a search jump included. An enable left high
       where no word is taken changes power only.
     - change
     - The enables are registered in the address stage with the addresses,
       from the mode and the prefetch of the index, so each reaches the
       macro in the cycle of its address. The bank keeps its last word while
       not enabled, as the SRAM kit's datasheet gives it (Specification,
       section Sample banks).
     - The held bench's compared vectors in every run that compares them
       (slips in both directions in ``workload``, ``contention`` and
       ``rollover``, parks and search moves at every acquisition, and the
       samples near search jumps); the
       sign-off checks rtl and equiv of release 4.0; ``make
       check-clock-phases`` (the runs at other clock phases and seeds);
       ``make check-power-recovery``, whose SRAM count gives 500 enabled
       reads per read port in the busy window of 1,000 core cycles, where
       release 3.0 gave 1,000 (an enable left high). The held bench was not
       written for the enables.
   * - P-2
     - Release 4.0 gates the clocks of five register groups of the read side
       that load seldom (Specification, section Clock gating): the
       correlator's dump magnitudes, peak scan and search result, the
       window's prefetch samples and the loop frequency. Each group's gate
       opens exactly where the group loaded before. No port, clock pin,
       crossing or partition changes. It
       would be shown wrong by an enable that is not exactly the load
       condition (a register that loads where it held, or holds where it
       loaded), by a gate that scan does not open through ``test_enable``,
       and in the layout by gated registers clocked so late that the clock
       tree bounds or the enable's clock gating check fail.
     - change
     - The enables are the registers' former load conditions. Every gate is
       the kit's latch gate behind ``rsmp_clock_gate`` with ``test_mode`` or
       ``scan_en`` on its scan enable. Gates on the partition's register
       block and the top's register file, and a gate on the loop filter
       terms, were tried and taken out (commits 6c74c7d and 972d8f7).
       Their registers came up to 0.15 ns late and broke the top's port
       register skew bound in mode ``shift``, the register block's late
       registers made hold repair delay ``core_rst_n``, and the loop filter
       gate's clock gating check lost 1.04 ns from placement to routing.
     - The held bench's compared vectors and its reads of PEAK, MU and
       FREQ, which the groups feed; the sign-off checks rtl and equiv of release 4.0;
       ``make check-scan-shift-lane`` and ``-top`` (a gate closed in shift
       breaks its chain); ``make check-clock-tree-lane`` and ``-top`` on
       release 4.0's layouts, which give a port register skew of 0.072 ns
       (slow) and 0.046 ns (fast) in the partition and 0.065 ns (mode
       ``func``, slow), 0.098 ns (``shift``, slow) and 0.062 ns (``shift``,
       fast) at the top, against 0.100 ns; sign-off timing of release 4.0;
       ``make check-clock-phases``.
   * - PR-1
     - The SRAM Liberty prices an access only when both enables of a port
       are high, and the wrapper drives both from one net. The router takes
       each pin's duty from the dump and multiplies the duties of the two
       pins as if they were independent, so a write port whose enable net
       is high at half the edges is booked on a quarter of them. Release
       3.0's write ports came to 0.93 mW per SRAM in the router's figure
       where they draw 1.87 mW, and a saving weighed on that figure would
       be wrong in size.
     - serious
     - None in the design. The SRAMs of release 3.0 and release 4.0 are
       counted per access, as the clock edges at which a port's enables are
       high times the Liberty's energy for that access, and the router's
       SRAM figure is not used (Specification, section Power and clock
       plan).
     - The run records SRAM power by access count and Power recovery, whose
       SRAM figures are counted so (release 3.0 38.360 mW, release 4.0
       26.652 mW busy at the slow corner); ``make check-power-recovery``,
       which judges with the count and fails on a missing SRAM or an
       unknown enable at a clock edge (``make
       check-power-recovery-faults``).
   * - PR-2
     - The placed estimate times the typical corner with ideal clocks and no
       clock tree, and its idle share was 5.78% where the routed and
       extracted layout of the same build gave 9.64%. Most of the saving
       acts on the clock trees, which the estimate leaves out, so an attempt
       judged on it could seem to meet a target that its routed layout
       misses.
     - serious
     - None in the design. The placed estimate only ranks candidates. Every
       attempt is routed and extracted and judged at the slow corner by
       ``make check-idle-power`` and ``make check-power-recovery``.
     - The routed figure of every attempt in the run record Power recovery
       (busy 111.679, 105.728, 107.911 and 110.674 mW for attempts 1 to 4,
       of which the fourth is release 4.0).
   * - PR-3
     - Sizing cells down after repair loses routed slack. Setup repair that
       sized down after placement cost up to 1.07 ns, and smaller reset-tree
       buffers cost the recovery checks up to 0.35 ns (Specification,
       section Timing budgets). Release 3.0's partition lost 0.401 ns from
       placement against a margin of 0.45 ns, so a power attempt that sizes
       cells or buffers down can move endpoints past the margin.
     - serious
     - The stage rules stay: no setup-repair downsizing after placement,
       and the reset-tree buffers keep their sizes. An attempt that changes
       sizes is kept only with the slack correlation passing. The 2x leaves
       slow the clock edges at the registers, so placement closes to 7% of
       the period.
     - ``make check-slack-correlation`` on each attempt. Attempts 1 to 3
       failed it and were not kept. On release 4.0 it fails: 7 of the
       partition's 1,000 worst endpoints lose 0.59 to 0.81 ns from placement
       against 0.525 ns, and 6 lose 0.45 to 0.51 ns from the clock tree
       against 0.375 ns. All are partial-product registers of the Farrow
       filter's third Horner step with 1.46 ns or more of routed slack,
       whose input nets route longer than placement and the tree stage
       estimate them, the error that the capacitance correlation lists. It
       stands open as ``slack_correlation`` in ``signoff/pending``.
   * - PR-4
     - A figure of release 4.0 measured over another span, other windows or
       another corner cannot be set against release 3.0's. The judged busy
       slice holds only plain steps, with every read port enabled in half
       its cycles, so a read enable that fails around slips or acquisition
       would not move it.
     - serious
     - None in the design. The span, windows and corner are held, and any
       change of the measurement is run on release 3.0 too. An own check
       judges the four bounds against release 3.0's figures. Read-port use
       is also counted over the whole workload run, with its acquisition,
       six slips and closed window.
     - ``make check-power-recovery``, which fails when a dump or the
       workload log gives another window or span, or another corner is
       judged, and which fails its busy bound on release 3.0 as the base;
       ``make check-power-recovery-faults`` (a good case and fifteen
       planted failures); the ``override`` of the idle power span, corners
       and judged corner in ``checks.mk``; ``make power-recovery-use`` for
       the whole run.
   * - PR-5
     - The read enables and the clock gates add logic from which the
       sign-off command draws mutants, and the bench and its compared cases
       are held. A mutant that leaves a read enable high changes power
       alone and no compared output, so it can survive, and a draw can fall
       below its bar unseen until the release's sign-off.
     - serious
     - None in the design. Coverage and the mutant draws of both levels run
       on each RTL change before layout. A bar that fails is listed with
       its survivors and the test that each needs.
     - Coverage and mutants of both levels in release 4.0's sign-off runs
       (``signoff run signoff/rsmp_lane.toml`` and
       ``signoff/rsmp_top.toml``), listed in the Verification history, section
       Release 4.0.
   * - S-1
     - Release 3.0 met the slack correlation and release 4.0 fails it: 7 of
       the partition's endpoints lose 0.59 to 0.81 ns from placement and 6
       lose 0.43 to 0.51 ns from the tree stage, all ``sum_q`` and
       ``carry_q`` of the Farrow filter's third Horner step. Its record gave
       the wire estimate error as the cause without tracing the nets, while
       a loss of 0.8 ns on one path is far more than that error usually
       gives on short nets. A hold delay cell, a changed leaf arrival, a
       detour or a cell sized or moved after placement is as likely.
     - serious
     - Traced through every saved stage (W-1). The tree stage's setup
       repair, with no violation to mend, moved 108 cells off the supply
       rails that sag most, up to 58 um across the Farrow filter, and the
       route stage's repair moved 58 more. These moves cost up to 0.46 ns.
       No hold delay cell, detour or resized leaf lies on the traced paths.
       Both repairs now move no cell, and the margins stay at 7% and 5%.
       The top then needed hclk's root delayed until it reaches core_clk's
       latency, for its scan lockup path.
     - ``make slack-trace`` on release 4.0's and release 4.1's partitions;
       ``make check-slack-correlation`` on release 4.1 (worst losses 0.394
       and 0.317 ns); run record Partition slack from placement to routing,
       section Release 4.1.
   * - X-1
     - ``lane_correlator`` reads ``magnitude_q[scan_lag_q]`` with a 4-bit
       index over four lags, so the RTL gives x past the fourth. For CI's
       equivalence to prove, release 4.0 changed the checker's setting to
       let every x of the RTL in every register of the partition take any
       value, relaxing the check for the whole design to cover one read.
     - serious
     - An index past the last lag now reads 0, so no read of the array
       leaves its range, and the output cycles are unchanged because the
       scan's gate closes as the count passes the last lag. A lint run over
       ``rtl/`` (Verilator 5.046, ``-Wall``) gave no warning in the RTL, and
       every read of an array at a variable index in ``rtl/`` was listed by
       a search of the sources. The others index by a generate variable or
       by a count as wide as the array. The equivalence setting is back at
       the checker's default.
     - ``make equivalence-lane`` on release 4.1's placed partition proves
       equality with x of the RTL free (tools/README.rst, section
       Equivalence); CI's equivalence step; ``make check-release-compare``.
   * - G-1
     - The read enables and clock gates are said to change no output cycle,
       on the evidence of the held bench alone, and survivor 23 of the
       top's draw (the prefetch gate held open) shows that the bench cannot
       see a wrong gate enable. Neither the netlist proof nor sign-off's
       equiv compares release 4.0's RTL with release 3.0's.
     - serious
     - A lockstep simulation of release 4.1's RTL and release 3.0's, read
       from the repository's history, compares both levels on every output
       port in every cycle, and the registers behind the gates (W-4). The
       prefetch gate held open changes no output port and is seen only at
       its registers.
     - ``make check-release-compare`` (8 seeds, 199,848 core cycles, no
       difference) and ``make check-release-compare-faults`` (prefetch gate
       held open, an even-bank read enable low in one step, a missing
       commit); Verification plan, section Comparison with release 3.0.
   * - B-1
     - While the bench was held, mutant survivors stood open without a test
       and six weaknesses stayed listed in the verification plan: SKEW_LIMIT's
       lock in no compared vector, resets at two points of a locked write, a
       late lock caught only through ``hresetn``, the model's marker records
       one or two cycles off the RTL, an interrupt path one ``hclk`` period
       slower passing, and the OVERFLOW meet outside the specification's
       lane clocks.
     - serious
     - Tests were added to existing runs and to the requests-meet bench, never
       taken away (W-3), and the model's marker record was fixed. Survivors
       without a test carry a written argument or stay listed, and so do
       SKEW_LIMIT's lock, which no vector can show, and the OVERFLOW meet.
     - Verification plan, sections Testbench, Mutants, Requests that meet,
       Marker toggle and the record, Configuration lock and Misses and
       weaknesses; the seeded draws in section Mutants.
   * - W-1
     - A trace that compares only the stages of the slack correlation check
       leaves out detailed routing, the clock balance and the ECO, which
       all fall between the tree and the final layout.
     - serious
     - The trace times every saved stage, a new global route before and
       after the route stage's repair included, and lists the cells that
       each stage moved.
     - ``make slack-trace``.
   * - W-2
     - The seeded mutant draws cannot all reach their bars by argued
       survivors, since an argued survivor still counts as one.
     - serious
     - New tests aim first at the survivors that can lift the draws below
       their bars. A draw that stays below its bar is listed with each
       survivor and its test or argument.
     - The seeded draws of both levels on release 4.1's bench
       (Verification plan, section Mutants).
   * - W-3
     - The bench already has the twelve runs that sign-off allows, and the
       ``workload`` run gives the power windows and the throughput, so a
       new run or a longer ``workload`` cannot hold the new tests.
     - serious
     - New checks go into existing runs after their compared sections, and
       ``workload`` is left as it is.
     - ``make check-power-recovery``, which fails on a moved window, passes
       with release 4.0's windows; the bench check of sign-off keeps every
       run under its 40 s.
   * - W-4
     - A proof against release 3.0 meets the same x in release 3.0's scan
       read, and could pass only under settings that say less.
     - serious
     - The comparison is a lockstep simulation of both RTLs as they are.
     - Verification plan, section Comparison with release 3.0.
   * - W-5
     - A fix of the slack correlation can raise power above release 4.0's.
     - serious
     - The fix was taken only with every power figure at or below release
       4.0's: busy 110.604 mW (4.0: 110.674), cells busy 83.952 mW (84.021),
       cells idle 8.406 mW (8.482), idle share 10.01%.
     - ``make check-power-recovery`` and ``make check-idle-power`` on
       release 4.1's layouts (runs/release_4_1.rst).
   * - Q-1
     - The top's worst setup path at sign-off (+0.197 ns) runs from
       ``core_clk``'s scan lockup latch into the first ``hclk`` flop's scan
       input, timed in mode ``func`` as synchronous with 1.25 ns between
       ``core_clk``'s falling edge and ``hclk``'s edge. In functional use
       ``scan_en`` is low and the clocks are asynchronous, so the path carries
       nothing, yet ``hclk``'s root is delayed only for it.
     - serious
     - For the 150 MHz release: bound it in mode ``func`` as the crossings
       are, with the argument that ``scan_en`` is held low. At 6.667 ns the
       timer times the unbounded path from edges 3.3 ns apart, while the two
       clocks' edges come within 1 ps, so no slack it reports bounds it.
     - ``make speed-trial`` with the trial's bound (runs/speed_trial.rst):
       no path between ``core_clk`` and ``hclk`` is timed as synchronous, and
       the lockup path has +4.471 ns under its 6.667 ns bound. Open for the
       150 MHz release.
   * - Q-2
     - The top's clock slew reads 147.6 ps against the sign-off's 150 ps,
       because the clock balance slows the top's early registers with 1x
       leaves.
     - serious
     - For the 150 MHz release.
     - Open. Release 4.1's sign-off ``clocks`` check passes.
   * - Q-3
     - The README runs to 20,700 characters with five pictures, and the
       verification plan to 3,127 lines, most of them release history.
     - minor
     - The README gives the design, the targets with their runs, the open
       items, the releases and the build in 6,100 characters with one
       picture. Its long form is runs/results.rst. The verification plan
       describes the current model, bench, cases, checks, coverage and
       mutants as a reference, and its history is the Verification history
       (runs/verification_history.rst), linked from each release record.
     - Both documents as committed.
   * - Q-4
     - The partition's global route in release 4.1 ends one track over
       capacity on one Metal2 gcell edge, in a base layout.
     - minor
     - For the 150 MHz release.
     - Open, recorded in runs/release_4_1.rst. Detailed routing is clean.
   * - Q-5
     - In ``search_phases`` the model's and the RTL's PEAK magnitudes differ
       by about 1% after three of the eight lane resets, and the
       specification does not say which is right.
     - serious
     - The model was wrong. It held the pilot generator at the first read
       index after a reset, and the RTL steps it there, as at every read
       index but an epoch index. The specification (section Pilot and
       correlator) now states the rule for every read index after a release.
       The model steps the generator there, which changes only
       ``search_phases``' ``summary.hex`` and ``summary.txt`` in both case
       roots, and the bench compares the magnitudes in every run.
     - ``+test=offsets`` compares all 32 PEAKs of the eight searches and
       passes. With the previous model's summary it fails with 4 errors
       (runs/peak_analysis.rst).
   * - BP-1
     - A 150 MHz copy of a case with only its periods scaled loses the
       decision it was tuned for, such as the slip that meets the sync
       register in ``rollover`` or lane 3's pending request in
       ``contention``.
     - serious
     - ``model/cases.py`` searches each tuned constant again with the model
       at each grade's whole-picosecond periods, and fails when a case loses
       its decision. ``make cases`` writes both case roots.
     - ``tests/model/test_model.py`` runs the decision tests on both roots,
       and its planted copies, each with a constant about one cycle off,
       fail. The bench ran the 150 MHz cases in ``make check-grade-150``,
       and from release 5.0 in the sign-off's own runs.
       The first 150 MHz draws found two more properties that
       ``contention`` had lost, an odd search move and a retard slip, shown
       by mutants 91 and 107; the case's decision now holds the odd move
       (Verification plan, section Mutants). Mutant 90, which the new copy
       misses, stands open.
   * - BP-2
     - A change of the RTL or the model for PEAK conflicts with running the
       old RTL and keeping every case byte for byte.
     - serious
     - Settled in the model (Q-5), so the RTL is release 4.1's. Only the
       two ``search_phases`` summary files change in each root, each named
       in its commit and in the verification plan.
     - ``git diff`` of the case roots against release 4.1 lists those four
       files alone.
   * - BP-3
     - Layout digests equal to release 4.1's at 7.5 ns cannot show that a
       bound derived from the period is right at 6.667 ns.
     - serious
     - The specification's section Derived constraint figures gives every
       clock, bound, port delay and stage margin at both grades, with what
       it follows from.
     - ``make check-constraints-table`` reads both levels' constraints at both
       grades and compares them with the table, and fails on a planted bound.
       ``make check-constraints-release`` shows them equal to release 4.1's
       as read at 7.5 ns.
   * - BP-4
     - The sign-off's bench, gate simulation, coverage and mutant checks
       never judge the 150 MHz bench before it is held.
     - serious
     - Every bench check takes the grade from ``GRADE``, and ``make
       signoff-grade`` ran the sign-off's function checks on a configuration
       outside ``signoff/`` with the 150 MHz clocks and cases. From release
       5.0 the sign-off's own configuration is at 150 MHz, and ``make
       signoff-grade GRADE=133`` runs the 7.5 ns copy.
     - The grade's runs and draws in runs/grade_150.rst.
   * - BP-5
     - A trial that shows a port's cycle must change would have no
       consequence once the 150 MHz cases are generated.
     - serious
     - The placed trial came first and its answer decided the cases.
     - runs/speed_trial.rst: no port's cycle and no model latency changes.
   * - T-1
     - Mutant 90 of the top's seed 2 draw at 150 MHz (``advanced[0]`` of lane
       2's count check stuck at 0) survives the 150 MHz contention copy, and
       was not traced.
     - serious
     - Traced: the mutant loses an advance slip taken from an even net. At
       150 MHz the contention copy's data offset gives lane 2 an odd first
       move, and its one even-net advance comes a cycle after the stretch
       ends, so no compared epoch sees it. The case ``advance_parity`` (both
       roots, from the model with its decision checked) gives every lane an
       even-net and an odd-net advance that a later epoch compares. No run
       of the sign-off's twelve can carry it without dropping a test, so it
       runs as ``make check-advance-parity`` at both grades, in ``make
       signoff`` and in CI.
     - ``make check-advance-parity`` passes, and a count check with lane 2's
       even-net advance lost fails it. A seed 2 draw with the case added as
       an extra bench caught mutant 90 (27 of 30, 17 of 20, against 26 and
       16 without it). In the sign-off's own draws mutant 90 stays a
       survivor, listed in the verification plan.
   * - T-2
     - Mutant 29 of the same draw counts as a survivor because its proof did
       not finish on a loaded machine.
     - minor
     - Every mutant draw of release 5.0 runs with the machine otherwise idle
       or lightly loaded, and an unfinished proof still counts as a survivor.
     - The release's draws (runs/release_5_0.rst, section Mutants) ran with
       nothing else on the machine but the release build's own steps.
   * - T-3
     - The SRAM read has the least margin at 6.667 ns: +0.564 ns placed in
       the trial, with no sign-off timing, while release 4.1 lost up to
       0.394 ns from placement to sign-off.
     - serious
     - No change to the tree was needed. The read closes at +0.577 ns placed,
       +0.463 ns routed in the flow and +0.458 ns at sign-off, above the
       stage margin of 0.333 ns. The clock balance delays the SRAMs' leaf
       by the smallest buffer pair that brings it into the window, so the
       macros' clock pins stay as early as the skew bound allows.
     - The partition's sign-off ``slack`` item and ``make classes-final``
       (runs/release_5_0.rst, section Classes).
   * - T-4
     - ``epoch_strobe`` reaches ``u_epoch_generator.strobe_q`` about 800 um
       from its pin through a 1x input buffer that drives 110 fF with a
       0.69 ns slew.
     - minor
     - The register is placed on the free site nearest the pin before the
       first placement and held there, so the port's buffer drives a short
       wire (``flow/place.tcl``).
     - ``flow/place.tcl`` places the register 11 um from the pin. The
       class closes at +1.886 ns placed (trial +1.214 ns) and +1.165 ns
       routed, and the generator's stage after it at +0.870 ns routed.
   * - T-5
     - CI's time without other load was never measured.
     - minor
     - Measured once on release 5.0 with nothing else running.
     - runs/release_5_0.rst, section CI.
   * - T-6
     - In ``resync`` the RTL's lanes see the first resync pulse and the next
       epoch index in core cycles 205 and 905, the model in 204 and 904, and
       the specification does not say which is right.
     - minor
     - Traced with a probe: the RTL and the model put the resync pulse at
       the lanes in the same cycle (204, with the next epoch index in 904).
       The earlier 205 and 905 came from reading the RTL against the model's
       epoch flags, which run one cycle late until the first resync because
       the model releases the core reset one cycle after the RTL's two-stage
       synchronizer and sends a rollover pulse on the counter's first 0. The
       specification now gives the cycles (sections Epoch generator and Lane
       states). The RTL is right. A model fix changes 72 held files, so the
       model stays as released and the item stays listed with the trace.
     - ``make check-resync-cycle`` at both grades, with a planted RTL copy
       that delays the pulse a cycle (runs/peak_analysis.rst, section Resync
       pulse cycle). Listed in the verification plan.
   * - RO-1
     - The order for release 5.0 first put the hard power bounds in a listed
       check, so any power would have passed.
     - serious
     - The bounds are judged by a check of their own, which is never listed
       (``make check-power-bounds``).
     - ``make check-power-bounds`` passes on release 5.0's layout (124.1 mW
       against 127.3 mW at 150 MHz, 110.3 against 113.1 mW at 133 MHz) and
       fails on a layout with the partition's capacitance doubled.
   * - RO-2
     - A fix of T-6 in the RTL could not have passed a comparison with release
       4.1 that allows no difference.
     - minor
     - The comparison lists each difference that a T-6 fix makes, by case and
       cycle, and allows only those.
     - No RTL change was made (T-6), so the comparison with release 3.0's RTL
       stands as it was.
   * - RO-3
     - A listed timing class and a passing ``--release`` cannot both hold.
     - minor
     - A class listed after three traced fixes leaves the verdict OPEN, and
       ``--release`` is recorded as failing on it.
     - No timing class needed listing: every class closes at 6.667 ns
       (runs/release_5_0.rst).
   * - RO-4
     - The top's classes cannot be gated at placement before the partition is
       routed, since the top's placement needs the partition's views.
     - minor
     - The top is gated on flat timing at its placement, with the routed
       partition's netlist and exceptions.
     - ``make top-placed-gate``: the top's own, port and boundary classes
       held at least +0.870 ns flat at placement.
   * - RO-5
     - The constraints comparison with release 4.1 fails on constraints at
       6.667 ns.
     - minor
     - ``make check-constraints-release`` compares the 133 MHz copy, and
       allows only the scan data bounds of Q-1 and, at the top, the bound
       into the first stage of the core-alive synchronizer that release 5.2
       added, named one by one.
     - ``make check-constraints-release``: each level equal as read apart
       from its named statements, four in the partition and six at the top;
       an extra exception into the scan data inputs fails at both levels.
   * - LP-1
     - The plan removed ``hclk``'s root delay. In mode ``shift`` all clocks
       are in phase, ``hclk``'s registers feed ``core_clk``'s registers and
       the AHB outputs, which the tester takes at ``core_clk``'s mean, and
       their hold would lose about 1.6 ns.
     - serious
     - The root delay stays. On release 4.1's top those hold checks read
       +0.23 to +0.30 ns with it (``make check-clock-crossings``, mode
       ``shift``).
     - On release 5.0's top the shift-mode hold from ``hclk`` into
       ``core_clk`` and the AHB outputs reads +0.214 ns and more with the
       delay (``make check-clock-crossings``).
   * - LP-2
     - The scan data bounds sit inside a loop with no comment directly above
       each exception, which the sign-off asks for.
     - minor
     - Each bound and false path has its comment on the line above.
     - The constraints as committed.
   * - LP-3
     - ``core_rst_n`` is not registered inside the partition. It drives the
       reset tree of the ``core_clk`` registers, timed with the 3.5 ns input
       delay, and its recovery slack of 1.18 to 1.48 ns at 7.5 ns would fall
       to about 0.35 to 0.65 ns. The trial never timed it.
     - serious
     - The recovery path is a class of its own at the partition's gates.
     - Placed +0.944 ns, sign-off recovery +0.785 ns at the slow corner.
   * - LP-4
     - The slack correlation leaves 16 ps: release 4.1 lost up to 0.394 ns
       from placement and 0.317 ns from the tree, against margins of 0.467
       and 0.333 ns.
     - serious
     - Named as a risk in the plan. ``make check-slack-correlation`` judges
       the release layout.
     - The check fails on release 5.0's partition by 0.018 ns after placement
       and 0.057 ns after the tree, on Farrow registers with 1.0 to 1.1 ns of
       routed slack, and stands listed as ``slack_correlation`` with its
       trace and three settings tried.
   * - LP-5
     - The plan's port figures counted the epoch strobe's setup twice and
       gave the aligned vector's time after the clock-to-output only.
     - minor
     - 2.342 ns for the strobe's buffer, wire and setup, and 3.042 ns from
       the aligned vector's clock edge.
     - runs/release_5_0.rst, section Layout plan.
   * - LP-6
     - The plan's SRAM access of 5.3 ns without its slew and load is
       optimistic. At 0.12 to 0.19 ns of clock slew and 10 fF the Liberty
       gives 5.33 to 5.35 ns, which leaves 0.49 to 0.51 ns, not 0.537 ns.
     - minor
     - The plan quotes the access with its slew and load. The read is judged
       at the tree stage's gate and at sign-off.
     - +0.458 ns at sign-off, with the macros' leaf delayed 0.077 ns by the
       clock balance.
   * - LP-7
     - A delayed leaf for the SRAM capture registers would also delay any
       other register in its cluster, such as a read address register that
       feeds the macro's inputs.
     - minor
     - Only leaves that drive capture registers alone may be delayed.
     - No capture leaf was delayed, as the read closed without it.
   * - LP-8
     - With ``strobe_q`` at its pin the long wire moves to its output, into
       the epoch generator's count and event logic, and the register becomes
       a lone port register far from the column.
     - minor
     - That stage has the whole period less the register's timing. The
       register is held to the 0.10 ns skew bound, and its input hold is
       repaired at the pin.
     - Routed: the generator's stage +0.870 ns, the strobe's input +1.165 ns.
       The top's port register skew on ``core_clk`` reads 0.054 ns in mode
       ``func`` and the top's hold closes at the slow and fast corners.
   * - LP-9
     - The power bound rests on scaling, while the 150 MHz workload case runs
       its lanes at 6666 and 6668 ps with its own windows, and the 133 MHz
       re-run is the only test of the 3% allowance.
     - minor
     - The figures are measured on each grade's own workload and windows, and
       the bounds are judged at both grades on the release layout.
     - ``make check-power-bounds`` measures each grade on its own workload
       case and windows (runs/power_recovery.rst, section Power at
       150 MHz).
   * - RS-1
     - A LOOP write that takes effect on the edge that begins the cycle two
       before an update index gives that index's ``mu`` the step of the old
       KI and ``freq`` the new one, because the loop took the gains for the
       two terms in different cycles.
     - serious
     - Both terms of an update are registered on one edge from one register
       of each gain, so an update takes KP and KI as LOOP holds them two
       cycles before it (specification, Timing loop).
     - ``meet: loop_gains_update`` fails on release 5.0's RTL and passes.
   * - RS-2
     - A lane reset clears the partition's ``delay_frac`` at once, while the
       skew monitor took the lanes by tracking flags one and two cycles old,
       so the reset lane entered with its net and a fraction of 0, raised
       SKEW_MAX and set STATUS.SKEW.
     - serious
     - A delay is counted only if its lane tracks in the value's cycle and in
       the next (specification, Skew monitor).
     - ``meet: skew_lane_reset`` at four reset phases and ``meet:
       skew_half_cleared`` fail on release 5.0's RTL and pass.
   * - RS-3
     - ``hresetn`` cleared the core half's held access asynchronously, and
       that access drives the write decode of the register file, which
       ``hresetn`` does not reset. A reset in the setup window of the write's
       edge could write another register (IRQ_MASK into CTRL, setting LOCK),
       store a partly cleared value or go metastable.
     - serious
     - The crossing's toggles and held values clear only while both resets
       are asserted, so ``hresetn`` alone changes nothing that the core half
       samples, and a write that has left the slave is performed (interface,
       Register access and resets).
     - ``meet: hresetn_write_edge`` and ``meet: hresetn_take_edge`` clear
       the named registers apart and fail on release 5.0's RTL. The lock
       cases, the reset crossings and the ``crossing`` run follow the new
       row.
   * - RS-4
     - ``core_rst_n`` cleared the slave's acknowledge synchronizer and
       acknowledge flag asynchronously, while the transfer state is reset
       by ``hresetn`` only. Clears landing apart faked an acknowledge, so a
       read ended OKAY with read data that the same reset was clearing.
     - serious
     - The acknowledge toggle, the read data and the slave's acknowledge
       flops are not reset by ``core_rst_n`` alone, and the core reset
       reaches the transfer state only through core-ready. The lane read
       load is decided a cycle ahead and the lane read data register beside
       the partition has no reset. An acknowledge that left the core half
       before the reset is not withdrawn, so a read cut in cycles 4 and 5
       ends OKAY with the value read before the reset where it ended with
       ERROR. Withdrawing it would need the asynchronous clear that is the
       fault, or one more wait state.
     - ``meet: core_reset_read`` and ``meet: core_reset_lane_read`` fail on
       release 5.0's RTL and pass. The reset crossings judge cycles 0 to 3
       ERROR and 4 to 7 OKAY with the value.
   * - RS-5
     - A lane reset clears every read-side output of the partition at once,
       and the registers beside it can take them half cleared. A
       half-cleared tag with the epoch flag still set raised COUNT_FLAG, and
       a half-cleared slip direction counted a grant in the wrong half of
       SLIPS K.
     - serious
     - Each output is judged in the interface (Resets in transfers between
       clocks). The count check drops a mismatch, and SLIPS K a grant, whose
       lane reads RESET in the next cycle.
     - ``meet: lane_reset_epoch_tag`` and ``meet:
       lane_reset_slip_direction`` force the half-cleared captures and fail
       on the RTL before the change.
   * - RS-6
     - The crossing's clear is the OR of ``core_rst_n`` and ``hresetn``. One
       reset released while the other is asserted in the same instant can
       glitch it low, and the two synchronizers could then clear one side's
       toggles only.
     - minor
     - Not changed. Both resets would have to move within a gate delay of
       each other.
     - Found by reading, not simulated.
   * - RS-7
     - The slave loads the held address on an accepted transfer only while
       core-ready is seen. An ``hresetn`` assertion in the setup window of
       the ``hclk`` edge after a write has left, with the master presenting
       a new address phase, can still change the held address while the core
       half takes it.
     - serious
     - The slave keeps a pending state on the crossing reset from the
       request toggle until the acknowledge is back or core-ready falls, and
       loads no address phase and launches no request while it is set. An
       access in that time ends with ERROR (specification, AHB-Lite register
       slave).
     - ``meet: hresetn_write_retarget`` fails on release 5.1's RTL and
       passes.
   * - RS-8
     - A lane reset clears the partition's sample at once, while the
       aligner took the vector's valid flag from ``sample_valid`` and the
       tracking flags. With the clear landing on the sample before the edge
       and on ``sample_valid`` after it, a vector left with ``out_valid``
       high and lane K's sample partly cleared.
     - serious
     - The aligner drops a vector when any lane reads RESET on the edge that
       takes it (interface, Resets in transfers between clocks).
     - ``meet: lane_reset_vector`` fails on release 5.1's RTL and passes.
   * - RS-9
     - Inside the partition the register block, reset by the core reset
       only, counted OVERFLOWS and UNDERFLOWS from flags that the lane reset
       clears, and loaded a read of STATE, MU, PEAK or FREQ from registers
       that it clears, so a count could take part of an increment and a read
       a mix of old and cleared bits.
     - serious
     - The event flags are on the core reset only. The top takes a lane
       read of these four words as 0 when the lane reads RESET on the edge
       after the load, from a flag beside the partition with no reset.
     - ``meet: lane_reset_event_count`` and ``meet:
       lane_reset_register_read`` fail on release 5.1's RTL and pass.

The first review found sound the uncontended slip path within six cycles, the
bank split for an advance slip, the SRAM capture stage, the throughput
accounting, the Gray-coded pointers, the equal-depth core reset release, the
AHB read latency under wait states, the free-running window synchronizers and
register blocks, scan entry with the gates held open, the pin counts on every
edge, the grid directions, the TopMetal2 spacing, the IR split, the port
budgets and the chain lengths. It judged idle power close to the 15% limit,
with no failure shown before the workload's activity is known. ``make
check-idle-power`` on the final routed layouts of the release build puts it
at 10.22% of full load at the slow corner, and on release 4.0's layouts at
10.09% (run record Power recovery).
