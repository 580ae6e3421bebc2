Top routing
===========

top-route-1 routed the top with the kit's global-route adjustments (Metal2
0.65, Metal3 0.5, 0.15 above). The global route ended with overflow, all of
it vertical and in the column of the top's own cells:

.. code-block:: text

   Metal2    51739   20322   39.28%   0 / 2 / 342
   Metal4   125773   44279   35.21%   0 / 1 / 171
   Total                               1 / 3 / 515
   Tightest area (2462.4, 792.0) (2491.2, 820.8) um: 104%

The column is 157 um wide and 1.68 mm tall, and the partitions' east-edge
buses, the register bus and the aligner outputs run along it. With 0.65 held
back, Metal2 keeps too few vertical tracks there. top-route-2 holds back 0.4 on
Metal2 at the top only. The last global route then had 6 tracks of overflow
on 6 gcell edges, and detailed routing ended with no violation at both runs.
The partition keeps the kit's values (4 tracks on 4 edges).

Before global routing the top puts an antenna diode beside each partition
input and beside each gate that a partition output drives: 704 diodes.

Timing of top-route-2, extracted, in mode ``func``:

.. code-block:: text

   hresetn (in, input external delay 10.000 after hclk)
     -> u_reset_control.u_core_crossing_reset.stage2_q/RESET_B
   7.500 max_delay, -0.202 recovery, 7.298 required, 12.307 arrival
   -5.009 slack (VIOLATED)

The constraints now time ``hresetn`` as an AHB input (10 ns) and bound its
path into the ``core_clk`` reset synchronizer with a 7.5 ns maximum delay.
The maximum delay counts from the port, so the input delay alone exceeds it;
the path inside the top is 0.26 ns. This is left to the constraints. In mode
``shift`` the same path has 0.000 ns of removal slack at the fast corner.
Every other path meets setup (worst +0.219 ns before the constraint change)
and hold (+0.105 ns).
