Aracari-RSMP interface
======================

This document lists what is seen at the ports and registers of both levels.
Behaviour behind the ports is given in the specification. All signals are
active high unless their name ends in ``_n``.

Top ports (``rsmp_top``)
------------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - edge
     - meaning
   * - ``laneK_clk`` (K = 0 to 3)
     - in
     - 1
     - own
     - west
     - lane K sample clock, 133 MHz
   * - ``laneK_rst_n``
     - in
     - 1
     - async
     - west
     - lane K reset
   * - ``laneK_valid``
     - in
     - 1
     - ``laneK_clk``
     - west
     - sample valid
   * - ``laneK_i``, ``laneK_q``
     - in
     - 12 each
     - ``laneK_clk``
     - west
     - sample, two's complement
   * - ``laneK_marker``
     - in
     - 1
     - ``laneK_clk``
     - west
     - epoch marker of the sample
   * - ``out_valid``
     - out
     - 1
     - ``core_clk``
     - east
     - aligned vector valid
   * - ``out_data``
     - out
     - 96
     - ``core_clk``
     - east
     - lane K I in bits 24K+11:24K, Q in bits 24K+23:24K+12
   * - ``out_epoch``
     - out
     - 1
     - ``core_clk``
     - east
     - the vector is the epoch vector
   * - ``core_clk``
     - in
     - 1
     - own
     - south
     - core clock, 133 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south
     - core reset
   * - ``epoch_strobe``
     - in
     - 1
     - ``core_clk``
     - south
     - epoch strobe from the clock manager
   * - ``rx_window``
     - in
     - 1
     - async
     - south
     - receive window; low during transmit slots
   * - ``hclk``, ``hresetn``
     - in
     - 1 each
     - own, async
     - south
     - AHB clock (50 MHz) and reset
   * - ``hsel``, ``htrans``, ``hwrite``, ``hsize``, ``haddr``, ``hwdata``, ``hready``
     - in
     - 1, 2, 1, 3, 12, 32, 1
     - ``hclk``
     - south
     - AHB-Lite slave inputs
   * - ``hrdata``, ``hreadyout``, ``hresp``
     - out
     - 32, 1, 1
     - ``hclk``
     - south
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - ``hclk``
     - south
     - interrupt, level
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - static in ``func``
     - south
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20 each
     - any, in ``shift``
     - south
     - scan chains

Partition ports (``rsmp_lane``)
-------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - edge
     - meaning
   * - ``lane_clk``, ``lane_rst_n``
     - in
     - 1 each
     - own, async
     - west
     - lane clock and reset, straight from the top's ports
   * - ``lane_valid``, ``lane_i``, ``lane_q``, ``lane_marker``
     - in
     - 1, 12, 12, 1
     - ``lane_clk``
     - west
     - lane sample
   * - ``core_clk``
     - in
     - 1
     - own
     - east
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - ``core_clk``
     - east
     - core reset, asserted asynchronously, released synchronously by the top
   * - ``rx_window``
     - in
     - 1
     - ``core_clk``
     - east
     - receive window, synchronized by the top
   * - ``epoch_sync``
     - in
     - 2
     - ``core_clk``
     - east
     - bit 0 sync pulse, bit 1 resync qualifier
   * - ``slip_go``
     - in
     - 1
     - ``core_clk``
     - east
     - one-cycle slip strobe, to all lanes
   * - ``slip_ack``
     - in
     - 1
     - ``core_clk``
     - east
     - slip acknowledge, held until ``slip_req`` falls
   * - ``slip_req``, ``slip_dir``
     - out
     - 1 each
     - ``core_clk``
     - east
     - slip request, 1 for advance
   * - ``sample_valid``, ``sample_epoch``
     - out
     - 1 each
     - ``core_clk``
     - east
     - output sample valid, epoch sample
   * - ``sample_i``, ``sample_q``
     - out
     - 12 each
     - ``core_clk``
     - east
     - interpolated sample
   * - ``sample_tag``
     - out
     - 7
     - ``core_clk``
     - east
     - tag of the base sample
   * - ``delay_state``
     - out
     - 2
     - ``core_clk``
     - east
     - 0 RESET, 1 ACQUIRE, 2 TRACK, 3 IDLE
   * - ``delay_frac``
     - out
     - 16
     - ``core_clk``
     - east
     - ``mu``, Q2.14
   * - ``delay_move``
     - out
     - 6
     - ``core_clk``
     - east
     - signed search move since acquisition
   * - ``delay_overflow``, ``delay_underflow``
     - out
     - 1 each
     - ``core_clk``
     - east
     - one-cycle pulse on an overflow or underflow
   * - ``reg_valid``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 4, 32
     - ``core_clk``
     - east
     - register request
   * - ``reg_rdata``
     - out
     - 32
     - ``core_clk``
     - east
     - read data, two cycles after the request
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - in
     - 1, 1, 4
     - any
     - east
     - scan
   * - ``scan_out``
     - out
     - 4
     - any
     - east
     - scan

Every east-edge signal is registered on both sides of the partition boundary.

Interrupt mask register
-----------------------

Release 1.1 adds one register to the top's map, which the specification's
AHB-Lite register slave section gives in full.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x024
     - IRQ_MASK
     - RW
     - 0x0000FFFF
     - 15:0 one enable for each STATUS bit 15:0 (COUNT_FLAG, OVERFLOW,
       UNDERFLOW, SYNC_GEN, SYNC_NOROLL, STROBE_MISMATCH, SKEW), 31:16 read 0

``irq`` is high while CTRL.IRQ_EN is set and a STATUS bit in 15:0 is set
whose IRQ_MASK bit is set. Counted from the ``core_clk`` edge on which a flag
is set or cleared, or on which a write to IRQ_MASK or CTRL takes effect, the
interrupt level register follows on the next ``core_clk`` edge and ``irq``
on the second or third ``hclk`` edge after that. A write takes effect on the
fourth ``core_clk`` edge after its request toggle changes, as every register
write does. Release 1.0 has no IRQ_MASK, reads 0 at 0x024 and raises ``irq``
for any set flag.

Configuration lock register
---------------------------

Release 2.1 adds LOCK in CTRL bit 2, which the specification's Configuration
lock section gives in full.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x004
     - CTRL
     - RW
     - 0x00000000
     - 0 RESYNC_ARM (self-clearing), 1 IRQ_EN, 2 LOCK (a write of 1 sets
       it, a write of 0 leaves it), 31:3 read 0

LOCK is set on the ``core_clk`` edge on which the CTRL write that carries
bit 2 at 1 takes effect, the fourth after its request toggle changes, and
only ``core_rst_n`` clears it. From the next edge a write to EPOCH_LEN
(0x008), EPOCH_LOAD (0x00C) or SKEW_LIMIT (0x014) is acknowledged as every
write is, ends OKAY and leaves the register as it was. Every other register
takes writes as before. Release 2.0 reads 0 in CTRL bit 2 and ignores writes
to it.

Requests that meet
------------------

Where two requests can reach one register, one handshake or one lane in the
same cycle, the outcome is as given below. Edges are ``core_clk`` edges
unless another clock is named, counted from the change that starts the case.
A synchronizer whose first stage misses a change adds one edge of its own
clock. The last column names the testbench runs (``+test=NAME`` of
``designs/rsmp_top.json``) and the cases of ``make check-requests-meet``
(``meet: NAME``) that exercise the case, or says that none does.

Register access and resets
~~~~~~~~~~~~~~~~~~~~~~~~~~

The core half of the crossing sees the request toggle through two
synchronizer stages and takes the request on the third edge after the toggle
changes. On the fourth edge it writes the register file, or loads a lane
write into the register beside the partition, from where the write completes
unless the core reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - requests
     - outcome
     - bench run
   * - ``hresetn`` asserted during an access
     - The slave returns to idle at once with ``hreadyout`` high and
       ``hresp`` OKAY, and the transfer ends without a response. The request
       toggle, the held request and the core half of the crossing are not
       reset, so a request that has left the slave completes in the core
       half as without the reset. A write leaves on the ``hclk`` edge that
       ends the first cycle of its data phase. It is performed, on the
       fourth edge after its request toggle changes, if ``hresetn`` falls
       after that ``hclk`` edge, and it is discarded and not replayed if
       ``hresetn`` falls before it. A read changes nothing. The slave keeps
       its pending state on the crossing reset, from the request toggle until
       the acknowledge is back, so a transfer that waits on the bus cannot
       load the held request while the core half takes it.
     - ``ahb``, ``crossing``; ``meet: hresetn_write_edge`` and ``meet:
       hresetn_take_edge`` for ``hresetn`` just before the write's fourth
       and third edges, ``meet: hresetn_write_retarget`` for a waiting
       transfer
   * - ``core_rst_n`` asserted during an access
     - Core-ready falls at once and the core half's access steps are
       cleared, so an access whose acknowledge has not left the core half is
       never acknowledged. The slave ends it with a two-cycle ERROR response
       when core-ready has passed its two ``hclk`` synchronizer stages. An
       acknowledge that left before the reset is not withdrawn, and it ends
       the access OKAY, with the value read before the reset, unless
       core-ready passes its stages first. The register file and every
       lane's register block return to their reset values, so a write is
       lost even where it was performed. The minimum length of
       ``core_rst_n`` is what makes the slave see core-ready fall.
     - ``ahb``, ``crossing``; ``meet: core_reset_read`` and ``meet:
       core_reset_lane_read`` for a read of a top register and of a lane's
       LOOP
   * - ``laneK_rst_n`` asserted during an access to lane K's registers
     - Lane K's register block is reset by the core reset only. The access
       ends OKAY and a LOOP write is performed. OVERFLOWS and UNDERFLOWS keep
       their counts, and an event in the cycle of the reset is counted whole
       or not at all. While the read side is in reset, STATE reads RESET with
       move and fill 0, and MU, PEAK and FREQ read 0. A read of these four
       words whose data is loaded on the edge of the reset returns the value
       from before the reset or the value in reset, because the top takes
       the data as 0 when lane K reads RESET on the next edge.
     - ``ahb``, ``crossing`` for the write; ``meet: lane_reset_reads`` for
       the reads and counts during the reset, ``meet:
       lane_reset_register_read`` and ``meet: lane_reset_event_count`` for
       the edge of the reset
   * - every reset asserted during an access
     - The slave returns to idle as for ``hresetn``, and every register
       returns to its reset value as for ``core_rst_n``.
     - ``crossing``
   * - an access in the first ``hclk`` cycle after a reset is released
     - After ``hresetn`` or ``core_rst_n`` the slave takes the address phase,
       but core-ready has not yet crossed back, so the access ends with
       ERROR and has no effect. This lasts about three ``hclk`` cycles after
       ``hresetn`` rises and three to four after ``core_rst_n`` rises. After
       ``laneK_rst_n`` the access ends OKAY. IRQ_MASK follows the same rule
       and reads 0x0000FFFF after ``core_rst_n``, and its value from before
       the reset after ``hresetn`` or ``laneK_rst_n``, which do not reset it.
     - ``ahb``, ``resets``, ``crossing``; ``meet: irq_mask_after_reset`` for
       IRQ_MASK
   * - a read in the data phase of a write to the same word
     - ``hreadyout`` stays low until the write's acknowledge returns, so the
       read is taken after the write and returns the written value, also for
       a lane register.
     - ``ahb``

Slips
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - requests
     - outcome
     - bench run
   * - two or more lanes request a slip in one cycle
     - One lane is granted per cycle, in round-robin order from the lane
       after the last one granted (lane 0 after the core reset). A lane that
       still holds its ``slip_ack`` is not granted again. Each lane keeps its
       own direction. Every grant drives ``slip_go`` to all four lanes, so
       each grant drops one sample in every lane and ``out_valid`` is low for
       one vector per grant. The lane granted after ``N`` others moves in
       cycle ``5 + N`` of its slip plan, or ``6 + N`` when a grant is held
       for an epoch index.
     - ``contention``, ``workload``
   * - a grant whose apply index would be an epoch index
     - The arbiter sets no grant in the cycle in which the epoch counter
       reads 0, so the grant waits one cycle and the epoch sample is never
       dropped. The hold applies to every lane.
     - ``rollover``
   * - a slip request and a window closure
     - The arbiter stops granting once its synchronized window is low, so
       the last grant can be set on the second edge after ``rx_window``
       falls. Each lane lowers ``slip_req`` on the fifth edge, after its own
       window copy has fallen, and the top then drops any ``slip_ack`` it
       holds. The read sides stop after the fourth edge, so a slip granted on
       the first or second edge is not applied. Every lane acquires again
       after the window opens, so no slip carries across the closure, and a
       request that was not granted is dropped. SLIPS K counts every grant,
       applied or not, except one in whose cycle lane K reads RESET.
     - ``window``, ``contention``
   * - a slip in flight and a resync pulse
     - Setting CTRL.RESYNC_ARM has no effect on slips. The resync pulse
       reaches the lanes three cycles after the sync register, as a rollover
       pulse does, but the arbiter holds no grant for it. Every lane enters
       ACQUIRE at that index, so a slip whose apply index is that index or
       later moves neither the base nor ``mu``, and one applied earlier is
       undone by the new acquisition. A lane lowers ``slip_req`` at the
       resync index, and a request not yet granted can still receive one
       grant, which only drops a sample. SLIPS K counts these grants. No
       status flag is set beyond the resync's own.
     - ``meet: slip_resync`` for a resync at the apply index of a granted
       slip

Markers, resync and the receive window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - requests
     - outcome
     - bench run
   * - a marker written before the window closes and not yet placed on an
       epoch index
     - The marker is not used, also when it was parked. After the window
       opens, the read side records the marker toggle seven cycles after it
       restarts and waits for the next change.
     - ``window``
   * - a marker at a lane's input while the window is closed
     - The write side's clock stops three ``laneK_clk`` edges after the
       partition's window copy falls, so the marked sample is not written
       and the lane waits for the next marker.
     - ``meet: marker_closed``
   * - a marker on the last sample captured before the write side's clock
       stops
     - The sample is held in the west input registers through the closure
       and written at the first ``laneK_clk`` edge after the opening, two
       to three ``laneK_clk`` periods after the partition's window copy
       rises (four if the lane's window synchronizer takes one more edge). The read side records the
       toggle seven cycles after its restart, when the toggle of that write
       has crossed at every phase and synchronizer latency, so the marker is
       not used and the lane waits for the next one.
     - ``make check-sync-jitter`` (held-marker cases)
   * - a marker whose toggle the read side first sees in the cycle in which
       ACQUIRE records the toggle after a resync
     - The toggle is recorded, so the marker is not used and the lane waits
       for the next one. A marker first seen one cycle later is used.
     - ``meet: resync_settle``; ``+test=settle`` of ``make
       check-marker-record`` against the model
   * - a marker written soon after a lane reset
     - A marker written on one of the first eight ``laneK_clk`` edges after
       ``laneK_rst_n`` rises may not be used, and a later one is used. The
       write side writes its first sample on the sixth edge at the earliest,
       behind the lane reset synchronizer, the window synchronizer that it
       clears and the clock gate. The read side leaves reset on the second
       core edge after the release and records the toggle in its seventh
       cycle, as the marker synchronizer took it on the seventh core edge
       after the release, or the eighth when the reset synchronizer takes one
       more edge. A marker that is not used leaves the lane waiting for the
       next one.
     - ``ahb`` for a marker in the first sample; none for the later edges
   * - a marker written soon after the window opens
     - A marker written on one of the first six ``laneK_clk`` edges after the
       partition's window copy rises may not be used, and a later one is
       used. The read side records the toggle as its synchronizer took it on
       the sixth core edge after the copy rises. The write side's first
       clocked edge is the third lane edge, or the fourth when the window
       synchronizer takes one more edge, so a marker on a sample taken at one
       of the first three clocked edges may not be used and one from the
       fourth on is used.
     - ``window``
   * - an epoch index while the window is closed
     - The read sides are stopped and miss the pulse, and the count check
       compares no tag while the second stage of the top's ``rx_window``
       synchronizer is low. The epoch counter runs on, and every lane
       acquires again after the opening.
     - ``window``
   * - an armed strobe registered while the epoch counter reads ``L - 1``
     - The counter is loaded with EPOCH_LOAD in place of 0, no rollover
       pulse is sent, and the sync register holds the resync pulse in the
       cycle after the counter reads EPOCH_LOAD.
     - ``meet: last_count_load``, ``meet: last_count_zero``

Register writes against hardware updates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A read returns the value a register holds in the cycle in which the core
half, or the lane's register block, samples it, which is before any update
on the edge that ends that cycle. The lane's register block samples a read in
the cycle after the request, and a write takes effect on the edge that ends
that cycle. The core half samples a top register in the cycle before the
fourth edge after the request toggle changes.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - requests
     - outcome
     - bench run
   * - a STATUS write of 1 to a flag that the hardware sets in the same
       cycle
     - The flag stays set, and ``irq`` stays high with CTRL.IRQ_EN set. For
       SKEW the hardware sets the flag in every cycle in which SKEW_NOW
       exceeds SKEW_LIMIT, so a clear has no effect until that ends.
     - ``meet: strobe_mismatch_clear``, ``meet: sync_clear``, and ``meet:
       skew_clear`` for SKEW
   * - a clear of COUNT_FLAG K in the cycle of a new mismatch of lane K
     - COUNT_FLAG K stays set and COUNT_TIME K takes the new mismatch's time
       stamp. A mismatch while the flag is set and not being cleared leaves
       COUNT_TIME K unchanged.
     - ``meet: count_clear``
   * - a clear of SYNC_GEN, SYNC_NOROLL or STROBE_MISMATCH in the cycle of
       their event
     - The flag stays set. SYNC_TIME, NOROLL_TIME and STROBE_TIME take the
       stamp of every event, whether the flag is set or not.
     - ``meet: strobe_mismatch_clear``, ``meet: sync_clear``
   * - a CTRL write in the cycle in which a resync clears RESYNC_ARM
     - The written value of RESYNC_ARM is kept, so a write of 1 arms the
       next strobe.
     - ``meet: ctrl_keeps_arm``
   * - a CTRL write next to the edge that sets the strobe register
     - A CTRL write that takes effect on the edge that sets the strobe
       register applies to that strobe, and one on the next edge applies
       from the next strobe.
     - ``meet: ctrl_arms_early`` for the same edge; ``meet: ctrl_arms``,
       ``meet: ctrl_disarms`` for the next
   * - a SKEW_MAX write in the cycle of a new peak
     - The write wins and SKEW_MAX reads 0 for one cycle. From the next
       cycle it follows SKEW_NOW again, so a peak that lasted only that cycle
       is lost.
     - ``workload`` for the peak taken again after a write; none for the
       same cycle
   * - a lane reset while the skew monitor takes the lane's delay
     - The reset lane leaves the monitor at once. A lane's delay of a cycle
       is counted only if the lane tracks in that cycle and in the next, so
       SKEW_NOW, SKEW_MAX and SKEW never see a cleared or half-cleared
       fraction.
     - ``meet: skew_lane_reset`` at four phases of the reset, ``meet:
       skew_half_cleared`` for a half-cleared fraction taken by the boundary
       register
   * - a LOOP write in the cycles before an update index
     - Both terms of the update take the gains that LOOP holds two cycles
       before the update index. A write that takes effect on the edge that
       begins that cycle or earlier applies to the update, and a later one
       from the next update.
     - ``meet: loop_gains_update`` for writes that take effect three, two
       and one cycles before the update index and in it
   * - an OVERFLOWS or UNDERFLOWS write in the cycle of an event
     - The count restarts at 1.
     - ``meet: underflow_clear`` for UNDERFLOWS; none for OVERFLOWS
   * - a grant of lane K in the cycle in which SLIPS K is read
     - SLIPS K is read-only and counts the grant on the edge after the read
       samples it, so the read misses that grant.
     - ``meet: slips_read``
   * - an IRQ_MASK write in the cycle in which a flag is set
     - The flag and IRQ_MASK change on the same edge, and the interrupt
       level register takes both on the next edge. A write that clears the
       flag's bit keeps ``irq`` low for that flag, and one that sets it
       raises ``irq``, with no cycle in which the new flag meets the old
       mask. This holds for every set rule: a strobe event, a count
       mismatch, a lane's overflow or underflow, and SKEW. SKEW
       is set in every cycle in which SKEW_NOW exceeds SKEW_LIMIT, so a
       write that sets its bit raises ``irq`` and one that clears it lowers
       ``irq``, from the write's edge.
     - ``meet: irq_mask_flag_set``, ``meet: irq_mask_sync``, ``meet:
       irq_mask_count_flag``, ``meet: irq_mask_underflow``, ``meet:
       irq_mask_skew``, ``meet: irq_mask_overflow``
   * - an IRQ_MASK write and a STATUS clear
     - The register block takes one access at a time, so the two writes take
       effect on edges at least one access apart, each in the order the bus
       made them. A STATUS clear before a write that sets the flag's bit
       keeps ``irq`` low. The opposite order raises ``irq`` from the mask
       write until the clear has passed the interrupt level register and the
       synchronizer.
     - ``meet: irq_mask_status_clear``
   * - an EPOCH_LEN write while the epoch counter runs
     - A write that takes effect on the edge that begins cycle ``w`` applies
       from cycle ``w + 2``: from then on the counter reads 0 in the cycle
       after one in which it reads the new ``L - 1`` or more. If the counter
       then reads the new ``L - 2`` or more, it wraps to 0 two cycles later.
     - ``ahb``

Configuration lock
~~~~~~~~~~~~~~~~~~

The outcomes below follow from the RTL of release 2.1, the register access
pipeline and the register file with LOCK. The bench run column names the run
of the patched bench or the requests-meet case that places each (``make
check-lock``). The core half takes one access at a time, so a write that
reaches the register file never meets another write on the same edge.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - requests
     - outcome
     - bench run
   * - a CTRL write with bit 2 at 1 that also changes IRQ_EN or RESYNC_ARM
     - LOCK sets, and IRQ_EN and RESYNC_ARM take the written bits 1 and 0,
       all on the write's edge. ``irq`` follows the new IRQ_EN with the
       latency of section Interrupt mask register, and RESYNC_ARM at 1 arms
       the next strobe. A later CTRL write with bit 2 at 0 writes IRQ_EN and
       RESYNC_ARM and leaves LOCK set.
     - lock run (``+test=lock``), CTRL written with LOCK, IRQ_EN and
       RESYNC_ARM, and with 0x4 and 0x6
   * - a CTRL write that sets LOCK in the cycle in which a resync clears
       RESYNC_ARM
     - LOCK sets, and RESYNC_ARM keeps the written value as in release 2.0,
       so a write of 1 arms the next strobe. The resync itself is as without
       the lock.
     - ``lock_resync_clear``
   * - a write to EPOCH_LEN, EPOCH_LOAD or SKEW_LIMIT in the transfer right
       after the one that sets LOCK
     - The write ends OKAY and changes nothing. LOCK is set on the fourth
       edge of the CTRL write, and the slave takes the next transfer only
       after that write's acknowledge has crossed back, so no later write
       can miss the lock. A read in the data phase of the CTRL write returns
       LOCK at 1.
     - ``lock_next_transfer``
   * - an armed strobe, or SKEW_NOW above SKEW_LIMIT, with LOCK set
     - The resync loads the held EPOCH_LOAD, and SKEW is set against the
       held SKEW_LIMIT. RESYNC_ARM, STATUS clears, SKEW_MAX clears and
       IRQ_MASK writes act as without the lock.
     - lock run, locked SKEW_LIMIT, EPOCH_LEN and EPOCH_LOAD in use
   * - ``core_rst_n``, alone or with the other resets, asserted during a
       write to a locked register or during the CTRL write that sets LOCK
     - LOCK clears at once with the register file, and EPOCH_LEN,
       EPOCH_LOAD and SKEW_LIMIT return to 999, 0 and 0x3FFFF. The access
       ends as the ``core_rst_n`` row of Register access and resets gives,
       and the write is lost. After the release the three registers take
       writes again.
     - ``lock_write_core_reset``, ``lock_set_core_reset``
   * - ``hresetn`` asserted during a write to a locked register
     - LOCK stays set, because ``hresetn`` does not reach the register file,
       and the register keeps its value whether or not the write left the
       slave before ``hresetn`` fell. The transfer ends without a response,
       as the ``hresetn`` row of Register access and resets gives.
     - ``lock_write_hresetn``
   * - ``hresetn`` asserted during the CTRL write that sets LOCK
     - LOCK is set, on the write's fourth edge, only if the write left the
       slave before ``hresetn`` fell, and it then stays set. A write cut
       earlier is discarded with its bits 1 and 0 and is not replayed.
     - ``lock_set_hresetn``
   * - an access in the first ``hclk`` cycle after a reset is released,
       with LOCK set before the reset
     - After ``hresetn`` or ``core_rst_n`` the access ends with ERROR and
       has no effect, so a CTRL write sets no LOCK and a write to a locked
       register changes nothing. Once core-ready has crossed back, CTRL
       reads LOCK at 1 after ``hresetn`` and at 0 after ``core_rst_n``, and
       after ``core_rst_n`` the three registers read their reset values and
       take writes. After ``laneK_rst_n`` the access ends OKAY, LOCK is as
       it was, and a write to a locked register changes nothing.
     - ``lock_after_reset``

Resets in transfers between clocks
----------------------------------

Each reset clears its logic at once in every clock domain that it reaches and
is released through the reset synchronizer of each clock, as the
specification's Resets section gives. A transfer between clocks that a reset
cuts off is either completed as it was before the reset or discarded, and no
port takes a transfer while the logic behind it is in reset. The outcomes
below hold for each reset at exactly its minimum length (``core_rst_n`` 16
``core_clk`` cycles, ``laneK_rst_n`` 8 ``laneK_clk`` cycles, ``hresetn`` 4
``hclk`` cycles), alone or with all others asserted at the same instant, in
any cycle of the transfer.

The cycles of each transfer are counted as follows. A reset asserted in cycle
n falls after the clock edge that begins that cycle.

* AHB read. Cycle 0 is the address phase. The table counts a read with five
  wait states, which every read has at 150 MHz, so ``hreadyout`` is low in
  cycles 1 to 5 and high in cycle 6, the last cycle of the data phase. Cycle 7
  is the first cycle after the transfer. At 133 MHz a read can have six wait
  states (specification, section AHB-Lite register slave), and ``hreadyout``
  is then low in cycle 6 too.
* Marker toggle, marker pointer and write pointer of lane K. Cycle k begins
  at the k-th ``laneK_clk`` edge after the edge that takes the marked sample
  into the lane's input register. The toggle changes at edge 1 and passes two
  ``core_clk`` stages before the read side takes the pointer, so cycles 0 to 7
  cover the whole crossing.
* Window copy into ``lane_clk``. Cycle j begins at the j-th ``core_clk`` edge
  after ``rx_window`` changes. The partition's copy changes at edge 4 and its
  ``lane_clk`` copy two lane edges later, so cycles 0 to 9 cover the whole
  crossing.

The first access is a read whose address phase is on the first ``hclk`` edge
after the last of the asserted resets is released. After a lane reset alone it
reads lane K's STATE, after the others ID. Until a marker is parked after a
lane reset, FILL counts the samples written since the reset, so it cannot
exceed the ``laneK_clk`` edges since the release.

.. list-table::
   :header-rows: 1
   :widths: 18 14 10 58

   * - transfer
     - reset
     - cycle
     - outcome at the ports and registers
   * - none (power-up)
     - all
     - any start state
     - First access ERROR. Every register at its reset value, every lane's
       STATE ACQUIRE and STATUS 0. Every lane then acquires and tracks.
   * - AHB read of a top register
     - ``hresetn``
     - 0 to 6
     - No response. ``hreadyout`` is high and ``hresp`` OKAY while
       ``hresetn`` is low, so the master takes no data. The register keeps its
       value.
   * - AHB read of a top register
     - ``hresetn``
     - 7
     - OKAY with the register's value.
   * - AHB read of a top register
     - ``core_rst_n``
     - 0 to 3
     - Two-cycle ERROR response. The register reads its reset value after the
       release.
   * - AHB read of a top register
     - ``core_rst_n``
     - 4 to 7
     - OKAY with the register's value, which was read before the reset,
       because the acknowledge left the core half in cycle 3. The register
       reads its reset value after the release.
   * - AHB read of a top register
     - all
     - 0 to 6
     - No response, as for ``hresetn``. The register reads its reset value
       after the release.
   * - AHB read of a top register
     - all
     - 7
     - OKAY with the register's value. The register reads its reset value
       after the release.
   * - AHB read of lane K's LOOP
     - ``laneK_rst_n``
     - 0 to 7
     - OKAY with the value, because the lane's register block is cleared only
       by the core reset.
   * - marker and write pointer of lane K
     - ``hresetn``
     - 0 to 7
     - No change in the data path. ``out_valid`` stays high, STATUS reads every
       lane tracking and no flag, and every lane stays in TRACK. First access
       ERROR.
   * - marker and write pointer of lane K
     - ``laneK_rst_n``
     - 0 to 7
     - The marker is never used. First access OKAY with lane K in ACQUIRE
       and a FILL no larger than the lane edges since the release. STATUS
       shows lane K not tracking and no flag, the other lanes stay in
       TRACK, and lane K is still in ACQUIRE 700 cycles after the marker.
       Lane K acquires on its next marker.
   * - marker and write pointer of lane K
     - ``core_rst_n``, all
     - 0 to 7
     - The marker is never used. First access ERROR. STATUS 0, and every lane
       is in ACQUIRE after the release and still 700 cycles after the marker.
       Every lane acquires on its next marker.
   * - window copy, closing
     - ``hresetn``, ``core_rst_n``, all
     - 0 to 9
     - First access ERROR. Every lane in IDLE and STATUS 0.
   * - window copy, closing
     - ``laneK_rst_n``
     - 0 to 9
     - First access OKAY with lane K in IDLE and FILL 0. Every lane in IDLE
       and STATUS 0.
   * - window copy, opening
     - ``hresetn``, ``core_rst_n``, all
     - 0 to 9
     - First access ERROR. Every lane in ACQUIRE and STATUS 0.
   * - window copy, opening
     - ``laneK_rst_n``
     - 0 to 9
     - First access OKAY with lane K in ACQUIRE and a FILL no larger than the
       lane edges since the release. Every lane in ACQUIRE and STATUS 0.

In every case ``out_valid``, ``out_epoch`` and ``out_data`` read 0 during the
core reset, ``out_valid`` is low from the first ``core_clk`` edge after a
lane reset is asserted until that lane tracks again, ``hreadyout`` is high
and ``hresp`` OKAY while ``hresetn`` is low, and ``irq`` stays low. After a
lane reset or a reopened window, every lane acquires and tracks again with its
fill between 4 and 500 and no STATUS flag, so the write pointer crossed
intact.

A lane reset clears lane K's read-side outputs at once, and the registers
beside the partition may take them half cleared on the ``core_clk`` edge on
which the reset is asserted. On the next edge they take the cleared values,
so ``delay_state`` reads RESET from the second cycle after the assertion at
the latest. The top judges each output as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - outputs
     - effect of a half-cleared sample
   * - ``slip_req``, ``slip_dir``
     - The arbiter may grant lane K once more, as for a reset one cycle
       later. SLIPS K does not count a grant in whose cycle lane K reads
       RESET, so a half-cleared direction is never counted.
   * - ``delay_state``
     - TRACK and ACQUIRE change one bit to RESET, so they read the old or the
       new state. A lane leaving IDLE (code 3) can read ACQUIRE or TRACK for
       one cycle. The count check then sets lane K's net move base, which is
       set again when the lane enters TRACK, and counts no tracking without a
       matching epoch sample.
   * - ``delay_frac``
     - The skew monitor counts a delay only if its lane tracks in the value's
       cycle and the next, so the value is never counted.
   * - ``delay_move``
     - Read only in the cycle in which the lane enters TRACK, as for
       ``delay_state`` above.
   * - ``delay_overflow``, ``delay_underflow``
     - These flags are on the core reset only and take the lane's event
       whole, so a lane reset never half clears them. STATUS and the
       partition's OVERFLOWS and UNDERFLOWS take an event of the cycle of
       the reset or miss it, as for a reset one cycle earlier or later.
   * - ``sample_valid``, ``sample_epoch``, ``sample_tag``
     - The count check drops a mismatch whose lane reads RESET in the next
       cycle, so a half-cleared tag sets no COUNT flag and no time stamp.
   * - ``sample_i``, ``sample_q``
     - The aligner drops a vector when any lane reads RESET on the edge that
       takes it, so a partly cleared sample of lane K is never in a vector
       with ``out_valid`` high.
   * - ``reg_rdata``
     - The partition's register block is reset by the core reset only and
       can load a read of STATE, MU, PEAK or FREQ partly cleared. The top
       takes such a read as 0, the value in reset, when lane K reads RESET on
       the edge after the load.

The requests-meet cases ``lane_reset_epoch_tag``,
``lane_reset_slip_direction`` and ``lane_reset_vector`` force a half-cleared
tag, slip direction and sample into the registers beside the partition in the
cycle of the reset, and ``lane_reset_event_count`` and
``lane_reset_register_read`` cut the partition's event count and read data
apart.

A lane takes a marker only in ACQUIRE, so a reset that cuts a marker off
matters most while the lane waits for it. A lane that loses its marker waits
for the next one, one epoch later, and is in TRACK 700 cycles after it. The
core reset restarts the epoch counter, so the rollovers follow its release. A
core reset in a marker crossing is released 16 to 24 cycles after the marker,
so the next marker comes about 20 to 30 cycles before a rollover, inside the
window in which a lane takes it (specification, section Lane states). A core
reset released elsewhere in the epoch can move the rollovers out of that
range. The lanes then acquire
only once the rollovers are moved back, by an armed strobe with EPOCH_LOAD or
by a core reset released shortly after a marker.
