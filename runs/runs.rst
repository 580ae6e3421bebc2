Layout runs
===========

Each row is one run of the flow, in the order they were made. The first two
rows are of the RTL with eight lags, and every later row of the RTL with four. Setup and hold are the worst slack over the slow and fast corners
in mode ``func``, with the scan enable and test mode free as the flow repairs
them, after the last stage reached. Overflow is that of the last global route,
in tracks. DRC is the router's own count after detailed routing. Area is the
standard-cell area over the core, partitions and SRAMs included.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - setup WNS / TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
     - record
   * - lane-place-1
     - rsmp_lane
     - placement, NUM_LAGS = 8
     - 0 / 0 (worst +1.11)
     - n/a
     - n/a
     - n/a
     - 58%
     - :doc:`first_placement`
   * - top-place-1
     - rsmp_top
     - placement, NUM_LAGS = 8
     - 0 / 0 (worst +0.34)
     - n/a
     - n/a
     - n/a
     - 67% of the column
     - :doc:`first_placement`
   * - lane-cts-1
     - rsmp_lane
     - clock tree
     - 0 / 0 (worst +1.04)
     - +0.100
     - n/a
     - n/a
     - 59.8%
     - :doc:`lane_clock_tree`
   * - lane-cts-2
     - rsmp_lane
     - clock tree
     - 0 / 0 (worst +1.04)
     - +0.100
     - n/a
     - n/a
     - 59.8%
     - :doc:`lane_clock_tree`
   * - lane-final-1
     - rsmp_lane
     - final, extracted
     - 0 / 0 (worst +0.90)
     - +0.072 (shift -0.124)
     - 2
     - 0
     - 59%
     - :doc:`lane_shift_hold`
   * - lane-final-2
     - rsmp_lane
     - final, extracted
     - 0 / 0 (worst +0.84)
     - +0.071 (shift +0.071)
     - 4
     - 0
     - 59%
     - :doc:`lane_shift_hold`
   * - top-cts-1
     - rsmp_top
     - clock tree
     - -1.146 / -1.146
     - +0.108
     - n/a
     - n/a
     - 92%
     - :doc:`top_clock_trees`
   * - top-cts-2
     - rsmp_top
     - clock tree
     - -1.411 / -1.411
     - +0.100
     - n/a
     - n/a
     - 92%
     - :doc:`top_clock_trees`
   * - top-cts-3
     - rsmp_top
     - clock tree
     - 0 / 0 (worst +0.23)
     - +0.101
     - n/a
     - n/a
     - 92%
     - :doc:`top_clock_trees`
   * - top-route-1
     - rsmp_top
     - detailed route
     - 0 / 0 (worst +0.08)
     - +0.111
     - 515
     - 0
     - 92%
     - :doc:`top_routing`
   * - top-route-2
     - rsmp_top
     - final, extracted
     - -5.009 / -10.018
     - +0.105 (shift -0.000)
     - 6
     - 0
     - 92%
     - :doc:`top_routing`
   * - lane-final-3
     - rsmp_lane
     - final, extracted
     - 0 / 0 (worst +1.01)
     - +0.078 (shift +0.078)
     - not kept
     - not kept
     - not kept
     - :doc:`stage_slack`
   * - top-final-1
     - rsmp_top
     - final, extracted
     - 0 / 0 (worst +0.10)
     - +0.101 (shift +0.059)
     - not kept
     - not kept
     - not kept
     - :doc:`lane_clock_balance`
   * - lane-final-4
     - rsmp_lane
     - final, extracted
     - 0 / 0 (worst +0.83)
     - +0.079 (shift +0.079)
     - 0
     - 0
     - 59%
     - :doc:`stage_slack`, :doc:`wire_capacitance`
   * - top-final-2
     - rsmp_top
     - final, extracted
     - 0 / 0 (worst +0.10)
     - +0.093 (shift +0.062)
     - 8
     - 0
     - 92%
     - :doc:`lane_clock_balance`
   * - lane-eco-1
     - rsmp_lane
     - ECO, nothing to repair; final, extracted
     - 0 / 0 (worst +0.83)
     - +0.079 (shift +0.079)
     - no reroute
     - 0
     - 59%
     - :doc:`eco`
   * - top-eco-1
     - rsmp_top
     - ECO, nothing to repair; final, extracted
     - 0 / 0 (worst +0.10)
     - +0.093 (shift +0.062)
     - no reroute
     - 0
     - 92%
     - :doc:`eco`
   * - lane-eco-trial-1
     - rsmp_lane
     - ECO under tightened constraints, one round
     - 0 / 0 (worst +0.061)
     - +0.029 (shift +0.079)
     - not reported
     - 0
     - not kept
     - :doc:`eco`
   * - lane-final-5
     - rsmp_lane
     - final, extracted
     - 0 / 0 (worst +0.83)
     - +0.079 (shift +0.079)
     - as lane-final-4
     - as lane-final-4
     - 59%
     - :doc:`wire_crowding`
   * - top-final-3
     - rsmp_top
     - final, extracted
     - 0 / 0 (worst +0.10)
     - +0.093 (shift +0.062)
     - as top-final-2
     - as top-final-2
     - 92%
     - :doc:`wire_crowding`

   * - lane-final-6
     - rsmp_lane
     - final, extracted
     - 0 / 0 (worst +0.50)
     - +0.079 (shift +0.079)
     - 0
     - 0
     - 59%
     - :doc:`wire_forecast`
   * - top-final-4
     - rsmp_top
     - final, extracted
     - 0 / 0 (worst +0.09)
     - +0.093 (shift +0.052)
     - not kept
     - 0
     - 92%
     - :doc:`wire_forecast`
   * - lane-final-7
     - rsmp_lane
     - final, extracted
     - 0 / 0 (worst +1.23)
     - +0.078 (shift +0.078)
     - not kept
     - not kept
     - 59%
     - :doc:`wire_forecast`
   * - top-final-5
     - rsmp_top
     - final, extracted
     - 0 / 0 (worst +0.12)
     - +0.094 (shift +0.066)
     - not kept
     - not kept
     - 92%
     - :doc:`wire_forecast`

   * - lane-final-8
     - rsmp_lane
     - final, extracted
     - 0 / 0 (worst +0.83)
     - +0.079 (shift +0.079)
     - as lane-final-4
     - as lane-final-4
     - 59%
     - :doc:`wire_forecast`
   * - top-final-6
     - rsmp_top
     - final, extracted
     - 0 / 0 (worst +0.10)
     - +0.093 (shift +0.062)
     - as top-final-2
     - as top-final-2
     - 92%
     - :doc:`wire_forecast`
   * - lane-final-9
     - rsmp_lane
     - final, extracted
     - 0 / 0 (worst +0.83)
     - +0.101 (shift +0.098)
     - 3
     - 0
     - 59%
     - :doc:`clock_balance`
   * - top-final-7
     - rsmp_top
     - final, extracted
     - 0 / 0 (worst +0.13)
     - +0.089 (shift +0.062)
     - 11
     - 0
     - 92%
     - :doc:`clock_balance`
   * - lane-final-10
     - rsmp_lane
     - final, extracted
     - 0 / 0 (worst +0.72)
     - +0.094 (shift +0.080)
     - 1
     - 0
     - 59%
     - :doc:`clock_balance`
   * - top-final-8
     - rsmp_top
     - final, extracted
     - 0 / 0 (worst +0.09)
     - +0.102 (shift +0.070)
     - 18
     - 0
     - 92%
     - :doc:`clock_balance`
   * - top-final-9
     - rsmp_top
     - final, extracted
     - 0 / 0 (worst +0.09)
     - +0.102 (shift +0.070)
     - 18
     - 0
     - 92%
     - :doc:`clock_balance`
   * - lane-final-11
     - rsmp_lane
     - final, extracted
     - 0 / 0 (worst +0.78)
     - +0.097 (shift +0.081)
     - 1
     - 0
     - 59%
     - :doc:`clock_balance`
   * - top-final-10
     - rsmp_top
     - final, extracted
     - 0 / 0 (worst +0.09)
     - +0.080 (shift +0.028)
     - n/a
     - n/a
     - n/a
     - :doc:`clock_balance`
   * - top-final-11
     - rsmp_top
     - final, extracted
     - 0 / 0 (worst +0.08)
     - +0.079 (shift +0.027)
     - 30
     - 0
     - 92%
     - :doc:`clock_balance`
   * - lane-release
     - rsmp_lane
     - final, extracted
     - 0 / 0 (worst +0.78)
     - +0.097 (shift +0.081)
     - 1
     - 0
     - 59%
     - :doc:`release_build`, :doc:`release_1_0`
   * - top-eco-1
     - rsmp_top
     - ECO on top-release, final, extracted
     - 0 / 0 (worst +0.09)
     - +0.079 (shift +0.031)
     - n/a
     - 0
     - 92%
     - :doc:`release_1_1_eco`
   * - top-eco-2
     - rsmp_top
     - ECO on top-release, final, extracted
     - 0 / 0 (worst +0.02)
     - +0.079 (shift +0.029)
     - n/a
     - 0
     - 92%
     - :doc:`release_1_1_eco`
   * - top-eco-3
     - rsmp_top
     - ECO on top-release, final, extracted
     - 0 / 0 (worst +0.09)
     - +0.079 (shift +0.030)
     - n/a
     - 0
     - 92%
     - :doc:`release_1_1_eco`
   * - top-eco-4
     - rsmp_top
     - ECO on top-release, final, extracted
     - 0 / 0 (worst +0.08)
     - +0.079 (shift +0.029)
     - n/a
     - 0
     - 92%
     - :doc:`release_1_1_eco`, :doc:`release_1_1`
   * - top-release
     - rsmp_top
     - final, extracted
     - 0 / 0 (worst +0.08)
     - +0.079 (shift +0.027)
     - 30
     - 0
     - 92%
     - :doc:`release_build`, :doc:`release_1_0`, :doc:`top_ir_drop`
   * - lane-r2-1
     - rsmp_lane
     - final, extracted; release 1.1's RTL with spare cells, pins placed afresh
     - 0 / 0 (worst +0.82)
     - +0.096
     - 0
     - 0
     - not read
     - :doc:`release_2_0_layout`
   * - top-r2-1
     - rsmp_top
     - final, extracted; release 1.1's RTL with spare cells, pins placed afresh
     - 0 / 0 (worst +0.03)
     - +0.105 (shift +0.033)
     - 176
     - 0
     - not read
     - :doc:`release_2_0_layout`
   * - top-r2-2
     - rsmp_top
     - final; Metal2 0.2 held back, parent step in the clock balance
     - 0 / 0 (worst +0.05)
     - +0.105 (shift +0.050)
     - 1
     - 0
     - not read
     - :doc:`release_2_0_layout`
   * - top-r2-3
     - rsmp_top
     - final; Metal4 0.05 held back
     - 0 / 0 (worst +0.03)
     - +0.105
     - 0
     - 0
     - not read
     - :doc:`release_2_0_layout`
   * - top-r2-4
     - rsmp_top
     - final; clock balance keeps its best round, 0.03 ns margin
     - 0 / 0 (worst +0.03)
     - +0.105 (shift +0.040)
     - 0
     - 0
     - not read
     - :doc:`release_2_0_layout`
   * - lane-r2-2
     - rsmp_lane
     - final, extracted; pins from release 1.1's list, spare clocks tied
     - 0 / 0 (worst +0.81)
     - +0.098
     - 0
     - 0
     - 59%
     - :doc:`release_2_0_layout`
   * - top-r2-5
     - rsmp_top
     - final, extracted; pins from release 1.1's list, spare clocks tied
     - 0 / 0 (worst +0.15)
     - +0.105 (shift +0.091)
     - 0
     - 0
     - 92%
     - :doc:`release_2_0_layout`
   * - lane-release-2
     - rsmp_lane
     - final, extracted; release 2.0
     - 0 / 0 (worst +0.81)
     - +0.098
     - 0
     - 0
     - 59%
     - :doc:`release_2_0`
   * - top-release-2
     - rsmp_top
     - final, extracted; release 2.0
     - 0 / 0 (worst +0.15)
     - +0.105 (shift +0.091)
     - 0
     - 0
     - 92%
     - :doc:`release_2_0`, :doc:`release_2_0_layout`
   * - top-metal-1
     - rsmp_top
     - final, extracted; LOCK on a gated core_clk leaf
     - 0 / 0 (worst +0.15)
     - +0.105 (shift +0.091)
     - n/a
     - 0
     - 92%
     - :doc:`release_2_1`
   * - top-metal-2
     - rsmp_top
     - final, extracted; LOCK on the nearest leaf with room, 300 um away
     - 0 / 0 (worst +0.15)
     - +0.105 (shift +0.091)
     - n/a
     - 0
     - 92%
     - :doc:`release_2_1`
   * - top-metal-3
     - rsmp_top
     - final, extracted; LOCK on a spare buffer leaf
     - 0 / 0 (worst +0.15)
     - +0.105 (shift +0.091)
     - n/a
     - 0
     - 92%
     - :doc:`release_2_1`
   * - top-metal-4
     - rsmp_top
     - final, extracted; the spare buffer leaf loaded by a spare NAND2
     - 0 / 0 (worst +0.15)
     - +0.105 (shift +0.091)
     - n/a
     - 0
     - 92%
     - :doc:`release_2_1`
   * - lane-release-2-1
     - rsmp_lane
     - final, extracted; release 2.1 (release 2.0's partition)
     - 0 / 0 (worst +0.81)
     - +0.098
     - 0
     - 0
     - 59%
     - :doc:`release_2_1`
   * - top-release-2-1
     - rsmp_top
     - final, extracted; release 2.1, the metal-only ECO
     - 0 / 0 (worst +0.15)
     - +0.105 (shift +0.091)
     - n/a
     - 0
     - 92%
     - :doc:`release_2_1`
   * - lane-rules-1
     - rsmp_lane
     - final, extracted; 2x rule on nets over 75 um
     - 0 / 0 (worst +0.80)
     - +0.085
     - 3
     - 0
     - 59%
     - :doc:`wire_rules`
   * - lane-rules-2
     - rsmp_lane
     - global route, stopped; 6x rule
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`wire_rules`
   * - lane-rules-3
     - rsmp_lane
     - final, extracted; 3x rule, lower layer adjustments
     - 0 / 0 (worst +0.76)
     - +0.073
     - 0
     - 0
     - 60%
     - :doc:`wire_rules`
   * - lane-rules-4
     - rsmp_lane
     - final, extracted; as lane-rules-3, Metal2 at 1x
     - 0 / 0 (worst +0.74)
     - +0.094
     - 0
     - 0
     - 60%
     - :doc:`wire_rules`
   * - top-rules-1
     - rsmp_top
     - detailed route, stopped; long-net rule
     - n/a
     - n/a
     - 71
     - n/a
     - 92%
     - :doc:`wire_rules`
   * - top-rules-2
     - rsmp_top
     - final, extracted; clock rule alone
     - 0 / 0 (worst +0.21)
     - +0.115
     - 0
     - 0
     - 92%
     - :doc:`wire_rules`
   * - lane-rules-5
     - rsmp_lane
     - final, extracted; clock rule at 1x width, 4x spacing
     - 0 / 0 (worst +0.76)
     - +0.095
     - 1
     - 0
     - 60%
     - :doc:`wire_rules`
   * - lane-rules-6
     - rsmp_lane
     - final, extracted; clock rule at 2x width, 2x spacing
     - 0 / 0 (worst +0.76)
     - +0.081
     - 0
     - 0
     - 60%
     - :doc:`wire_rules`
   * - top-rules-3 to -7
     - rsmp_top
     - final, extracted; clock rule variants on lane-rules-3
     - not kept
     - not kept
     - not kept
     - not kept
     - 92%
     - :doc:`wire_rules`
   * - top-rules-8
     - rsmp_top
     - final, extracted; on lane-rules-5
     - 0 / 0 (worst +0.19)
     - +0.093
     - 0
     - 0
     - 92%
     - :doc:`wire_rules`
   * - top-rules-9
     - rsmp_top
     - final, extracted; on lane-rules-6
     - 0 / 0 (worst +0.13)
     - +0.090
     - 0
     - 0
     - 92%
     - :doc:`wire_rules`
   * - lane-release-3-0
     - rsmp_lane
     - final, extracted; release 3.0
     - 0 / 0 (worst +0.81)
     - +0.098
     - 0
     - 0
     - 59%
     - :doc:`release_3_0`
   * - top-release-3-0
     - rsmp_top
     - final, extracted; release 3.0, LOCK in the RTL
     - 0 / 0 (worst +0.08)
     - +0.104 (shift +0.068)
     - 0
     - 0
     - 92%
     - :doc:`release_3_0`

   * - lane-power-1
     - rsmp_lane
     - final, extracted; read enables, gates on seven register groups
     - 0 / 0 (worst +0.88)
     - +0.096
     - 0
     - 0
     - 59%
     - :doc:`power_recovery`
   * - top-power-1
     - rsmp_top
     - final, extracted; gates on the register file
     - 0 / 0 (worst +0.01)
     - +0.108
     - 2
     - 0
     - 92%
     - :doc:`power_recovery`
   * - lane-power-2
     - rsmp_lane
     - final, extracted; as lane-power-1, loop filter gate, 2x leaves
     - 0 / 0 (worst +0.71)
     - +0.084
     - 0
     - 0
     - 60%
     - :doc:`power_recovery`
   * - top-power-2
     - rsmp_top
     - final, extracted; as top-power-1, 2x leaves
     - 0 / 0 (worst +0.10)
     - +0.094
     - 0
     - 0
     - 92%
     - :doc:`power_recovery`
   * - lane-power-3
     - rsmp_lane
     - final, extracted; as lane-power-2 without the register block's gates
     - 0 / 0 (worst +0.68)
     - +0.085
     - 0
     - 0
     - 59%
     - :doc:`power_recovery`
   * - top-power-3
     - rsmp_top
     - final, extracted; release 3.0's RTL, 2x leaves
     - 0 / 0 (worst +0.06)
     - +0.101
     - 0
     - 0
     - 92%
     - :doc:`power_recovery`
   * - lane-power-4
     - rsmp_lane
     - final, extracted; as lane-power-3 without the loop filter gate, placement at 7%
     - 0 / 0 (worst +0.76)
     - +0.093
     - 0
     - 0
     - 59%
     - :doc:`power_recovery`
   * - top-power-4
     - rsmp_top
     - final, extracted; as top-power-3 on lane-power-4
     - 0 / 0 (worst +0.14)
     - +0.116
     - 0
     - 0
     - 92%
     - :doc:`power_recovery`
   * - lane-slack-0
     - rsmp_lane
     - final, extracted; release 4.1's RTL on release 4.0's flow
     - 0 / 0 (worst +1.08)
     - +0.089
     - 1
     - 0
     - 59%
     - :doc:`stage_slack`
   * - lane-slack-1
     - rsmp_lane
     - final, extracted; as lane-slack-0 with repairs that move no cell
     - 0 / 0 (worst +1.07)
     - +0.089
     - 1
     - 0
     - 59%
     - :doc:`stage_slack`
   * - top-slack-1
     - rsmp_top
     - final, extracted; on lane-slack-1 with repairs that move no cell
     - -0.007 / -0.007
     - +0.111
     - 0
     - 0
     - 92%
     - :doc:`stage_slack`
   * - top-slack-2
     - rsmp_top
     - final, extracted; as top-slack-1 with hclk's root delayed to core_clk's latency
     - 0 / 0 (worst +0.10)
     - +0.101
     - 0
     - 0
     - 92%
     - :doc:`stage_slack`
   * - lane-150-1
     - rsmp_lane
     - final at 6.667 ns, the flow's own report; views for top-150-1
     - 0 / 0 (worst +0.522)
     - +0.097
     - 1 track
     - not run
     - 58%
     - :doc:`speed_trial`
   * - top-150-1
     - rsmp_top
     - placed at 6.667 ns, the scan path of Q-1 bounded; flat with lane-150-1's placement
     - 0 / 0 (worst +0.564 flat, +1.214 own)
     - not repaired
     - not routed
     - not run
     - 91%
     - :doc:`speed_trial`
   * - top-150-2
     - rsmp_top
     - as top-150-1 without the bound, on a partition placed anew
     - 0 / 0 (worst +0.564 flat, +1.484 own)
     - not repaired
     - not routed
     - not run
     - 91%
     - :doc:`speed_trial`
   * - lane-500-1
     - rsmp_lane
     - final at 6.667 ns; clock balance without 1x leaves, one 2x delay buffer
     - 0 / 0 (worst +0.410)
     - +0.103
     - 0
     - 0
     - 59%
     - :doc:`release_5_0`
   * - top-500-1
     - rsmp_top
     - final on lane-500-1; port register skew 0.134 ns in mode ``shift``
     - 0 / 0 (worst +0.593)
     - +0.097
     - 0
     - 0
     - 92%
     - :doc:`release_5_0`
   * - lane-500-2
     - rsmp_lane
     - as lane-500-1, delay buffer and leaf sized together
     - 0 / 0 (worst +0.408)
     - +0.103
     - 0
     - 0
     - 59%
     - :doc:`release_5_0`
   * - lane-500-3
     - rsmp_lane
     - as lane-500-2, the least delay of equal pairs; release 5.0's partition
     - 0 / 0 (worst +0.463)
     - +0.103
     - 0
     - 0
     - 59%
     - :doc:`release_5_0`
   * - top-500-2
     - rsmp_top
     - on lane-500-3, partitions centred on the latest; release 5.0's top
     - 0 / 0 (worst +0.517)
     - +0.101
     - 0
     - 0
     - 92%
     - :doc:`release_5_0`
   * - lane-slack-500-1
     - rsmp_lane
     - as lane-500-2 with placement density 0.55
     - 0 / 0 (worst +0.245)
     - +0.079
     - not kept
     - not kept
     - 59%
     - :doc:`release_5_0`
   * - lane-slack-500-2
     - rsmp_lane
     - as lane-500-2 with scan flops sizable to 2x in repair
     - not kept
     - not kept
     - not kept
     - not kept
     - 59%
     - :doc:`release_5_0`
   * - lane-510-1
     - rsmp_lane
     - final, release 5.1's RTL (loop gains); release 5.1's partition
     - 0 / 0 (worst +0.526)
     - +0.096
     - 0
     - 0
     - 60%
     - :doc:`release_5_1`
   * - top-510-1
     - rsmp_top
     - final on lane-510-1, commit 943e83c (skew monitor, AHB crossing)
     - 0 / 0 (worst +0.632)
     - +0.124
     - not kept
     - not kept
     - not kept
     - :doc:`release_5_1`
   * - top-510-2
     - rsmp_top
     - as top-510-1 with the count check and slip counters of commit
       1ec9747; release 5.1's top
     - 0 / 0 (worst +0.292)
     - +0.111
     - 2
     - 0
     - 92%
     - :doc:`release_5_1`
   * - top-510-3
     - rsmp_top
     - final from top-510-2's routed layout; partitions' pins gathered by
       size in the clock balance, no whole pin buffer taken back
     - 0 / 0 (worst +0.289)
     - +0.111
     - 2
     - 0
     - 92%
     - :doc:`clock_eco_rounds`
   * - lane-520-1
     - rsmp_lane
     - final, release 5.2's RTL (event flags on the core reset); release
       5.2's partition
     - 0 / 0 (worst +0.495)
     - +0.087
     - 1
     - 0
     - 60%
     - :doc:`release_5_2`
   * - top-520-1
     - rsmp_top
     - final on lane-520-1, release 5.2's RTL and the clock balance of
       top-510-3; release 5.2's top
     - 0 / 0 (worst +0.822)
     - +0.109
     - 3
     - 0
     - 92%
     - :doc:`release_5_2`
   * - lane-530-1
     - rsmp_lane
     - final, release 5.3's flow and constraints, the same layout as
       lane-520-1; release 5.3's partition
     - 0 / 0 (worst +0.495)
     - +0.087
     - 1
     - 0
     - 60%
     - :doc:`release_5_3`
   * - top-530-1
     - rsmp_top
     - final on lane-530-1, release 5.2's RTL and flow with the core-alive
       synchronizer's first stage bounded in the constraints
     - 0 / 0 (worst +0.666)
     - +0.091
     - 1
     - 0
     - 92%
     - :doc:`release_5_3`
   * - top-530-2
     - rsmp_top
     - top-530-1 from its clock balance stage, with the tree leaf of a late
       partition pin sized; release 5.3's top
     - 0 / 0 (worst +0.680)
     - +0.110
     - 1
     - 0
     - 92%
     - :doc:`release_5_3`

The top's utilization counts the four partitions as cells over the whole core.
Its own cells fill 66.1% of the column (``make check-floorplan-top``).

lane-final-3 and top-final-1 were the first builds with the wire pattern of
:doc:`wire_capacitance`, the lane clock balance and the kept reset buffers.
lane-final-4 and top-final-2 also size no cell down in setup repair after
the tree. Overflow, DRC and area of the first pair were not kept.

lane-eco-1 and top-eco-1 are the builds of lane-final-4 and top-final-2
taken through the ECO stage, which found nothing to repair and left both
layouts as they were. lane-eco-trial-1 was timed against the tightened
constraints of ``tests/cases/eco/``, not the specification's.

lane-final-5 and top-final-3 add the kit's crowding factors to the estimate,
which the router does not apply with two corners, so both layouts came out
as those of lane-final-4 and top-final-2.

lane-final-6 and top-final-4 estimate for the route stage's setup repair by a
forecast of the extraction, and lane-final-7 and top-final-5 repair setup
there to a margin of 1.3 ns. Neither kept the slack correlation, and the flow
went back to the estimate of lane-final-4. lane-final-8 and top-final-6 are
that flow, and their DEF files are those of lane-final-4 and top-final-2.

The own checks on lane-final-4 and top-final-2 have records of their own:
:doc:`clock_tree_check` (the clock tree bounds, one miss in mode ``shift``)
and :doc:`idle_power` (idle power on the routed layout, 9.50% at the slow
corner).

lane-final-9 and top-final-7 hold the clock trees to a skew of 0.05 ns, and
the top centres the partitions' ``core_clk`` registers on its own after the
tree. The top's clock tree check still misses in mode ``shift`` at the slow
corner (0.123 ns).

lane-final-10 and top-final-8 are the RTL that waits 7 cycles before ACQUIRE
records the marker toggle, built with the flow of lane-final-9 and
top-final-7. top-final-9 adds the clock balance on extracted parasitics
after routing, which resized two of the top's leaf buffers and left the
partition as it was. Its clock tree check passes all eight sessions (top
``shift`` slow 0.104 to 0.086 ns). Overflow is read from the route stage's
log, since the balance rerouted only four nets. The partition's slack
correlation fails after placement (0.388 ns at three ends), which came with
the resynthesis.

lane-final-11 and top-final-10 repair setup at placement to 6% of the period,
and the partition's slack correlation passes again (0.382 ns from
placement). The top's clock tree check failed in three sessions, with two
partitions 0.123 and 0.128 ns after the top's own registers. Its overflow,
DRC and area were not kept. top-final-11 sizes the partitions' pin buffers in
the tree stage and centres the partitions and their lane clocks again in the
clock balance stage, and its clock tree check passes all eight sessions.

lane-release and top-release are release 1.0: commit a816878 built from a
fresh clone with an empty build folder and signed off, then judged with
``signoff run --release`` at both levels (SIGNOFF PASS).

top-eco-1 to top-eco-4 are release 1.1's functional ECO on the routed top
of release 1.0, which the flow rebuilds from this checkout, with the
partition of top-release unchanged. Overflow is not given, since the ECO
routes only the touched nets incrementally. top-eco-1 failed the clock tree
check in mode ``shift`` at the slow corner (0.108 ns), because the new flops'
leaves were late. top-eco-2 placed each leaf's flops together and sized the
new leaf buffers on extraction, and passed that check at 0.094 ns, but the
sign-off command read -0.076 ns on the read multiplexer's path into
``read_data[6]``, where the flow read +0.022 ns (top-eco-1: +0.295 ns). top-eco-3 taps the decode's
address bits through buffers and spaces the mask nets: sign-off reads
+0.133 ns at the top's worst path and +0.400 ns on the multiplexer's.
top-eco-4 is release 1.1, the same stage without an unused read of release
1.0's parasitics, whose absence changes the router's order and some of the
ECO's wires: sign-off reads +0.132 ns and +0.380 ns, and its clock tree check
passes at 0.096 ns.

lane-r2-1 to top-r2-5 lay release 1.1's function out afresh with spare
cells, towards release 2.0. Their setup and hold are the flow's own figures
on its extraction after the final stage, and their overflow is that of the
routing stage's global routes. top-r2-1 overflowed by 176 tracks, and its
core_clk skew in mode ``shift`` ended at 0.095 ns; the next runs fixed the
routing at the top and the clock balance (runs/release_2_0_layout.rst).
lane-r2-2 and top-r2-5 place the pins from release 1.1's lists and tie the
spare flops' clocks; their clock balance ends at 0.080 ns.

lane-release-2 and top-release-2 are release 2.0: commit a816004 built from
a fresh clone with an empty build folder and signed off, then judged with
``signoff run --release`` at both levels (SIGNOFF PASS). Their final DEFs
equal those of lane-r2-2 and top-r2-5 byte for byte. Sign-off reads setup
+0.881 ns and +0.226 ns, and hold +0.092 ns and +0.101 ns.

top-metal-1 to top-metal-4 are release 2.1's metal-only ECO on the routed
top of release 2.0, which the flow rebuilds from this checkout, with
top-release-2's partition unchanged. Each keeps every cell and reroutes only
the nets whose pins it changes, on Metal1 to Metal5, so overflow is not
given, and the flow's slack equals release 2.0's to the picosecond. The
sign-off command found top-metal-1's LOCK flop on a leaf behind the
aligner's clock gate (equiv and rtl fail). top-metal-2 passed sign-off but
failed the clock tree check in mode ``shift`` at the slow corner (0.142 ns).
top-metal-3 read 0.103 ns there, with LOCK 25 ps early, and top-metal-4
0.086 ns (runs/release_2_1.rst).

lane-release-2-1 and top-release-2-1 are release 2.1: commit 8c4a749 built
from a fresh clone with an empty build folder and signed off, then judged
with ``signoff run --release`` on the partition and on
``signoff/rsmp_top_lock.toml`` (SIGNOFF PASS). The partition's final DEF
equals lane-release-2's, and the top's equals top-metal-4's, byte for byte.
Sign-off reads setup +0.881 ns and +0.225 ns, and hold +0.092 ns and
+0.101 ns.

lane-rules-1 to top-rules-2 are the fourth attempt at the capacitance
correlation, with non-default routing rules, on release 2.1's function in
``rtl/`` (runs/wire_rules.rst). Their setup and hold are the flow's own
figures after the final stage. lane-rules-2 and top-rules-1 were stopped
when most ruled nets gave their rule up. The tops on lane-rules-3 missed the
specification's port register skew, and the partitions whose tops held it
(lane-rules-5 and -6) lost share on a layer, so release 3.0 takes no rule.

lane-release-3-0 and top-release-3-0 are release 3.0: commit 4de7c86 built
from a fresh clone with an empty build folder and signed off, then judged
with ``signoff run --release`` at both levels. The partition's final DEF
equals lane-release-2's byte for byte. Sign-off reads setup +0.881 ns and
+0.187 ns, and hold +0.092 ns and +0.079 ns.

lane-power-1 to top-power-4 are the four attempts at release 4.0's power
recovery on release 3.0's function (runs/power_recovery.rst). Their setup
and hold are the flow's own figures after the final stage. top-power-1
missed the port register skew in mode ``shift`` (0.122 ns), top-power-2
(0.128 ns) and top-power-3 (0.126 ns) too, and lane-power-1 to -4 all fail
the slack correlation. lane-power-4 and top-power-4 are release 4.0's
layout, with busy power 110.7 mW against the target of 108.5 mW.

lane-slack-0 to top-slack-2 are release 4.1's slack correlation fix
(runs/stage_slack.rst, section Release 4.1). lane-slack-0 fails the slack
correlation with 2 and 4 endpoints, and lane-slack-1 passes it. Both leave
one Metal2 gcell edge one track over its adjusted capacity next to the even
bank's pins and the lane clock's root buffer, where the router reports free
tracks and detailed routing leaves no DRC marker. Release 4.0's partition
had none. The edge came with the new placement of release 4.1's RTL, so
lane-slack-0 has it too. lane-slack-1 and top-slack-2 are release 4.1's
layout.

top-510-3 reruns the top of top-510-2 from its clock balance stage with the
rules of :doc:`clock_eco_rounds`, on lane-510-1. Its routing stage is
top-510-2's, so its overflow is that route's. The clock tree check passed in
all four sessions, with a port register skew of 0.098 ns in mode ``shift``
at the slow corner against top-510-2's 0.103 ns.

lane-520-1 and top-520-1 are release 5.2's layouts, made first in a working
build and then in the release build, whose final DEF files equal the working
build's byte for byte. Their overflow is the last global route's count over
the adjusted capacity, 1 gcell edge in the partition and 3 in the top, each
with free tracks in the final congestion report, and detailed routing leaves
no DRC at either level.

lane-530-1 and top-530-2 are release 5.3's layouts, made first in a working
build and then in the release build, whose final DEF files equal the working
build's byte for byte. The partition's final DEF also equals lane-520-1's.
top-530-1's synthesized netlist and floorplan equal top-520-1's, and its
layout differs from placement on. Its clock balance delayed the top's own
leaves to the partitions with 84 8x buffers, and its standard cells drew
8.980 mW idle at 133 MHz, over the 8.66 mW bound of ``make
check-power-bounds``. top-530-2 reruns it from that stage with the leaf that
drives a late partition pin sized (:doc:`release_5_3`, section Layout). Both
share one routing stage, whose last global route ends with 1 gcell edge over
the adjusted capacity and none short of tracks, and detailed routing leaves
no DRC at either level.
