Extraction forecast in the estimate
===================================

This is the third attempt at the capacitance correlation, after
:doc:`wire_capacitance` and :doc:`wire_crowding`.

Cause
-----

The flow's global-route estimate gives every wire of a layer one value per
length. On lane-final-4 its error follows the coupling share of each net's
extraction, with a correlation of -0.77 (Metal2) to -0.94 (Metal5), and the
coupling share of a long net ranges from 0.1 to 0.7 (:doc:`wire_crowding`).
A per-layer value cannot follow that, and the crowding factors that could
are not applied with the flow's two corners.

Change
------

The router can instead foretell the extraction from the kit's extraction
rules, with the wires that the global routes place around each net. The
extraction of the flow is the nominal one scaled by 1.12 for the slow
corner, so ``flow/kit_rc.tcl`` now writes the kit's rules with every
capacitance and resistance scaled by ``rc_spread(slow)``, and the route
stage estimates with them for its electrical and setup repair. The forecast
gives every corner the same value, which would price the fast corner's wires
27% high, so the hold repair goes back to each corner's layer values. The
capacitance check estimates as the setup repair does. The crowding factors
of :doc:`wire_crowding` were taken out.

Result
------

lane-final-6 and top-final-4 were built with the forecast (``make all``).
Both levels closed: setup +0.500 ns, hold +0.079 ns and shift hold
+0.079 ns at the partition, +0.094, +0.093 and +0.052 ns at the top, no DRC
marker, partition area 490,868 um2 (59%). Share of the nets over 100 um
within 10% and median error:

.. list-table::
   :header-rows: 1

   * - layer
     - lane-final-4, layer values
     - lane-final-4, forecast
     - lane-final-6, forecast
   * - Metal2
     - 49.3%, +6.8%
     - 70.7%, -3.8%
     - 64.6%, -6.9%
   * - Metal3
     - 42.8%, +1.9%
     - 57.0%, -6.5%
     - 54.5%, -5.8%
   * - Metal4
     - 45.5%, +4.9%
     - 58.9%, -1.6%
     - 62.6%, -1.8%
   * - Metal5
     - 27.6%, +7.1%
     - 41.1%, +4.4%
     - 41.9%, +3.3%

The forecast is the best estimate found, but still short of 95%. Its error
on lane-final-6 spreads with a standard deviation of 0.09 (Metal2) to 0.17
(Metal5) and still follows the coupling share (correlation -0.59 to -0.72),
because the global routes do not place each wire on its track beside the
wires that detailed routing puts next to it. Metal5 carries the longest nets
(297 um on average) across the most varied neighbourhoods.

The slack correlation failed on lane-final-6. The layer values had priced
the route stage's worst path (``u_loop.freq_update_q[17]``) at +0.048 ns,
where the forecast gives +0.589 ns, and the setup repair that had resized
407 cells on those values now had little to do. Placement's estimate of the
Farrow ``addend1_q`` paths is up to 0.53 ns optimistic, and nothing
restored it:

.. code-block:: text

   place: 1000 endpoints matched, 0 absent, 13 beyond the margin
   place: worst setup degradation 0.526 ns at u_farrow.g_part[0].addend1_q[15]$_DFF_PN0_/D (1.026 ns at place, 0.499 ns routed)
   cts: worst setup degradation 0.339 ns at u_loop.delay_frac[6]$_DFF_PN0_/D (1.343 ns at cts, 1.005 ns routed)
   FAIL slack correlation: 13 endpoints lose more than 0.375 ns after place

lane-final-7 and top-final-5 repaired setup on the forecast to a margin of
1.3 ns, above the placement slack of those paths less the stage margin.
Setup rose to +1.231 ns at the partition (+0.119 ns at the top, area
496,070 um2), but the 1,000 worst endpoints then took in reset recovery
checks that no setup repair moves, and 39 endpoints lost more than the
margin after placement and 19 after the clock tree stage (worst 0.871 ns at
``u_pointer.u_marker_sync.stage1_q``). The margin was not kept.

The forecast therefore left the flow again, which estimates with the layer
values as lane-final-4 did, so that the slack correlation holds. The
capacitance target stays missed, with 41.9% to 64.6% as the best figure,
reached only on a layout whose placement-to-route slack check fails.
