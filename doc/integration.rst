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

After ``hresetn`` rises the slave holds ``hreadyout`` low for two ``hclk``
edges, and a transfer started then waits and is served. After ``core_rst_n``
rises, accesses end with a two-cycle ERROR response for three to four ``hclk``
cycles, until the core side's ready bit has crossed. Software can read ID
until it answers OKAY.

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
planned at most 15% of full load.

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
top's. The placement log of each level gives the chain lengths and the lockup
latches. No file of the chain order and no scan description for a pattern
generator are written yet.

Hand-off views
--------------

``make`` builds into ``build/``, which is outside version control.

.. list-table::
   :header-rows: 1

   * - view
     - make target
     - where
     - state
   * - synthesized netlist
     - ``synth-lane``, ``synth-top``
     - ``build/rsmp_lane/results/1_synth.v``,
       ``build/rsmp_top/results/1_synth.v``
     - built, without scan
   * - placed netlist and DEF with scan chains
     - ``place-lane``, ``place-top``
     - ``build/LEVEL/results/3_place.v`` and ``3_place.def``
     - built
   * - SDC of each mode
     - none
     - ``constraints/LEVEL.func.sdc``, ``constraints/LEVEL.shift.sdc``
     - source files
   * - resolved SDC of mode ``func``
     - ``floorplan-LEVEL``, ``place-LEVEL``
     - ``build/LEVEL/results/2_floorplan.sdc`` and ``3_place.sdc``
     - built
   * - partition LEF
     - ``views-lane``
     - ``build/rsmp_lane/views/rsmp_lane.lef``
     - built from the placed partition
   * - partition Liberty, slow, typical and fast
     - ``views-lane``
     - ``build/rsmp_lane/views/rsmp_lane_CORNER.lib``
     - built from the placed partition with estimated wires
   * - outline of both levels
     - ``outline``
     - ``build/outline/outline.txt``
     - built
   * - routed netlist, SPEF, GDS, top LEF and Liberty
     - none
     - none
     - not built

The mode SDC files source a procedure of the sign-off command for the clock
edge, so outside the project the resolved SDC that the flow writes is the one
to use. The flow writes none for mode ``shift`` yet.

Not yet available
-----------------

Clock tree synthesis, routing, the final views and sign-off are not done yet,
and their make targets stop with an error. There is therefore no GDS, no SPEF,
no routed netlist and no LEF or Liberty of the top. The partition's views come
from the placed partition without a clock tree, so they carry no clock latency
and estimated wire delays only. Timing figures of the block rest on placement
with ideal clocks. The RTL does not yet meet two points of the register slave
around ``hresetn``: ``hreadyout`` is low while ``hresetn`` is low, where the
specification has it high, and a write in the first ``hclk`` cycle after
``hresetn`` rises ends OKAY without being performed. The verification plan
lists these and the other open misses.
