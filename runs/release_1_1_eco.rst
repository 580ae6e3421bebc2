Functional ECO of release 1.1
=============================

Release 1.1 adds IRQ_MASK (specification, section Interrupt mask) to the
routed top of release 1.0. The top's final database of release 1.0, rebuilt
from this checkout and equal to the release build's hand-off
(``make check-release-base``), is the start. ``flow/function_eco.tcl`` adds
the change as stage ``7_1_function``, the timing ECO stage ``flow/eco.tcl``
follows as ``7_2_eco``, and the final stage writes ``6_final`` in
``build/irq_mask/rsmp_top/``. The partition is not touched. Every figure
below is from the release 1.1 build (runs/release_1_1.rst) unless a
paragraph names an earlier layout.

The change
----------

The functional stage finds every object by query: the access registers'
address, write and step nets, the write data, the read data registers, and
the interrupt level register's fan-in cone down to the status flags. The
cone has 6 gates and reads each of the 16 flags on one pin. The stage log
lists what was added:

.. code-block:: text

   start cells: 21670
   cells added: 83
     sg13g2_buf_1: 10        address taps of the word decode
     sg13g2_nor4_1: 2        word 9 decode
     sg13g2_and4_1: 1
     sg13g2_and2_1: 18       access and write enables, 16 flag terms
     sg13g2_nand2_1: 1       hold enable
     sg13g2_nor2b_1: 1       read enable
     sg13g2_sdfrbp_1: 16     IRQ_MASK, holding the complement
     sg13g2_a22oi_1: 16      next state of each bit
     sg13g2_a21o_1: 16       word 9 into each read data register
     sg13g2_buf_8: 1         clock leaves
     sg13g2_buf_4: 1
   clock leaf eco_clkbuf_leaf_0_core_clk (sg13g2_buf_8) on clknet_9_8__f_core_clk: 8 flops
   clock leaf eco_clkbuf_leaf_1_core_clk (sg13g2_buf_4) on clknet_9_9__f_core_clk: 8 flops
   chain 16: 4 flops between u_register_access.access_wdata\[0\]$_DFFE_PP0P_ and u_register_access.access_wdata\[12\]$_DFFE_PP0P_
   chain 17: 4 flops between u_boundary3.sample_tag\[6\]$_DFF_PP0_ and u_boundary3.delay_move\[1\]$_DFF_PP0_
   chain 18: 4 flops between u_register_access.step_q\[1\]$_DFF_PP0_ and u_register_access.step_q\[2\]$_DFF_PP0_
   chain 19: 4 flops between u_register_access.access_wdata\[9\]$_DFFE_PP0P_ and u_register_access.u_request_sync.stage1_q$_DFF_PP0_
   cells changed: 84, nets rerouted: 181

The mask flops hold the complement of IRQ_MASK and reset to 0, as synthesis
maps a register that resets to 1 (``irq_mask_q[n]$_DFFE_PP1P_`` in the
resynthesized netlist too), and Q_N gives the mask. Each flag pin of the
interrupt cone now takes the flag ANDed with its mask bit, and each read data
register's next state is ORed with the mask bit while word 9 is read, where
release 1.0's read multiplexer gives 0. The leaves near the register file
carry eight flops each already, the kit's fanout limit, so the sixteen flops
hang on two new leaf buffers, each on the nearest net of the tree that
drives only leaf buffers, which keeps the tree's depth. Reset and scan enable
come from the nearest nets of the register file that have a load to spare.
New cells are legalized around the locked start cells, the largest move
from the point aimed at is 73.5 um, and only the nets whose pins or cells
changed are routed again. The router reported no violation and
``check_antennas`` none.

The timing ECO stage then found four of the new enable nets over the fanout
limit of 8, and buffered them (7 cells, 11 nets rerouted). Nothing missed
setup or hold, so it sized no cell.

Two earlier layouts
-------------------

The first ECO layout placed each mask flop between its write data and read
data registers, and its leaf buffers at the centre of their eight flops. The
clock tree check failed in mode ``shift`` at the slow corner:

.. code-block:: text

   core_clk port registers 2.185 to 2.293 ns, mean 2.229 ns, skew 0.108 ns, bound 0.100 ns, 10623 registers
   FAIL clock tree top shift slow: port register skew on core_clk 0.108 ns, over 0.100 ns

The new flops arrived at 2.290 to 2.293 ns, after every other register,
because their flops were spread over about 100 um and each new leaf's wire
was longer than the tree's own. Each group of eight flops is now placed
together with its next-state gates, each leaf buffer sits beside its
parent's driver, and the stage chooses the buffer size from the kit's clock
buffers that gives the least spread of ``core_clk`` arrival over the top's
registers on the extracted layout. The check then passed at 0.094 ns.

The sign-off command's slack check then failed on the second layout:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.076037 ns (at least 0), u_register_access.access_address[3]$_DFFE_PP0P_/Q to u_register_access.read_data[6]$_DFFE_PP0P_/D

The flow's own extraction read +0.022 ns on that path in the second layout
and +0.295 ns in the first, and release 1.0's sign-off had it near +1.0 ns.
The commit that made the fix quotes 0.37 ns between flow and sign-off: that
compared the second layout's sign-off figure with the first layout's flow
figure. On one layout the two differ by about 0.1 ns. The path runs through the read multiplexer,
whose ``nand4`` and ``nor3`` drive 327 um and 267 um of wire. In the flow's
extraction of the first layout, against release 1.0, the address register's
load rose from 104 to 143 fF with the decode's wire, and the two long nets
gained 8 and 9 fF with their length unchanged. In the second, where the
mask flops sat together, sign-off read 154 fF on the address register and
73 and 63 fF on the two nets. The new AND-OR added 0.24 ns. The sixteen mask
nets, about 500 um each from the mask flops to the flag terms, run beside
those wires. Each
address bit now reaches the decode through a small buffer at its register,
and the mask nets have a rule of twice the spacing. On that third layout
sign-off read +0.400 ns on the worst such path, and the flow +0.415 ns. No
setup margin was needed in the timing ECO. The release layout is the same
stage without a read of release 1.0's parasitics that only a dropped choice
of clock parent used. Without it the router orders its work differently and
some of the ECO's wires differ. The figures below are of that layout.

The router moved part of ``scan_in[2]``'s wire inside the top to make room,
so the top's LEF gives that pin other antenna values. Its pins, shapes and
obstructions are those of release 1.0 (``make check-release-partition``).

Before and after
----------------

Release 1.0's figures are from its release build at commit a816878
(runs/release_build.rst). The flow's columns time the extracted layout at
the end of the timing ECO stage, the sign-off columns are the sign-off
command's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0, flow
     - release 1.1, flow
     - release 1.0, sign-off
     - release 1.1, sign-off
   * - setup, func, slow (ns)
     - +0.083
     - +0.084
     - +0.131
     - +0.132
   * - setup, func, fast (ns)
     - +0.638
     - +0.638
     - +0.641
     - +0.641
   * - hold, func, slow (ns)
     - +0.261
     - +0.263
     - +0.340
     - +0.341
   * - hold, func, fast (ns)
     - +0.079
     - +0.079
     - +0.105
     - +0.106
   * - setup, shift, slow (ns)
     - +18.759
     - +18.759
     - +18.760
     - +18.759
   * - hold, shift, slow (ns)
     - +0.138
     - +0.136
     - +0.211
     - +0.198
   * - hold, shift, fast (ns)
     - +0.027
     - +0.029
     - +0.052
     - +0.044
   * - static IR drop
     - 
     - 
     - 0.103%
     - 0.103%
   * - DRC markers, router violations
     - 0
     - 0
     - 0, 0
     - 0, 0
   * - placed cells, synthesized cells, registers
     - 
     - 
     - 9,455, 6,648, 1,784
     - 9,545, 6,738, 1,800
   * - wire length (um)
     - 
     - 
     - 780,689
     - 801,441
   * - core_clk skew at port registers, shift, slow (clock tree check, ns)
     - 0.084
     - 0.096
     - 
     - 

The frozen check compares the final layout with release 1.0's top DEF. It
keeps the ports, the pins' shapes and order, the outline and the placement of
every start cell, and passes:

.. code-block:: text

   cells_added 90   cells_removed 0   cells_resized 0   cells_moved 0   nets_rerouted 359

The 90 cells are the stage's 83 and the timing ECO's 7 buffers. The frozen
check counts 359 nets rerouted against the stages' 192, since it also counts
nets whose wiring the router moved to make room. The configuration's
own goals (no start cell moved or removed, at most 100 added) pass.

Worst paths
-----------

The top's worst setup path is the one of release 1.0, from the lockup latch
``scan_cell_0`` into ``u_ahb_slave.hrdata[9]``, at +0.132 ns in mode ``func``
at the slow corner:

.. code-block:: text

   18.750   18.750   clock core_clk (fall edge)
    2.138   20.888   clock network delay (propagated)
    0.362   21.251 ^ scan_cell_0/Q (sg13g2_dllrq_1)
    0.000   21.251 ^ u_ahb_slave.hrdata[9]$_DFFE_PN0P_/SCD (sg13g2_sdfrbpq_1)
   20.000   20.000   clock hclk (rise edge)
   -0.225   21.657   clock uncertainty
   -0.319   21.338   library setup time

It is not a real path in mode ``func``. The latch sits in chain 19 where the
chain passes from ``core_clk`` to ``hclk``, and its output reaches only the
scan data pin of ``hrdata[9]``, which the flop ignores while ``scan_en`` is 0,
as it is by case analysis in that mode. It binds because the timer still
checks setup at the scan data pin, and because ``core_clk`` and ``hclk`` are
timed together: the latch opens on ``core_clk``'s falling edge at 18.75 ns
and ``hclk`` rises at 20 ns, the closest pair of edges in their common
period, which leaves 1.25 ns. The ECO leaves it as it was. The new word joins
the read multiplexer on ``core_clk``, whose worst path is now the
multiplexer's own into ``read_data[4]`` at +0.380 ns (release 1.0: +0.909 ns
into ``retard_slips_q[47]``).

The worst hold is in mode ``shift`` at the fast corner, +0.044 ns from
``u_ahb_slave.request_toggle`` into ``u_register_access.u_request_sync``'s
first stage, the path of release 1.0 (+0.052 ns). In mode ``func`` the worst
hold is +0.106 ns from ``hwdata[21]``, as before.

Not checked
-----------

The ECO was judged by the sign-off command and the own checks of ``make
signoff`` on the release 1.1 build. The stricter antenna deck that the
kit's notes describe was not run on the new top GDS, as it was not for
release 1.0. No test of the scan chains beyond the shift simulation was run.
