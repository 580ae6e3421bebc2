Aracari-RSMP specification
==========================

Aracari-RSMP aligns the sample streams of four external ADCs to one time grid
and resamples them onto the core clock. Each ADC deserializer delivers one
complex 12-bit sample per cycle on its own lane clock at the core rate (150 MHz, or 133 MHz in the 133 MHz grade). The block writes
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
     - 150 MHz (6.667 ns), or 133 MHz (7.5 ns) in the 133 MHz grade
     - main clock, half the sample rate of 300 or 266 MSPS
   * - ``lane0_clk`` to ``lane3_clk``
     - as ``core_clk``
     - asynchronous to the core and to each other
   * - ``hclk``
     - 50 MHz (20 ns)
     - asynchronous
   * - all clocks in scan shift
     - 25 MHz (40 ns)
     - mode ``shift``

The block is signed off in its 150 MHz grade from release 5.0 on. The same
RTL, layout and cycle timing also run in the 133 MHz grade of release 4.1:
the functional constraints set the core and lane clock period once, every
bound between clocks follows from it, and ``hclk``, scan shift and the port
budgets keep their times in nanoseconds (section Derived constraint figures).

Each partition gates ``core_clk`` and ``lane_clk`` with one clock gate each at
its clock input, enabled by the receive window. The partition's register block,
its ``rx_window`` synchronizer and its east-edge status registers stay on the
free-running branch. The top gates the output aligner and the skew monitor and
keeps the epoch generator, count check, slip arbiter and register slave on the
free-running branch. Behind the partition's gate, five register groups that
load seldom have gates of their own (section Clock gating). Every clock gate
is the kit's test-enabled latch gate behind the wrapper ``rsmp_clock_gate``,
held open when ``test_mode`` or ``scan_en`` is 1.

The ``rx_window`` pin reaches the partitions' ``rx_window`` ports three
``core_clk`` edges after it changes (two synchronizer stages in the top and
the register beside each partition).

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
       and the core half's access steps and core-ready bit. Configuration
       registers return to their reset values. The lane write sides are not reset, but each partition's
       window copy reads closed, so its lane clock gate closes and the write
       side writes nothing until the window opens again.
   * - ``laneK_rst_n``
     - 8 ``laneK_clk`` cycles
     - Lane K's write side (write pointer, tag counter, marker toggle). Through
       a synchronizer into ``core_clk`` it also holds lane K's read side in its
       reset state. The other lanes go on.
   * - ``hresetn``
     - 4 ``hclk`` cycles
     - The AHB interface's transfer state and its core-ready and interrupt
       synchronizers. The register file and the core half keep their contents.
       ``hresetn`` is an ``hclk`` input of the bus, released on an ``hclk``
       edge, so the slave's bus logic takes it directly.

The request and acknowledge toggles of the AHB crossing, the held request and
the core half's held access and read data are cleared only while
``core_rst_n`` and ``hresetn`` are both asserted, through a reset synchronizer
in each domain. Either reset alone reaches the other domain only through the
core-ready bit and the toggles' synchronizers, so it never changes a value that
the other domain samples.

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

Reset lengths
~~~~~~~~~~~~~

Every register that a reset clears has an asynchronous reset, so assertion
acts at once in every domain that the reset reaches, also through a reset
synchronizer. The register beside each partition that takes its register read
data has no reset, so that a core reset cannot clear it under a lane read whose
acknowledge still leaves. The minimum length is set by what must see the reset through a
level synchronizer or finish a handshake before the release. Such a path is
counted in edges of its clock, with one period added for the phase of an
asynchronous clock and one for a first synchronizer stage that goes
metastable.

.. list-table::
   :header-rows: 1

   * - reset
     - longest path it must clear
     - need
     - minimum
   * - ``core_rst_n``
     - Core-ready falls at once and must pass the two-stage ready synchronizer
       on ``hclk`` and the slave's state register, so that an access in
       progress ends with ERROR. (2 + 1 + 1 + 1) x 20 ns = 100 ns. The
       partition's window copy must also pass the two-stage window
       synchronizer on ``lane_clk`` and the gate latch, (2 + 1 + 1 + 1) x
       7.5 ns = 37.5 ns.
     - 100 ns, 13.3 ``core_clk`` cycles
     - 16 ``core_clk`` cycles (120 ns)
   * - ``laneK_rst_n``
     - The top is not reset. After lane K's ``slip_req`` falls, a held
       ``slip_ack`` reaches the lane's input register low 4 ``core_clk``
       edges later (cycles 1 to 4 of the slip plan), and the read side stays
       in reset for 2 ``core_clk`` edges after the release. (4 + 1 + 1 - 2)
       x 7.5 ns = 30 ns. The top sees RESET on ``delay_state`` after 2 edges,
       which this covers.
     - 30 ns, 4 ``laneK_clk`` cycles
     - 8 ``laneK_clk`` cycles (60 ns)
   * - ``hresetn``
     - The reset reaches the core half of the crossing only through a reset
       synchronizer, which asserts at once. The path is the two stages of the
       ``hclk`` reset synchronizer itself, (2 + 1 + 1) x 20 ns = 80 ns.
     - 80 ns, 4 ``hclk`` cycles
     - 4 ``hclk`` cycles (80 ns)

The core reset rounds 13.3 cycles up to 16, and the lane reset doubles its
need. Core-ready stays low for three more ``core_clk`` cycles after the
release, which the table does not count.

At the 150 MHz grade, with ``core_clk`` and the lane clocks at 6.667 ns and
``hclk`` at 20 ns, the same paths give the needs below. Every minimum keeps
its number of cycles.

.. list-table::
   :header-rows: 1

   * - reset
     - longest path it must clear
     - need
     - minimum
   * - ``core_rst_n``
     - Core-ready through the ready synchronizer and the slave's state
       register, (2 + 1 + 1 + 1) x 20 ns = 100 ns. The window copy through
       the window synchronizer and the gate latch, (2 + 1 + 1 + 1) x
       6.667 ns = 33.3 ns.
     - 100 ns, 15.0 ``core_clk`` cycles
     - 16 ``core_clk`` cycles (106.7 ns)
   * - ``laneK_rst_n``
     - (4 + 1 + 1 - 2) x 6.667 ns = 26.7 ns
     - 26.7 ns, 4 ``laneK_clk`` cycles
     - 8 ``laneK_clk`` cycles (53.3 ns)
   * - ``hresetn``
     - (2 + 1 + 1) x 20 ns = 80 ns
     - 80 ns, 4 ``hclk`` cycles
     - 4 ``hclk`` cycles (80 ns)

The core reset's need is set by ``hclk`` and does not shrink with the core
period, so 16 cycles leave 6.7 ns over it at 150 MHz, against 20 ns at
133 MHz. A ``core_clk`` period below 6.25 ns would need more than 16 cycles.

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

The design uses ``NUM_LAGS = 4``, so ``c = 2``. The value was chosen as the
one whose partition comes nearest the planned 15,500 cells in the first
synthesis runs of the flow (``make synth-lane``, before scan insertion):

.. list-table::
   :header-rows: 1

   * - ``NUM_LAGS``
     - cells of one partition
   * - 4
     - 15,377
   * - 6
     - 16,518
   * - 8
     - 17,670

With four lags the search move ``c - p`` lies between -1 and +2, so a lane's
data may be at most one sample early or two samples late against its marker.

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
``x[m-1], x[m], x[m+1], x[m+2]`` at ``mu``. Each index addresses both banks
(the even bank at word ``(p+1)>>1`` and the odd bank at word ``p>>1`` for a
read pointer ``p``), so two consecutive samples are available when a slip
moves the base by two, and enables only the banks whose words the window
takes (section Sample banks). The SRAM outputs are captured in a register
first and the bank mux follows in the next stage.

The synchronized write pointer ``ws`` gives the fill ``f = ws - m(n)`` (modulo
1024). In SEARCH and TRACK the read side needs ``4 <= f <= 500``. Below that it
sets its underflow flag, above it its overflow flag, and in either case it goes
back to ACQUIRE. A sample is counted in ``ws`` from the index that begins on
the third ``core_clk`` edge after its write, the fourth when the first
synchronizer stage goes metastable, and the marker toggle is seen from the
second or third edge after its write.

Sample banks
~~~~~~~~~~~~

Each bank is one two-port SRAM of 256 words of 32 bits
(``RM_IHPSG13_2P_256x32_c2_bm_bist``). Port A writes on the gated
``lane_clk`` and port B reads on the gated ``core_clk``. The write enable
drives ``A_MEN`` and ``A_WEN``, and the read enable drives ``B_MEN`` and
``B_REN``. The Liberty prices an access only when both enables of a port are
high.

A read enable is set in the address stage of an index, with the address,
only when the window takes the word that the port returns. With ``p`` the
read pointer of the index, the window takes these samples:

.. list-table::
   :header-rows: 1

   * - mode
     - used in
     - samples taken
     - bank of ``p``
     - bank of ``p + 1``
   * - hold
     - ACQUIRE without a parked marker, a retard slip
     - none
     - off
     - off
   * - step
     - SEARCH and TRACK
     - ``p + 1``
     - off
     - read
   * - advance
     - an advance slip
     - ``p`` and ``p + 1``
     - read
     - read
   * - park low, park high
     - ACQUIRE with a parked marker, and its epoch index
     - ``p`` and ``p + 1``
     - read
     - read
   * - jump
     - the search move
     - ``p`` and ``p + 1``
     - read
     - read

A prefetch, in each of the two indices before the search move, reads the
bank of ``p`` at the prefetch word in addition, and the window keeps that
word as a side sample. In TRACK without slips each bank is therefore read in
every second cycle.

A bank that is not enabled keeps on its output the word of its last access,
as the no-operation column of the RM_IHPSG13_2P_256x32_c2_bm_bist datasheet
of the IHP SG13G2 SRAM kit, section Timing Diagrams, shows. The capture
register takes that held word, and the window does not use it. Release 3.0
held both read enables high.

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
``s(k)``, with ``s(0) = 0x7FFF`` and
``s(k+1) = {s(k)[13:0], s(k)[14] ^ s(k)[13]}``. A chip of 0 stands for +1 and
a chip of 1 for -1. The pilot is sent with the SYSREF epoch, so it restarts at
every epoch, where each ADC marks one sample.

The lane has a reference generator and a delay line of ``NUM_LAGS`` chips. At
the epoch index (below) the generator is loaded with ``s(NUM_LAGS - 1 - c)``
and in every later read cycle it steps once, so the newest tap holds
``P(n + NUM_LAGS - 1 - c)`` and tap ``l`` holds ``P(n + l - c)`` for epoch
index ``n``. The delay line shifts in every read cycle and is not cleared at
the epoch, so near an epoch the older taps hold the previous epoch's chips.
A reset leaves the generator at ``s(NUM_LAGS - 1 - c)``, as an epoch index
does, and the delay line all zero chips. The generator then steps at every read
index but an epoch index, the first read index after the release included, so
until an epoch index comes the newest tap holds ``P(NUM_LAGS - 1 - c + k)`` at
the ``k``-th read index after the release (``k = 1`` at the first), and an
epoch index that falls while the read side is in reset or its clock is gated
loads nothing. Tap ``l`` therefore carries the current epoch's chip only from
``NUM_LAGS - 1 - l`` indices after the epoch index. Every gated ``core_clk``
edge ends one read index, the first after a release or an opening included.
The index begun at the last clocked edge before a closure ends at the first
gated edge after the opening, as the entry into ACQUIRE. The lane's input
registers leave reset with the read side, so an ``epoch_sync`` pulse on the
edge on which the read side leaves reset is lost.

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
an update index. ``clamp24`` clamps to the signed 24-bit range. The lines are
evaluated in order from the values of the previous index, so at an update
index the new ``freq`` already enters that index's ``mu``. Each update comes
exactly 32 indices after the end of its dump. Both terms of an update take
``KP`` and ``KI`` as the LOOP register holds them two cycles before the update
index, so a LOOP write that takes effect on the edge that begins that cycle or
earlier applies to the update, and a later one applies from the next update.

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
``slip_ack`` input register rises while its own ``slip_req`` is high. In the
other cycles of a held acknowledge, ``slip_go`` belongs to another lane's slip
and only drops the sample. A grant that reaches a lane outside TRACK drops the
sample and moves neither the base nor ``mu``. The granted lane lowers
``slip_req`` once it sees ``slip_ack``, and the top holds ``slip_ack`` until it
sees ``slip_req`` low. A lane also lowers its request when it leaves TRACK.

A grant held by the arbiter's grant register in cycle ``g`` is applied at index
``g + 3``. The arbiter delays by one cycle a grant whose apply index would be
an epoch index (Epoch generator, below), so a dropped sample is never the
epoch sample. Such a move comes in cycle 6. A request that waits behind ``N``
grants to other lanes moves in cycle ``6 + N`` at the latest.
The arbiter grants nothing while the receive window is closed, as it sees the
window after the top's two-stage synchronizer, and never to a lane whose
``delay_state`` is not TRACK. A grant given in the last cycles before the
window closes at the partitions can reach a lane that has stopped; that lane
re-acquires after the window opens, so the slip has no effect there. Requests of several lanes are granted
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
after an overflow or underflow. On entry the read side waits 7 cycles so that
its synchronizers hold current values, then records the marker toggle. Only a
later change of the toggle counts as a new marker, so a marker written before
idle or before the resync is never used. The wait covers the longest case,
a marker on the last sample taken before the window closed. That sample is
held in the input registers and written at the first gated lane edge after
the opening, 4 cycles after the partition's window copy rises at worst (the
window synchronizer into ``lane_clk`` one edge late). Its toggle then needs 3
more cycles through the marker synchronizer at worst, so the toggle recorded
7 cycles after the restart already holds that marker. The new marker's pointer ``M`` becomes
the parked base. A newer marker replaces a parked one. If the fill ``ws - M``
exceeds 448 before the epoch comes, the marker is dropped and the lane waits
for the next one. A resync pulse marks the sample of its index, the read index
at which the lane's ``epoch_sync`` input register holds it, as dropped and
starts ACQUIRE at that index. A fill out of range at index ``n`` is acted on at
index ``n + 2``: the samples of ``n`` and ``n + 1`` are invalid, the overflow
or underflow is counted, and ACQUIRE starts at ``n + 2``.

The epoch index is the read index at which the lane's ``epoch_sync`` input
register holds a rollover pulse (bit 0 set, bit 1 clear). In ACQUIRE with a
parked base, that index gets ``m = M``, ``mu = 0``, ``freq = 0``, and SEARCH
starts. The marked sample therefore leaves with the epoch flag. If the fill is
below 4 at that index, the lane stays in ACQUIRE and waits for a new marker. An
epoch index in the index right after the one that parks the marker counts as a
fill below 4.

SEARCH accumulates one dump from the epoch index. The peak lag ``p`` is the
lag with the largest ``A``, the lowest on a tie. At the update index ``e + 32``
the base moves by ``move = c - p`` in addition to its normal step, ``mu`` and
``freq`` are zero, the next dump starts, and the lane enters TRACK. The move
stays on ``delay_move`` until ACQUIRE is entered again, which clears it. In
ACQUIRE ``mu`` and ``freq`` hold their last values until the epoch index sets
them to zero. In TRACK each dump starts at the index after the last accumulated
sample of the one before, and only the first starts at the search's update
index. Sums are kept at full width before the clamps.

A lane therefore takes its marker if the marked sample is at its pins between
449 and 6 cycles before the cycle in which the epoch counter reads 0 for the
rollover at which it is placed, and never if it is more than 450 or fewer than
5, counted to the core cycle in which the sample's lane cycle begins. These
bounds hold at every lane clock phase and
synchronizer latency. A sample ``d`` cycles ahead gives a fill of ``d - 1`` at
the epoch index, or ``d - 2`` when the write pointer's synchronizer takes one
more edge, and the fill must lie between 4 and 448. The lane also needs an
epoch of at least 512 cycles. The ADCs
run from the same reference as the core clock, so their markers stay within a
few samples of the pilot's epoch, and the search move stays within the lags. The
EPOCH_LOAD register moves the rollover relative to the strobe so that this
window can be met for any ADC latency.

The read side states are on the gated clock. ``delay_state`` is driven by a
free-running register that reads IDLE while the partition's copy of
``rx_window`` is low and RESET while the core reset or the synchronized lane
reset is active. RESET wins when both apply. It reads IDLE from the first
``core_clk`` cycle after the partition's copy of ``rx_window`` falls. On the
first gated edge after the window opens the read side enters ACQUIRE. In
ACQUIRE after a lane reset, until a marker is parked, the fill counts the
samples written since the reset.

Partition outputs
~~~~~~~~~~~~~~~~~

The sample of read index ``n`` leaves on ``sample_*`` 13 ``core_clk`` cycles
later, with ``sample_valid`` low for a dropped sample, outside SEARCH and TRACK,
and while the window is closed. ``sample_epoch`` is set on the sample of every
epoch index, in every state and also with ``sample_valid`` low. ``sample_tag``
is the tag of the base sample. ``delay_frac`` is ``mu >>> 10`` of read index
``n`` and reaches the port in cycle ``n + 1``. The read side's pipeline stops
with its gated clock, so samples in flight when the window closes leave after
it opens again, each with the valid flag it had. ``delay_state`` and STATE
show a state from the second cycle after the index that enters it, and
``delay_move`` from the first.

Register block
~~~~~~~~~~~~~~

Each partition has a register block on the free-running ``core_clk``, reached
over ``reg_*``. A request is one cycle of ``reg_valid``, and read data is valid
on ``reg_rdata`` two cycles later. The block samples a read in the cycle after
the request, and a write takes effect on the edge that ends that cycle.
``reg_rdata`` changes only on a read. The
overflow and underflow counts wrap at 16 bits, and an event in the cycle of a
clearing write leaves the count at 1.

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

Other words read 0 and ignore writes. While the window is closed, the fill
holds the value of the last index before the closure.

Clock gating
~~~~~~~~~~~~

Five register groups of the read side hold their values in most cycles and
run on clock gates of their own, behind the partition's gate of
``core_clk``. Each gate's enable is exactly the condition under which the
group loaded on the ungated clock in release 3.0, so every register holds
the same value in every cycle as it did there.

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - enable
   * - correlator dump magnitudes (``u_correlator.u_magnitude_gate``)
     - ``magnitude_q``, 21 bits per lag
     - ``capture_q``, the cycle that takes the magnitudes at the end of a
       dump
   * - correlator peak scan (``u_correlator.u_scan_gate``)
     - ``scanning_q``, ``scan_lag_q``, ``best_magnitude_q``,
       ``best_lag_q``, 30 bits
     - ``capture_q`` or ``scanning_q``, from the end of a dump until every
       lag is scanned
   * - correlator search result (``u_correlator.u_result_gate``)
     - ``peak_lag``, ``peak_magnitude``, 25 bits
     - ``search_done``, at the search move
   * - window prefetch samples (``u_window.u_side_gate``)
     - ``side_sample_q``, ``side_tag_q``, 55 bits
     - ``prefetch_q``, in the two indices before the search move
   * - loop frequency (``u_loop.u_freq_gate``)
     - ``freq_q``, 24 bits
     - ``zero`` (the epoch index that starts SEARCH, and the search move)
       or an update index in TRACK

Every gate takes ``test_enable``, which is ``test_mode`` or ``scan_en``, on
the gate's scan enable, so in scan and in test mode every gate is open and
the gated registers shift with the rest of their chain.

A group's gate sits in the tree as one more sink of a leaf of the gated
``core_clk``, and its registers hang behind the gate (0.28 ns from ``CLK``
to ``GCLK`` of ``sg13g2_slgcp_1`` at the slow corner) and a small subtree,
so they are clocked about 0.1 ns after the partition's other registers. The top's port register skew of ``core_clk``
in mode ``shift`` counts every ``core_clk`` register of the top and of the
four partitions, so the partition's own spread must stay near 0.07 ns for
that skew to stay within 0.10 ns (section Clock tree bounds). Gates on the
partition's register block, on the top's register file and on the timing
loop's filter terms were taken out again for this reason and for the slack
they cost (Design review, P-2). Those blocks run on the clocks of release
3.0.

Top ``rsmp_top``
----------------

Epoch generator
~~~~~~~~~~~~~~~

The epoch counter counts core cycles from 0 to ``L - 1`` with
``L = EPOCH_LEN + 1``. It reads 0 in the first cycle after the core reset,
which starts at the second ``core_clk`` edge that samples ``core_rst_n`` high,
and this first 0 sends no rollover pulse. A write of EPOCH_LEN below 511
stores 511. A write of EPOCH_LEN while lanes track leaves their nets, count
checks and skew without a valid reference until they acquire again, so
software arms a resync after such a write. When the counter reads 0 in cycle ``s``, the
sync register holds a rollover pulse (``epoch_sync = 01``) in cycle ``s + 1``,
the register beside each partition in ``s + 2``, and the lanes' input registers
in ``s + 3``, which is the lanes' epoch index. This pulse plays the part of
SYNCLR in The SNO Trigger System, section 8.3. A time stamp counter holds the
epoch number in bits 31:12 and the epoch counter in bits 11:0. The epoch number
starts at 0 and steps whenever the counter comes to 0. A time stamp is the
value of TIME one cycle after the register that detects the event. A strobe is
detected by the south-edge strobe register, so a strobe registered while the
counter reads 300 is stamped with count 301, and a resync is stamped with the
loaded EPOCH_LOAD. A STATUS flag sets on the edge on which its time stamp is
taken. SKEW, OVERFLOW and UNDERFLOW have no time stamp and set on the edge
after their event reaches the register file.

``epoch_strobe`` is registered at the south edge. Unarmed, a strobe is expected
in the cycle in which the counter reads ``EPOCH_LOAD - 1`` (modulo ``L``). A
strobe at any other count sets STATUS.STROBE_MISMATCH and its time stamp. With
CTRL.RESYNC_ARM set, the next strobe loads the counter with EPOCH_LOAD, sends a
resync pulse (``epoch_sync = 11``), sets STATUS.SYNC_GEN and its time stamp,
and, when the strobe is not at the expected count ``EPOCH_LOAD - 1``,
STATUS.SYNC_NOROLL and its time stamp, as the status flags of The SNO Trigger
System, appendix B, record. RESYNC_ARM clears itself, in the manner of the
ASYNC mode of The SNO Trigger System, section 8.3. The sync register holds the
resync pulse in the cycle after the counter reads EPOCH_LOAD, and the pulse
takes the same path to the lanes as a rollover pulse. A strobe that the
south-edge register holds in cycle ``t`` therefore loads the counter in
``t + 1`` and reaches the lanes' input registers in ``t + 4``. A resync pulse is not
checked and sends every lane back to ACQUIRE. Vectors still in the lanes'
pipelines when they leave TRACK are not valid, as at a window close. It replaces a rollover pulse due
in the same cycle, so an EPOCH_LOAD of 0 gives no extra rollover pulse. An
EPOCH_LOAD of ``L`` or more is loaded as written and the counter rolls over in
the next cycle. Every unarmed strobe then mismatches, because the count
``EPOCH_LOAD - 1`` is never reached. A status flag that is set and cleared in
the same cycle stays set, and a CTRL write wins over the self-clear of
RESYNC_ARM.

Count check
~~~~~~~~~~~

For each lane the top keeps the net base moves since acquisition, modulo ``L``:
the search move (taken when ``delay_state`` turns TRACK) plus one for each
advance and minus one for each retard slip granted. The expected tag of the
next epoch sample is that value, modulo 128, sampled when the sync register is
set. When a lane's epoch sample arrives while the lane is in TRACK, its tag is
compared. A mismatch sets STATUS.COUNT_FLAG for the lane and its time stamp,
and hardware never clears the flag. A lane counts as tracking from the first
epoch sample after its search whose tag matches, that sample included, until a
mismatch, until it leaves TRACK, or until the window closes. Every stretch of
``out_valid`` therefore starts with an epoch vector. After a mismatch it counts
again only after a new acquisition and search. A mismatch before the lane
first counts sets COUNT_FLAG and leaves the lane free to count from a later
matching epoch sample. COUNT_TIME K takes the time
stamp of a mismatch only while COUNT_FLAG K is clear or being cleared, so it
keeps the first mismatch since the flag was cleared. A mismatch is dropped when
the lane's ``delay_state`` reads RESET in the next cycle, because a lane reset
can leave a half-cleared tag in the register beside the partition.

Output aligner
~~~~~~~~~~~~~~

The aligner registers the four lanes' samples in four slices at the east edge.
Lane K drives ``out_data[24K+11:24K]`` with I and ``out_data[24K+23:24K+12]``
with Q. A sample on the partition's ``sample_*`` ports reaches ``out_*`` two
``core_clk`` cycles later. ``out_valid`` comes from a free-running register and
is high for a vector exactly when all four lanes count as tracking and all four
samples are valid. ``out_epoch`` is high when ``out_valid`` is high and all
four samples carry ``sample_epoch``. ``out_valid`` falls before the gate closes,
at most 8 ``core_clk`` cycles after ``rx_window`` falls or a lane reset is
asserted, and stays low through idle and acquisition. While the window is
closed the gated slices hold ``out_data``. During the core reset
``out_valid``, ``out_epoch`` and ``out_data`` read 0.

Skew monitor
~~~~~~~~~~~~

For each tracking lane the monitor forms its delay ``D = net * 2**14 +
delay_frac``, with the net moves as a signed count. SKEW_NOW is the largest
difference between two tracking lanes (0 with fewer than two), saturating at
0x3FFFF, SKEW_MAX its peak since cleared, and STATUS.SKEW sets when SKEW_NOW
exceeds SKEW_LIMIT, whose reset value is 0x3FFFF. The signed net of a lane is
its net moves minus ``L`` when twice the net exceeds ``L - 1``. Slips granted
in the last three cycles are taken off the net, so a slip in flight does not
show as a jump of one sample. A lane's delay of a cycle is counted only if the
lane tracks in that cycle and in the next, so a lane reset, which clears
``delay_frac`` at once, never enters a cleared or half-cleared fraction.

SKEW_NOW shows the delays formed from the partitions' ``delay_frac`` ports and
the nets of cycle ``c`` in cycle ``c + 5``. A lane that starts to count as
tracking in cycle ``r`` enters SKEW_NOW in cycle ``r + 6``, with its delay of
cycle ``r + 1``. A lane that stops in cycle ``f`` leaves it in cycle
``f + 3``, and when fewer than two lanes then track, SKEW_NOW reads 0 from
cycle ``f + 2``. SKEW_MAX and STATUS.SKEW follow SKEW_NOW on the next edge.

AHB-Lite register slave
~~~~~~~~~~~~~~~~~~~~~~~

The slave takes 32-bit transfers (``hsize = 2``) on ``hclk``. Any other size,
and any access while the core half is in reset or when it enters reset during
the access, ends with a two-cycle ERROR response. An access crosses into
``core_clk`` as a held request with a toggle and completes when the core's
acknowledge returns, with ``hreadyout`` low meanwhile. The wait states count
the ``hclk`` cycles after the address phase until ``hreadyout`` rises, with
``hclk`` at 20 ns:

.. list-table::
   :header-rows: 1

   * - grade
     - ``core_clk``
     - read
     - write
   * - 150 MHz
     - 6.667 ns
     - 5
     - 6
   * - 133 MHz
     - 7.5 ns
     - 5 or 6
     - 6 or 7

The acknowledge toggle changes on the eighth core edge after the request
toggle changes, or the ninth when the request synchronizer takes one more
edge. At 7.5 ns eight core periods last exactly three ``hclk`` periods, so
when a core edge falls close to the ``hclk`` edge that sends the request, the
acknowledge reaches its ``hclk`` synchronizer close to an edge and can be
taken one edge later. At 6.667 ns it changes at least one core period away
from every ``hclk`` edge.

Addresses not in the map read 0 and ignore writes. While ``hresetn``
is low ``hreadyout`` is high and ``hresp`` is OKAY. AHB-Lite releases
``hresetn`` on an ``hclk`` edge, and the slave's bus logic takes it without a
synchronizer, so it answers a transfer in the first cycle after the reset. The
slave sees the core half as ready only once its core-ready bit has crossed
back. Until then,
about three ``hclk`` cycles after ``hresetn`` rises and three to four after
``core_rst_n`` rises, every access ends with a two-cycle ERROR response, so no
access is taken while the logic behind it is in reset. A write leaves the slave on the ``hclk`` edge that ends the first cycle of its
data phase. It is discarded if ``hresetn`` is asserted before that edge and
performed if it is asserted later. From the request toggle until the
acknowledge is back, or until core-ready falls, the slave loads no new address
phase into the held request, and an access that arrives in that time ends
with a two-cycle ERROR response.
``irq`` is high while CTRL.IRQ_EN is set and any STATUS flag in bits 15:0
whose IRQ_MASK bit is set is set. A change of a flag, of IRQ_MASK or of IRQ_EN
reaches the interrupt level register on the next ``core_clk`` edge, and
``irq`` follows on the second or third ``hclk`` edge after that, through the
interrupt synchronizer. ``hresetn`` also clears the interrupt synchronizer, so
``irq`` is low while ``hresetn`` is low and follows again from the second
``hclk`` edge after the release.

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
     - 0 RESYNC_ARM (self-clearing), 1 IRQ_EN, 2 LOCK (a write of 1
       sets it, reset 0), release 2.1 on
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
       13 SYNC_NOROLL, 14 STROBE_MISMATCH, 15 SKEW, and 19:16 lanes tracking (RO)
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
   * - 0x024
     - IRQ_MASK
     - RW
     - 15:0 one enable for each STATUS flag bit 15:0 (reset 0xFFFF),
       release 1.1 on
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
     - 15:0 advance slips, 31:16 retard slips granted to lane K, each
       wrapping at 16 bits and cleared only by the core reset. A grant in
       whose cycle lane K reads RESET is not counted.
   * - 0x100 + 0x40K
     - lane K registers
     - as the lane
     - word ``(haddr - 0x100 - 0x40K) / 4`` of lane K's register block

Interrupt mask
~~~~~~~~~~~~~~

Release 1.0 raises ``irq`` for any set flag, so a flag that stays set, such
as SKEW while the skew stays over its limit, holds ``irq`` high and the
interrupt cannot be used for the count flags. Release 1.1 adds IRQ_MASK at
0x024, word 9 of the top's register block, on ``core_clk`` beside CTRL. Bit
``n`` enables STATUS bit ``n`` for ``irq``. Bits 31:16 read 0 and ignore
writes. The reset value 0x0000FFFF enables every flag, so firmware written
for release 1.0 sees no change. The flags, their set and clear rules and
every other register are as in release 1.0.

The change touches the register block and the interrupt level only. No
port, clock, crossing or partition changes. Release 1.1 was made as a
functional ECO on the routed top of release 1.0, and release 2.0 lays the
same function out from the RTL (section Releases).

Configuration lock
~~~~~~~~~~~~~~~~~~

Release 2.1 adds LOCK in CTRL bit 2, which holds the epoch settings and the
skew limit once firmware has written them. A CTRL write with bit 2 at 1 sets
LOCK, and a write with bit 2 at 0 leaves it as it is, so only the core reset
clears it. Its reset value is 0 and it is reset with the rest of the
register file, so ``hresetn`` leaves it set. It reads back in CTRL bit 2,
and bits 31:3 read 0.

While LOCK is set, a write to EPOCH_LEN, EPOCH_LOAD or SKEW_LIMIT ends OKAY
with a write's usual wait states and changes nothing. Reads are unchanged, and
every other register stays writable:

.. list-table::
   :header-rows: 1

   * - address
     - register
     - while LOCK is set
   * - 0x004
     - CTRL
     - RESYNC_ARM and IRQ_EN writable, LOCK stays set
   * - 0x008
     - EPOCH_LEN
     - held
   * - 0x00C
     - EPOCH_LOAD
     - held
   * - 0x010
     - STATUS
     - writable
   * - 0x014
     - SKEW_LIMIT
     - held
   * - 0x01C
     - SKEW_MAX
     - writable
   * - 0x024
     - IRQ_MASK
     - writable
   * - 0x100 + 0x40K
     - lane K registers
     - writable

The CTRL write that sets LOCK writes RESYNC_ARM and IRQ_EN as every CTRL
write does, and the lock applies from the next transfer. A resync can still
be armed while LOCK is set, and it loads the held EPOCH_LOAD. SKEW_LIMIT
cannot be raised while LOCK is set, so a SKEW flag that stays set is masked
in IRQ_MASK instead.

Release 2.0 reads 0 in CTRL bit 2 and ignores writes to it. Firmware written
for release 2.0 that writes 1 into CTRL bit 2, for example by writing all
ones to CTRL, therefore locks EPOCH_LEN, EPOCH_LOAD and SKEW_LIMIT in release
2.1 from that write until the next core reset. Such firmware must keep bit 2
at 0 in its CTRL writes, or write the three registers before it writes CTRL.
Firmware that keeps bit 2 at 0 sees no change.

The change touches the top's register block on ``core_clk`` only: one flop,
its set term, the write enables of the three registers and CTRL's read
multiplexer. No port, clock, crossing or partition changes. Release 2.1 is
made as a metal-only ECO on release 2.0's routed top, with the top's spare
cells (section Spare cells) connected in Metal1 to Metal5 and Via1 to Via4
alone. Every cell keeps its master and place, the base layers and TopVia1,
TopMetal1, TopVia2 and TopMetal2 are those of release 2.0, and the partition
and its views are release 2.0's.

Timing budgets
--------------

Both levels close setup at the slow corner (1.08 V, 125 C) with 5% on-chip
variation and 225 ps of setup uncertainty. Hold is closed at the slow and the
fast corner with 50 ps of uncertainty, and hold repair runs with both corners
loaded. The budgets of the top's ports and of the data path are:

.. list-table::
   :header-rows: 1

   * - path
     - budget
   * - lane inputs (``laneK_valid``, ``laneK_i``, ``laneK_q``, ``laneK_marker``)
     - 3.0 ns input delay after ``laneK_clk``, minimum 0, first register in
       the partition, hold repaired at the top
   * - ``epoch_strobe``
     - 4.1 ns input delay after ``core_clk``, registered at the south edge
   * - AHB inputs and outputs, ``irq``
     - 10 ns input and output delay on ``hclk``
   * - ``out_valid``, ``out_data``, ``out_epoch``
     - 3.4 ns output delay after ``core_clk``, driven from registers at the
       east edge
   * - resets and ``rx_window``
     - at most one core period (6.667 ns) to their synchronizers, no hold
       check
   * - SRAM read
     - 5.3 ns access at the slow corner, captured in a register within 50 um of
       the pins with no logic before it
   * - SRAM input hold
     - 0.85 ns at the slow corner and 0.34 ns at the fast one, so the slow
       corner binds, and each SRAM input carries about 0.7 ns of
       early-derated delay
   * - any pipeline stage
     - at most 5.0 ns of logic
   * - top to partition
     - every path registered at both ends

A stage's logic budget follows from the scan flop of the slow corner, with a
derated clock-to-output of 0.44 ns and a setup time of 0.34 ns. Of the
6.667 ns period, 6.667 - 0.44 - 0.34 - 0.225 = 5.662 ns remain for logic that
is late derated by 5%. The clock tree stage closes setup with a margin of 5%
of the period (0.333 ns), so a stage holds at most (5.662 - 0.333) / 1.05 =
5.07 ns, rounded down to 5.0 ns. At the 133 MHz grade the same rule gave
5.8 ns. The SRAM capture register has 6.667 - 5.3 x 1.05 - 0.34 - 0.225 =
0.537 ns left for wire and clock skew at the macro (1.37 ns at 7.5 ns), so the
bank mux follows in the next stage. Every
register that would drive more than eight loads (the sample into the lags,
each pilot chip, ``mu``) is duplicated, because the kit's fanout limit is 8.

Placement closes setup with a margin of 7% of the period (0.467 ns), because
its wire estimates lose more on routing than those after the clock tree, and
it times ideal clocks. At 5% the routed partition's worst endpoints, three in
the Farrow filter, lost 0.388 ns from their placement slack, over the
0.375 ns margin, and releases 2.0 and 3.0 closed placement to 6%. The 2x
leaves of release 4.0 raise the clock slew at the registers from about 0.08
to 0.12 ns at the slow corner, which adds about 0.08 ns to every clock to
output beyond what placement sees. At 6% the timing loop's paths then lost
0.454 to 0.465 ns from placement to the routed layout, over the 0.45 ns
margin (run record Power recovery). The 0.15 ns that 7% asks
beyond the logic budget is found by the partition's setup repair at
placement, which closed at +0.944 ns in release 2.0's build at commit
a816004. The top's placement closed at +0.329 ns in the same build, short of
the margin on the scan-data path from chain 19's lockup latch into the
``hclk`` domain, and the top meets setup after routing.

The layout keeps what each stage promised to the next:

* Setup is repaired to the 7% margin at placement, to the 5% margin after
  the clock tree, and to zero slack on the global routes. Hold is repaired
  to 0.1 ns with the slow and the fast corner loaded.
* After placement, setup repair sizes no cell down. Sizing down for area on
  paths that met cost up to 1.07 ns of routed slack.
* The buffers of the reset trees keep their sizes through the electrical
  repair on the global routes, because smaller reset buffers cost the
  recovery checks up to 0.35 ns after the clock tree stage.
* A change of cell or buffer sizes, for power or otherwise, is kept only
  with the slack correlation below passing.
* The clock trees of both levels are built with 2x leaf buffers
  (``sg13g2_buf_2``), each driving at most eight clock pins of one cluster,
  within the slew limit. In release 3.0 the 4x leaves drew 1.05 of the
  partition's 1.92 mW of clock-tree internal power in the busy window.
* The clock balance on the routed layout sizes leaves among
  ``sg13g2_buf_2`` to ``sg13g2_buf_16``. An early 2x leaf is slowed by a
  buffer put in ahead of it, ``sg13g2_buf_2`` to ``sg13g2_buf_8``, whichever
  takes the groups nearest their window. Release 4.1 slowed such leaves with
  the 1x size, whose slew at the registers read 147.6 ps.
* At the top, a partition's ``core_clk`` pin that arrives late with no
  buffer of its own left hangs on a leaf of the tree across the wire from
  the top's column. Where that leaf drives the pin alone, the balance sizes
  it among ``sg13g2_buf_2`` to ``sg13g2_buf_8`` to bring the partition to
  the top's own registers, so that the top's leaves are not all delayed to
  the partition. In release 5.3 each such leaf went from 2x to 4x.
* Wires before routing are estimated with one capacitance per length for
  each layer. The values come from the kit's extraction of a pattern in
  which the measured wire has a neighbour on every third track of its own
  layer and crossing wires on every third track of the layers above and
  below (0.128, 0.127, 0.127 and 0.120 fF/um on Metal2 to Metal5 at
  nominal). A denser pattern, with a wire on every second track, read 24% to
  34% above the routed extraction at the median.

In release 2.0's build at commit a816004 the routed partition's 1,000 worst
endpoints lost at most 0.401 ns from their placement slack, inside the
0.45 ns margin of 6%, and 0.282 ns from their slack after the clock tree,
inside 0.375 ns (``make check-slack-correlation``). In release 4.0's layout
7 of them lose 0.59 to 0.81 ns from placement, over 0.525 ns, and 6 lose
0.45 to 0.51 ns from the clock tree, over 0.375 ns. All are partial-product
registers of the Farrow filter's third Horner step, whose routed slack stays
at 1.46 ns or more, and whose input nets route longer than placement and the
tree stage estimate them. The check fails, and ``signoff/pending`` lists it
as ``slack_correlation`` (run record Power recovery).
Single routed nets spread from 0.11 to 0.22 fF/um with their neighbours
(run record Wire capacitance estimate), which no value per layer follows.
Only 30% to 46% of the nets over 100 um lie within 10% of their estimate
(``make check-rc-correlation`` in the same build), so the capacitance
correlation target is not met.

The partition is timed on its own with the port budgets below
(``constraints/rsmp_lane.func.sdc``).

.. list-table::
   :header-rows: 1

   * - ports
     - budget
     - reason
   * - ``lane_valid``, ``lane_i``, ``lane_q``, ``lane_marker``
     - 3.2 ns input delay after ``lane_clk``, minimum 0
     - the top's 3.0 ns port budget and about 0.2 ns of the top's wire and
       buffering to the west edge. The top delays the lane clock by about
       0.6 ns (Power and clock plan), so setup has that much more in the
       top, and the hold that the partition's view states is repaired there.
   * - east-edge inputs and outputs
     - 3.5 ns input and output delay on ``core_clk``, minimum 0
     - the top's register (about 0.5 ns clock-to-output), buffering and the
       20 um channel, which leaves 3.167 ns inside the partition with the
       uncertainty (4.0 ns at 7.5 ns)
   * - ``lane_rst_n``, ``scan_in``, ``scan_out``
     - at most one period (6.667 ns), no hold check in mode ``func``
     - asynchronous, or idle in mode ``func``
   * - write pointer, marker toggle and ``rx_window`` into their first
       synchronizer stages, held marker pointer into ``core_clk``
     - at most one period (6.667 ns), no hold check
     - one period bounds the skew between the Gray bits, and held data is
       stable when it is taken

In mode ``shift`` every port of both levels has 10 ns input and output delay
against the 40 ns tester clock.

Derived constraint figures
--------------------------
Each level's functional constraints set the core and lane clock period (P)
once, and every other figure either follows from it or is a fixed time that
does not scale with the period. The port budgets stay in nanoseconds, and
``hclk`` stays at 20 ns in every grade. The 150 MHz grade runs the core and
lane clocks at 6.667 ns. ``make check-constraints-table`` reads both levels'
constraints into the timer at each grade's period and compares every clock,
every bound and the port delays below with this table.

.. list-table::
   :header-rows: 1

   * - level
     - figure
     - key
     - from
     - 133 MHz (ns)
     - 150 MHz (ns)
   * - ``rsmp_lane``
     - ``core_clk`` period
     - ``period core_clk``
     - P
     - 7.5
     - 6.667
   * - ``rsmp_lane``
     - ``lane_clk`` period
     - ``period lane_clk``
     - P
     - 7.5
     - 6.667
   * - ``rsmp_lane``
     - lane inputs, input delay
     - ``input_max lane_[viqm]*``
     - 3.0 ns top port budget + 0.2 ns top wire and buffering
     - 3.2
     - 3.2
   * - ``rsmp_lane``
     - east-edge inputs, input delay
     - ``input_max reg_*``
     - 0.5 ns top clock-to-output, buffering and channel wire, 3.5 ns in all
     - 3.5
     - 3.5
   * - ``rsmp_lane``
     - east-edge outputs, output delay
     - ``output_max slip_*``
     - 3.5 ns, as the inputs
     - 3.5
     - 3.5
   * - ``rsmp_lane``
     - east-edge share inside the partition
     - ``inside reg_*``
     - P - 3.5 ns
     - 4.0
     - 3.167
   * - ``rsmp_lane``
     - ``scan_in`` bound
     - ``max_delay from=scan_in*``
     - 1 P (``core_clk``)
     - 7.5
     - 6.667
   * - ``rsmp_lane``
     - ``scan_out`` bound
     - ``max_delay to=scan_out*``
     - 1 P (``core_clk``)
     - 7.5
     - 6.667
   * - ``rsmp_lane``
     - ``lane_rst_n`` bound
     - ``max_delay from=lane_rst_n``
     - 1 P (``lane_clk``)
     - 7.5
     - 6.667
   * - ``rsmp_lane``
     - write pointer into its synchronizer
     - ``max_delay to=*u_write_pointer_sync.stage1_q*``
     - 1 P (``lane_clk``)
     - 7.5
     - 6.667
   * - ``rsmp_lane``
     - marker toggle into its synchronizer
     - ``max_delay to=*u_marker_sync.stage1_q*``
     - 1 P (``lane_clk``)
     - 7.5
     - 6.667
   * - ``rsmp_lane``
     - held marker pointer into ``core_clk``
     - ``max_delay from=u_write.marker_pointer*``
     - 1 P (``core_clk``)
     - 7.5
     - 6.667
   * - ``rsmp_lane``
     - receive window into its synchronizer
     - ``max_delay to=*u_window_sync.stage1_q*``
     - 1 P (``core_clk``)
     - 7.5
     - 6.667
   * - ``rsmp_lane``
     - placement setup margin
     - ``margin place``
     - 7% of P
     - 0.525
     - 0.467
   * - ``rsmp_lane``
     - clock tree setup margin
     - ``margin cts``
     - 5% of P
     - 0.375
     - 0.333
   * - ``rsmp_top``
     - ``core_clk`` period
     - ``period core_clk``
     - P
     - 7.5
     - 6.667
   * - ``rsmp_top``
     - ``lane0_clk`` period
     - ``period lane0_clk``
     - P
     - 7.5
     - 6.667
   * - ``rsmp_top``
     - ``lane1_clk`` period
     - ``period lane1_clk``
     - P
     - 7.5
     - 6.667
   * - ``rsmp_top``
     - ``lane2_clk`` period
     - ``period lane2_clk``
     - P
     - 7.5
     - 6.667
   * - ``rsmp_top``
     - ``lane3_clk`` period
     - ``period lane3_clk``
     - P
     - 7.5
     - 6.667
   * - ``rsmp_top``
     - ``hclk`` period
     - ``period hclk``
     - 20 ns
     - 20.0
     - 20.0
   * - ``rsmp_top``
     - lane inputs, input delay
     - ``input_max lane?_[viqm]*``
     - 3.0 ns port budget
     - 3.0
     - 3.0
   * - ``rsmp_top``
     - ``epoch_strobe`` input delay
     - ``input_max epoch_strobe``
     - 4.1 ns port budget
     - 4.1
     - 4.1
   * - ``rsmp_top``
     - aligned vector, output delay
     - ``output_max out_*``
     - 3.4 ns port budget
     - 3.4
     - 3.4
   * - ``rsmp_top``
     - AHB inputs, input delay
     - ``input_max h*``
     - 10 ns port budget, half of ``hclk``
     - 10.0
     - 10.0
   * - ``rsmp_top``
     - AHB outputs, output delay
     - ``output_max h*``
     - 10 ns port budget
     - 10.0
     - 10.0
   * - ``rsmp_top``
     - ``irq`` output delay
     - ``output_max irq``
     - 10 ns port budget
     - 10.0
     - 10.0
   * - ``rsmp_top``
     - ``scan_in`` bound
     - ``max_delay from=scan_in*``
     - 1 P (``core_clk``)
     - 7.5
     - 6.667
   * - ``rsmp_top``
     - ``scan_out`` bound
     - ``max_delay to=scan_out*``
     - 1 P (``core_clk``)
     - 7.5
     - 6.667
   * - ``rsmp_top``
     - resets and ``rx_window`` bound
     - ``max_delay from=lane0_rst_n``
     - 1 P of the faster of ``core_clk`` and the lane clocks
     - 7.5
     - 6.667
   * - ``rsmp_top``
     - AHB request toggle into its synchronizer
     - ``max_delay to=*u_request_sync.stage1_q*``
     - 1 P (``core_clk``)
     - 7.5
     - 6.667
   * - ``rsmp_top``
     - held AHB request into ``core_clk``
     - ``max_delay from=*u_ahb_slave.request_address*``
     - 1 P (``core_clk``)
     - 7.5
     - 6.667
   * - ``rsmp_top``
     - acknowledge, core ready (two synchronizers) and interrupt into their
       synchronizers
     - ``max_delay to=*u_acknowledge_sync.stage1_q*``
     - 1 P (``core_clk``)
     - 7.5
     - 6.667
   * - ``rsmp_top``
     - held read data into ``hclk``
     - ``max_delay from=*u_register_access.read_data*``
     - 1 P (``core_clk``)
     - 7.5
     - 6.667
   * - ``rsmp_top``
     - ``hresetn`` into ``core_clk``
     - ``max_delay from=hresetn``
     - 10 ns AHB input delay + 1 P
     - 17.5
     - 16.667
   * - ``rsmp_top``
     - placement setup margin
     - ``margin place``
     - 7% of P
     - 0.525
     - 0.467
   * - ``rsmp_top``
     - clock tree setup margin
     - ``margin cts``
     - 5% of P
     - 0.375
     - 0.333

The key names the constraint that the check reads: a clock, the largest
input or output delay on the ports that match, a bound whose start or end
matches, the period less the input delay of the ports that match, or a stage
margin from the flow's settings. The scan ports and the lane reset are
bounded by one command each at both grades, because their bounds are equal.

Floorplan
---------

Data flows west to east. The four partitions are stacked north to south on
the west side of the top, lane 0 at the north, all in orientation R0, with
20.16 um channels between them that stay free of cells. The top's own cells
occupy a column on the east side, full height, and a 15.36 um strip west of the
partitions holds the buffers of the lane ports. Each partition takes its lane
at its west edge and meets the top at its east edge, so no signal crosses a
partition.

Inside a partition the two SRAMs are stacked at the west end of the core with
their pin edges facing each other across a channel. The lower bank is
mirrored (MX), so bit k of both banks lies at the same x and the bank mux is
local. Rows stop 5 um short of the banks. The write side and the read capture
registers sit in the channel, and the Farrow, correlator and loop fill the rest
towards the east edge. The lane pins enter the west edge within the channel's
height, and all other pins, ``core_clk`` among them, leave at the east edge.

In the top, lane K's ports face partition K's lane pins on the west edge, and
lane K's 24 bits of ``out_data`` leave the east edge at the height of
partition K. ``out_valid`` and ``out_epoch`` leave at the east edge. The clocks,
resets, AHB, ``epoch_strobe``, ``rx_window`` and scan ports leave at the south
edge under the column, the channel and the east ends of the partitions,
because the column alone is too narrow for them at two tracks a pin. The
placer puts the aligner slices, the arbiter, the epoch generator and the
register slave by their connections, and no region is set for them.

The sizes were derived at the RTL freeze from the synthesized netlists of
both levels. Both levels started at 52% utilization, counting standard cells
and SRAMs over the partition's core and over the top's column. The
partition's core height is two SRAM heights (136.97 um each) and the channel
between them, and its width followed from the area. The partition die adds
5.28 um at the west and east and 3.78 um at the north and south. The top's
height is four partition dies, three channels, a 15.12 um strip at the north
and south and an 11.34 um margin, and its width is a 10.08 um margin on both
sides, the west strip, a partition die, a channel and the column. The column
width followed from the top's area over the column's height, and the SRAM
channel was the one free size, set so that the die came nearest 1.5:1 with
the partition's height on the 3.78 um row grid.

``flow/outline.py`` (``make outline``) now holds the frozen sizes: the
partition's core at 2,238.24 by 374.22 um and the top's column at 156.96 um.
It computes each level's starting utilization from the synthesized netlists
and fails above 60%. Holding the partition's core keeps its pins and the die
area goals as frozen, because its width would otherwise follow the smaller
netlist of the clock-gated RTL and narrow the die by 8.64 um. The IRQ_MASK
change raised the column's starting utilization to 52.7%.

.. list-table::
   :header-rows: 1

   * - size
     - derived at ``NUM_LAGS = 4``
   * - partition cells and SRAMs
     - 243,013 um2 and 192,533 um2
   * - partition core
     - 2,238.24 by 374.22 um, 52.0%
   * - SRAM channel
     - 100.28 um
   * - partition die
     - 2,248.80 by 381.78 um
   * - top cells
     - 133,730 um2 (6,738 cells)
   * - top column
     - 156.96 um, 52.7%
   * - top die
     - 2,461.44 by 1,640.52 um, 1.500:1

The figures come from ``flow/outline.py`` (``make outline``) in release 2.0's
build at commit a816004, on the netlists of the RTL, the partition
synthesized with ``NUM_LAGS = 4`` (15,381 cells as the script counts them)
and the top synthesized with the partition as a black box (6,738 cells).
They are smaller than the first estimate (partition core 2,263 by 388 um,
top column 200 um), which assumed 17 um2 a cell and 10,000 cells in the top.
The planned size of the top's own logic is therefore corrected to about
6,700 cells. Every unit of the plan is built at its full width, and the top
holds registers and control rather than datapath, so the first estimate was
high. No logic was added to reach the estimate. No goal of the sign-off
configuration holds the die area.

Scan flops, port buffers, clock trees and repair raise the utilization after
synthesis:

.. list-table::
   :header-rows: 1

   * - level
     - placed cells, fill excluded
     - utilization
   * - ``rsmp_lane``
     - 18,393
     - 59.5% of the core, SRAMs included
   * - ``rsmp_top``
     - 9,639
     - 68.2% of the column after placement, 91.7% of the final core with
       the partitions counted as cells

The placed cells, spares included, and the final utilizations come from the
sign-off runs of release 2.0's build at commit a816004, and the column's
utilization from ``scripts/check_floorplan.py``, run with the options of
``make check-floorplan-top`` on that build's placement outside ``make
signoff``. The floorplan check (``make check-floorplan-lane``, which CI
runs, and ``make check-floorplan-top``) holds the placed design to 50% to
70% utilization, the keep-out around the banks, the pin sides, the bank
orientation, the scan chains and the routing layers.

Power and clock plan
--------------------

The block has one supply (VDD, VSS), and the SRAM array supply joins VDD.
Partitions route signals on Metal2 to Metal5. Their grid is Metal1 rails under
the cell rows and TopMetal1 stripes (3.28 um wide, 59.04 um pitch) that are the
partition's supply pins. Over each SRAM, Metal5 stripes (1.8 um wide, 21.6 um
pitch) cross the SRAM's Metal4 supply pins and connect up to TopMetal1. The top
routes signals on Metal2 to TopMetal1. Its grid has the same Metal1 rails and
TopMetal1 stripes over its own cells, and TopMetal2 stripes (4.0 um wide, 8 um
apart, 48 um pitch) across the whole die that are its supply pins and drop onto
every partition's TopMetal1 stripes. The TopMetal2 stripes stay at most 5 um
wide, so the kit's spacing of 5 um between wide TopMetal2 lines that run side
by side for over 50 um does not arise between them. Static IR drop is at most
2% per rail in all, split as 1% to each level, because the drops of the two
levels add.

Idle power is at most 15% of the full-load standard-cell power, judged at the
slow corner on the final routed layout with its clock trees and extracted
parasitics. The typical and fast corners are reported as information. The
SRAMs are macros and are not counted, and the top counts the switching of its
own nets that the partitions' outputs drive. While the receive window is
closed, each partition gates ``core_clk`` and ``lane_clk`` at its clock inputs
with one clock gate each, so the read side, the write side and both SRAM ports
stop. The partition's register block, its ``rx_window`` copy and synchronizer
and its east-edge status registers stay on the free-running branch. The top
gates its output aligner and skew monitor with one gate, enabled one cycle
after its window copy, so that the gate closes one cycle after ``out_valid``
falls. The same gate clocks the sample and ``delay_frac`` registers beside the
partitions. The epoch generator, count check, arbiter, register slave and the
other registers beside the partitions keep running.

Release 4.0 recovers power with release 3.0's function. Its targets are
judged against release 3.0 by the same measurement: the final routed layout
with extracted parasitics at the slow corner, the workload's busy window
(89,784 to 97,284 ns) and idle window (175,883 to 183,383 ns), 7,500 ns
each. The SRAMs are counted per access, as the number of clock edges at
which a port's enables are high times the Liberty's energy for that access.
The router's own SRAM figure takes the duty of each enable pin and
multiplies the duties of a port's two pins, which books a write on 0.25 of
the clock edges where it comes on 0.5, so it is not used.

.. list-table::
   :header-rows: 1

   * - target
     - bound
   * - busy power, standard cells and SRAMs counted per access
     - at most 85% of release 3.0's 127.591 mW, 108.452 mW
   * - standard cells, busy
     - not above release 3.0's 89.231 mW
   * - standard cells, idle
     - not above release 3.0's 9.082 mW
   * - idle share of the standard cells
     - at most 15%, as above

``make check-power-recovery`` on release 4.0's layouts gives 110.674 mW
busy (standard cells 84.021 mW, SRAMs 26.652 mW), so the first target is
missed by 2.222 mW, and ``signoff/pending`` lists it as ``power_recovery``.
The standard cells draw 84.021 mW busy and 8.482 mW idle, 10.09%, so the
other targets are met (run record Power recovery).

Each partition's clock tree is built inside the partition from its clock
inputs. The partition's timing views are written from its routed and
extracted layout, one corner at a time, and give the top the latency from
each clock pin to the partition's registers. The top's ``core_clk`` tree is
balanced to that latency, so that the registers on both sides of the
boundary see the same clock edge, and hold across the boundary is checked on
the flat design. The trees are held to the clock slew limit of 150 ps, which
sign-off measures at the typical corner.

Each ``laneK_clk`` net has only the partition's ``lane_clk`` pin as its load.
It is left out of the top's tree builder, which placed its buffer in the
column 2.3 mm away, and is buffered midway between port and pin instead. In
mode ``shift`` every clock comes from the tester in phase, and the partition
closes its own lane-to-core paths with both of its clock pins in phase. The
top therefore delays each lane clock after its midway buffer with buffers
(``sg13g2_buf_2`` to ``sg13g2_buf_8``) until it reaches the partition's
``lane_clk`` pin with ``core_clk`` at the same partition's ``core_clk`` pin,
measured at the slow corner with placement estimates. In release 2.0's build
at commit a816004 this took six buffers a lane and about 0.60 ns, and the
clock balance stage on the routed layout added a seventh
(``sg13g2_buf_8``) to lane 3. The lane data ports then meet a later clock at
the partition, and their hold is repaired at the top.

At the top a scan chain passes from ``core_clk`` to ``hclk`` through a lockup
latch, and in the partition one passes from ``lane_clk`` to ``core_clk``. The
scan flop's scan-data setup check has no condition on the scan enable, so the
timer would time these paths in mode ``func`` as synchronous, although
``scan_en`` holds every scan flop on its functional input there. They are
bounded to one core period without clock latency, with no hold check, as the
other crossings are, and mode ``shift`` times them in full. Three
``core_clk`` periods at 6.667 ns are 20.001 ns, so ``core_clk`` and ``hclk``
edges drift past each other by 1 ps every 20 ns, and every path between the
two is bounded or false (``make check-clock-crossings`` lists them). The
top's ``hclk`` tree is still delayed at its root until its latest latency is
within 0.1 ns of ``core_clk``'s, for mode ``shift``. There every clock comes
from the tester in phase, ``hclk``'s registers send the request toggle and
its held data to ``core_clk``'s registers, and the tester takes the AHB
outputs at ``core_clk``'s mean arrival. Their hold slack in release 4.1 was
0.23 to 0.30 ns, and an undelayed ``hclk`` tree would end about 1.6 ns
earlier.

Clock tree bounds
-----------------

Port budgets count from the mean clock arrival at a level's registers. A
register that launches or captures a port is therefore timed as if its clock
came at that mean, and a register that its clock reaches a time d before or
after the mean moves its port check by d. The partition's budgets also take
the top's registers across the boundary as clocked at the partition's own
mean. Gating each lane near its clock root makes both hard to keep, so the
final layouts are held to the two bounds below.

A port register is a register that the hold or removal check of a port
reaches, from an input or towards an output. Ports without a clocked hold
check have no port registers: the asynchronous inputs, the scan ports in mode
``func`` and the ports held by case analysis. In mode ``shift`` every port is
timed against the tester's ``core_clk`` edge, and the resets, passed straight
through in test mode, reach every register of their clock. Port registers are
compared only with others of the same clock, because paths between clocks
are timed with the clocks in phase in mode ``shift``, at each level and flat.
Crossings between asynchronous clocks are bounded without clock latency and
have no hold check, so they set no bound on insertion delay.

A departure from the mean costs setup on one side of a port and hold on the
other, so the smaller margin binds:

.. list-table::
   :header-rows: 1

   * - check
     - budget at a port
     - margin left for the clock
   * - setup
     - 3.5 ns on each side of the partition's east edge, 3.0 to 10 ns at the
       top's ports, 10 ns of the 40 ns tester period in mode ``shift``
     - 0.333 ns at 6.667 ns, the smallest margin to which a stage closes
       setup (0.375 ns at 7.5 ns)
   * - hold
     - 0 ns outside, as for a register placed at the pin
     - 0.1 ns, the margin to which hold is repaired beyond the 50 ps of
       hold uncertainty

Hold binds at 0.1 ns, since at 6.667 ns the setup margin (0.333 ns) is still
the larger. The latest and earliest port register of one clock may
therefore lie at most 0.1 ns apart, so that none departs from the mean by
more. Between the levels, an offset between the partition's mean and the
mean of the top's own registers moves every boundary check by the offset,
and the same 0.1 ns margin bounds it.

.. list-table::
   :header-rows: 1

   * - figure
     - applies to
     - bound
   * - port register skew, the latest less the earliest clock arrival at the
       port registers of one clock
     - each clock of each level (``core_clk`` and ``lane_clk`` of the
       partition, ``core_clk``, ``laneK_clk`` and ``hclk`` of the top), both
       modes
     - 0.10 ns
   * - insertion offset, the mean ``core_clk`` arrival at a partition's
       registers (the top's tree to the partition's pin and the partition's
       own tree) less the mean at the top's own ``core_clk`` registers
     - each of the four partitions, both modes
     - -0.10 to +0.10 ns

Each bound holds at the slow and at the fast corner. The two are kept apart,
and one boundary path can see the offset and the departures at both of its
ends together. That sum is left to the flat timing of the hierarchy.

The figures are the late arrival of the clock's rising edge at each register
clock pin, SRAM clock pins included, with the 5% late derate, from the final
netlist and extraction of the corner. The top is timed flat with the
partitions' netlists and extraction, because the partitions' timing views give
one latency per clock pin and no arrival at single registers.

No constraint of the project sets a transition limit (``set_max_transition``),
so no slew is read at the pins of the clock trees. The clock slew limit of
150 ps at the typical corner is the sign-off command's. The layouts keep
every clock pin at 135 ps or less, 10% under it, so the trees are balanced
by their structure and not by small leaves.

Test
----

Scan is inserted after synthesis at both levels. After the floorplan every
flop is replaced by its scan twin, synchronizer and reset synchronizer stages
included, with its scan enable on ``scan_en``. Latches, clock gates, SRAMs and
partitions are left as they are. The SRAMs have no test by scan, and their
BIST ports are tied inactive in the wrapper.

After the first global placement the flops are stitched by location into four
chains per level. The flops of one clock domain follow those of the next,
ordered in strips along the long side of the level and snaking within each
domain, and the sequence is cut into four chains of equal length. A
synchronizer's first stage is always followed by its own second stage, so a
chain never ends on a first stage. Where a chain changes clock domain, a
lockup latch (``sg13g2_dllrq_1``, open while the launching clock is low) is
placed between the two flops. Lockup latches count as no chain length. Chains
are balanced when the longest is at most 10% longer than the shortest, within
each level's own chains. ``scan_en`` is buffered as a tree of at most eight
loads a buffer.

The final layouts have these chains, from the scan report of each level's
placement in release 2.0's build at commit a816004:

.. list-table::
   :header-rows: 1

   * - level
     - scan flops
     - chains
     - lockup latches
     - ``scan_en`` tree
   * - ``rsmp_lane``
     - 2,296 (68 on ``lane_clk``)
     - 4 of 574 flops
     - 1, chain 0 from ``lane_clk`` to ``core_clk``
     - 329 buffers in 3 levels
   * - ``rsmp_top``
     - 1,800 (89 on ``hclk``)
     - 4 of 450 flops
     - 1, chain 19 from ``core_clk`` to ``hclk``
     - 259 buffers in 3 levels

Each partition has four chains (``scan_in[3:0]``, ``scan_out[3:0]``). In the
top, partition K's chains are chains 4K to 4K + 3 on ``scan_in[4K+3:4K]`` and
``scan_out[4K+3:4K]``, passed straight to the ports, and chains 16 to 19 are
the top's own. The RTL declares the scan ports and ties ``scan_out`` low, and
the stitch connects them.

In mode ``shift`` both ``scan_en`` and ``test_mode`` are 1 and every clock
runs at 25 MHz, in phase from the tester. In test mode every clock gate is
open, and every reset synchronizer and the core reset's release register
beside each partition pass the port reset straight through, so scan controls
every reset. In mode ``func`` both ``scan_en`` and ``test_mode`` are 0. Only
``shift`` is timed as a test mode.

Spare cells
-----------

Both levels carry spare cells, so that a later change can be made in the
metal layers alone once the base layers are fixed. They are placed by
``flow/spares.tcl`` after the last global placement and before the cells
are legalized, in clusters at the points of a regular grid. A point whose
cluster would come within 10 um of a macro's or partition's keep-out, or
off the rows, gets no cluster.

Every cluster holds the same cells, in three rows of about 21 um:

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - use in a fix
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - a register, scan flop with reset as every register of the design
   * - ``sg13g2_inv_2``
     - 1
     - inversion, or a stronger drive
   * - ``sg13g2_buf_2``
     - 1
     - a buffer on a long or loaded net
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - gating and qualifying a control signal
   * - ``sg13g2_a21oi_1``
     - 1
     - an AND-OR term, such as a new set or clear condition
   * - ``sg13g2_mux2_1``
     - 1
     - a select, such as a register's hold path
   * - ``sg13g2_tielo``
     - 4
     - tie the spare inputs, seven at most each
   * - ``sg13g2_tiehi``
     - 1
     - a free constant 1

A cluster has 15 cells, of which 10 are gates and flops. The mix covers a
fix of a few gates and one or two flops, the size of the control changes
that the design review and release 1.1 needed. Every input of a spare gate
or flop is tied low to a tie cell of its own cluster, so a spare flop has
its clock low and its reset asserted and holds 0. No spare output drives a
net, and the tie-high cell's output is free. The spare flops are on no clock
tree and in no scan chain. Repair, sizing and buffer removal leave the
spares and their tie nets alone, and every spare's name starts with
``spare_x<column>_y<row>_``.

.. list-table::
   :header-rows: 1

   * - level
     - grid
     - pitch
     - clusters
     - spare cells
     - distance bound
   * - ``rsmp_lane``
     - 11 by 3 over the core
     - 203.48 by 124.74 um
     - 25 (8 points lie on the banks)
     - 375
     - 270 um
   * - ``rsmp_top``
     - 1 by 11 over the column
     - 156.96 by 147.08 um
     - 11
     - 165
     - 180 um

The grids are chosen so that the spares come to about 2% of each level's
placed cells (375 of about 18,300 in the partition, 165 of about 9,700 in
the top). A grid of pitch ``px`` by ``py`` leaves no point of its region
farther than ``px/2 + py/2`` from a cluster. In the partition the points
beside the banks are dropped, so registers next to a bank can lie one pitch
in x and half a pitch in y from the nearest cluster, 265.9 um. In the top the
registers in the channel east of the partitions lie up to 20.16 um west of
the column, 98.6 um from its middle, plus half a pitch in y, 172.2 um. The
bounds of 270 um and 180 um are the largest distance that the spare-cell
check allows from any register of the level to the centre of the nearest
cluster. A wire of that length adds well under 0.1 ns at the slow corner.

Routing rules
-------------

Both levels are routed with the kit's default widths and spacings, except
the rule that the clock tree builder gives to the upper levels of each tree
(about 2x spacing, on 12 of the partition's clock nets). The flow's settings
also define two non-default rules, which release 3.0 does not use:
``clock_rule`` (2x width, 4x spacing on the clock nets above the leaves) and
``long_rule`` (3x spacing on every partition net whose first global route
exceeds 75 um). With them the partition's capacitance estimate came closer
to extraction on every layer, but the top's port register skew rose above
the bound of section Clock tree bounds (run record Routing rules for long
nets).

Releases
--------

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - change
   * - 1.0
     - a816878
     - the design as specified here without IRQ_MASK
   * - 1.1
     - 050bea2
     - IRQ_MASK (section Interrupt mask), made as a functional ECO on the
       routed top of release 1.0, with the partition unchanged
   * - 2.0
     - a816004
     - release 1.1's function laid out afresh at both levels with spare
       cells (section Spare cells), with the outlines, pins, partition
       placements and power grid of release 1.1
   * - 2.1
     - 8c4a749
     - LOCK in CTRL (section Configuration lock), made as a metal-only ECO
       on the routed top of release 2.0 with its spare cells, with the
       partition of release 2.0 unchanged

   * - 3.0
     - 4de7c86
     - release 2.1's function in ``rtl/`` as a new base of both levels,
       with spare cells as in release 2.0 and release 2.1's outlines and
       pins; the partition's layout equals release 2.0's
   * - 4.0
     - 8f26dd4
     - power recovery with release 3.0's function, pins and outlines: SRAM
       reads only of the words the window takes (section Sample banks),
       clock gates on five register groups of the partition (section Clock
       gating), 2x clock-tree leaves and placement closed to 7%, both
       levels laid out afresh
   * - 4.1
     - 4d43980
     - release 4.0's function, pins and outlines, with the correlator's
       peak-scan read kept inside its array (section RTL freeze), setup
       repairs after placement that leave every cell in place, and hclk's
       root delayed to core_clk's latency; both levels laid out afresh
   * - 5.0
     - d3662c0
     - release 4.1's RTL, pins and outlines in the 150 MHz grade: core and
       lane clocks at 6.667 ns, scan paths between clocks bounded in mode
       ``func``, the epoch strobe's register at its pin, clock trees
       balanced by delay stages with no leaf under 2x, both levels laid out
       afresh; release 4.1 stays the 133 MHz grade
   * - 5.1
     - ece3ee6
     - release 5.0 with the loop's gains taken once per update (section
       Timing loop), the skew monitor counting a delay only while its lane
       tracks (section Skew monitor), the AHB crossing's toggles and held
       values cleared only by both resets (section Resets), events of a lane
       in reset dropped by the count check and SLIPS K, release 5.0's pins,
       outlines, constraints and flow, both levels laid out afresh
   * - 5.2
     - ddd8cb3
     - release 5.1 with the AHB slave's pending state on the crossing reset
       (section AHB-Lite register slave), a vector dropped when a lane reads
       RESET on the edge that takes it, the partition's event flags on the
       core reset and a lane read taken as 0 when the lane reads RESET after
       its load, the top's clock balance gathering the partitions' pins by
       size, release 5.1's pins, outlines and constraints, both levels laid
       out afresh
   * - 5.3
     - a0d45ff
     - release 5.2's RTL with the core-alive synchronizer's first stage
       bounded in the top's constraints like the other first stages between
       ``core_clk`` and ``hclk``, and the top's clock balance sizing the tree
       leaf that drives a late partition pin; the top laid out afresh, the
       partition's layout release 5.2's


Every release builds from its own commit with ``make signoff``. Release
2.1's top is made from release 2.0's routed top, with the RTL change applied
to a copy (section RTL freeze).

RTL freeze
----------

The RTL is frozen at commit 0b808c3, which set ``NUM_LAGS = 4``. Every later
change to ``rtl/`` needs a reason from a report, a review or a failing test,
given in its commit message. It has changed since at commit 1ace559
(Design review, R3-1) before release 1.0, and by IRQ_MASK (Design review,
C-1), which release 1.1 applied as a patch and release 2.0 holds in
``rtl/`` from commit 8395daf. Release 2.1 added LOCK to CTRL (Design review,
C-3) as a patch series applied to a copy, and left ``rtl/`` as release 2.0
had it. Release 3.0 holds that change in ``rtl/`` from commit 39a335a.

Release 4.0 changes ``rtl/`` for power alone, with the reasons from the run
record Power recovery. Commit 10ae96a adds the read enables (Design review,
P-1), and commit a83252d the clock gates of register groups (Design review,
P-2). Commit 392c3a0 gated the timing loop's filter terms as well. Commit
6c74c7d takes the gates of the partition's register block and the top's
register file out again, and commit 972d8f7 the gate of the filter terms,
because their registers were clocked late. The function is unchanged cycle
for cycle.

Release 4.1 changes ``rtl/`` once, at commit 57c29c9, for the Design review's
case X-1. An index of the correlator's peak scan past the last lag now reads
0, where it gave x, so that no read of an array leaves its range and the
equivalence proof needs no x of the RTL taken as any value. The function is
unchanged cycle for cycle (Verification plan, section Comparison with
release 3.0).
