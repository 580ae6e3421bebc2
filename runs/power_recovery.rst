Power recovery
==============

Release 3.0 draws 89.0 mW of standard-cell power in the busy window at the
slow corner (four partitions 79.0 mW, top 9.9 mW) and 32.0 mW in the SRAMs.
This record breaks that power down by unit, cell group, register activity,
net and repaired cell, so that the savings of a power-recovery release can
be weighed against their risk to timing.

Method
------

The analysis was run with

.. code-block:: text

   make power-analysis POWER_THREADS=4

on release 3.0's build (the final layouts of commit 4de7c86), after
``make check-idle-power`` had written its dumps. It took 3 min 44 s on four
cores. The target reads the same final layouts (``POWER_LANE_FINAL`` and
``POWER_TOP_FINAL``) and the same two dumps of 7,500 ns as the idle power
check of :doc:`idle_power`, and writes its tables to
``build/checks/power_analysis``. One router session per level reads the
slow-corner Liberty, the final DEF, the ``func`` constraints with propagated
clocks and the slow SPEF. For each window and scope it writes the level's
power by group, the power of every instance (``report_power -instances``,
json), and a second report of the registers alone. In that second report
the D, SCD, Q and Q_N pins of every register are held at zero activity with
the duty read from the dump, so only the clock pin's internal power and the
leakage remain. That is the clock-pin part below, and the rest of the
register's power is the data part. Reset and scan enable keep their dumped
values. A first try held them at zero too, which puts every register in
reset and gave a clock-pin part of only 1.66 mW per partition in place of
5.25 mW.

``scripts/power_analysis.py`` then builds the tables from the router's
reports, the final and synthesized netlists, the Liberty files, the slow
SPEF and the dumps. The partition is reported for each of the four
``u_laneK`` scopes, and its tables give the mean of the four (and, for
power, their sum). The top is reported from its own scope.

The netlists are flat. Registers keep their hierarchical names, but 87% of
the partition's logic cells and 79% of the top's have names such as
``_16939_`` or ``rebuffer1225``. Such a cell is given to the unit that owns
most of the registers its output reaches through logic (14,574 cells in the
partition and 6,007 in the top, of which 810 and 924 reach registers of more
than one unit). A cell that reaches no register is given to the unit that
feeds it (253 and 156), and 512 and 604 cells that neither reach nor are fed
by a register stay under other. The clock tree is every buffer and inverter found
by tracing back from the clock pins. In every scope the cells' powers add up
to the level's total power within the rounding of the reports (the script
fails otherwise), and the groups below agree with the router's own Clock,
Sequential and Combinational groups.

Register activity is counted in the dumps. For each register the rising
edges of its clock pin are counted, together with the changes of its Q, and
an edge at which Q does not change is an edge with D equal to Q. No Q
changed without a clock edge in either window. Net switching power is
0.5 C V\ :sup:`2` times the net's toggle rate, with C the net's total
capacitance in the slow SPEF plus the Liberty capacitance of its input pins
and V the slow Liberty's nominal voltage of 1.08 V. Changed cells are found
by comparing each final instance's cell with the synthesized netlist's
instance of the same name, and their worst setup slack is the router's
slack at their outputs (slow corner, mode ``func``).

Power by unit
-------------

Slow corner, mW. The partition's figures are the mean of the four lanes.
The busy share is of the level's standard-cell power.

.. list-table::
   :header-rows: 1

   * - partition unit
     - cells
     - busy
     - idle
     - busy share
   * - Farrow
     - 10,014
     - 10.112
     - 0.009
     - 51.2%
   * - clock tree
     - 367
     - 4.185
     - 0.520
     - 21.2%
   * - correlator
     - 2,715
     - 1.803
     - 0.002
     - 9.1%
   * - window
     - 1,101
     - 1.527
     - 0.006
     - 7.7%
   * - loop
     - 1,492
     - 0.577
     - 0.001
     - 2.9%
   * - read pointer
     - 674
     - 0.559
     - 0.001
     - 2.8%
   * - write side
     - 377
     - 0.455
     - 0.054
     - 2.3%
   * - registers
     - 446
     - 0.203
     - 0.202
     - 1.0%
   * - pilot
     - 113
     - 0.189
     - 0.000
     - 1.0%
   * - control
     - 135
     - 0.091
     - 0.000
     - 0.5%
   * - other, slip, clock gates, spare cells
     - 946
     - 0.060
     - 0.039
     - 0.3%
   * - standard cells
     - 18,380
     - 19.761
     - 0.835
     - 100%
   * - SRAMs (two banks)
     - 2
     - 7.993
     - 0.002
     -

The partition's 31,573 fill, tap and antenna cells draw no power. The four
lanes together draw 79.04 mW busy and 3.34 mW idle in standard cells.

.. list-table::
   :header-rows: 1

   * - top unit
     - cells
     - busy
     - idle
     - busy share
   * - clock tree
     - 340
     - 4.028
     - 2.465
     - 40.5%
   * - lane boundary
     - 882
     - 1.667
     - 0.881
     - 16.8%
   * - skew monitor
     - 2,106
     - 1.124
     - 0.043
     - 11.3%
   * - register file
     - 1,838
     - 1.089
     - 1.021
     - 11.0%
   * - other
     - 606
     - 0.705
     - 0.644
     - 7.1%
   * - aligner
     - 245
     - 0.611
     - 0.005
     - 6.1%
   * - count check
     - 1,128
     - 0.236
     - 0.210
     - 2.4%
   * - register access
     - 883
     - 0.200
     - 0.199
     - 2.0%
   * - epoch generator
     - 317
     - 0.154
     - 0.153
     - 1.6%
   * - AHB slave
     - 457
     - 0.075
     - 0.078
     - 0.8%
   * - slip arbiter, reset control, window, clock gates, spare cells
     - 281
     - 0.051
     - 0.044
     - 0.5%
   * - standard cells
     - 9,083
     - 9.941
     - 5.742
     - 100%

The top's partition instances add 0.247 mW busy, the switching of the top's
nets that the partitions drive, and are not counted above. The top's other
unit is almost all logic of the 604 cells left unattributed.

Power by cell group
-------------------

.. list-table::
   :header-rows: 1

   * - group
     - partition busy
     - partition idle
     - top busy
     - top idle
   * - clock tree buffers and inverters
     - 4.185
     - 0.520
     - 4.028
     - 2.465
   * - clock gates
     - 0.012
     - 0.003
     - 0.006
     - 0.001
   * - registers, clock pin
     - 5.252
     - 0.249
     - 3.984
     - 2.575
   * - registers, data
     - 4.817
     - 0.031
     - 1.036
     - 0.020
   * - combinational
     - 5.494
     - 0.032
     - 0.887
     - 0.679

The clock tree and the registers' clock pins together are 48% of the
partition's busy power and 80% of the top's, and 88% of the top's idle
power. One register clocked every cycle with its data held costs about
2.3 uW at the slow corner (5.252 mW over 2,297 registers).

Register edges with D equal to Q
--------------------------------

Every register of both levels received a clock edge in every one of the
1,000 core cycles of the busy window, except the AHB slave's and the reset
control's registers on ``hclk``. In the idle window the partition's gated
branch is stopped.

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - busy D==Q
     - never change, busy
     - idle D==Q
     - clocked in idle
     - clock pin, busy (mW)
   * - partition Farrow
     - 1,110
     - 62.3%
     - 152
     - no edge
     - 0
     - 2.537
   * - partition correlator
     - 310
     - 83.5%
     - 56
     - no edge
     - 0
     - 0.707
   * - partition window
     - 286
     - 76.0%
     - 83
     - 100%
     - 2
     - 0.654
   * - partition loop
     - 203
     - 96.5%
     - 33
     - no edge
     - 0
     - 0.464
   * - partition read pointer
     - 155
     - 91.9%
     - 67
     - no edge
     - 0
     - 0.354
   * - partition registers
     - 88
     - 100%
     - 88
     - 100%
     - 88
     - 0.202
   * - partition write side
     - 64
     - 74.4%
     - 9
     - no edge
     - 0
     - 0.148
   * - partition pilot
     - 31
     - 58.4%
     - 0
     - no edge
     - 0
     - 0.071
   * - partition control
     - 30
     - 92.5%
     - 15
     - no edge
     - 0
     - 0.068
   * - top lane boundary
     - 548
     - 89.1%
     - 378
     - 100%
     - 388
     - 1.250
   * - top register file
     - 448
     - 99.3%
     - 433
     - 100%
     - 448
     - 1.012
   * - top skew monitor
     - 371
     - 95.2%
     - 254
     - 100%
     - 18
     - 0.856
   * - top aligner
     - 98
     - 52.3%
     - 1
     - 100%
     - 2
     - 0.227
   * - top count check
     - 92
     - 100%
     - 91
     - 100%
     - 92
     - 0.209
   * - top register access
     - 85
     - 100%
     - 85
     - 99.7%
     - 85
     - 0.192
   * - top epoch generator
     - 52
     - 96.1%
     - 36
     - 96.1%
     - 52
     - 0.118

The partition's other (13 registers) and slip (7), and the top's AHB slave
(87), slip arbiter (11), reset control (6) and window (3) hold at every
edge in both windows. The full tables are ``lane.registers.txt`` and
``top.registers.txt``.

Nets of most switching power
----------------------------

All of the partition's 20 nets of most switching power but two, and all of
the top's 20, are clock tree nets, each at 266.7 toggles per us (both edges
of 133 MHz). Busy, uW, the partition per lane.

.. list-table::
   :header-rows: 1

   * - partition net
     - C (fF)
     - busy
     - top net
     - C (fF)
     - busy
   * - ``clknet_0__00153_``
     - 251.0
     - 39.05
     - ``clknet_0__00428_``
     - 248.6
     - 38.66
   * - ``clknet_0__00154_``
     - 171.0
     - 26.60
     - ``clknet_1_0__f_core_clk``
     - 219.8
     - 34.18
   * - ``clknet_3_2_0__00153_``
     - 152.9
     - 23.78
     - ``clknet_leaf_2_core_clk``
     - 182.6
     - 28.40
   * - ``clknet_3_3_0__00153_``
     - 152.6
     - 23.73
     - ``clknet_7_1_0_core_clk``
     - 169.0
     - 26.29
   * - ``clknet_3_0_0__00153_``
     - 147.9
     - 23.00
     - ``clknet_7_3_0_core_clk``
     - 147.0
     - 22.86
   * - ``clknet_3_1_0__00153_``
     - 146.2
     - 22.75
     - ``clknet_0_core_clk``
     - 143.3
     - 22.29
   * - ``clknet_5_0_0_core_clk``
     - 136.5
     - 21.23
     - ``clknet_7_2_0_core_clk``
     - 137.1
     - 21.33
   * - ``clknet_3_5_0__00153_``
     - 125.4
     - 19.50
     - ``clknet_7_0_0_core_clk``
     - 133.4
     - 20.75
   * - ``clknet_3_4_0__00153_``
     - 124.6
     - 19.38
     - ``clknet_6_2_0_core_clk``
     - 132.8
     - 20.66
   * - ``clknet_3_0_0_lane_clk``
     - 111.2
     - 17.29
     - ``clknet_4_11__f__00428_``
     - 115.8
     - 18.00

The next ten of each level, down to 9.6 uW in the partition and 13.7 uW in
the top, are in ``lane.nets.txt`` and ``top.nets.txt``. They include the
partition's ``u_write.pointer_q[0]`` (191.7 fF, 14.91 uW) and
``u_farrow.tag_k_q[0]`` (129.5 fF, 10.07 uW), the only data nets among them.
All nets together switch 6.76 mW per partition and 2.76 mW in the top, busy.

Cells changed after synthesis
-----------------------------

Busy power per partition and in the top, with the share of the level's
standard-cell power and the worst setup slack through the cells.

.. list-table::
   :header-rows: 1

   * - cells
     - partition count
     - partition busy
     - worst slack (ns)
     - top count
     - top busy
     - worst slack (ns)
   * - upsized
     - 73
     - 0.025 (0.1%)
     - 0.819
     - 82
     - 0.005 (0.1%)
     - 0.962
   * - downsized
     - 18
     - 0.004
     - 0.912
     - 7
     - 0.000
     - 1.078
   * - buffers inserted by repair
     - 2,348
     - 0.911 (4.6%)
     - 0.858
     - 1,919
     - 0.304 (3.1%)
     - 0.962
   * - hold buffers
     - 130
     - 0.062 (0.3%)
     - 2.650
     - 501
     - 0.505 (5.1%)
     - 2.695
   * - registers swapped for scan
     - 2,296
     - 10.067 (50.9%)
     - 0.811
     - 1,801
     - 5.017 (50.5%)
     - 0.962

Of the inserted buffers, 2,333 in the partition and 1,894 in the top are on
paths with more than 1 ns of setup slack. The top's hold buffers draw the
same 0.5 mW in the idle window. Sizing is a small lever here, because repair
upsized only 73 cells per partition and 82 in the top.

Causes for saving power
-----------------------

Ranked by the expected saving in the busy window at the slow corner, for the
whole design (four partitions and the top). Every saving below is an
estimate from the tables above and none was measured on a changed layout.

1. Clock gates on register groups that hold. The groups with D equal to Q
   at 90% or more of their edges are the partition's loop, read pointer,
   registers and control, and the top's register file, skew monitor, count
   check, register access and epoch generator. Gating each group saves at
   most its share of held edges times its clock-pin power and its leaf
   buffers' power (taken as 1.25 uW per register in the partition and 1.43 uW in the
   top, from the leaf buffers' 2.87 and 2.57 mW). That gives an estimate of
   about 10 mW busy (6.4 mW in the four partitions, 3.8 mW in the top) and
   about 3.7 mW idle, where the top's register file, count check, register
   access and epoch generator and the partition's registers run in both
   windows. Gating the correlator, window and write side too adds up to
   about 7.4 mW, and the Farrow (62% held, 152 registers never change) up to
   9.8 mW, but only where their hold comes from an enable in the RTL and not
   from repeated data. The gates can be inferred by synthesis, which now
   keeps only the instantiated ones. Risks: each gate adds a stage to its
   branch, which the port register skew bound of the clock tree check must
   still meet, the gate's enable becomes a setup path into the gate latch,
   and hold on the enable must be closed. The area is small (one gate per
   group in place of the hold multiplexers).

2. SRAM reads that repeat a word already read. Both read ports of each bank
   are enabled in every cycle, and the SRAMs draw 32.0 mW busy, 26% of all
   busy power. Leaving a port's enable off in a cycle that reads the word it
   read last saves that read's energy. Another part of the project counts
   the repeated reads, so the saving is not estimated here beyond its upper
   bound of about 16 mW (one of the two read ports of every bank idle).
   Risks: the enable becomes a setup path into the macro at the slow corner,
   hold into the SRAMs already needs an extra margin, and the read data must
   be held by the macro between enabled reads.

3. The clock tree's levels. The trees draw 16.7 mW in the four partitions
   and 4.0 mW in the top, busy, and 20 of the 20 nets of most switching power
   in the top are tree nets. The levels above the leaf buffers draw 1.32 mW
   per partition and 1.27 mW in the top, and the top's 49 balance and delay
   buffers 0.19 mW in both windows. Taking out a quarter of the upper-level
   power (fewer levels, larger leaf fan-out) is estimated at 1.6 mW. Risks:
   skew against the bound of the clock tree check, slew on the leaf nets,
   the balance between the top's tree and the partitions' insertion delay,
   and hold.

4. Operand isolation in the Farrow. The Farrow's logic draws 4.26 mW per
   partition busy (17 mW in four) and its registers change at 38% of their
   edges. Its inputs can be held when its result is not used, but the share
   of such cycles in the busy window was not counted, so no saving is
   estimated. Risks: the isolating gates add delay on the Farrow's paths
   (the partition's worst setup slack is 0.81 ns at the slow corner), and
   some area.

5. Buffers from repair and hold. Repair inserted 2,348 buffers per partition
   and 1,919 in the top (3.95 mW together), nearly all on paths with more
   than 1 ns of slack. Removing a buffer saves less than its own power,
   because its load moves to the driver. A third of their power, about
   1.3 mW, is the estimate. The top's 501 hold buffers (0.5 mW in both
   windows) can be cut only with a smaller hold margin. Risks: maximum slew
   and capacitance, hold, and setup on the few paths near 0.8 ns.

6. Cell sizes and synthesis settings other than clock gating. Upsized cells
   draw 0.11 mW in all, so downsizing gains almost nothing. Scan flops
   replace every register after synthesis and draw half of each level's
   power, but scan is required. No other synthesis setting was tried.

Checked and not checked
-----------------------

``make power-analysis`` was run once with a missing busy dump and stopped
in the router session with a non-zero exit:

.. code-block:: text

   FAIL power analysis: build/checks/idle_power/missing_busy.vcd is missing
   make: *** [analysis.mk:13: power-analysis] Error 1

The script also fails on an unparsed line of a listing, netlist, SPEF or
report, on a cell without a power row, on instance powers that do not add
up to the level's total and on x or z values in a dump, but these were not
tried one by one.

Not checked:

* The units of unnamed cells come from their connections, not from the RTL
  hierarchy, and cells shared between units are given whole to one of them.
* Only the slow corner and mode ``func`` were analysed. The dumps have no
  cell delays, so glitch power is left out, as in the idle power check.
* Each window is 1,000 core cycles of one workload.
* No saving above was tried on a layout.
