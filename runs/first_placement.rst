First placement and the lag count
=================================

lane-place-1 and top-place-1 took the first complete RTL through synthesis,
scan replacement, floorplan, power grid and timing-driven placement at full
size, with the clock at 7.5 ns from the start. Both met setup at the slow
corner with 5% OCV and ideal clocks:

.. code-block:: text

   rsmp_lane  worst +1.112 ns  u_farrow.g_part[1].u_step1.carry_q[1] -> result[35], 33 cells
   rsmp_top   worst +0.336 ns  scan lockup latch (core_clk) -> u_ahb_slave.hrdata[30] (hclk)
   rsmp_top   core_clk worst +1.986 ns, u_register_access.access_address[1] -> read_data[2]

No RTL change was needed for timing. The partition then synthesized to
17,670 cells at eight lags, against a plan of 15,500, so the lag count was
set from three syntheses of the same RTL:

.. list-table::
   :header-rows: 1

   * - NUM_LAGS
     - cells
     - registers
     - area (um2, SRAMs included)
   * - 4
     - 15,377
     - 2,296
     - 435,831
   * - 6
     - 16,518
     - 2,430
     - 452,222
   * - 8
     - 17,670
     - 2,564
     - 469,242

Four lags come nearest the plan and were taken (commit 0b808c3). With four
lags both levels were rebuilt to GDS with no negative slack, which the rows
from lane-cts-1 on record. The placement of the partition at four lags had
57.5% utilization and the top's own cells 66.1% of the column.
