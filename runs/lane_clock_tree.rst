Partition clock tree depth
==========================

Runs lane-cts-1 and lane-cts-2 built the partition's trees from the placed
partition, with clusters of at most eight sinks and a skew bound of 150 ps.
lane-cts-1 also gave the tree builder a buffer distance of 160 um, the value
that suits the kit's stock flow. ``core_clk`` enters at the east edge and
reaches SRAMs at the west end, 2.2 mm away, so the distance alone asked for
about 14 levels of buffers:

.. code-block:: text

   lane-cts-1  core_clk  Path depth 18 - 19  Latency 2780.9 - 2851.0 ps, skew 70.1 ps
               lane_clk  Path depth 15 - 16  Latency 1877.5 - 1961.1 ps, skew 83.6 ps
   lane-cts-2  core_clk  Path depth 8 - 10   Latency 1379.9 - 1458.5 ps, skew 78.6 ps
               lane_clk  Path depth 5 - 5    Latency 869.4 - 924.2 ps, skew 54.8 ps

lane-cts-2 leaves the distance to the tree builder. Latency halved at the same
skew and the same slack (setup worst +1.04 ns, hold +0.100 ns at both
corners), and the clock slew at a register stayed under 85 ps. The top must
match the partition's latency with its own tree, so a shorter one also costs
the top fewer buffers. The flow keeps the setting of lane-cts-2.

The SRAM clock pins come 0.54 ns after the root and the registers up to
1.53 ns (slow corner, ``4_1_cts.clock_latency.txt``). That favours the SRAM
read path and widens the hold window at the SRAM inputs, which hold repair
then closes (107 delay cells, 131 in lane-cts-1).
