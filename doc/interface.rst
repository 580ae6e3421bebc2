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

* AHB read. Cycle 0 is the address phase. A read has five wait states, so
  ``hreadyout`` is low in cycles 1 to 5 and high in cycle 6, the last cycle of
  the data phase. Cycle 7 is the first cycle after the transfer.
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
     - 0 to 5
     - Two-cycle ERROR response. The register reads its reset value after the
       release.
   * - AHB read of a top register
     - ``core_rst_n``
     - 6, 7
     - OKAY with the register's value, which was given before the reset. The
       register reads its reset value after the release.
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
core reset, ``out_valid`` is low from the ninth ``core_clk`` cycle after a
lane reset is asserted until that lane tracks again, ``hreadyout`` is high
and ``hresp`` OKAY while ``hresetn`` is low, and ``irq`` stays low. After a
lane reset or a reopened window, every lane acquires and tracks again with its
fill between 4 and 500 and no STATUS flag, so the write pointer crossed
intact.

A lane takes a marker only in ACQUIRE, so a reset that cuts a marker off
matters most while the lane waits for it. A lane that loses its marker waits
for the next one, one epoch later, and is in TRACK 700 cycles after it. The
core reset restarts the epoch counter, so the rollovers follow its release. A
core reset in a marker crossing is released 16 to 24 cycles after the marker,
so the next marker comes about 20 to 30 cycles before a rollover, inside the
4 to 448 cycles in which a lane takes it. A core reset released elsewhere in
the epoch can move the rollovers out of that range. The lanes then acquire
only once the rollovers are moved back, by an armed strobe with EPOCH_LOAD or
by a core reset released shortly after a marker.
