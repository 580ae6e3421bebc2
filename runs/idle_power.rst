Idle power on the final layout
==============================

The idle power check used to estimate the placed netlists in OpenROAD, with
wires estimated from placement, ideal clocks and no clock tree, at the
typical corner. Because the idle saving rests on gating the clock trees, the
check now runs on the final routed layout of both levels. It was run with

.. code-block:: text

   make check-idle-power SIM_THREADS=3 POWER_THREADS=3

on the final layouts built from commit 87c84a0 (the RTL, flow and
constraints are unchanged since commit a387c13, the design of the sign-off
runs). The run took 4 min 56 s on three cores.

Method
------

The RTL workload run (``+test=workload``) gives the busy window (15,305 to
171,763 ns) and the idle window with the receive window closed (172,508 to
186,758 ns). The simulator then runs the final netlists of both levels, clock
gates, scan flops, fill, tap and antenna cells and the SRAM models included,
and dumps 7,500 ns from the middle of each window (89,784 to 97,284 ns and
175,883 to 183,383 ns).

The router reads each level's final DEF, its constraints with propagated
clocks and the extracted SPEF of the slow, typical and fast corners. The
partition is reported four times, once for each ``u_laneK`` scope of the dump,
with all activities cleared before each scope is read. The top is reported
once from its own scope. Standard-cell power is the sum of the sequential,
combinational and clock groups. The partition's timing views have no internal
power group and no leakage value, and the check fails if a partition instance
in the top shows either. In the top each partition therefore adds only the
switching of the top's nets that its outputs drive (0.206 mW busy and under
0.001 mW idle at the slow corner). The partition's own run sets its output
load to 0, so that those nets are not counted twice, and its input nets are counted in the top
through the pin capacitance of the view, which holds the partition's wire
(25.9 fF on ``lane_i[0]``, of which 24.4 fF is wire in the typical SPEF). The
SRAMs are reported apart.

Every cell driver of both levels has extracted parasitics at each corner.
The only drivers without are 66 SRAM outputs per partition that drive no net
(``A_DOUT`` of the write port and ``B_DOUT[7]`` of both banks):

.. code-block:: text

   Found 66 unannotated drivers.
   Found 0 partially unannotated drivers.

Each dump annotated every pin of its scope (63,420 in each partition scope,
33,638 in the top) and left none without activity.

Results
-------

Slow corner, the judged one, in mW. The clock column is the share of the
clock group in the level's standard-cell power.

.. list-table::
   :header-rows: 1

   * - window
     - level
     - internal
     - switching
     - leakage
     - standard cells
     - clock share
     - SRAMs
   * - busy
     - four partitions
     - 51.345
     - 26.652
     - 0.067
     - 78.064
     - 20.2%
     - 31.996
   * - busy
     - top
     - 6.525
     - 2.745
     - 0.010
     - 9.280
     - 35.8%
     - n/a
   * - idle
     - four partitions
     - 2.110
     - 0.808
     - 0.068
     - 2.987
     - 58.5%
     - 0.008
   * - idle
     - top
     - 3.765
     - 1.536
     - 0.010
     - 5.311
     - 40.7%
     - n/a

.. code-block:: text

   standard-cell power, extracted parasitics, SRAMs not counted
   slow  busy   87.344 mW, idle   8.298 mW, ratio  9.50%  (judged)
   typ   busy  106.026 mW, idle  10.216 mW, ratio  9.64%  (information)
   fast  busy  129.763 mW, idle  12.491 mW, ratio  9.63%  (information)
   PASS idle power: 9.50% of full load at the slow corner, at most 15%

Idle power is 9.50% of full load at the slow corner, against the limit of
15%. The SRAMs add 32.0 mW busy (27% of all busy power) and 0.008 mW idle at
that corner, and are not counted. In the idle window the clock trees that
stay on (the partitions' free-running branch and the top's ungated
registers) are 58.5% and 40.7% of each level's idle power. The top
accounts for 5.3 of the 8.3 mW idle.

Against the placed estimate
---------------------------

.. list-table::
   :header-rows: 1

   * - run
     - layout, wires
     - corner
     - busy (mW)
     - idle (mW)
     - ratio
   * - earlier check, in OpenROAD
     - placed, estimated
     - typical
     - 72.573
     - 9.377
     - 12.9%
   * - ``make check-idle-power-estimate``
     - placed, estimated
     - typical
     - 85.473
     - 4.937
     - 5.78%
   * - ``make check-idle-power``
     - final, extracted
     - typical
     - 106.026
     - 10.216
     - 9.64%
   * - ``make check-idle-power``
     - final, extracted
     - slow
     - 87.344
     - 8.298
     - 9.50%

The first row is the check as committed before this change, run again on
the same build. The 10.7% (13.5 of 126.3 mW) that the documents quoted was
not reproduced on the current layout. Against the router's own placed
estimate, the final layout (clock trees, extracted wires and the cells added
after placement) raises busy power by 24% and idle power by 107%, so the
ratio rises from 5.78% to 9.64% at the typical corner.

The router and OpenROAD differ on the internal power of flip-flops. A short
script, not kept in the project, read the final layout of lane 0 with the same
inputs in both at the typical corner. Both give the same clock (4.932 mW busy,
0.540 mW idle) and combinational power (within 2%), but OpenROAD gives 17.11
mW sequential power busy where the router gives 11.76 mW, and 0.666 mW idle
where the router gives 0.334 mW. A flip-flop whose clock runs in the idle
window and whose data is held (``delay_state[0]``, an ``sg13g2_sdfrbpq_1``)
shows the cause in the idle window:

.. code-block:: text

   router     2.920683e-06 0.000000e+00 7.207790e-10 2.921404e-06 delay_state\[0\]$_DFF_PN0_
   OpenROAD   5.808465e-06 0.000000e+00 7.207790e-10 5.809186e-06 delay_state\[0\]$_DFF_PN0_

The cell's CLK pin tables give 20.8 to 21.4 fJ for one rise and one fall
with the data held, which is 2.77 to 2.85 uW at 133 MHz. The router's figure
is within 3% of that, and
OpenROAD's is twice the router's. The difference in busy sequential
power, where data pins toggle, and in the SRAMs' internal power of the
placed estimate (3.48 against 9.52 mW per partition) was not traced further.

Checked and not checked
-----------------------

``make check-idle-power-faults`` makes nine report sets that the judge must
reject and one that it must pass, then moves the idle window onto the busy
one and runs the whole check on the final layout. It took 7 min 34 s and
9 min 14 s in two runs on three cores:

.. code-block:: text

   PASS idle power: 6.80% of full load at the slow corner, at most 15%
   FAIL idle power: idle is 20.33% of full load at slow, over 15%
   FAIL idle power: the idle dump build/checks/idle_power/cases/empty_dump/idle.vcd holds no activity after its first time step
   FAIL idle power: cannot read the idle dump build/checks/idle_power/cases/missing_dump/idle.vcd: [Errno 2] No such file or directory: 'build/checks/idle_power/cases/missing_dump/idle.vcd'
   FAIL idle power: no Clock section in build/checks/idle_power/cases/missing_section/lane.power.idle.u_lane2.slow.json
   FAIL idle power: unparsed line in build/checks/idle_power/cases/unparsed_listing/top.txt: 'POWER top idle tb/dut'
   FAIL idle power: unparsed line in build/checks/idle_power/cases/unparsed_report/top.activity.idle.dut.txt: '[WARNING STA-9775] idle.vcd: no signal has the name of a pin; see -scope.'
   FAIL idle power: 4 reports for the idle window at fast, expected 5
   FAIL idle power: u_lane0 (rsmp_lane) carries internal or leakage power in build/checks/idle_power/cases/partition_power/top.power.busy.dut.slow.json
   FAIL idle power: 1 cell drivers have no parasitics in build/checks/idle_power/cases/unextracted_net/lane.parasitics.slow.txt, first u_farrow._0412_/Y
   slow  busy   87.344 mW, idle  87.344 mW, ratio 100.00%  (judged)
   FAIL idle power: idle is 100.00% of full load at slow, over 15%

Not checked:

* The simulation has no cell delays, so glitch power is left out.
* Each window is 7,500 ns (1,000 core cycles) of one workload. Other traffic
  was not simulated.
* Only mode ``func`` is analysed, with scan off.
* The power grid's own losses are not part of standard-cell power.
