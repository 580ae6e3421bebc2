Release 2.0 layout
==================

Release 2.0 lays release 1.1's function out afresh at both levels, with
spare cells placed after global placement (specification, section Spare
cells). The first layouts, lane-r2-1 and top-r2-1, came from the flow of
release 1.0 with the merged RTL and the spare stage, and showed four
faults against what release 2.0 must keep or fix.

Outline and pins
----------------

Synthesized from release 1.1's RTL the top has 6,738 cells (6,648 before),
and ``flow/outline.py`` widened the column from 156.96 to 158.88 um. The die
grew to 2,463.36 by 1,640.52 um, over the top's die area goal. The script now
holds the column at its frozen 156.96 um, so the die stays 2,461.44 by
1,640.52 um and the column starts at 52.7%.

The floorplan scripts placed the pins afresh with ``place_pins``. The
partition's pins came out where release 1.1 has them, but 191 of the top's
moved along their edges: 100 on the south edge (the AHB port, clocks,
resets and scan) and 91 on the east edge (``out_data``, ``out_valid``,
``out_epoch``), for example ``core_clk`` from x = 2306.30 to 2335.10 um.
Placement of the top's column differs with the new logic, and the pin
placer follows it. Both levels now place every signal pin from a list
written from release 1.1's abstracts (``flow/pins/``), and ``make
check-pins-lane`` and ``-top`` compare the new abstracts with the same
lists: 178 and 347 pins, every shape equal, from lane-r2-2 and top-r2-5 on.

Top routing
-----------

top-r2-1's global route, with 0.4 of Metal2 and 0.15 of Metal4 held back
at the top, ended with 176 tracks of overflow, all vertical:

.. code-block:: text

   Metal2    89209   25087   28.12%   0 / 2 / 101
   Metal4   120075   38252   31.86%   0 / 1 / 75
   Total                               0 / 3 / 176
   Tightest area (2347.2, 720.0) (2376.0, 748.8) um: 110%

The congested gcells lie in the channel east of the partitions (x = 2274 to
2294 um, 74 tracks) and the western half of the column (80 tracks), between
y = 400 and 1,200 um. Their nets are the partitions' register buses and
epoch lines (``u_boundary*.partition_reg_wdata``, ``partition_epoch_sync``)
and the boundary registers that sit in the channel next to the partitions'
pins (338 flops), which run north and south to the register slave in the
middle of the column. Release 1.0's build had the same picture (169
tracks), and its incremental route after repair left 12.

Only vertical capacity is short, in a region where nothing but the top's own
logic uses Metal2 and Metal4, so the next runs held back less of those two
layers. Global routes alone on top-r2-1's tree database, at two threads,
gave:

.. list-table::
   :header-rows: 1

   * - Metal2 / Metal4 held back
     - overflow (tracks)
   * - 0.4 / 0.15 (top-r2-1's settings)
     - 204
   * - 0.3 / 0.15
     - 6
   * - 0.25 / 0.15
     - 1
   * - 0.3 / 0.1
     - 2
   * - 0.2 / 0.15
     - 0
   * - 0.25 / 0.05
     - 0

The same settings at 150 congestion iterations in place of the default
ended at 204 as well. In the flow at eight threads, 0.2 / 0.15 (top-r2-2)
left 1 track in both global routes, and 0.2 / 0.05 (top-r2-3) left none in
either, the first global route and the incremental one after repair. The
flow keeps 0.2 and 0.05 at the top. Detailed routing ended with no violation
at every run, and the partition's settings are unchanged: its global routes
end with none.

The clock balance stage reroutes its few changed nets incrementally on the
routed database. On top-r2-5, as in release 2.0's build, one of its rounds
left one gcell edge over the adjusted capacity by one track, with free
tracks on it, which the detailed router then used; on top-r2-4 two or three
edges a round. Release 1.0's balance showed the same (2 tracks). This is the
only overflow left in either level's flow.

Clock balance
-------------

Release 1.1's top read 0.096 ns of core_clk skew at the port registers in
mode ``shift`` at the slow corner, against the specification's 0.10 ns. The
balance stage aimed at 0.085 ns (0.10 ns less a 0.015 ns margin), and
sign-off's own extraction reads about 10 ps above the flow. top-r2-1 ended
its three rounds at 0.095 ns with five leaves 5 to 9 ps late:

.. code-block:: text

   clock core_clk: clkbuf_leaf_119_core_clk outside, 2.300 to 2.300 ns
   clock core_clk: clkbuf_leaf_119_core_clk kept at sg13g2_buf_4, resizing gave 2.251 to 2.252 ns

The five share one parent. Resizing any one of them moves it 45 ps, but
loads the parent and delays its siblings, so the stage rejected every step.
The stage now also steps a parent whose leaves all lie late (or all early).
top-r2-3 then showed the other fault: round 2 reached 0.087 ns, and round 3
trimmed a partition's pin buffers past their target and ended at 0.103 ns.
The stage now keeps the round that ends nearest its window, in five rounds
at most, and aims at 0.07 ns (a margin of 0.03 ns, twice the gap between
the flow's and sign-off's extraction seen in release 1.1).

.. list-table::
   :header-rows: 1

   * - run
     - before the balance (ns)
     - after (ns)
     - round kept
   * - top-r2-1
     - 0.163
     - 0.095
     - last of 3
   * - top-r2-2
     - 0.190
     - 0.085
     - last of 3
   * - top-r2-3
     - 0.185
     - 0.103
     - last of 3
   * - top-r2-4
     - 0.185
     - 0.077
     - 2 of 5
   * - top-r2-5
     - 0.147
     - 0.080
     - 1 of 5

On top-r2-5 the partitions' register middles end within 0.017 to 0.029 ns
of the top's own mean, and lane 3's clock 0.085 ns after core_clk at its
pins, where the tolerance is 0.015 ns. The kept round is the one nearest the
window in sum, not one that meets every offset.

Spare cells
-----------

The first placement of the spares left the flops' clock pins unconnected,
because the database types them as clock pins and the stage tied signal
pins only. The spare-cell check found it (50 and 22 clock pins), and the
first sign-off runs failed ``constrained`` on the same pins and every
netlist check on a tie net that had its tie cell's name. Both are fixed
from lane-r2-2 and top-r2-5 on, where ``make check-spare-cells-lane`` and
``-top`` pass: 375 spares in 25 clusters of 18,393 placed cells (2.0%),
165 in 11 clusters of 9,639 (1.7%), and the farthest register 206.4 um
(bound 270 um) and 161.3 um (bound 180 um) from a cluster.
