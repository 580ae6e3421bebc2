Power recovery
==============

Release 4.0 draws 110.674 mW in the busy window at the slow corner, of which
84.021 mW is standard-cell power and 26.652 mW is SRAM power counted per
access. Release 3.0 draws 127.591 mW on the same terms, so the busy power is
13.3% lower. The aim was 15% (108.452 mW), and release 4.0 misses it by
2.222 mW. The saving comes from SRAM read enables (11.708 mW), which read a
bank only when the window takes its word, and from 5.210 mW of standard-cell
power, mostly in the clock trees. The standard-cell bounds and the idle share
are met. ``check-power-recovery`` fails on the busy bound and is listed open
as ``power_recovery`` in the sign-off's pending list.

The figures of release 4.0 come from ``make check-idle-power`` and ``make
check-power-recovery`` in its release build at commit 8f26dd4, which gave
the same figures as a working build of commit fdd87c6 with the same final
DEF files, on which the analysis below was run. Release 3.0's figures come from release
3.0's build (commit 4de7c86). Both were measured on the workload's busy
window (89,784 to 97,284 ns) and idle window (175,883 to 183,383 ns), routed
and extracted.

Power by level, corner and window
---------------------------------

Standard-cell power in mW from ``make check-idle-power``, with the clock
group's share of each level in parentheses. The SRAMs are counted per access
as described under SRAM power.

.. list-table::
   :header-rows: 1

   * - corner
     - window
     - partitions, four
     - top
     - standard cells
     - release 3.0
     - SRAMs, counted
     - release 3.0
   * - slow (judged)
     - busy
     - 74.637 (18.8%)
     - 9.384 (34.5%)
     - 84.021
     - 89.231
     - 26.652
     - 38.360
   * - slow (judged)
     - idle
     - 3.094 (60.0%)
     - 5.388 (38.6%)
     - 8.482
     - 9.082
     - 0.008
     - 0.008
   * - typical
     - busy
     - 90.137 (19.3%)
     - 11.488 (34.8%)
     - 101.625
     - 108.315
     - 31.711
     - 45.581
   * - typical
     - idle
     - 3.740 (61.0%)
     - 6.681 (38.4%)
     - 10.421
     - 11.198
     - 0.001
     - 0.001
   * - fast
     - busy
     - 110.391 (19.3%)
     - 14.001 (34.9%)
     - 124.392
     - 132.476
     - 40.157
     - 58.307
   * - fast
     - idle
     - 4.573 (60.8%)
     - 8.179 (38.3%)
     - 12.752
     - 13.715
     - 0.004
     - 0.004

At the slow corner the partitions' busy power splits into 47.978 mW
internal, 26.592 mW switching and 0.067 mW leakage. Idle power is 10.09% of
busy power in standard cells at the slow corner (10.25% at the typical and
fast corners), against 10.18% in release 3.0. Counting the SRAMs, busy power
is 133.336 mW at the typical corner and 164.549 mW at the fast corner
(release 3.0: 153.896 and 190.783 mW).

SRAM power
----------

Each lane holds two SRAMs (``u_bank_even.u_macro`` and ``u_bank_odd.u_macro``).
Port A writes on the gated lane clock and port B reads on the gated core
clock. The wrapper drives ``A_MEN`` and ``A_WEN`` from one write enable and
``B_MEN`` and ``B_REN`` from one read enable. In release 3.0 the read enable
is tied high. In release 4.0 it is asserted only in a cycle in which the
window takes the bank's word.

``scripts/sram_power.py count`` reads the gate-level dumps of the idle power
check. For every SRAM it counts the rising edges of ``A_CLK`` and ``B_CLK``
by the values of the port's MEN, WEN and REN just before the edge, prices
each edge with the ``rise_power`` of the clock pin's ``internal_power`` group
whose ``when`` condition matches, divides by the window and adds the cell's
leakage. The Liberty's internal power unit is 1 pJ per access (1 pF times
1 V squared), and its fall energies are 0.

.. list-table::
   :header-rows: 1

   * - corner
     - write (``MEN & WEN & !REN``)
     - read (``MEN & !WEN & REN``)
     - leakage
   * - slow (judged)
     - 28.0075 pJ
     - 21.9513 pJ
     - 953.2 nW
   * - typical
     - 33.4496 pJ
     - 26.0060 pJ
     - 159.5 nW
   * - fast
     - 41.2558 pJ
     - 34.0312 pJ
     - 451.7 nW

Per SRAM at the slow corner, busy window, in mW. Every SRAM of every lane
gives the same counts. The duty product prices the same edges the way the
router does, as described below.

.. list-table::
   :header-rows: 1

   * - port
     - 3.0 accesses
     - 3.0 counted
     - 3.0 duty product
     - 4.0 accesses
     - 4.0 counted
     - 4.0 duty product
   * - write (port A)
     - 500
     - 1.867
     - 0.950
     - 500
     - 1.867
     - 0.950
   * - read (port B)
     - 1,000
     - 2.927
     - 2.927
     - 500
     - 1.463
     - 0.742
   * - leakage
     -
     - 0.001
     - 0.001
     -
     - 0.001
     - 0.001
   * - SRAM
     -
     - 4.795
     - 3.878
     -
     - 3.332
     - 1.694
   * - router's report
     -
     -
     - 3.994 to 3.998
     -
     -
     - 1.811 to 1.815

All eight SRAMs, busy window, in mW:

.. list-table::
   :header-rows: 1

   * - corner
     - 3.0 counted
     - 3.0 router
     - 4.0 write ports
     - 4.0 read ports
     - 4.0 counted
     - 4.0 duty product
     - 4.0 router
   * - slow (judged)
     - 38.360
     - 31.973
     - 14.937
     - 11.707
     - 26.652
     - 13.549
     - 14.508
   * - typical
     - 45.581
     - 38.106
     - 17.840
     - 13.870
     - 31.711
     - 16.071
     - 17.427
   * - fast
     - 58.307
     - 50.009
     - 22.003
     - 18.150
     - 40.157
     - 20.370
     - 23.054

In the idle window both clocks are stopped, and the eight SRAMs draw
0.008 mW of leakage at the slow corner by either method in both releases.

The two methods differ because the router takes each pin's duty from the
dump and treats the pins of a ``when`` condition as independent. MEN and the
port's enable are one net at a duty of 0.5, so the router books an access on
0.25 of the clock edges instead of 0.5, and prices the port at half its
count. In release 3.0 this halves the write ports only, because the read
enable is high on every edge and its duty product is 1. The count is then
6.39 mW above the router's report. In release 4.0 the read enable also has a
duty of 0.5, both ports are halved, and the count is 12.14 mW above the
report. The rest of the router's figure, about 0.12 mW per SRAM in both
releases, is the internal power of the address, data and mask pins and the
switching of the outputs, which the count leaves out. The router's report
therefore shows a saving of 17.465 mW from release 3.0 to 4.0 where the
count shows 11.708 mW. Every SRAM figure that is judged is the count.

Read-port use
-------------

A read returns a new word unless the port read the same address at its
previous enabled edge and no write reached that word since. Shares are of
core cycles (ungated ``core_clk``) for each read port, and the range covers
the eight ports. The slice is the busy window, counted in the gate-level
busy dump and by ``scripts/sram_use_probe.sv`` on the RTL, which agree for
every port. The whole run is the RTL workload (``+test=workload``, 25,001
core cycles with acquisition, six slips and the closed window), from ``make
power-recovery-use``.

.. list-table::
   :header-rows: 1

   * - release
     - enabled, slice
     - new word, slice
     - enabled, whole run
     - new word, whole run
   * - 3.0
     - 100.0% (1,000)
     - 50.0 to 50.1% (500 to 501)
     - 91.9% (22,975)
     - 43.8% (10,944 to 10,947)
   * - 4.0
     - 50.0% (500)
     - 50.0% (500)
     - 44.8% (11,192 to 11,197)
     - 43.8% (10,940 to 10,943)

In release 4.0 each of the 500 enabled reads per port in the slice returns
a new word. Over the whole run 252 to 254 enabled reads per port (2.3%)
return the word read at the previous enabled edge, and release 3.0 counts 3
or 4 more new words per port. Neither difference was traced to its cycles.

Attempts
--------

Busy power in mW at the slow corner, cells and SRAMs counted per access. The
SRAMs give 26.652 mW busy and 0.008 mW idle in every attempt. Skew is the
``core_clk`` port register skew of ``make check-clock-tree`` in ns, bound
0.100 ns, at the slow corner in mode ``func`` for the partition unless
stated. Slack correlation counts the endpoints beyond its margins.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - busy, cells and SRAMs
     - cells busy
     - cells idle
     - core_clk port register skew
     - slack correlation
     - kept
   * - 1
     - SRAM read enables, clock gates on the partition's register block, correlator dump magnitudes, peak scan, search result, window prefetch samples and loop frequency, and on the top's register file
     - 111.679
     - 85.026
     - 6.101
     - partition 0.099, top shift slow 0.122 (fail)
     - 376 endpoints (fail)
     - no
   * - 2
     - 1, with the loop filter terms gated by a change of their next values (137 bits), 2x leaf buffers at both levels and 2x cells in the clock balance
     - 105.728
     - 79.076
     - 5.824
     - partition 0.088, top shift slow 0.128 (fail)
     - 490 endpoints (fail)
     - no
   * - 3
     - 2, without the register block's and register file's gates, 1x cells in the clock balance
     - 107.911
     - 81.259
     - 8.586
     - partition 0.083, top func slow 0.104 (fail), top shift slow 0.126 (fail)
     - 11 endpoints (fail)
     - no
   * - 4, release 4.0
     - 3, without the loop filter gate, placement closed to 7% of the period
     - 110.674
     - 84.021
     - 8.482
     - partition 0.072, top func slow 0.065, top shift slow 0.098, shift fast 0.062 (pass)
     - 7 and 6 endpoints (fail, listed open)
     - yes

Attempt 1 put clock gates with exact load enables on the groups in the
table. The partition's register block covers LOOP, the event counters and
the read data, and the top's register file covers the control, largest
skew, time stamp and slip counter registers. The top's port register skew
in mode shift read 0.122 ns. The slack correlation found 376 endpoints that lost more than
0.45 ns from placement. The register block's gated registers, whose reset
comes straight from ``core_rst_n``, were clocked 64 ps after the tree mean at
the fast corner, and hold repair put a delay cell
(``sg13g2_dlygate4sd1_1``) on ``core_rst_n`` that cut every recovery path by
0.28 ns.

Attempt 2 reached 105.728 mW (105.817 mW before the clock balance change),
which meets the 85% bound. The partition's skew read 0.100 ns and failed
before the balance change, and 0.088 ns after it, but the top's shift skew
read 0.128 ns. The slack correlation found 490 endpoints, with the same delay
on ``core_rst_n``, and the loop filter gate's clock gating check lost
0.765 ns.

Attempt 3 took the register block's and the register file's gates out, so
both blocks are as in release 3.0, and reached 107.911 mW, also within the
bound. The top still failed in both modes (0.104 ns in ``func``, 0.126 ns in
shift). Eleven endpoints failed the slack correlation. The loop filter gate's
clock gating check lost 1.039 ns (1.714 to 0.675 ns), and the loop paths lost
0.454 to 0.465 ns from the clock-to-output delay at the slower edges of the
2x leaves.

Attempt 4 dropped the loop filter gate and closed placement to 7% of the
period in place of 6%, which also moves the slack correlation's placement
margin from 0.45 to 0.525 ns. Placement times the paths with ideal clocks,
and the 2x leaves raise the clock slew at the registers from about 0.08 to
0.12 ns at the slow corner, which adds about 0.08 ns of clock to output at
every register. It is the only attempt that passes the clock tree check at both
levels, and it was kept as release 4.0 at 110.674 mW. Its slack correlation
fails on 7 and 6 endpoints, all with 1.46 ns or more of routed slack, as
described under Slack correlation.

Variants were run on the way and judged on the clock tree bounds first. They
are not counted as attempts.

* Attempt 3 with release 3.0's leaf choice at the top read 0.104 ns at the
  top in shift (fail) and 108.738 mW busy.
* Attempt 4 with release 3.0's leaf choice at the top read 0.1004 ns at the
  top in shift (fail) and 111.378 mW busy.
* Attempt 4 with the loop filter gate and capture gates on the window's two
  SRAM capture registers, enabled by the read enable one cycle late, read
  0.116 ns in the partition and 0.133 ns at the top in shift (both fail).
  Its power was not measured.
* A tree skew target of 0.03 ns (``cts_max_skew``) built the same tree as
  0.05 ns. A sink cluster diameter of 40 um gave 0.076 ns in the partition
  and 11 endpoints in the slack correlation (fail). Clusters of 6 sinks with
  4x leaves gave 0.071 ns and 15 endpoints (fail).
* A clock balance step that moved a late gate's clock pin one level up was
  tried on the variant with all gates. Its own timing trial rejected every
  move, and it is not in the flow.

The gated groups arrive late, and that limits the figure. A clock gate of a
few registers is placed in the tree as one more sink of a leaf of the gated
core clock, so its registers are clocked one gate delay (0.28 ns at the slow
corner for ``sg13g2_slgcp_1`` CLK to GCLK) and a small subtree after the
leaf, about 0.1 ns after the other registers. The top's register file gates
hung on leaves of ``core_clk``, and their registers came 0.15 ns after the
direct leaves. In mode shift the top's port register skew counts every
``core_clk`` register of the top and of the four partitions (10,632 in
release 4.0), so the partition's register spread must stay near 0.07 ns for
the top to stay within 0.100 ns. Each further gate either widens that spread
or, in the top, adds its own late group.

Power analysis against release 3.0
----------------------------------

The analysis was run with ``make power-analysis POWER_THREADS=4`` on each
release's build after ``make check-idle-power`` (3 min 44 s for release 3.0
and 4 min 21 s for release 4.0, four cores). It reads the final layouts and
the same two dumps of 7,500 ns as the idle power check, and writes its tables
to ``build/checks/power_analysis``.

One router session per level reads the slow Liberty, the final DEF, the
``func`` constraints with propagated clocks and the slow SPEF. For each
window and scope it reports the level's power by group, the power of every
instance and, in a second report, the registers alone with their D, SCD, Q
and Q_N pins held at zero activity. What remains in that report is the clock
pin's internal power and the leakage, given as the clock-pin part below, and
the rest of the register's power is the data part. Reset and scan enable keep
their dumped values, because holding them at zero puts every register in
reset (1.66 mW of clock-pin power per partition in release 3.0, in place of
5.25 mW).

``scripts/power_analysis.py`` builds the tables from these reports, the
final and synthesized netlists, the Liberty files, the slow SPEF and the
dumps. The partition is reported for each of the four ``u_laneK`` scopes and
its tables give the mean of the four. The netlists are flat, and 87% of the
partition's logic cells and 79% of the top's have generated names, so such a
cell is given to the unit that owns most of the registers its output reaches
through logic, or else to the unit that feeds it, or else to other. The clock
tree is every buffer and inverter found by tracing back from the clock pins.
In every scope the instance powers add up to the level's total within the
rounding of the reports (the script fails otherwise), and the groups agree
with the router's own Clock, Sequential and Combinational groups.

Register activity is counted in the dumps. For each register the rising edges
of its clock pin and the changes of its Q are counted, and an edge at which Q
does not change is an edge with D equal to Q. No Q changed without a clock
edge in either window of either release. Net switching power is 0.5 C V\
:sup:`2` times the toggle rate, with C the net's total capacitance in the
slow SPEF plus its input pins' Liberty capacitance and V = 1.08 V. Changed
cells are found by comparing each final instance's cell with the synthesized
instance of the same name, and their worst setup slack is the router's slack
at their outputs (slow corner, mode ``func``).

Power by unit
~~~~~~~~~~~~~

Slow corner, mW, the partition per lane. In release 4.0 the five units of
most busy power are the Farrow (10.056 mW, 53.9% of the partition's standard
cells), the clock tree (3.491), the correlator (1.532), the window (1.447)
and the read pointer (0.607) in the partition, and the clock tree (3.227 mW,
35.3%), the lane boundary (1.662), the skew monitor (1.108), the register
file (1.076) and other (0.743) in the top.

.. list-table::
   :header-rows: 1

   * - partition unit
     - cells 3.0
     - cells 4.0
     - busy 3.0
     - busy 4.0
     - idle 3.0
     - idle 4.0
   * - Farrow
     - 10,014
     - 9,918
     - 10.112
     - 10.056
     - 0.009
     - 0.009
   * - clock tree
     - 367
     - 451
     - 4.185
     - 3.491
     - 0.520
     - 0.461
   * - correlator
     - 2,715
     - 2,388
     - 1.803
     - 1.532
     - 0.002
     - 0.002
   * - window
     - 1,101
     - 1,097
     - 1.527
     - 1.447
     - 0.006
     - 0.006
   * - read pointer
     - 674
     - 708
     - 0.559
     - 0.607
     - 0.001
     - 0.001
   * - loop
     - 1,492
     - 1,493
     - 0.577
     - 0.514
     - 0.001
     - 0.001
   * - write side
     - 377
     - 364
     - 0.455
     - 0.473
     - 0.054
     - 0.055
   * - registers
     - 446
     - 441
     - 0.203
     - 0.199
     - 0.202
     - 0.199
   * - pilot
     - 113
     - 113
     - 0.189
     - 0.186
     - 0.000
     - 0.000
   * - control
     - 135
     - 141
     - 0.091
     - 0.088
     - 0.000
     - 0.000
   * - other, slip, clock gates, spare cells
     - 946
     - 950
     - 0.060
     - 0.067
     - 0.039
     - 0.038
   * - standard cells
     - 18,380
     - 18,064
     - 19.761
     - 18.659
     - 0.835
     - 0.773
   * - SRAMs, router's report
     - 2
     - 2
     - 7.993
     - 3.627
     - 0.002
     - 0.002

The partition's 31,573 fill, tap and antenna cells (31,815 in release 4.0)
draw no power. ``make images-power`` draws the partition's standard-cell
power per 20 um tile for both releases, and the README shows both pictures.
Release 4.0 peaks at 260.6 mW/mm2 (release 3.0 at 189.3 mW/mm2) in the tile
of the gated core clock's root buffer, next to the core clock gate.

.. list-table::
   :header-rows: 1

   * - top unit
     - cells 3.0
     - cells 4.0
     - busy 3.0
     - busy 4.0
     - idle 3.0
     - idle 4.0
   * - clock tree
     - 340
     - 379
     - 4.028
     - 3.227
     - 2.465
     - 2.079
   * - lane boundary
     - 882
     - 1,117
     - 1.667
     - 1.662
     - 0.881
     - 0.870
   * - skew monitor
     - 2,106
     - 2,127
     - 1.124
     - 1.108
     - 0.043
     - 0.042
   * - register file
     - 1,838
     - 1,871
     - 1.089
     - 1.076
     - 1.021
     - 1.009
   * - other
     - 606
     - 627
     - 0.705
     - 0.743
     - 0.644
     - 0.710
   * - aligner
     - 245
     - 246
     - 0.611
     - 0.606
     - 0.005
     - 0.005
   * - count check
     - 1,128
     - 1,138
     - 0.236
     - 0.233
     - 0.210
     - 0.206
   * - register access
     - 883
     - 901
     - 0.200
     - 0.197
     - 0.199
     - 0.197
   * - epoch generator
     - 317
     - 318
     - 0.154
     - 0.152
     - 0.153
     - 0.151
   * - AHB slave
     - 457
     - 435
     - 0.075
     - 0.074
     - 0.078
     - 0.076
   * - slip arbiter, reset control, window, clock gates, spare cells
     - 281
     - 282
     - 0.051
     - 0.052
     - 0.044
     - 0.044
   * - standard cells
     - 9,083
     - 9,441
     - 9.941
     - 9.131
     - 5.742
     - 5.388

The top's partition instances add 0.247 mW busy in release 3.0 and
0.253 mW in release 4.0, the switching of the top's nets that the partitions
drive, and are not counted above. The top's other unit is almost all logic
that reaches and is fed by no register.

Of the 5.210 mW that release 4.0 saves in standard cells, the partitions'
trees give 2.776 mW and the top's tree 0.801 mW, the correlator 1.082 mW,
the window 0.320 mW and the loop 0.254 mW (four partitions). The read
pointer draws 0.194 mW more and the top's other unit 0.038 mW more.

Power by cell group
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - group
     - partition busy 3.0
     - 4.0
     - partition idle 3.0
     - 4.0
     - top busy 3.0
     - 4.0
     - top idle 3.0
     - 4.0
   * - clock tree buffers and inverters
     - 4.185
     - 3.491
     - 0.520
     - 0.461
     - 4.028
     - 3.227
     - 2.465
     - 2.079
   * - clock gates
     - 0.012
     - 0.020
     - 0.003
     - 0.003
     - 0.006
     - 0.007
     - 0.001
     - 0.001
   * - registers, clock pin
     - 5.252
     - 4.699
     - 0.249
     - 0.245
     - 3.984
     - 3.921
     - 2.575
     - 2.541
   * - registers, data
     - 4.817
     - 4.946
     - 0.031
     - 0.031
     - 1.036
     - 1.030
     - 0.020
     - 0.019
   * - combinational
     - 5.494
     - 5.503
     - 0.032
     - 0.033
     - 0.887
     - 0.946
     - 0.679
     - 0.748

In release 3.0 the clock tree and the registers' clock pins are 48% of the
partition's busy power and 80% of the top's, and 88% of the top's idle
power. One register clocked every cycle with its data held costs about
2.3 uW at the slow corner (5.252 mW over 2,297 registers). In release 4.0
the two are 44% of the partition's busy power and 78% of the top's.

Register edges with D equal to Q
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 3.0 every register of both levels is clocked in each of the 1,000
core cycles of the busy window, except the AHB slave's and the reset
control's registers on ``hclk``. In release 4.0 the correlator, window and
loop registers behind the new gates receive fewer edges, and the busy edges
column gives their count where it is below 1,000 per register. The never
change and clocked in idle columns are the same in both releases. Clock-pin
power is in mW.

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - busy D==Q 3.0
     - busy D==Q 4.0
     - busy edges 4.0
     - never change, busy
     - clocked in idle
     - clock pin busy 3.0
     - 4.0
   * - partition Farrow
     - 1,110
     - 62.3%
     - 62.3%
     - all
     - 152
     - 0
     - 2.537
     - 2.502
   * - partition correlator
     - 310
     - 83.5%
     - 70.2%
     - 171,936
     - 56
     - 0
     - 0.707
     - 0.388
   * - partition window
     - 286
     - 76.0%
     - 70.3%
     - 231,000
     - 83
     - 2
     - 0.654
     - 0.522
   * - partition loop
     - 203
     - 96.5%
     - 96.0%
     - 179,096
     - 33
     - 0
     - 0.464
     - 0.404
   * - partition read pointer
     - 155 / 157
     - 91.9%
     - 90.8%
     - all
     - 67
     - 0
     - 0.354
     - 0.354
   * - partition registers
     - 88
     - 100%
     - 100%
     - all
     - 88
     - 88
     - 0.202
     - 0.199
   * - partition write side
     - 64
     - 74.4%
     - 74.4%
     - all
     - 9
     - 0
     - 0.148
     - 0.146
   * - partition pilot
     - 31
     - 58.4%
     - 58.4%
     - all
     - 0
     - 0
     - 0.071
     - 0.070
   * - partition control
     - 30
     - 92.5%
     - 92.5%
     - all
     - 15
     - 0
     - 0.068
     - 0.068
   * - top lane boundary
     - 548
     - 89.1%
     - 89.1%
     - all
     - 378
     - 388
     - 1.250
     - 1.230
   * - top register file
     - 448
     - 99.3%
     - 99.3%
     - all
     - 433
     - 448
     - 1.012
     - 0.999
   * - top skew monitor
     - 371
     - 95.2%
     - 95.2%
     - all
     - 254
     - 18
     - 0.856
     - 0.838
   * - top aligner
     - 98
     - 52.3%
     - 52.3%
     - all
     - 1
     - 2
     - 0.227
     - 0.223
   * - top count check
     - 92
     - 100%
     - 100%
     - all
     - 91
     - 92
     - 0.209
     - 0.206
   * - top register access
     - 85
     - 100%
     - 100%
     - all
     - 85
     - 85
     - 0.192
     - 0.190
   * - top epoch generator
     - 52
     - 96.1%
     - 96.1%
     - all
     - 36
     - 52
     - 0.118
     - 0.116

The edges that the gates stop are, within the rounding of the shares, all
edges with D equal to Q (138,064 of the correlator's, 55,000 of the window's
and 23,904 of the loop's per lane), as exact load enables require. In the
window 55 registers and in the correlator 25 receive no edge in the busy
window. The partition's other (13 registers) and slip (7), and the top's AHB
slave (87), slip arbiter (11), reset control (6) and window (3) hold at every
edge in both windows of both releases. The full tables are
``lane.registers.txt`` and ``top.registers.txt``.

Nets and changed cells
~~~~~~~~~~~~~~~~~~~~~~

Clock tree nets, each at 266.7 toggles per us, are 18 of the partition's 20
nets of most switching power and all of the top's 20 in release 3.0, and 17
and 18 of them in release 4.0. The largest are ``clknet_0__00153_`` in the
partition (251.0 fF, 39.05 uW) and ``clknet_0__00428_`` in the top (248.6 fF,
38.66 uW) in release 3.0, and ``clknet_0__00156_`` (238.3 fF, 37.06 uW) and
``clknet_9_0_0_core_clk`` (345.7 fF, 53.76 uW) in release 4.0. The data nets
among them are ``u_write.pointer_q[0]`` and ``u_farrow.tag_k_q[0]`` in release
3.0, and ``u_farrow.tag_k_q[0]`` and two logic nets of about 200 fF in the
partition and two logic nets in the top in release 4.0. All nets switch
6.764 mW per partition and 2.761 mW in the top in release 3.0, and 6.640 and
2.676 mW in release 4.0, busy. The lists are ``lane.nets.txt`` and
``top.nets.txt``.

Busy power in mW and worst setup slack through the cells, release 3.0 /
release 4.0:

.. list-table::
   :header-rows: 1

   * - cells
     - partition count
     - partition busy
     - partition worst slack (ns)
     - top count
     - top busy
     - top worst slack (ns)
   * - upsized
     - 73 / 69
     - 0.025 / 0.031
     - 0.819 / 0.762
     - 82 / 113
     - 0.005 / 0.004
     - 0.962 / 0.782
   * - downsized
     - 18 / 18
     - 0.004 / 0.001
     - 0.912 / 0.971
     - 7 / 11
     - 0.000 / 0.000
     - 1.078 / 1.647
   * - buffers inserted by repair
     - 2,348 / 2,184
     - 0.911 / 0.891
     - 0.858 / 0.971
     - 1,919 / 1,977
     - 0.304 / 0.269
     - 0.962 / 0.782
   * - hold buffers
     - 130 / 112
     - 0.062 / 0.062
     - 2.650 / 1.621
     - 501 / 678
     - 0.505 / 0.602
     - 2.695 / 2.109
   * - registers swapped for scan
     - 2,296 / 2,298
     - 10.067 / 9.642
     - 0.811 / 0.762
     - 1,801 / 1,801
     - 5.017 / 4.948
     - 0.962 / 0.782

Nearly all inserted buffers are on paths with more than 1 ns of setup slack
in both releases. The top's hold buffers draw about the same power in both
windows (0.592 mW idle in release 4.0).

Causes for saving power
~~~~~~~~~~~~~~~~~~~~~~~

The causes were ranked on release 3.0 by the estimated busy saving for the
whole design, from the tables above, before any layout was changed. The last
column gives what release 4.0 measured, in mW for four partitions and the top.

.. list-table::
   :header-rows: 1

   * - cause, ranked on release 3.0
     - estimate on 3.0, busy
     - release 4.0
     - change measured on 4.0, busy
   * - clock gates on register groups that hold
     - about 10 mW, more with the correlator, window and write side (up to 7.4 mW) and the Farrow (up to 9.8 mW)
     - correlator, window and loop frequency gated, the register block, register file and loop filter gates taken out again after attempts 1 to 3
     - correlator -1.082, window -0.320, loop -0.254 in four partitions
   * - SRAM reads that repeat a word
     - up to 16 mW in the router's report
     - a bank is read only when the window takes its word
     - -11.708 counted (-17.465 in the router's report)
   * - clock tree levels
     - 1.6 mW
     - 2x leaf buffers at both levels, 1x cells in the clock balance
     - partition trees -2.776 in four, top tree -0.801
   * - operand isolation in the Farrow
     - not estimated
     - not tried
     - Farrow -0.224 in four
   * - repair and hold buffers
     - about 1.3 mW
     - not tried
     - top hold buffers +0.097
   * - cell sizes and other synthesis settings
     - almost nothing
     - not tried
     -

The clock gate estimate took the held share of each group's edges times its
clock-pin power and its leaf buffers' power (1.25 uW per register in the
partition and 1.43 uW in the top). Its risks were named as a stage more in
each gated branch against the port register skew bound, a setup path into
the gate latch and hold on the enable. The skew bound and the slack
correlation are what stopped the register block, register file and loop
filter gates. The SRAM estimate was
an upper bound of one read port in two idle. The read enable also adds a
setup path into the macro at the slow corner and relies on the macro holding
its read data between enabled reads. Repair upsized only 73 cells per
partition and 82 in the top, so sizing is a small lever, and scan registers
draw half of each level's power but scan is required.

Slack correlation
-----------------

``make check-slack-correlation`` compares the partition's setup slack at
placement and after the clock tree with its routed slack on the 1,000 worst
routed endpoints. It was run on release 4.0's build and fails:

.. code-block:: text

   routed: 7054 endpoints, worst 0.762 ns, comparing the 1000 worst (down to 1.725 ns)
   place: margin 0.525 ns (0.07 of 7.5 ns, setup_margin(place))
   place: 1000 endpoints matched, 0 absent, 7 beyond the margin
   place: worst setup degradation 0.814 ns at u_farrow.g_part[1].u_step3.sum_q[18]$_DFF_PN0_/D (2.276 ns at place, 1.462 ns routed)
   cts: margin 0.375 ns (0.05 of 7.5 ns, setup_margin(cts))
   cts: 1000 endpoints matched, 0 absent, 6 beyond the margin
   cts: worst setup degradation 0.510 ns at u_farrow.g_part[1].u_step3.carry_q[18]$_DFF_PN0_/D (2.202 ns at cts, 1.692 ns routed)
   FAIL slack correlation: 7 endpoints lose more than 0.525 ns after place; 6 endpoints lose more than 0.375 ns after cts

The 7 endpoints lose 0.589 to 0.814 ns from placement and the 6 lose 0.433 to
0.510 ns from the clock tree. All are partial-product registers (``sum_q``
and ``carry_q``) of the Farrow's third Horner step, ``u_step3`` of
``g_part[0]`` and ``g_part[1]``, and their routed slack is 1.462 ns or more.
The check is listed open as ``slack_correlation`` in the sign-off's pending
list. The nets into these registers were not traced in this record.

Measurement
-----------

This section gives the check as it was run on release 4.0. Section Power at
150 MHz gives how the windows now follow the grade and which bounds moved to
``check-power-bounds``.

The span, the windows and the judged corner are those of release 3.0's
figures. ``checks.mk`` sets the span (7,500 ns), the corners and the judged
corner (slow) with ``override``, so that neither the command line nor the
environment can change them, and they hold the values of commit 4de7c86. The
windows are the middle 7,500 ns of the workload's busy and idle stretches,
which the workload log gives (15,305 to 171,763 ns and 172,508 to
186,758 ns), and are the same in both releases.

``make check-power-recovery`` judges, at the slow corner, the busy power of
standard cells and counted SRAMs against 85% of release 3.0's, the standard
cells busy and idle against release 3.0's, and both idle shares against 15%.
Release 3.0's figures are held in ``tests/cases/power_recovery/base.txt``.
The check fails when a dump log or the workload log gives another window or
span, when another corner is judged, and on a missing, empty or incomplete
SRAM count or base file.

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - release 3.0
     - release 4.0
     - verdict on 4.0
   * - busy power, cells and SRAMs
     - 108.452 mW (85%)
     - 127.591 mW
     - 110.674 mW
     - fail
   * - standard cells busy
     - 89.231 mW
     - 89.231 mW
     - 84.021 mW
     - pass
   * - standard cells idle
     - 9.082 mW
     - 9.082 mW
     - 8.482 mW
     - pass
   * - idle share, cells and SRAMs
     - 15%
     - 7.12%
     - 7.67%
     - pass
   * - idle share, standard cells
     - 15%
     - 10.18%
     - 10.09%
     - pass

The check was also run on release 3.0's layouts, which are the base, so the
85% bound must fail there and every other bound must pass:

.. code-block:: text

   power recovery, slow corner, windows 89784-97284 and 175883-183383 ns (7500 ns)
   figure                          measured     bound       3.0  verdict
   SRAMs busy, counted               38.360              38.360  mW
   SRAMs idle, counted                0.008                      mW
   busy power, cells and SRAMs      127.591   108.452   127.591  FAIL (mW)
   standard cells busy               89.231    89.231    89.231  pass (mW)
   standard cells idle                9.082     9.082     9.082  pass (mW)
   idle share, cells and SRAMs        7.124    15.000            pass (%)
   idle share, standard cells        10.178    15.000            pass (%)
   FAIL power recovery: busy power, cells and SRAMs 127.591 mW over 108.452 mW

``make check-power-recovery-faults`` was run on release 4.0's build. Its good
case passes, and each of its fifteen planted cases fails as expected: busy
power over 85%, standard cells busy and idle over the base, idle share over
15%, a wrong busy window, idle window and span, the judged corner typical, a
missing, empty or incomplete SRAM count, a base file without a figure or with
an unknown line, and two dumps for the count (an SRAM missing, and an unknown
write enable at a clock edge).

.. code-block:: text

   PASS power recovery: 120.305 mW busy, at most 85% of release 3.0's 160.000 mW
   FAIL power recovery: busy power, cells and SRAMs 140.305 mW over 136.000 mW
   power_recovery_over_busy: failed as expected
   FAIL power recovery: the judged corner is typ, release 3.0 was judged at slow
   power_recovery_wrong_corner: failed as expected
   FAIL SRAM power: u_lane0/u_bank_even.u_macro A_CLK rises at 89787750 with MEN/WEN/REN at x10 in build/checks/power_recovery/cases/sram_unknown_enable/final_busy.vcd
   power_recovery_sram_unknown_enable: failed as expected

Power at 150 MHz
----------------

At 150 MHz the power comes from the 150 MHz workload
(``tests/cases/grade_150/workload``), simulated with core and lane clocks of
6.667 ns, and is counted as at 133 MHz: slow corner, standard cells plus the
SRAMs counted per access, on the same windows in cycles. ``checks.mk`` now
sets the window length as 1,000 core cycles (``POWER_SPAN_CYCLES``) and
``scripts/idle_power.py window`` takes it at the grade's period, so the span
is 6,667 ns at 150 MHz and 7,500 ns at 133 MHz. The workload's stretches scale
with the period (busy 13,606 to 152,686 ns, idle 153,349 to 166,016 ns at
6.667 ns), and their middle cycles give the windows below. Both fall on the
same core cycles as release 3.0's windows at 7.5 ns. The power analysis reads
the grade's functional constraints, and each grade keeps its workload log
and dumps in a folder of its own.

.. list-table::
   :header-rows: 1

   * - grade
     - period
     - busy window
     - idle window
   * - 150 MHz
     - 6.667 ns
     - 79,813 to 86,480 ns
     - 156,349 to 163,016 ns
   * - 133 MHz
     - 7.5 ns
     - 89,784 to 97,284 ns
     - 175,883 to 183,383 ns

``check-power-recovery`` now judges only the 85% target, with release 3.0's
busy power scaled by 7.5 ns over the grade's period: 122.003 mW at 150 MHz
and 108.452 mW at 133 MHz. It stays listed as ``power_recovery`` while the
target is missed, and 110.604 mW at 133 MHz stays its best figure. The bounds
on the standard cells and the idle share moved to ``check-power-bounds``,
which ``make signoff`` runs among ``make checks`` and which
``signoff/pending`` does not list.
It runs the power flow at ``GRADE=150`` and at ``GRADE=133`` into folders of
their own and judges release 4.1's figures with 3% on the standard cells for
cells sized up for speed:

* at 150 MHz, busy power at most 127.3 mW (83.95 mW of cells times
  7.5/6.667 times 1.03, plus 26.65 mW of SRAMs times 7.5/6.667), and the
  idle share at most 15% with and without the SRAMs;
* at 133 MHz, busy power at most 113.1 mW, standard cells at most 86.47 mW
  busy and 8.66 mW idle.

Release 4.1's layout
~~~~~~~~~~~~~~~~~~~~

Release 5.0's layout at 6.667 ns does not exist yet. The checks were run on
release 4.1's layout, made at 7.5 ns, from a copy of its build folder, with
the scripts of commit ea87e7c:

.. code-block:: text

   make check-power-bounds SIM_THREADS=4 POWER_THREADS=4
   make check-idle-power SIM_THREADS=4 POWER_THREADS=4
   make check-power-recovery
   make check-idle-power GRADE=133 SIM_THREADS=4 POWER_THREADS=4
   make check-power-recovery GRADE=133

Power at the slow corner in mW, beside release 4.1's record. The 150 MHz
column is the activity of the 150 MHz workload on a layout timed at 7.5 ns,
so it shows the counting, not release 5.0's power.

.. list-table::
   :header-rows: 1

   * - figure
     - 150 MHz activity
     - bound at 150 MHz
     - 133 MHz activity
     - bound at 133 MHz
     - release 4.1's record
   * - busy power, cells and SRAMs
     - 124.404
     - 127.3
     - 110.604
     - 113.1
     - 110.604
   * - standard cells busy
     - 94.419
     -
     - 83.952
     - 86.47
     - 83.952
   * - standard cells idle
     - 9.431
     -
     - 8.406
     - 8.66
     - 8.406
   * - SRAMs busy, counted
     - 29.985
     -
     - 26.652
     -
     - 26.65
   * - idle share, cells and SRAMs
     - 7.59%
     - 15%
     - 7.61%
     -
     -
   * - idle share, standard cells
     - 9.99%
     - 15%
     - 10.01%
     -
     - 10.01%
   * - 85% target (``check-power-recovery``)
     - 122.003, missed
     -
     - 108.452, missed
     -
     - 108.452, missed

At 133 MHz the flow gives release 4.1's figures to the last digit. At
150 MHz the standard cells draw 1.1247 times their 133 MHz power and the
SRAMs 1.1251 times, against a clock ratio of 1.1249, because the workload
has the same cycles and the layout is the same. Every bound of
``check-power-bounds`` passes on this layout with 2.9 mW of margin on the
150 MHz busy bound. ``check-power-recovery`` fails at both grades and stays
listed. The typical and fast corners, for information, give 114.202 and
139.716 mW of standard cells busy at 150 MHz (101.539 and 124.223 mW at
133 MHz), and the SRAMs 35.677 and 45.179 mW (31.711 and 40.157 mW).

.. code-block:: text

   150 MHz, 6.667 ns, slow corner, windows 79813-86480 and 156349-163016 ns (1000 cycles), build/checks/power_bounds/grade_150
   figure                          measured     bound  verdict
   busy power, cells and SRAMs      124.404   127.300  pass (mW)
   standard cells busy               94.419            (mW)
   standard cells idle                9.431            (mW)
   SRAMs busy, counted               29.985            (mW)
   SRAMs idle, counted                0.008            (mW)
   idle share, cells and SRAMs        7.587    15.000  pass (%)
   idle share, standard cells         9.989    15.000  pass (%)

   133 MHz, 7.5 ns, slow corner, windows 89784-97284 and 175883-183383 ns (1000 cycles), build/checks/power_bounds/grade_133
   figure                          measured     bound  verdict
   busy power, cells and SRAMs      110.604   113.100  pass (mW)
   standard cells busy               83.952    86.470  pass (mW)
   standard cells idle                8.406     8.660  pass (mW)
   SRAMs busy, counted               26.652            (mW)
   SRAMs idle, counted                0.008            (mW)
   idle share, cells and SRAMs        7.607            (%)
   idle share, standard cells        10.013            (%)

   PASS power bounds: every bound met at 150 and 133 MHz

``make check-power-recovery`` at both grades, after ``make check-idle-power``
at the same grade (which passed at 9.99% and 10.01%):

.. code-block:: text

   power recovery, slow corner, 6.667 ns, windows 79813-86480 and 156349-163016 ns (1000 cycles, 6667 ns)
   busy power, cells and SRAMs      124.404   122.003   143.533  FAIL (mW)
   FAIL power recovery: busy power, cells and SRAMs 124.404 mW over 122.003 mW, 85% of release 3.0's 143.533 mW at 6.667 ns

   power recovery, slow corner, 7.5 ns, windows 89784-97284 and 175883-183383 ns (1000 cycles, 7500 ns)
   busy power, cells and SRAMs      110.604   108.452   127.591  FAIL (mW)
   FAIL power recovery: busy power, cells and SRAMs 110.604 mW over 108.452 mW, 85% of release 3.0's 127.591 mW at 7.5 ns

Planted cases
~~~~~~~~~~~~~

``make check-power-bounds-faults SIM_THREADS=4 POWER_THREADS=4`` passed in
4 min 18 s. The made-up good pair passes, and each of the twelve made-up
pairs fails as expected: busy power at 128.917 mW at 150 MHz and 113.984 mW
at 133 MHz, the idle share at 15.804% (with SRAMs) and 16.294% (cells alone)
at 150 MHz, cells at 87.596 mW busy and 9.198 mW idle at 133 MHz, 7.5 ns
activity in the 150 MHz folder, a missing grade folder, a missing SRAM
count, a report without its Clock section, an unknown listing line and a
figure that is not a number. The planted layout doubles every extracted
capacitance of the partition at all three corners, and the whole 150 MHz
flow on it fails on the busy bound alone:

.. code-block:: text

   busy power, cells and SRAMs      138.376   127.300  FAIL (mW)
   standard cells busy              108.391            (mW)
   standard cells idle               10.083            (mW)
   FAIL power bounds: 150 MHz busy power, cells and SRAMs 138.376 mW over 127.3 mW
   power_bounds_planted_layout: failed as expected

``make check-power-recovery-faults`` passes its good cases at 7.5 ns
(120.305 mW) and 6.667 ns (140.305 mW against 152.992 mW, over the 136 mW
it would face at 7.5 ns), and each of its fifteen planted cases fails as
expected, among them a dump log of 7.5 ns windows at 6.667 ns and a workload
log simulated at 7.5 ns judged at 6.667 ns:

.. code-block:: text

   FAIL power recovery: busy power, cells and SRAMs 155.305 mW over 152.992 mW, 85% of release 3.0's 179.991 mW at 6.667 ns
   power_recovery_over_busy_150: failed as expected
   FAIL power recovery: the busy window in the dump log spans 7500 ns, not 6667 ns (1000 cycles of 6.667 ns)
   power_recovery_wrong_window_150: failed as expected
   FAIL power recovery: build/checks/power_recovery/cases/good/workload.log was simulated at a core period of 7500 ps, not 6.667 ns
   power_recovery_wrong_period: failed as expected

The cases for the standard cells over the base and the idle share over 15%
left ``check-power-recovery-faults`` with those bounds and are covered by
the made-up pairs above.

Not run for this section: ``make signoff`` and CI. ``scripts/ci.sh`` runs
``check-power-recovery-faults`` but not ``check-power-bounds-faults``, whose
made-up pairs need no layout, and the table in ``tools/README.rst`` of the
scripts each tool runs does not name ``scripts/power_bounds.py`` yet. The
idle share at 133 MHz is printed and not judged. The bounds were checked on
release 4.1's layout only, and release 5.0's figures will be added from its
own layout.

Checked and not checked
-----------------------

On release 4.0's build, ``make power-recovery-use``, ``make
power-analysis``, ``make images-power``, ``make check-slack-correlation``
and ``make check-power-recovery-faults`` were run for this record.
``check-idle-power`` and ``check-power-recovery`` had run on the same
layouts and were not run again, and their outputs were read. The figures of
attempts 1 to 3 and of the variants come from the logs of those runs and
were not measured again.

``make power-analysis`` was run once on release 3.0 with a missing busy dump
and stopped in the router session with a non-zero exit:

.. code-block:: text

   FAIL power analysis: build/checks/idle_power/missing_busy.vcd is missing
   make: *** [analysis.mk:13: power-analysis] Error 1

The analysis script also fails on an unparsed line of a listing, netlist,
SPEF or report, on a cell without a power row, on instance powers that do
not add up to the level's total and on x or z values in a dump, but these
were not tried one by one. The SRAM count fails on a missing SRAM or pin in
the dump, an unknown enable at a clock edge, a clock that goes through X, a
falling-edge energy or a ``when`` condition it cannot parse.

Coverage and the mutant draws (review finding PR-5) ran on attempt 1's RTL
for the partition (27 of 30 and 19 of 20, survivors 2, 13, 24 and control
100) and on release 4.0's RTL for both levels at commit fdd87c6
(runs/release_4_0.rst). The top's run on attempt 1's RTL and both runs on
attempt 2's were stopped when the RTL changed again, and the runs on
release 4.0's RTL ended after its layout had been made, not before.
Survivor 100 of attempt 1 held the register block's counter gate open on
every write, which changes no register, and went with that gate.

Not checked:

* Glitch power is in no figure, because the simulation has no cell delays.
  For the same reason a glitch on an SRAM clock or enable would not show.
* The SRAM count leaves out the internal power of the address, data and
  mask pins (about 0.12 mW per SRAM busy in the router's report).
* Only the 7,500 ns windows are priced. The whole workload gives read-port
  use only.
* The power analysis covers the slow corner and mode ``func`` only. The
  units of cells with generated names come from their connections, not from
  the RTL hierarchy, and a cell shared between units is given whole to one.
* The placed estimate of the idle power check was not used to stop any
  attempt or variant. Every attempt was judged on its routed and extracted
  layout.
* The savings ranked on release 3.0 are estimates. Operand isolation in the
  Farrow and the removal of repair and hold buffers were not tried.
* The power of the variant with the loop filter gate and the capture gates
  was not measured.
