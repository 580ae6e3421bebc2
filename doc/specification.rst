Aracari-RSMP specification
==========================

Aracari-RSMP aligns the sample streams of four external ADCs to one time grid
and resamples them onto the core clock. Each ADC deserializer delivers one
complex 12-bit sample per cycle on its own 133 MHz lane clock. The block writes
each stream into a two-bank FIFO, interpolates it with a cubic Farrow filter at
a fractional delay that a second-order timing loop keeps on the embedded pilot,
and emits one aligned 96-bit vector per core cycle. Epoch markers from the ADCs
are checked against a distributed epoch counter, following the scheme of The
SNO Trigger System, section 8.3 (Counters), section 8.8 (Error and Status
Flags) and appendix B.

The design has two levels. ``rsmp_lane`` is a hardened partition that is placed
four times. ``rsmp_top`` holds the four partitions, the slip arbiter, the epoch
generator and count check, the skew monitor, the output aligner and an AHB-Lite
register slave.

Data flow
---------

.. code-block:: text

   laneK_* --> [write side, lane_clk] --> even/odd SRAM banks --> [read side, core_clk]
                                                                      |
            window --> Farrow --> output sample --> correlator --> timing loop
                                         |                              |
                                         v                              v
                                 sample_* (east)              slip_req / delay_* (east)
                                         |                              |
                 rsmp_top: output aligner --> out_*     slip arbiter, count check, skew monitor

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - relation
   * - ``core_clk``
     - 133 MHz (7.5 ns)
     - main clock, half the 266 MSPS sample rate
   * - ``lane0_clk`` to ``lane3_clk``
     - 133 MHz (7.5 ns)
     - asynchronous to the core and to each other
   * - ``hclk``
     - 50 MHz (20 ns)
     - asynchronous
   * - all clocks in scan shift
     - 25 MHz (40 ns)
     - mode ``shift``

Each partition gates ``core_clk`` and ``lane_clk`` with one clock gate each at
its clock input, enabled by the receive window. The partition's register block,
its ``rx_window`` synchronizer and its east-edge status registers stay on the
free-running branch. The top gates the output aligner and the skew monitor and
keeps the epoch generator, count check, slip arbiter and register slave on the
free-running branch. Every clock gate is the kit's test-enabled latch gate
behind the wrapper ``rsmp_clock_gate``, held open when ``test_mode`` or
``scan_en`` is 1.

Resets
------

Every reset is active low, asserted asynchronously and released synchronously
to its clock through a two-stage reset synchronizer (wrapper
``rsmp_reset_sync``). In test mode each reset synchronizer passes its port
reset straight through, so scan controls every reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it resets
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - The top's core domain, every partition's read side and register block,
       both halves of the AHB crossing. Configuration registers return to their
       reset values. The lane write sides keep running.
   * - ``laneK_rst_n``
     - 8 ``laneK_clk`` cycles
     - Lane K's write side (write pointer, tag counter, marker toggle). Through
       a synchronizer into ``core_clk`` it also holds lane K's read side in its
       reset state. The other lanes go on.
   * - ``hresetn``
     - 4 ``hclk`` cycles
     - The AHB interface and both halves of the AHB crossing. The register file
       keeps its contents.

The core reset is synchronized once in the top and released to all four
partitions through one register beside each partition, so every lane leaves
reset in the same core cycle. The lane reset reaches the read side through its
own two-stage synchronizer, so after ``laneK_rst_n`` rises lane K re-acquires
while the others keep tracking.

No port accepts a transfer while the logic behind it is in reset. While the
core half is in reset, or when it enters reset during an access, an AHB access
ends with a two-cycle ERROR response. While lane K's read side is in reset its
``delay_state`` reads RESET, the arbiter grants it nothing and ``out_valid``
stays low.

Clock-domain crossings
----------------------

.. list-table::
   :header-rows: 1

   * - from
     - to
     - signal
     - scheme
   * - ``lane_clk``
     - ``core_clk``
     - write pointer (10 bits)
     - Gray code, two-stage synchronizer
   * - ``lane_clk``
     - ``core_clk``
     - marker toggle and marker pointer
     - toggle through two-stage synchronizer, pointer held for at least 8 lane
       cycles and sampled after the toggle
   * - ``lane_clk``
     - ``core_clk``
     - lane reset
     - reset synchronizer
   * - ``core_clk``
     - ``lane_clk``
     - ``rx_window``
     - two-stage synchronizer, free-running branch
   * - ``lane_clk``
     - ``core_clk``
     - SRAM words
     - two-port SRAM, read only between the synchronized write pointer and
       the read pointer
   * - ``hclk``
     - ``core_clk``
     - AHB request (address, write flag, write data)
     - toggle through two-stage synchronizer, data held until acknowledged
   * - ``core_clk``
     - ``hclk``
     - AHB acknowledge and read data, core ready, interrupt
     - toggle or level through two-stage synchronizer, data held
   * - ``hclk``
     - ``core_clk``
     - ``hresetn``
     - reset synchronizer
   * - ``core_clk``
     - ``hclk``
     - core reset
     - reset synchronizer
   * - pin
     - ``core_clk``
     - ``rx_window``
     - two-stage synchronizer in the top

There is no crossing from the read side back to the write side. The write side
always writes, and overflow is detected on ``core_clk`` from the synchronized
write pointer, which steps by one.

Partition ``rsmp_lane``
-----------------------

Parameter ``NUM_LAGS`` (4 to 12, even) sets the correlator size. The centre lag
is ``c = NUM_LAGS / 2``.

Write side
~~~~~~~~~~

The lane inputs are registered on ``lane_clk``. Every sample with
``lane_valid`` high is written as one 32-bit word:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:20
     - I, two's complement
   * - 19:8
     - Q, two's complement
   * - 7
     - epoch marker (``lane_marker``)
   * - 6:0
     - tag, the number of samples since the last marked sample, modulo 128
       (a marked sample has tag 0)

The 10-bit write pointer ``w`` counts written samples. Bit 0 selects the bank
(even samples in bank 0, odd in bank 1) and bits 8:1 the word. The pointer
crosses to ``core_clk`` in Gray code. When a marked sample is written, the
pointer of that sample is held in a register and a marker toggle changes.
Markers are at least 64 samples apart. The tag counter is 0 after reset.

Read side
~~~~~~~~~

The read side runs on the gated ``core_clk``. Each cycle it forms one output
sample, so a core cycle of the read side is also called a read index ``n``. At
index ``n`` the read side has a base sample ``m(n)`` and a fractional delay
``mu(n)``, and the output sample is the Farrow interpolation of the window
``x[m-1], x[m], x[m+1], x[m+2]`` at ``mu``. Both banks are read in every cycle
(the even bank at word ``(p+1)>>1`` and the odd bank at word ``p>>1`` for a
read pointer ``p``), so two consecutive samples are available when a slip
moves the base by two. The SRAM outputs are captured in a register first and
the bank mux follows in the next stage.

The synchronized write pointer ``ws`` gives the fill ``f = ws - m(n)`` (modulo
1024). In SEARCH and TRACK the read side needs ``4 <= f <= 500``. Below that it
sets its underflow flag, above it its overflow flag, and in either case it goes
back to ACQUIRE.

Farrow interpolator
~~~~~~~~~~~~~~~~~~~

The interpolator is a cubic (Catmull-Rom) Farrow filter, evaluated by Horner's
rule on I and Q separately. With the window ``a = x[m-1]``, ``b = x[m]``,
``c1 = x[m+1]``, ``d = x[m+2]`` as signed integers:

.. code-block:: text

   k3 = d - a + 3*(b - c1)
   k2 = 2*a - 5*b + 4*c1 - d
   k1 = c1 - a
   k0 = 2*b
   u  = mu >>> 10                      (Q2.14, signed 16 bits)
   h1 = ((k3 * u + 2**13) >>> 14) + k2
   h2 = ((h1 * u + 2**13) >>> 14) + k1
   h3 = ((h2 * u + 2**13) >>> 14) + k0
   y  = saturate12((h3 + 1) >>> 1)

``>>>`` is an arithmetic shift right, so each step rounds half up.
``saturate12`` clamps to -2048 to 2047. Each Horner step is two pipeline
stages, the partial products and then the final addition.

Pilot and correlator
~~~~~~~~~~~~~~~~~~~~

The pilot is the chip sequence ``P(k)``, bit 14 of the 15-bit register
``s(k)``, with ``s(0) = 0x7FFF`` and ``s(k+1) = {s(k)[13:0], s(k)[14] ^ s(k)[13]}``.
A chip of 0 stands for +1 and a chip of 1 for -1. The pilot is sent with the
SYSREF epoch, so it restarts at every epoch, where each ADC marks one sample.

The lane has a reference generator and a delay line of ``NUM_LAGS`` chips. At
the epoch index (below) the generator is loaded with ``s(NUM_LAGS - 1 - c)``
and in every later read cycle it steps once, so the newest tap holds
``P(n + NUM_LAGS - 1 - c)`` and tap ``l`` holds ``P(n + l - c)`` for epoch
index ``n``. The delay line shifts in every read cycle and is not cleared at
the epoch, so near an epoch the older taps hold the previous epoch's chips.
After reset the generator holds ``s(NUM_LAGS - 1 - c)`` and the delay line is
all zero chips.

For every lag ``l`` the correlator accumulates ``CI[l] += yI(n) * chip`` and
``CQ[l] += yQ(n) * chip`` over one dump of 256 accumulated samples. A dropped
sample (below) is not accumulated. At the end of a dump the magnitude of each
lag is ``A[l] = |CI[l]| + |CQ[l]|``, and the accumulators restart.

Timing loop
~~~~~~~~~~~

``mu`` is a signed 26-bit value with 24 fraction bits, and ``freq`` a signed
24-bit value in the same units per read index. The loop gains ``KP`` and ``KI``
are right shifts from the lane's LOOP register. The update computed from a dump
whose last sample was read at index ``e`` takes effect at index ``e + 32``. In
TRACK, at every index:

.. code-block:: text

   err   = A[c-1] - A[c+1]                          (at an update index)
   freq  = clamp24(freq + ((err <<< 8) >>> KI))     (at an update index)
   mu    = mu + freq + ((err <<< 8) >>> KP) - s * 2**24
   mu    = clamp(mu, -0.25 * 2**24, 1.25 * 2**24 - 1)

``s`` is +1 at the apply index of an advance slip of this lane, -1 at the apply
index of a retard slip and 0 otherwise. The terms with ``err`` are zero outside
an update index. ``clamp24`` clamps to the signed 24-bit range.

Slip handshake
~~~~~~~~~~~~~~

In TRACK, when ``mu(n) >= 1.0`` the lane requests an advance slip
(``slip_dir = 1``), and when ``mu(n) < 0`` a retard slip (``slip_dir = 0``),
provided that its ``slip_req`` and its ``slip_ack`` input are both low.
``slip_req`` rises in the cycle after index ``n``. This is cycle 0 of the slip
plan.

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - 0
     - ``slip_req`` and ``slip_dir`` leave the partition
   * - 1
     - the top registers the request beside the partition
   * - 2
     - the arbiter's grant register is set (one lane, round-robin)
   * - 3
     - the grant registers beside each partition drive ``slip_go`` to all four
       lanes for one cycle, and ``slip_ack`` to the granted lane
   * - 4
     - the lane's input registers take ``slip_go`` and ``slip_ack``
   * - 5
     - apply index: the granted lane's base moves by 2 (advance) or 0
       (retard) in place of 1, and its ``mu`` by -1 or +1. Every lane marks
       its sample of this index as dropped.

A lane takes ``slip_go`` as its own grant only in the cycle in which its
``slip_ack`` input register rises. In the other cycles of a held acknowledge,
``slip_go`` belongs to another lane's slip and only drops the sample. The
granted lane lowers ``slip_req`` once it sees ``slip_ack``, and the top holds
``slip_ack`` until it sees ``slip_req`` low. A lane also lowers its
request when it leaves TRACK. The arbiter sets no grant register in a cycle in
which the epoch generator's sync register is set, so a dropped sample is never
the epoch sample. Such a grant waits one cycle and the move comes in cycle 6.
The arbiter grants nothing while the receive window is closed, and never to a
lane whose ``delay_state`` is not TRACK. Requests of several lanes are granted
one per cycle in round-robin order, starting from lane 0 after reset and from
the lane after the last one granted.

Lane states
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - state
     - ``delay_state``
     - behaviour
   * - RESET
     - 0
     - core or lane reset active
   * - ACQUIRE
     - 1
     - waits for a new marker, parks the base on it, waits for the epoch, then
       SEARCH (reported as 1 too)
   * - TRACK
     - 2
     - loop closed, slips requested
   * - IDLE
     - 3
     - receive window closed, both clocks gated

ACQUIRE is entered after either reset, on leaving IDLE, on a resync pulse, and
after an overflow or underflow. On entry the read side waits 4 cycles so that
its synchronizers hold current values, then records the marker toggle. Only a
later change of the toggle counts as a new marker, so a marker written before
idle or before the resync is never used. The new marker's pointer ``M`` becomes
the parked base. A newer marker replaces a parked one. If the fill ``ws - M``
exceeds 448 before the epoch comes, the marker is dropped and the lane waits
for the next one. An overflow, an underflow or a resync pulse marks the sample
of its index as dropped and starts ACQUIRE at that index.

The epoch index is the read index at which the lane's ``epoch_sync`` input
register holds a rollover pulse (bit 0 set, bit 1 clear). In ACQUIRE with a
parked base, that index gets ``m = M``, ``mu = 0``, ``freq = 0``, and SEARCH
starts. The marked sample therefore leaves with the epoch flag. If the fill is
below 4 at that index, the lane stays in ACQUIRE and waits for a new marker.

SEARCH accumulates one dump from the epoch index. The peak lag ``p`` is the
lag with the largest ``A``, the lowest on a tie. At the update index ``e + 32``
the base moves by ``move = c - p`` in addition to its normal step, ``mu`` and
``freq`` are zero, the next dump starts, and the lane enters TRACK. The move
stays on ``delay_move`` until the next acquisition. In TRACK dumps follow each
other without a gap, and the sample of the update index is the first of the
next dump. Sums are kept at full width before the clamps.

A lane therefore needs the marker written between 448 and 4 cycles before the
rollover at which it is placed, and an epoch of at least 512 cycles. The ADCs
run from the same reference as the core clock, so their markers stay within a
few samples of the pilot's epoch, and the search move stays within the lags. The
EPOCH_LOAD register moves the rollover relative to the strobe so that this
window can be met for any ADC latency.

The read side states are on the gated clock. ``delay_state`` is driven by a
free-running register that reads IDLE while the partition's copy of
``rx_window`` is low and RESET while the synchronized lane reset is active.
On the first gated edge after the window opens the read side enters ACQUIRE.

Partition outputs
~~~~~~~~~~~~~~~~~

Every sample leaves on ``sample_*`` a fixed number of cycles after its index,
with ``sample_valid`` low for a dropped sample, outside SEARCH and TRACK, and
while the window is closed. ``sample_epoch`` marks the epoch index's sample.
``sample_tag`` is the tag of the base sample. ``delay_frac`` is ``mu >>> 10`` of read index ``n`` and reaches the port in
cycle ``n + 1``.

Register block
~~~~~~~~~~~~~~

Each partition has a register block on the free-running ``core_clk``, reached
over ``reg_*``. A request is one cycle of ``reg_valid``; read data is valid on
``reg_rdata`` two cycles later.

.. list-table::
   :header-rows: 1

   * - word
     - name
     - access
     - fields
   * - 0
     - LOOP
     - RW
     - 3:0 KP (reset 4), 12:8 KI (reset 14)
   * - 1
     - STATE
     - RO
     - 1:0 state, 13:8 move (signed), 25:16 fill
   * - 2
     - MU
     - RO
     - 15:0 ``mu >>> 10``
   * - 3
     - OVERFLOWS
     - RO, a write clears
     - 15:0 overflow count
   * - 4
     - UNDERFLOWS
     - RO, a write clears
     - 15:0 underflow count
   * - 5
     - PEAK
     - RO
     - 3:0 peak lag of the last search, 31:8 its ``A``
   * - 6
     - FREQ
     - RO
     - 23:0 ``freq``

Other words read 0 and ignore writes.

Top ``rsmp_top``
----------------

Epoch generator
~~~~~~~~~~~~~~~

The epoch counter counts core cycles from 0 to ``L - 1`` with
``L = EPOCH_LEN + 1``. It reads 0 in the first cycle after the core reset, and
a write of EPOCH_LEN below 511 stores 511. Its sync register is set in the cycle the counter reads
0 and sends a rollover pulse (``epoch_sync = 01``) to every partition through
a register beside it. This pulse plays the part of SYNCLR in The SNO Trigger
System, section 8.3. A time stamp counter holds the epoch number in bits 31:12
and the epoch counter in bits 11:0. The epoch number starts at 0 and steps
whenever the counter comes to 0. A time stamp is the value of TIME one cycle
after the register that detects the event.

``epoch_strobe`` is registered at the south edge. Unarmed, a strobe is
expected in the cycle in which the counter reads ``EPOCH_LOAD - 1`` (modulo
``L``). A strobe at any other count sets STATUS.STROBE_MISMATCH and its time
stamp. With CTRL.RESYNC_ARM set, the next strobe loads the counter with
EPOCH_LOAD, sends a resync pulse (``epoch_sync = 11``), sets STATUS.SYNC_GEN
and its time stamp, and, when the strobe is not at the expected count ``EPOCH_LOAD - 1``,
STATUS.SYNC_NOROLL and its time stamp, as the status flags of The SNO
Trigger System, appendix B, record. RESYNC_ARM clears itself, in the manner of
the ASYNC mode of The SNO Trigger System, section 8.3. A resync pulse is not
checked and sends every lane back to ACQUIRE. It replaces a rollover pulse due
in the same cycle. A status flag that is set and cleared in the same cycle
stays set, and a CTRL write wins over the self-clear of RESYNC_ARM.

Count check
~~~~~~~~~~~

For each lane the top keeps the net base moves since acquisition, modulo
``L``: the search move (taken when ``delay_state`` turns TRACK) plus one for
each advance and minus one for each retard slip granted. The expected tag of
the next epoch sample is that value, modulo 128, sampled when the sync register
is set. When a lane's epoch sample arrives while the lane is in TRACK, its tag
is compared. A mismatch sets STATUS.COUNT_FLAG for the lane and its time stamp;
hardware never clears it. A lane counts as tracking from the first epoch sample
after its search whose tag matches, that sample included, until a mismatch,
until it leaves TRACK, or until the window closes. After a mismatch it counts
again only after a new acquisition and search.

Output aligner
~~~~~~~~~~~~~~

The aligner registers the four lanes' samples in four slices at the east edge.
Lane K drives ``out_data[24K+11:24K]`` with I and ``out_data[24K+23:24K+12]``
with Q. ``out_valid`` comes from a free-running register and is high for a
vector exactly when all four lanes count as tracking and all four samples are
valid. ``out_epoch`` marks the vector of the epoch samples. ``out_valid`` falls
before the gate closes and stays low through idle and acquisition.

Skew monitor
~~~~~~~~~~~~

For each tracking lane the monitor forms its delay ``D = net * 2**14 +
delay_frac``, with the net moves as a signed count. SKEW_NOW is the largest
difference between two tracking lanes (0 with fewer than two), saturating at
0x3FFFF, SKEW_MAX its peak since cleared, and STATUS.SKEW sets when SKEW_NOW
exceeds SKEW_LIMIT, whose reset value is 0x3FFFF. The signed net of a lane is
its net moves minus ``L`` when twice the net exceeds ``L - 1``. Slips granted
in the last three cycles are taken off the net, so a slip in flight does not
show as a jump of one sample.

AHB-Lite register slave
~~~~~~~~~~~~~~~~~~~~~~~

The slave takes 32-bit transfers (``hsize = 2``) on ``hclk``. Any other size,
and any access while the core half is in reset or when it enters reset during
the access, ends with a two-cycle ERROR response. An access crosses into
``core_clk`` as a held request with a toggle and completes when the core's
acknowledge returns, with ``hreadyout`` low meanwhile. Addresses not in the
map read 0 and ignore writes. While ``hresetn`` is low ``hreadyout`` is high
and ``hresp`` is OKAY. The slave leaves reset two ``hclk`` edges after
``hresetn`` rises and holds ``hreadyout`` low until then, so a transfer whose
address phase falls in those cycles waits and is then served. After the core
reset ends, accesses end with ERROR until the core-ready bit has crossed, about
four ``hclk`` cycles. ``irq`` is high while CTRL.IRQ_EN is set and any
STATUS flag is set.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ID
     - RO
     - 0x5253_4D50
   * - 0x004
     - CTRL
     - RW
     - 0 RESYNC_ARM (self-clearing), 1 IRQ_EN
   * - 0x008
     - EPOCH_LEN
     - RW
     - 11:0 ``L - 1`` (reset 999, at least 511)
   * - 0x00C
     - EPOCH_LOAD
     - RW
     - 11:0 count loaded at an armed strobe (reset 0)
   * - 0x010
     - STATUS
     - W1C
     - 3:0 COUNT_FLAG, 7:4 OVERFLOW, 11:8 UNDERFLOW, 12 SYNC_GEN,
       13 SYNC_NOROLL, 14 STROBE_MISMATCH, 15 SKEW; 19:16 lanes tracking (RO)
   * - 0x014
     - SKEW_LIMIT
     - RW
     - 17:0
   * - 0x018
     - SKEW_NOW
     - RO
     - 17:0
   * - 0x01C
     - SKEW_MAX
     - RO, a write clears
     - 17:0
   * - 0x020
     - TIME
     - RO
     - time stamp now
   * - 0x030 + 4K
     - COUNT_TIME K
     - RO
     - time stamp of lane K's first count flag since cleared
   * - 0x040
     - SYNC_TIME
     - RO
     - time stamp of the last resync pulse
   * - 0x044
     - NOROLL_TIME
     - RO
     - time stamp of the last resync pulse without rollover
   * - 0x048
     - STROBE_TIME
     - RO
     - time stamp of the last strobe mismatch
   * - 0x050 + 4K
     - SLIPS K
     - RO
     - 15:0 advance slips, 31:16 retard slips granted to lane K
   * - 0x100 + 0x40K
     - lane K registers
     - as the lane
     - word ``(haddr - 0x100 - 0x40K) / 4`` of lane K's register block

Scan
----

Scan is inserted after synthesis. Each partition has four chains
(``scan_in[3:0]``, ``scan_out[3:0]``) and the top four of its own. Top chains
0 to 15 are the partitions' chains passed straight to the ports, and chains 16
to 19 are the top's. Chains are balanced within 10%, change clock domain only
through a lockup latch and never end on a synchronizer's first stage. In mode
``shift`` both ``scan_en`` and ``test_mode`` are 1 and every clock runs at
25 MHz. The RTL declares the scan ports and ties ``scan_out`` low.
