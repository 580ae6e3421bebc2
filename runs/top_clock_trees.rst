Top clock trees
===============

The top's ``core_clk`` tree is balanced against the partitions' own trees,
whose latency the partitions' timing views give at their clock pins
(max_clock_tree_path 1.36 ns, min 1.27 ns at the slow corner for
``core_clk``). In every run below the top's registers end at 1.9 to 2.3 ns
and the partitions' pins at 0.2 to 0.6 ns, so both sides of the boundary are
clocked within about 0.1 ns of each other.

top-cts-1 met timing everywhere but on one path:

.. code-block:: text

   Startpoint: scan_cell_0 (negative level-sensitive latch clocked by core_clk)
   Endpoint: u_ahb_slave.hrdata[30]$_DFFE_PP0P_ (clocked by hclk)
   18.750 clock core_clk (fall edge)  ... 20.704 scan_cell_0/GATE_N
   21.063 scan_cell_0/Q -> hrdata[30]/SCD
   20.000 clock hclk (rise edge) ... 20.458 hrdata[30]/CLK
   -1.146 slack (VIOLATED)

A scan chain passes from ``core_clk`` to ``hclk`` through a lockup latch. The
scan flop's SCD setup check has no condition on the scan enable, so the path
is timed in mode ``func`` too, from the ``core_clk`` falling edge at 18.75 ns
to the ``hclk`` edge at 20 ns. ``hclk`` has a small tree of its own (0.46 ns),
while ``core_clk`` carries the partitions' latency (2.0 ns).

top-cts-2 let the tree builder delay trees for late inputs
(``-latency_for_inputs auto``). It delayed ``core_clk`` (to 2.2 ns) and not
``hclk``, and the miss grew to -1.411 ns.

top-cts-3 builds the trees as before and then buffers the root of ``hclk``
until its latest latency comes within 0.1 ns of ``core_clk``'s (14 buffers,
0.46 to 2.30 ns). All other paths between the two clocks are bounded
without clock latency, and the AHB port delays follow the tree through their
reference pin, so nothing else moves. Setup closed (worst +0.228 ns, hold
+0.101 ns).

The same runs showed that the tree builder placed the buffer of each
``laneK_clk`` net, whose only sink is the partition's ``lane_clk`` pin, in the
top's column, 2.3 mm away: 5.2 mm of wire and a slew of 507 ps at the pin.
These four nets are now left out of the tree builder and buffered midway
between port and pin (26 um of wire, 122 ps). A first version of that filter
also matched the partition's own ``lane_clk`` net and left it without a tree
(slew 696 ps); the pattern now names ``lane0_clk`` to ``lane3_clk`` only.
