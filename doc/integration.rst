Integration notes
=================

Aracari-RSMP takes four ADC lanes, each on its own 133 MHz clock, and delivers
them to the beamformer as one aligned 96-bit vector per core cycle, less one
cycle for each coordinated slip. The hardened top ``rsmp_top`` holds four
placements of the lane partition ``rsmp_lane`` and is integrated as one block
with an AHB-Lite register slave. Its ports are listed in the Aracari-RSMP
interface and its behaviour is given in the Aracari-RSMP specification. These
notes collect what the chip team must provide and what it can expect.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - source and relation
   * - ``core_clk``
     - 133 MHz
     - clock manager, half the 266 MSPS sample rate
   * - ``lane0_clk`` to ``lane3_clk``
     - 133 MHz
     - each ADC deserializer, asynchronous to ``core_clk`` and to each other
   * - ``hclk``
     - 50 MHz
     - AHB fabric, asynchronous
   * - every clock in mode ``shift``
     - 25 MHz
     - tester, all clocks in phase

The ADCs must run from the same reference as ``core_clk``. A rate offset
between a lane and the core is followed by the lane's timing loop and paid
with one slip for each whole sample of drift, and every slip costs one output
vector. A lane 133 ppm off the core rate slips about once in 7,500 cycles.
Every crossing between these clocks is inside the block and constrained there,
so the chip's constraints treat all of them as asynchronous.

Resets
------

All resets are active low and asynchronous at the pins. No order is required
between them, and each may be asserted alone at any time. The clocks should
run through the release, because every reset is released through a two-stage
synchronizer on its own clock.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect when asserted alone
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - The core side, every lane's read side and the register file return to
       their reset values. ``out_valid`` falls, and the lanes acquire again
       after the release.
   * - ``laneK_rst_n``
     - 8 ``laneK_clk`` cycles
     - Lane K restarts, ``out_valid`` falls, and lane K acquires again while
       the other lanes keep tracking.
   * - ``hresetn``
     - 4 ``hclk`` cycles
     - The AHB interface and the register crossing restart. The register file
       keeps its contents.

While ``hresetn`` is low ``hreadyout`` is high and ``hresp`` is OKAY. The
slave answers a transfer in the first ``hclk`` cycle after ``hresetn`` rises,
but until the core side's ready bit has crossed back, about three ``hclk``
cycles after ``hresetn`` rises and three to four after ``core_rst_n`` rises,
every access ends with a two-cycle ERROR response. Software can read ID until
it answers OKAY. A write that the core side has not yet taken when
``hresetn`` is asserted is discarded.

Receive window and idle
-----------------------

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
always with an epoch vector. Standard-cell power with the window closed is
10.7% of full load (13.5 against 126.3 mW, ``make check-idle-power`` on the
final netlists at the typical corner with wires estimated from placement),
against a limit of 15%.

Epoch markers and EPOCH_LOAD
----------------------------

Each ADC marks one sample per SYSREF epoch, and the pilot restarts with it. A
lane places its marked sample on the epoch vector only if the marker is
written into the lane between 448 and 4 cycles before that rollover. EPOCH_LEN
holds ``L - 1`` with ``L`` at least 512 cycles (reset 999).

The epoch counter is aligned to the strobe by arming CTRL.RESYNC_ARM, after
which the next ``epoch_strobe`` loads the counter with EPOCH_LOAD and sends
every lane back to acquisition. The rollover then follows the strobe by about
``L - EPOCH_LOAD`` cycles. If lane K's marker is written ``dK`` cycles after
the strobe (ADC, deserializer and SYSREF latency), every lane must satisfy
``4 <= L - EPOCH_LOAD - dK <= 448``. The latencies of the four ADCs may
therefore differ by at most 444 cycles, and
``EPOCH_LOAD = L - (dmin + dmax) / 2 - 226`` (modulo ``L``) leaves the most
margin. Later strobes are expected at count ``EPOCH_LOAD - 1``, and one at any
other count sets STATUS.STROBE_MISMATCH.

After the marker is placed, the lane's search may move its data by -1 to +2
samples (``NUM_LAGS = 4``), so each ADC's data may be at most one sample
early or two samples late against its own marker.

Output
------

``out_data`` carries lane K's I in bits ``24K+11:24K`` and Q in bits
``24K+23:24K+12``, registered at the east edge with a 3.4 ns output budget.
A sample leaves ``out_*`` 15 ``core_clk`` cycles after the lane reads it from
its FIFO. ``out_valid`` is low for one cycle at every slip and through idle,
reset and acquisition. ``out_epoch`` marks the vector of the epoch samples,
which always has ``out_valid`` high.

Register access
---------------

The slave takes 32-bit single transfers on ``hclk`` with 10 ns input and output
budgets. A read has five wait states and a write six, because every access
crosses into ``core_clk`` and back. An access ends with a two-cycle ERROR
response in these cases:

* ``hsize`` is not 2 (32 bits)
* the core side is in reset, or enters reset during the access
* the core side's ready bit has not yet crossed after ``core_rst_n`` rose

Addresses outside the map read 0 and ignore writes. ``irq`` is a level on
``hclk``, high while CTRL.IRQ_EN is set and any STATUS flag is set.

Scan
----

The scan ports are ``scan_en``, ``test_mode``, ``scan_in[19:0]`` and
``scan_out[19:0]`` at the south edge. In functional use ``scan_en`` and
``test_mode`` are tied to 0. In mode ``shift`` both are 1, every clock runs at
25 MHz in phase, and every port has a 10 ns input and output budget against
the tester clock. With ``test_mode`` high every clock gate is open and every
reset synchronizer passes its pin straight through. Chains 0 to 15 are the
partitions' chains (lane K on chains 4K to 4K + 3) and chains 16 to 19 the
top's. Each partition chain holds 574 flops and each of the top's own chains
446, with one lockup latch in chain 0 of every partition and one in chain 19.
The chain order of each level is in ``build/LEVEL/reports/scan_chains.rpt``,
which the hand-off does not copy. No scan description for a pattern
generator is written.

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

The partition's timing views give these latencies from each clock pin to the
partition's registers, for a rising edge at zero input slew. At an input
slew of 0.1 ns each is about 0.06 ns longer.

.. list-table::
   :header-rows: 1

   * - pin
     - slow, min to max (ns)
     - typical (ns)
     - fast (ns)
   * - ``core_clk``
     - 1.30 to 1.40
     - 0.83 to 0.90
     - 0.56 to 0.60
   * - ``lane_clk``
     - 0.91 to 1.02
     - 0.59 to 0.64
     - 0.39 to 0.44

The top balances its ``core_clk`` tree to these latencies and delays each
``laneK_clk`` to reach its partition with ``core_clk``, so the registers of
both levels are clocked at about the same time. The mean latency from the
top's clock ports to its registers, from the sign-off run of the top, is:

.. list-table::
   :header-rows: 1

   * - clock
     - slow (ns)
     - typical (ns)
     - fast (ns)
   * - ``core_clk``
     - 1.93
     - 1.21
     - 0.80
   * - ``hclk``
     - 1.92
     - 1.19
     - 0.81

The port budgets of the top count from the mean arrival of their clock.

Results at the block's edge
---------------------------

From the sign-off runs of commit 4371a9c, on the extracted final layouts:

.. list-table::
   :header-rows: 1

   * - figure
     - ``rsmp_lane``
     - ``rsmp_top``
   * - die
     - 2,249.28 by 381.78 um
     - 2,461.92 by 1,640.52 um
   * - worst setup slack, mode ``func``, slow corner
     - +0.889 ns
     - +0.175 ns
   * - worst hold slack, both modes, fast corner
     - +0.062 ns
     - +0.106 ns
   * - power, workload, typical corner
     - 34.4 mW
     - 152.2 mW, the partitions included
   * - static IR drop, worst rail
     - 0.053% (0.64 mV)
     - 0.080% (0.97 mV)
   * - DRC markers, LVS
     - 0, clean
     - 0, clean

Timed flat across both levels (``make check-flat-timing``), the block has
+0.102 ns of setup and +0.079 ns of hold slack.

Open items
----------

Both levels give SIGNOFF PASS in the sign-off runs on the design as of
commit a387c13 (recorded in commit 258c23b). The design is still not signed
off, because one of the project's own checks misses its target, and
``signoff/pending`` lists it:

.. list-table::
   :header-rows: 1

   * - row
     - state
   * - ``rc_correlation``
     - 26.5% to 46.7% of the partition's nets over 100 um have an estimated
       capacitance within 10% of extraction, where 95% is required.

Metal fill beyond the fill cells, a DRC density check, a pad or bump map for
the supply feed, a scan description for a pattern generator and a test of the
SRAMs are not provided.
