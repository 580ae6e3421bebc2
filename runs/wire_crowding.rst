Wire crowding in the estimate
=============================

This is the second attempt at the capacitance correlation, after
:doc:`wire_capacitance`. ``make check-rc-correlation`` now compares the
router's own global-route estimate, in a session with the flow's slow and
fast corners, with the slow-corner extraction. On lane-final-4 that estimate
brings 27.6% (Metal5) to 49.3% (Metal2) of the nets over 100 um within 10%.

Cause
-----

A session of the router on lane-final-4 wrote the estimate net by net, with
each layer's value taken apart, and the check's table gave each net's routed
lengths and the coupling share of its extraction. Nets are grouped by the
layer that carries most of their routed length, and each figure is the
median over the group.

.. list-table::
   :header-rows: 1

   * - layer
     - nets
     - routed length (um, mean)
     - global route over routed length
     - extracted fF/um
     - coupling share
     - error against coupling share (correlation)
   * - Metal2
     - 75
     - 114
     - 1.188
     - 0.152
     - 0.34
     - -0.77
   * - Metal3
     - 509
     - 167
     - 1.107
     - 0.153
     - 0.44
     - -0.88
   * - Metal4
     - 292
     - 152
     - 1.097
     - 0.147
     - 0.40
     - -0.89
   * - Metal5
     - 623
     - 297
     - 1.046
     - 0.136
     - 0.44
     - -0.94

The estimate prices each global route through the gcell centres, which makes
it 5% to 19% longer than the detailed route, at one value per layer (0.134 to
0.143 fF/um at the slow corner). That explains the median errors of +2% to
+7%. The layer mix moves little, because the four values lie within 7% of
each other. Neither SPEF holds pin capacitance, the estimate holds no via
capacitance (a long net has 13 to 16 vias), and the slow corner scales both
sides alike (1.117 to 1.124 on the estimate, 1.12 on the extraction). The
spread, though, follows the neighbours: the coupling share of a long net
ranges from 0.1 to 0.7, and the error falls as it rises.

Change
------

The router can weigh each wire between a lone and a crowded value by the
global route's use of the tracks around it (crowding factors, described under
Estimates in the notes on the tools). Its own factors, 0.68 and 1.64, are the same on every
layer. ``flow/kit.py`` now draws two more patterns on each layer, a lone wire
and a wire among neighbours and crossings on every track, and
``flow/kit_rc.tcl`` gives their capacitance over that of the reference
pattern as the layer's factors, which ``flow/common.tcl`` passes to every
estimate.

.. list-table::
   :header-rows: 1

   * - layer
     - lone (fF/um, nominal)
     - reference
     - crowded
     - factors
   * - Metal2
     - 0.0816
     - 0.1275
     - 0.2359
     - 0.640, 1.850
   * - Metal3
     - 0.0781
     - 0.1272
     - 0.2738
     - 0.614, 2.152
   * - Metal4
     - 0.0755
     - 0.1269
     - 0.2371
     - 0.596, 1.869
   * - Metal5
     - 0.0744
     - 0.1202
     - 0.2675
     - 0.619, 2.226

Result
------

lane-final-5 and top-final-3 were built with the new kit set-up (``make
all``). The partition's DEF came out the same, byte for byte, as that of
lane-final-4, and both levels kept their final slacks (setup +0.829 ns, hold
+0.079 ns, shift hold +0.079 ns at the partition, +0.102, +0.093 and
+0.062 ns at the top). The estimate did not change either:

.. code-block:: text

   Metal2         75   49.3%    +6.8%   +40.2%
   Metal3        509   42.8%    +1.9%   +62.6%
   Metal4        292   45.5%    +4.9%   +55.1%
   Metal5        623   27.6%    +7.1%   +68.0%

In a session with two corners the router prices global routes through the
gcell centres and takes no crowding factor: a session of the route stage
gave the same wire capacitance (0.06121 pF on ``lane_i[6]``) with the kit's
factors, with the router's own and with 0.1 for both. Only a session with
the slow corner alone routes taut and weighs the factors, and every layout
stage has both corners. In such a session the factors move the figures as
below, and least-squares factors fitted to this very extraction bring no
more than 46% to 72% (half of the nets fitted, the other half judged, gave
46% to 68%).

.. list-table::
   :header-rows: 1

   * - layer
     - flow, both corners (before and after)
     - slow corner alone, router's factors
     - slow corner alone, kit's factors
     - slow corner alone, fitted factors
   * - Metal2
     - 49.3%, +6.8%
     - 16.0%, -17.3%
     - 20.0%, -16.6%
     - 72.0%
   * - Metal3
     - 42.8%, +1.9%
     - 24.0%, -17.4%
     - 33.4%, -13.7%
     - 52.1%
   * - Metal4
     - 45.5%, +4.9%
     - 40.4%, -13.1%
     - 40.4%, -12.0%
     - 57.5%
   * - Metal5
     - 27.6%, +7.1%
     - 49.9%, -6.3%
     - 44.6%, -1.3%
     - 46.1%

The attempt missed. The kit's factors leave Metal2 to Metal4 12% to 17% low
even where they act, because the router counts only 16% to 21% of a long
net's length as crowded while its extraction puts 34% to 44% into coupling.
The factors stay in the kit set-up but do nothing in the flow's estimate.
