Integration notes
=================

Aracari-RSMP takes four ADC lanes, each on its own clock at the core rate
(150 MHz, or 133 MHz in the 133 MHz grade of release 4.1), and delivers
them to the beamformer as one aligned 96-bit vector per core cycle, less one
cycle for each coordinated slip. The hardened top ``rsmp_top`` holds four
placements of the lane partition ``rsmp_lane`` and is integrated as one block
with an AHB-Lite register slave. Its ports are listed in the Aracari-RSMP
interface and its behaviour is given in the Aracari-RSMP specification.

Operation
---------

Output
~~~~~~

``out_data`` carries lane K's I in bits ``24K+11:24K`` and Q in bits
``24K+23:24K+12``, registered at the east edge. A sample leaves ``out_*`` 15
``core_clk`` cycles after the lane reads it from its FIFO. ``out_valid`` is
low for one cycle at every slip and through idle, reset and acquisition.
``out_epoch`` marks the vector of the epoch samples, which always has
``out_valid`` high. Every stretch of ``out_valid`` starts with an epoch
vector.

The ADCs must run from the same reference as ``core_clk``. The timing loop
follows each ADC's phase drift with one slip for each whole sample, and every
slip costs one output vector. A sustained rate offset is not supported,
because the markers then move against the rollovers.

Epoch markers and EPOCH_LOAD
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each ADC marks one sample per SYSREF epoch, and the pilot restarts with it. A
lane places its marked sample on the epoch vector only if the marker reaches
the lane inside the acquisition window below. EPOCH_LEN holds ``L - 1`` with
``L`` at least 512 cycles (reset 999).

The epoch counter is aligned to the strobe by setting CTRL.RESYNC_ARM, after
which the next ``epoch_strobe`` loads the counter with EPOCH_LOAD and sends
every lane back to acquisition. The counter then reads 0
``L - EPOCH_LOAD + 2`` cycles after the cycle in which the strobe is at its
pin. Lane K's latency ``dK`` (ADC, deserializer and SYSREF) is counted in core
cycles from the cycle in which ``epoch_strobe`` is at its pin to the one in
which the lane cycle of the marked sample at ``laneK_marker`` begins. With
``x = L - EPOCH_LOAD - dK`` the lane takes its marker for ``4 <= x <= 447``,
at every lane clock phase and synchronizer latency. The lane judges the fill
at the epoch index, three cycles after the rollover, with the synchronized
write pointer. The fill then counts ``x + 1`` samples from the marked one, or
``x`` when the pointer's synchronizer takes one more edge, and must lie
between 4 and 448. The latencies of the four ADCs may therefore differ by at
most 443 cycles. ``EPOCH_LOAD = L - (dmin + dmax + 451) / 2`` (modulo ``L``,
rounded down) puts the window's centre, ``x = 225.5``, midway between the
earliest and the latest lane, so a spread of 443 cycles gives ``x = 447`` and
``x = 4``. Later strobes are expected at count ``EPOCH_LOAD - 1``, and one at
any other count sets STATUS.STROBE_MISMATCH.

After the marker is placed, the lane's search may move its data by -1 to +2
samples (``NUM_LAGS = 4``), so each ADC's data may be at most one sample
early or two samples late against its own marker.

Receive window and idle
~~~~~~~~~~~~~~~~~~~~~~~

``rx_window`` is an asynchronous input that is low during the terminal's
transmit slots. It reaches the partitions three ``core_clk`` edges after the
pin changes. While it is low the lanes' clocks are gated at the partitions'
clock inputs, ``out_valid`` is low, and the count check and skew monitor
ignore the lanes, so closing the window sets no status flag. ``out_valid``
falls before the gate closes.

When the window opens again, every lane waits for a marker written after the
opening, places it on the next rollover, searches for one dump and counts as
tracking from the epoch vector of the following rollover. ``out_valid``
therefore returns between about one and three epochs after the window opens,
always with an epoch vector. A marker written on one of the first six lane
clock edges after the partition's window copy rises may not be used, and a
lane whose marker comes that early waits one epoch more. A marker on the last
sample that a lane takes before its clock stops is not used after the
opening.

Standard-cell power with the window closed is 10.09% of full load (8.482
against 84.021 mW), against a limit of 15%. The figures come from ``make
check-idle-power`` on the routed layouts of release 4.0 at the slow corner,
with extracted parasitics and the gate-level workload's activity (run record
Power recovery). The SRAMs are not counted in the share (section Power).
Release 3.0 gave 10.18% (9.082 against 89.231 mW).

Register access
~~~~~~~~~~~~~~~

The slave takes 32-bit single transfers on ``hclk``. A read has five wait
states and a write six at 150 MHz, and a read five or six and a write six or
seven at 133 MHz, because every access crosses into ``core_clk`` and back, so
``core_clk`` must run while the bus accesses the block. An access
ends with a two-cycle ERROR response in these cases:

* ``hsize`` is not 2 (32 bits)
* the core side is in reset, or enters reset during the access
* the core side's ready bit has not yet crossed back after ``core_rst_n`` or
  ``hresetn`` rose

Addresses outside the map read 0 and ignore writes. ``irq`` is a level on
``hclk``, high while CTRL.IRQ_EN is set and any STATUS flag whose IRQ_MASK bit
is set is set (release 1.1; in release 1.0 any set flag). IRQ_MASK resets to
0x0000FFFF, which enables every flag as release 1.0 does. The core reset
returns CTRL, EPOCH_LEN, EPOCH_LOAD, SKEW_LIMIT, IRQ_MASK and every lane's
LOOP to their reset values, so software writes them again, and arms a resync, after
every core reset.

Pin map
-------

Every signal pin is a 0.2 by 0.72 um rectangle, on Metal2 at the south edge
and on Metal3 at the west and east edges. Positions are measured from the
die's south-west corner, along x at the south edge and along y at the west
and east edges. Lane K's ports face partition K's lane pins, and lane K's 24
bits of ``out_data`` leave the east edge at the height of partition K. The
groups at the south edge are interleaved, and the place of each pin is in the
routed DEF and the hand-off LEF.

The tables below are written by ``scripts/pin_map.py`` from the routed DEFs
of release 2.0's build at commit a816004
(``build/rsmp_top/results/6_final.def`` and
``build/rsmp_lane/results/6_final.def``), with ``python3 scripts/pin_map.py
--update doc/integration.rst``, which replaces them in place. Written from
release 1.0's build at commit a816878, they were the same.

.. pin map begin, written by scripts/pin_map.py

``rsmp_top``, die 2,461.44 by 1,640.52 um, signal pins:

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - edge
     - layer
     - pins
     - position along the edge (um)
   * - lane 0 (``lane0_*``)
     - input
     - west
     - Metal3
     - 28
     - 1,435.98 to 1,462.86
   * - lane 1 (``lane1_*``)
     - input
     - west
     - Metal3
     - 28
     - 1,033.62 to 1,060.50
   * - lane 2 (``lane2_*``)
     - input
     - west
     - Metal3
     - 28
     - 632.10 to 658.98
   * - lane 3 (``lane3_*``)
     - input
     - west
     - Metal3
     - 28
     - 229.74 to 256.62
   * - ``out_data[23:0]``
     - output
     - east
     - Metal3
     - 24
     - 1,262.94 to 1,417.50
   * - ``out_data[47:24]``
     - output
     - east
     - Metal3
     - 24
     - 859.74 to 968.10
   * - ``out_data[71:48]``
     - output
     - east
     - Metal3
     - 24
     - 443.10 to 562.38
   * - ``out_data[95:72]``
     - output
     - east
     - Metal3
     - 24
     - 73.50 to 148.26
   * - ``out_valid``, ``out_epoch``
     - output
     - east
     - Metal3
     - 2
     - 832.02 to 832.86
   * - ``core_clk``, ``core_rst_n``, ``epoch_strobe``, ``rx_window``
     - input
     - south
     - Metal2
     - 4
     - 2,290.08 to 2,313.12
   * - ``hclk``, ``hresetn``
     - input
     - south
     - Metal2
     - 2
     - 2,295.84 to 2,309.28
   * - AHB inputs
     - input
     - south
     - Metal2
     - 52
     - 2,075.04 to 2,430.24
   * - AHB outputs and ``irq``
     - output
     - south
     - Metal2
     - 35
     - 2,326.56 to 2,380.32
   * - ``scan_en``, ``test_mode``
     - input
     - south
     - Metal2
     - 2
     - 2,286.24 to 2,292.96
   * - ``scan_in[19:0]``
     - input
     - south
     - Metal2
     - 20
     - 2,265.12 to 2,440.80
   * - ``scan_out[19:0]``
     - output
     - south
     - Metal2
     - 20
     - 2,239.20 to 2,289.12

``rsmp_top`` supply pins:

.. list-table::
   :header-rows: 1

   * - net
     - layer
     - stripes run
     - stripes
     - width (um)
     - pitch (um)
   * - ``VDD``
     - TopMetal2
     - west to east
     - 34
     - 4.00
     - 48.00
   * - ``VSS``
     - TopMetal2
     - west to east
     - 34
     - 4.00
     - 48.00

``rsmp_lane``, die 2,248.80 by 381.78 um, signal pins:

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - edge
     - layer
     - pins
     - position along the edge (um)
   * - ``lane_clk``, ``lane_rst_n``
     - input
     - west
     - Metal3
     - 2
     - 229.74 to 230.58
   * - lane sample (``lane_valid``, ``lane_i``, ``lane_q``, ``lane_marker``)
     - input
     - west
     - Metal3
     - 26
     - 203.70 to 226.38
   * - ``core_clk``
     - input
     - east
     - Metal3
     - 1
     - 228.06
   * - ``core_rst_n``, ``rx_window``, ``epoch_sync``
     - input
     - east
     - Metal3
     - 4
     - 219.66 to 282.66
   * - ``slip_go``, ``slip_ack``, ``slip_req``, ``slip_dir``
     - input, output
     - east
     - Metal3
     - 4
     - 294.42 to 306.18
   * - ``sample_*``
     - output
     - east
     - Metal3
     - 33
     - 31.50 to 296.94
   * - ``delay_*``
     - output
     - east
     - Metal3
     - 26
     - 203.70 to 297.78
   * - ``reg_valid``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - input
     - east
     - Metal3
     - 38
     - 10.50 to 367.50
   * - ``reg_rdata``
     - output
     - east
     - Metal3
     - 32
     - 184.38 to 273.42
   * - scan (``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``)
     - input, output
     - east
     - Metal3
     - 10
     - 142.38 to 370.86

``rsmp_lane`` supply pins:

.. list-table::
   :header-rows: 1

   * - net
     - layer
     - stripes run
     - stripes
     - width (um)
     - pitch (um)
   * - ``VDD``
     - TopMetal1
     - north to south
     - 38
     - 3.28
     - 59.04
   * - ``VSS``
     - TopMetal1
     - north to south
     - 38
     - 3.28
     - 59.04

.. pin map end

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - source
     - relation and requirement
   * - ``core_clk``
     - 150 MHz (6.667 ns); 133 MHz (7.5 ns) in release 4.1
     - clock manager
     - half the 300 MSPS (266 MSPS) sample rate. Must run while the bus accesses the
       block and through every reset.
   * - ``lane0_clk`` to ``lane3_clk``
     - as ``core_clk``
     - each ADC deserializer
     - asynchronous to ``core_clk`` and to each other, from the same
       reference as ``core_clk``. A lane clock may stop, and its lane then
       underflows and acquires again.
   * - ``hclk``
     - 50 MHz (20 ns)
     - AHB fabric
     - asynchronous to every other clock
   * - every clock in mode ``shift``
     - 25 MHz (40 ns)
     - tester
     - all clocks in phase

Every crossing between these clocks is inside the block and constrained
there, so the chip's constraints treat all of them as asynchronous. The
insertion delays of the clock ports are given under Clock latencies below.

No clock gate sits at a port of the block or of the partition. Each
partition gates its ``core_clk`` and ``lane_clk`` inside, behind its clock
pins, with the receive window, and release 4.0 adds gates for five register
groups behind the gated ``core_clk`` (specification, section Clock gating).
The top gates its output aligner and skew monitor inside. The partition's
clock pins, ``core_clk`` and ``lane_clk``, and the top's clock ports are
those of release 3.0. ``test_mode`` or ``scan_en`` at 1 opens every gate, so
the chip's scan needs nothing beyond the block's scan ports.

Resets
------

All resets are active low. No order is required between them, and each may
be asserted alone at any time.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - release
     - effect when asserted alone
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - asynchronous
     - The core side, every lane's read side and register block, and the
       register file return to their reset values. ``out_valid`` falls, and
       the lanes acquire again after the release.
   * - ``laneK_rst_n``
     - 8 ``laneK_clk`` cycles
     - asynchronous
     - Lane K restarts, ``out_valid`` falls, and lane K acquires again while
       the other lanes keep tracking.
   * - ``hresetn``
     - 4 ``hclk`` cycles
     - on an ``hclk`` edge
     - The AHB interface and the register crossing restart. The register
       file keeps its contents.

Every reset is asserted asynchronously. ``core_rst_n`` and ``laneK_rst_n``
may also be released at any phase, because each is released through a
two-stage reset synchronizer on every clock that it reaches. The block bounds
their delay from the pin to the first synchronizer stage to one core period
(6.667 ns) and checks
no hold on them. ``hresetn`` must be released on an ``hclk`` edge, as
AHB-Lite requires, because the slave's bus logic takes it without a
synchronizer. It is timed as an AHB input.

The minimum lengths, derived in the specification (Resets, Reset lengths),
hold only while the clocks run. ``core_rst_n`` needs ``core_clk``, ``hclk``
and the lane clocks, ``laneK_rst_n`` needs ``laneK_clk`` and ``core_clk``,
and ``hresetn`` needs ``hclk``, and ``core_clk`` for the release of the
crossing.

While ``hresetn`` is low ``hreadyout`` is high and ``hresp`` is OKAY. The
slave answers a transfer in the first ``hclk`` cycle after ``hresetn`` rises,
but until the core side's ready bit has crossed back, about three ``hclk``
cycles after ``hresetn`` rises and three to four after ``core_rst_n`` rises,
every access ends with a two-cycle ERROR response. Software can read ID until
it answers OKAY. A write that the core side has not yet taken when
``hresetn`` is asserted is discarded. In test mode every reset synchronizer
passes its pin straight through, so scan controls every reset.

Port timing budgets
-------------------

The budgets are the input and output delays of the top's constraints of mode
``func`` and the port limits of its sign-off configuration. The budget is the
part of the period used outside the block, counted from the clock's mean
arrival at the top's registers. The rest, less the 225 ps setup uncertainty,
is used inside. Every input is timed as driven by ``sg13g2_buf_4`` and every
output with a 10 fF load.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside, max / min (ns)
     - share of the period outside
     - left inside (ns)
   * - ``laneK_valid``, ``laneK_i``, ``laneK_q``, ``laneK_marker``
     - ``laneK_clk``
     - 3.0 / 0
     - 40%
     - 4.5
   * - ``epoch_strobe``
     - ``core_clk``
     - 4.1 / 0
     - 55%
     - 3.4
   * - ``out_valid``, ``out_data``, ``out_epoch``
     - ``core_clk``
     - 3.4 / 0
     - 45%
     - 4.1
   * - AHB inputs and ``hresetn``
     - ``hclk``
     - 10.0 / 0
     - 50%
     - 10.0
   * - ``hrdata``, ``hreadyout``, ``hresp``, ``irq``
     - ``hclk``
     - 10.0 / 0
     - 50%
     - 10.0
   * - every port in mode ``shift``
     - tester clock
     - 10.0 / 0
     - 25%
     - 30.0

``core_rst_n``, ``laneK_rst_n`` and ``rx_window`` are asynchronous and have no
budget. ``scan_en`` and ``test_mode`` are held at 0 in mode ``func``, and the
scan ports are idle there, bounded to one core period inside the block. The lane
inputs' hold is repaired at the top, so a minimum of 0 ns after the lane
clock is enough.

Power supply and IR drop
------------------------

The block has one supply, VDD and VSS, and the SRAM array supply joins VDD.
The top's supply pins are its TopMetal2 stripes, 34 for each net, 4 um wide
at a 48 um pitch, which run west to east across the whole die (Pin map). The
partitions' supply pins are TopMetal1 stripes, which the top's TopMetal2
stripes cross and drop onto.

Static IR drop is at most 2% per rail, split as 1% to each level because the
drops of the two levels add. The sign-off analysis feeds each net over every
shape of the level's supply pins on its top layer, so each figure assumes
that the supply reaches every stripe along its whole length. No bump or pad
map exists, and the drop of the chip's grid, bumps and package is not
included. From the sign-off runs of both levels in release 3.0's build at
commit 4de7c86, at the workload's power at the typical corner (1.2 V):

.. list-table::
   :header-rows: 1

   * - level
     - fed over
     - limit
     - power
     - worst static drop
   * - ``rsmp_lane``
     - every TopMetal1 supply stripe
     - 1%
     - 34.6 mW
     - 0.064% (0.77 mV)
   * - ``rsmp_top``, partitions included
     - every TopMetal2 supply stripe
     - 1%
     - 154.3 mW
     - 0.072% (0.86 mV)

A chip that feeds the TopMetal2 stripes at a few points only must analyse
the block's drop again with those points.

Power
-----

Release 4.0's power comes from ``make check-idle-power`` and ``make
check-power-recovery`` on its routed and extracted layouts, with the
gate-level workload's activity over 7,500 ns of the busy window (89,784 to
97,284 ns, receive window open) and of the idle window (175,883 to
183,383 ns, receive window closed), as for release 3.0 (run record Power
recovery). The slow corner is judged, and the typical and fast corners are
given as information. Power in mW. The partitions' figure is the sum of the
four lanes, and the top's holds its own cells and the switching of its nets
that the partitions drive.

.. list-table::
   :header-rows: 1

   * - corner
     - window
     - four partitions
     - top
     - standard cells
     - SRAMs, counted per access
     - SRAMs, router's figure
   * - slow
     - busy
     - 74.637
     - 9.384
     - 84.021
     - 26.652
     - 14.508
   * - slow
     - idle
     - 3.094
     - 5.388
     - 8.482
     - 0.008
     - 0.008
   * - typical
     - busy
     - 90.137
     - 11.488
     - 101.625
     - 31.711
     - 17.427
   * - typical
     - idle
     - 3.740
     - 6.681
     - 10.421
     - 0.001
     - 0.001
   * - fast
     - busy
     - 110.391
     - 14.001
     - 124.392
     - 40.157
     - 23.054
   * - fast
     - idle
     - 4.573
     - 8.179
     - 12.752
     - 0.004
     - 0.004

The standard cells' idle share is 10.09% at the slow corner and 10.25% at
the typical and fast corners. At the slow corner the clock group draws
18.8% of the partitions' busy power and 60.0% of their idle power, and
34.5% and 38.6% of the top's. With the SRAMs counted per access the block
draws 110.674 mW busy at the slow corner, against 127.591 mW for release
3.0.

Each lane's two SRAMs draw the same power. Per SRAM, at the slow corner in
the busy window of 1,000 core cycles:

.. list-table::
   :header-rows: 1

   * - port
     - accesses, 3.0
     - accesses, 4.0
     - mW, 3.0
     - mW, 4.0
   * - write (port A)
     - 500
     - 500
     - 1.867
     - 1.867
   * - read (port B)
     - 1,000
     - 500
     - 2.927
     - 1.463
   * - leakage
     -
     -
     - 0.001
     - 0.001
   * - one SRAM
     -
     -
     - 4.795
     - 3.332
   * - eight SRAMs
     -
     -
     - 38.360
     - 26.652

Release 3.0's figures are from the run record SRAM power by access count,
and release 4.0's from the SRAM count of ``make check-power-recovery`` on
its layouts. A write costs 28.0 pJ and a read 22.0 pJ at the slow corner.
Both enables of a port share one net, and a power analysis that multiplies
the duties of the two pins books a port enabled at half of its clock edges
on a quarter of them. In release 4.0 that holds for both ports, hence the
router's figure above. The chip's power analysis should count the block's
SRAM accesses instead.

Metal fill
----------

The layouts hold filler cells and no metal fill. The kit's density rules are
judged over windows that cross the block's edges and take in the chip's own
wiring over and around the block, so fill is placed by the chip's fill run
over the whole die, where it can also be checked. Neither level was checked
against the density rules. The block's parasitics and timing were extracted
without fill, so the chip's extraction with fill is the one to time the
block with.

Scan
----

The block has 20 scan chains on ``scan_in[19:0]`` and ``scan_out[19:0]`` at
the south edge. In functional use ``scan_en`` and ``test_mode`` are tied to
0. To shift, both are 1 and every clock runs at 25 MHz in phase from the
tester. With ``test_mode`` high every clock gate is open and every reset
synchronizer passes its pin straight through. Where a chain passes from one
clock to another, a lockup latch (``sg13g2_dllrq_1``, open while the
launching clock is low) sits between the two flops. From the scan reports of
the placements in release 3.0's build (``build/LEVEL/reports/scan_chains.rpt``):

.. list-table::
   :header-rows: 1

   * - chains
     - ports
     - flops each
     - lockup latches
   * - 4K to 4K + 3, partition K (K = 0 to 3)
     - ``scan_in[4K+3:4K]``, ``scan_out[4K+3:4K]``, passed straight to the
       partition
     - 574
     - one in chain 4K, from ``lane_clk`` to ``core_clk``
   * - 16 to 19, the top's own
     - ``scan_in[19:16]``, ``scan_out[19:16]``
     - 450, and 451 in chain 19
     - one in chain 19, from ``core_clk`` to ``hclk``

The block holds 10,985 scan flops, 4 x 2,296 in the partitions (68 each on
``lane_clk``) and 1,801 in the top (89 on ``hclk``), LOCK among them. The
spare flops are in no chain.

In release 2.1 the LOCK register was a spare flop in chain 18, which then
held 451 flops. Release 3.0 stitches LOCK with the other flops. A full load
takes 574 shift cycles, 22.96 us at 25 MHz. The SRAMs have no test by scan, and their BIST ports are tied inactive. The chain
order is in the scan reports, which the hand-off does not copy. No scan
description for a pattern generator is written.

Hand-off views
--------------

``make handoff`` builds both levels to their final layouts and copies the
views of each into ``build/rsmp_lane/handoff/`` and
``build/rsmp_top/handoff/``, which are outside version control and rebuilt
from the committed files. Every view is written from the final database
``6_final``, which the final stage takes from the ECO stage after routing.

.. list-table::
   :header-rows: 1

   * - file in ``handoff/``
     - content
     - written by
   * - ``LEVEL.gds``
     - the layout, with the cells, the SRAMs and at the top the four
       partitions merged in
     - ``make finish-LEVEL`` (``flow/gds.py``), from ``6_final.def``
   * - ``LEVEL.v``
     - the netlist without power pins and without the physical-only cells
       (fill cells and antenna diodes; the kit needs no tap cells and the flow
       places no decap cells), for simulation and timing
     - ``make finish-LEVEL`` (``flow/finish.tcl``, ``write_verilog
       -remove_cells``)
   * - ``LEVEL.physical.v``
     - the netlist with every placed cell and the ``VDD`` and ``VSS``
       connections, for LVS
     - ``make finish-LEVEL`` (``flow/finish.tcl``, ``write_verilog
       -include_pwr_gnd``)
   * - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - the level's own nets, extracted at each corner
     - ``make finish-LEVEL`` (``flow/extract.tcl``)
   * - ``LEVEL.lef``
     - the abstract, with pins, obstructions and antenna values
     - ``make views-lane``, for the top ``make handoff-top``
       (``flow/views.tcl``, ``write_abstract_lef``)
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - the timing views, written from the routed and extracted layout, one
       corner a session (the top's with the partitions' views)
     - as the LEF (``flow/views.tcl``, ``write_timing_model``)
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the constraints of each mode, resolved by the flow, with propagated
       clocks
     - ``make finish-LEVEL`` (``flow/mode.tcl``, ``write_sdc``)

``LEVEL`` is ``rsmp_lane`` or ``rsmp_top``. The final netlist in
``build/LEVEL/results/6_final.v``, which the project's own checks read, keeps
the fill cells and antenna diodes without supply pins and is not handed off.

``make handoff`` then checks the views. At each level the LEF and the three
Liberty views must give the netlist's pins with the same names, directions and
bus ranges, the physical netlist must add exactly the LEF's supply pins, and
the Liberty views must name the same supplies (``make check-handoff-lane``,
``make check-handoff-top``). For the partition it also checks the views as the
top reads them (``make check-handoff-partition``). Every pin that the four
instances in the top's netlist connect must exist in the LEF and in each
Liberty view with the connected width, no input may be left open, and the log
of the top's floorplan stage must show the LEF and the slow and fast views read
with no warning or error that names ``rsmp_lane`` or one of its instances.
``make handoff-faults`` shows these checks failing on partition views with a
dropped pin, an output turned into an input and a bus one bit short, and on the
log of the top's floorplan stage run with those views.

The constraint files in ``constraints/`` source a procedure of the sign-off
command for the clock edge, so outside the project the resolved files of the
hand-off are the ones to use. The corners are slow (1.08 V, 125 C), typical
(1.2 V, 25 C) and fast (1.32 V, -40 C). The extraction is nominal, scaled by
1.12 for the slow and 0.88 for the fast corner. The top's timing views count
paths inside the partitions only through the partitions' own views, so the
block's own paths are best checked with the netlists and parasitics of both
levels together, as ``make check-flat-timing`` does.

Clock latencies
---------------

The partition's timing views of release 2.0's build at commit a816004 give
these latencies from each clock pin to the partition's registers, for a
rising edge at zero input slew. At an input slew of 0.1 ns each is about
0.06 ns longer at the slow corner and 0.04 ns at the fast one.

.. list-table::
   :header-rows: 1

   * - pin
     - slow, min to max (ns)
     - typical (ns)
     - fast (ns)
   * - ``core_clk``
     - 1.22 to 1.27
     - 0.78 to 0.82
     - 0.51 to 0.55
   * - ``lane_clk``
     - 0.94 to 1.02
     - 0.60 to 0.64
     - 0.40 to 0.43

The top balances its ``core_clk`` tree to these latencies and delays each
``laneK_clk`` to reach its partition with ``core_clk``, so the registers of
both levels are clocked at about the same time. The mean latency from the
top's clock ports to its port registers, from the sign-off run of the top in
release 2.0's build, is:

.. list-table::
   :header-rows: 1

   * - clock
     - slow (ns)
     - typical (ns)
     - fast (ns)
   * - ``core_clk``
     - 2.01
     - 1.24
     - 0.81
   * - ``hclk``
     - 2.04
     - 1.27
     - 0.86

The port budgets of the top count from the mean arrival of their clock, so
the chip's registers that face the block must be clocked at about this
latency after the block's clock port for the budgets to hold.

Release 4.0 builds the trees of both levels with 2x leaves and gates five
register groups inside the partition, so its latencies differ from these
figures, which are release 2.0's. Its hand-off timing views give its own.

Results at the block's edge
---------------------------

From the sign-off runs of both levels in release 3.0's build at commit
4de7c86, on the extracted final layouts:

.. list-table::
   :header-rows: 1

   * - figure
     - ``rsmp_lane``
     - ``rsmp_top``
   * - die
     - 2,248.80 by 381.78 um
     - 2,461.44 by 1,640.52 um
   * - worst setup slack, mode ``func``, slow corner
     - +0.881 ns
     - +0.187 ns
   * - worst hold slack, both modes, fast corner
     - +0.092 ns
     - +0.079 ns
   * - power, workload, typical corner
     - 34.6 mW
     - 154.3 mW, the partitions included
   * - static IR drop, worst rail
     - 0.064% (0.77 mV)
     - 0.072% (0.86 mV)
   * - DRC markers, LVS
     - 0, clean
     - 0, clean

Timed flat across both levels (``make check-flat-timing`` on the same
layouts), the block has +0.081 ns of setup slack (mode ``func``, slow
corner) and +0.042 ns of hold slack (both modes, fast corner).

Correlation with the layout
---------------------------

Two of the project's own checks compare the partition's estimates before
routing with its routed and extracted layout. Both figures are from release
3.0's build at commit 4de7c86, whose partition is release 2.0's layout.
Sign-off timing uses the extracted parasitics, so neither figure changes the
block's timing at its edge. The top has no such check.

.. list-table::
   :header-rows: 1

   * - check
     - required
     - result in release 3.0's build
   * - capacitance (``make check-rc-correlation``), nets over 100 um, slow
       corner
     - 95% of the nets of each layer within 10% of extraction
     - missed: 46.2% of 104 nets on Metal2, 41.7% of 528 on Metal3, 41.5%
       of 325 on Metal4 and 29.9% of 673 on Metal5, median error +6.9%,
       -1.1%, +6.2% and +4.2%
   * - slack (``make check-slack-correlation``), 1,000 worst endpoints, slow
       corner, mode ``func``
     - no endpoint loses more than the stage margin, 0.45 ns from placement
       and 0.375 ns from the clock tree stage
     - met: worst loss 0.401 ns from placement and 0.282 ns from the clock
       tree stage, no endpoint beyond the margin

The capacitance estimate gives every net of a layer one value per length,
while single routed nets range from 0.11 to 0.22 fF/um with their
neighbours (run record Wire capacitance estimate, on earlier layouts), so no
value per layer can meet the 95% bar. Routing rules that hold the
neighbours away narrowed that spread but were not taken (run record Routing
rules for long nets). The run records Wire capacitance estimate and
Partition slack from placement to routing give the cause and the history of
each figure.

Spare cells
-----------

Both levels hold spare cells for a later change in the metal layers alone
(specification, section Spare cells). They sit in clusters on a regular
grid, each cluster with two scan flops with reset (``sg13g2_sdfrbpq_1``),
one ``sg13g2_inv_2``, one ``sg13g2_buf_2``, two ``sg13g2_nand2_1``, two
``sg13g2_nor2_1``, one ``sg13g2_a21oi_1``, one ``sg13g2_mux2_1``, four
``sg13g2_tielo`` that tie the others' inputs and one free ``sg13g2_tiehi``.

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - grid pitch
     - spare cells
     - farthest register from a cluster
   * - ``rsmp_lane``
     - 25
     - 203.48 by 124.74 um over the core
     - 375
     - 206.4 um, bound 270 um
   * - ``rsmp_top``
     - 11
     - 156.96 by 147.08 um over the column
     - 165
     - 160.8 um, bound 180 um

Every spare instance is named ``spare_x<column>_y<row>_<kind>_<n>``, where
kind is ``flop``, ``inv``, ``buf``, ``nand2``, ``nor2``, ``aoi21``,
``mux2``, ``tie`` or ``tiehi``, and the tie nets are
``spare_x<column>_y<row>_low_<n>``. A metal-only change finds the cluster
nearest the logic it changes with ``get_cells spare_*`` and the cells'
locations, disconnects the inputs it needs from the cluster's tie net,
connects the spare's pins to the design's nets, and routes only the touched
nets again, with every cell keeping its place and master. A spare flop
joins a clock by moving its ``CLK`` pin from the tie net to a leaf net of
the clock tree, and its ``RESET_B`` to the domain's reset; it then also
needs a place in a scan chain, or a written reason for none. An unused
spare stays tied. ``make check-spare-cells-lane`` and ``-top`` report the
spares of the final layouts by type and check the ties, the free outputs and
the distance bound. The distances of the farthest registers in the table
are theirs, from release 3.0's build at commit 4de7c86.

Release 2.1 used nine spares of the top's cluster ``spare_x0_y4`` for LOCK
(runs/release_2_1.rst). Release 3.0 holds LOCK in ``rtl/`` and lays the top
out afresh, so every spare of its layouts is unused.

Routing rules
-------------

The layouts carry no non-default rule of their own. The tree builder's rule
(``CTS_NDR_0``) stands on a few upper clock nets of each level, in the DEF's
NONDEFAULTRULES section, and the LEF views do not carry it. The rules of
the fourth capacitance attempt stay in ``flow/settings.tcl``, switched off
(specification, section Routing rules).

Releases
--------

Release 1.0 (commit a816878) is the first hand-off. Release 1.1 (commit
050bea2) added the register IRQ_MASK as a functional ECO on the routed top
of release 1.0, with the partition and all its views unchanged. Release 2.0
(commit a816004) laid release 1.1's function out afresh at both levels with
spare cells. Release 2.1 (commit 8c4a749) added LOCK to CTRL as a
metal-only ECO on release 2.0's routed top, with the partition and all its
views unchanged. Release 3.0 holds release 2.1's function in ``rtl/`` and
lays both levels out afresh with spare cells. Its partition's layout is
release 2.0's, which the flow rebuilds byte for byte. The README names its
commit.

For the integrator, release 3.0 keeps the ports, the pins and their shapes
and the outlines of release 2.1, which are release 1.1's. ``make
check-pins-lane`` and ``-top`` compare the abstracts of the build with the
pin lists written from release 1.1's LEFs by ``scripts/lef_pins.py``. Every
other hand-off file of the top is new: its GDS, netlists, timing views and
parasitics. The partition's hand-off files are release 2.0's, rebuilt from
this checkout. The function is release 2.1's: CTRL bit 2 locks EPOCH_LEN,
EPOCH_LOAD and SKEW_LIMIT (specification, section Configuration lock).

Release 4.0 recovers power with release 3.0's function and lays both
levels out afresh. A bank of samples is read only when its word is used,
five register groups of the partition run on clock gates of their own, and
the clock trees end in 2x leaves (specification, sections Sample banks,
Clock gating and Timing budgets). The ports, the pins and their shapes and
the outlines stay those of release 2.1's abstracts, which are release
1.1's, and ``flow/outline.py`` now holds both outlines at their frozen
sizes. ``make check-pins-lane`` and ``-top`` compare the build's abstracts
with release 1.1's pin lists. The register map, the clock pins and the
reset behaviour are unchanged. Every hand-off file of both levels is new.
The README names its commit.

Each release builds from its own commit. From a clone of the repository::

   git checkout 8c4a749   # or a816878, 050bea2, a816004
   make signoff

At release 2.1's commit, ``make signoff`` rebuilds release 2.0's routed top
from ``rtl/`` and the flow, makes the ECO on it (``make handoff-eco-top``,
hand-off in ``build/lock/rsmp_top/handoff``) and signs off the partition and
the ECO's top (``signoff/rsmp_top_lock.toml``). At release 3.0's commit and
later, ``make signoff`` builds and signs off ``rsmp_lane`` and ``rsmp_top``.

Open items
----------

Both levels give SIGNOFF PASS in the sign-off runs of release 3.0's build
at commit 4de7c86, also with ``--release``, as they did in the builds of
releases 1.0 to 2.1. The design is still not signed off, because the
capacitance correlation above misses its target after four attempts, and
``signoff/pending`` lists it as ``rc_correlation``. ``make signoff``
therefore ends with the verdict OPEN, and every other own check passes.

Release 5.0, the 150 MHz grade, lists three open items in
``signoff/pending``: busy power of 124.1 mW at 150 MHz against the scaled
target of 122.0 mW (``power_recovery``), the capacitance correlation
(``rc_correlation``), and the partition's slack correlation
(``slack_correlation``), whose losses in detailed routing reach 0.485 ns
after placement and 0.390 ns after the tree against 0.467 and 0.333 ns, on
Farrow registers with 1.0 ns or more of routed slack. Both levels give
SIGNOFF PASS (runs/release_5_0.rst).

Release 4.0 lists three open items in ``signoff/pending``:

* Busy power (``power_recovery``) is 110.674 mW with the SRAMs counted per
  access, against 108.452 mW, 85% of release 3.0's 127.591 mW, at the slow
  corner. The standard cells stay below release 3.0's busy and idle figures
  and the idle share below 15%. Two attempts with more clock gates met the
  power target but broke the top's port register skew bound.
* In the slack correlation (``slack_correlation``) 7 of the partition's
  1,000 worst endpoints lose 0.59 to 0.81 ns from placement, over 0.525 ns,
  and 6 lose 0.45 to 0.51 ns from the clock tree, over 0.375 ns. All are
  registers of the Farrow filter inside the partition, with 1.46 ns or more
  of routed slack.
* The capacitance correlation (``rc_correlation``) still misses, as in
  release 3.0, with 27.9% (Metal5) to 51.4% (Metal2) of the partition's
  nets over 100 um within 10% of extraction.

Release 4.0's sign-off verdicts and the figures at its edge come from its
build. The table under Results at the block's edge gives release 3.0's.

Metal fill beyond the fill cells, a check against the density rules, a pad
or bump map for the supply feed, a scan description for a pattern generator
and a test of the SRAMs are not provided.
