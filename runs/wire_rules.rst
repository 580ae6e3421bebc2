Routing rules for long nets
===========================

This is the fourth attempt at the capacitance correlation, after
:doc:`wire_capacitance`, :doc:`wire_crowding` and :doc:`wire_forecast`. A
long net's coupling share runs from 0.1 to 0.7 with the neighbours that
detailed routing gives it, while the estimate gives each layer one value per
length. A non-default routing rule with wider spacing on the clock nets and
every long signal net would hold those neighbours away, so that one value
per layer can hold for the ruled nets. This record sizes the rule from
extracted wire patterns, tries it in the router's global routes, and then
in the layouts of section Layouts with the rule, of which lane-rules-3 gives
the attempt's figure. Release 3.0 does not take the rules (section Result).

Every figure comes from release 2.0's routed partition (the same layout as
release 2.1's) and from the table of its capacitance check. ``make
wire-rules`` gives the densities, the pattern and the net table, and ``make
wire-rules-route`` the global routes with the rule, both with ``RULES_DEF``,
``RULES_TABLE`` and ``RULES_LENGTHS`` pointed at that build.

Crossing densities
------------------

``scripts/wire_density.py`` measures the share of each layer's tracks that
signal wires take, over the die and in tiles of 50 um (44 by 7 tiles). Power
wires are given as a share of area.

.. list-table::
   :header-rows: 1

   * - layer
     - die
     - tile p10
     - p25
     - p50
     - p75
     - p90
     - power
   * - Metal1
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 8.7%
   * - Metal2
     - 9.9%
     - 0
     - 1.4%
     - 12.6%
     - 17.6%
     - 21.2%
     - 0
   * - Metal3
     - 14.6%
     - 0
     - 2.5%
     - 18.7%
     - 24.8%
     - 30.2%
     - 0
   * - Metal4
     - 4.9%
     - 0
     - 0.1%
     - 3.4%
     - 8.3%
     - 14.3%
     - 0
   * - Metal5
     - 8.2%
     - 0
     - 0.9%
     - 8.1%
     - 13.8%
     - 19.2%
     - 4.4%
   * - TopMetal1
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 10.9%

The signal routes start on Metal2, so Metal1 holds only the rails. A tenth
of the tiles (the SRAMs and the empty strips) carry no signal wire at all.

Capacitance of the patterns
---------------------------

``flow/kit_rules.py`` draws one wire of 100 um per case, of the least width
or twice it, with no neighbour or with neighbours of least width on one or
both sides at 1 to 16 times the layer's least spacing (0.21 um on Metal2 to
Metal5, 1.64 um on TopMetal1). Crossing wires on the layers below and above
are spread at the tile p10, p50 and p90 densities. ``flow/kit_rules.tcl``
extracts the pattern with the kit's nominal rules, as ``flow/kit_rc.tcl``
does. The slow corner scales every value by 1.12. Nominal capacitance in
fF/um, least width, crossings at p50:

.. list-table::
   :header-rows: 1

   * - neighbours
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - TopMetal1
   * - none
     - 0.0898
     - 0.0840
     - 0.0858
     - 0.0756
     - 0.1140
   * - one side, 1x
     - 0.1796
     - 0.1762
     - 0.1775
     - 0.1720
     - 0.1599
   * - both sides, 1x
     - 0.2694
     - 0.2683
     - 0.2691
     - 0.2684
     - 0.2058
   * - one side, 2x
     - 0.1302
     - 0.1266
     - 0.1278
     - 0.1221
     - 0.1333
   * - both sides, 2x
     - 0.1706
     - 0.1692
     - 0.1697
     - 0.1685
     - 0.1526
   * - both sides, 3x
     - 0.1364
     - 0.1352
     - 0.1367
     - 0.1342
     - 0.1375
   * - both sides, 4x
     - 0.1187
     - 0.1160
     - 0.1200
     - 0.1147
     - 0.1278
   * - one side, 6x
     - 0.0956
     - 0.0916
     - 0.0938
     - 0.0862
     - 0.1162
   * - both sides, 6x
     - 0.1014
     - 0.0993
     - 0.1019
     - 0.0968
     - 0.1184
   * - both sides, 8x
     - 0.0954
     - 0.0923
     - 0.0935
     - 0.0866
     - 0.1140
   * - none, crossings p10 / p90
     - 0.0818 / 0.0948
     - 0.0788 / 0.0935
     - 0.0757 / 0.0965
     - 0.0747 / 0.0787
     - 0.0851 / 0.1536

Neighbours at 12 times the spacing (2.5 um) or more add nothing, since the
kit's rules end there. Twice the width adds 0.016 to 0.017 fF/um of area
capacitance on Metal2 to Metal5 and leaves the coupling to the neighbours
as it is (0.0485 fF/um on Metal2 at 6x, at either width), so it does not
narrow the spread. The whole table, with the ground and coupling parts of
every case and the wide wires, is in ``build/kit/rules.txt``.

Spread of each rule
-------------------

The spread is half the range, over the middle value, between no neighbour
with the sparsest crossings and neighbours on both sides at the rule's
spacing with the densest, least width:

.. list-table::
   :header-rows: 1

   * - spacing
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - TopMetal1
   * - 1x (0.21 um)
     - ±53.5%
     - ±54.8%
     - ±56.2%
     - ±56.5%
     - ±44.8%
   * - 2x (0.42 um)
     - ±35.4%
     - ±36.8%
     - ±38.8%
     - ±38.7%
     - ±35.3%
   * - 3x (0.63 um)
     - ±25.3%
     - ±27.7%
     - ±29.9%
     - ±28.9%
     - ±33.8%
   * - 4x (0.84 um)
     - ±19.1%
     - ±21.3%
     - ±25.2%
     - ±22.0%
     - ±31.8%
   * - 6x (1.26 um)
     - ±11.7%
     - ±14.5%
     - ±18.7%
     - ±14.4%
     - ±29.9%
   * - 8x (1.68 um)
     - ±9.5%
     - ±11.9%
     - ±15.2%
     - ±8.9%
     - ±28.7%
   * - no neighbour, crossings alone
     - ±7.3%
     - ±8.5%
     - ±12.1%
     - ±2.6%
     - ±28.7%

On these bounds no rule fits ±6% on Metal2 to Metal4, and on Metal4 not even
±10%, because the crossing density alone spreads it by ±12%. The bounds are
far wider than a real net sees, though, since a long net does not run its
whole length between two neighbours nor through only the densest tiles.

The measured nets under a rule
------------------------------

In the pattern's extraction the coupling to every crossing wire falls under
the extractor's coupling threshold and goes into ground, so a net's coupling
share is almost all of it to its neighbours on the same layer. Each of the
check's 1,630 measured nets is therefore read as the lone wire with
crossings at p50, plus neighbours on a share of both sides at a reference
spacing, which fits its extracted capacitance over its routed length. The
rule moves those neighbours out to its own spacing. The reference spacing is
not known, so both 1x (about the nearest track, which gives the rule the most
to remove) and 2x are shown. Share of the nets within 10% of one value per
layer, and that value (nominal fF/um):

.. list-table::
   :header-rows: 1

   * - rule
     - Metal2 (104 nets)
     - Metal3 (528)
     - Metal4 (325)
     - Metal5 (673)
   * - none (as extracted)
     - 55.8%, 0.138
     - 45.8%, 0.142
     - 44.0%, 0.133
     - 37.7%, 0.124
   * - 3x, read at 1x / 2x
     - 100% / 77.9%
     - 86.9% / 70.6%
     - 89.5% / 61.5%
     - 70.3% / 49.0%
   * - 4x, read at 1x / 2x
     - 100% / 97.1%
     - 98.1% / 90.0%
     - 98.5% / 76.3%
     - 85.3% / 59.9%
   * - 6x, read at 1x / 2x
     - 100% / 100%, 0.093 / 0.097
     - 100% / 100%, 0.089 / 0.094
     - 100% / 100%, 0.090 / 0.095
     - 99.9% / 96.9%, 0.081 / 0.087
   * - 8x, read at 1x / 2x
     - 100% / 100%
     - 100% / 100%
     - 100% / 100%
     - 100% / 100%

The reading leaves out each net's own crossing density, its vias and the
error of the global-route length, which :doc:`wire_crowding` put at 5% to
19%, so it gives the least spread a rule can reach, not what the check
would read.

Rule from the patterns
----------------------

The patterns point to 6 times the least spacing (1.26 um on Metal2 to Metal5) at the
least width (0.20 um). It is the smallest rule that keeps 97% or more of the
measured nets within 10% of one value on every layer under both readings,
where 4x keeps only 60% to 76% on Metal4 and Metal5 read at 2x. On the
router's tracks the next wire then lies 4 tracks away (1.72 um on Metal2 and
Metal4, 1.48 um on Metal3 and Metal5). Twice the width was not taken,
because it does not narrow the spread and costs 0.016 fF/um and more
tracks. TopMetal1 carries no partition wire, and its spread (±29% for any
rule) is set by the Metal5 density below it.

Values for ruled nets, per routed length, nominal and at the slow corner
(x1.12), from the middle of the two readings:

.. list-table::
   :header-rows: 1

   * - layer
     - nominal (fF/um)
     - slow (fF/um)
     - pattern middle at 6x
   * - Metal2
     - 0.095
     - 0.106
     - 0.0927
   * - Metal3
     - 0.092
     - 0.103
     - 0.0921
   * - Metal4
     - 0.093
     - 0.104
     - 0.0932
   * - Metal5
     - 0.084
     - 0.094
     - 0.0872

These are per routed um. The estimate prices the longer global routes, so
its value must be divided by the ratio of global to routed length of a
ruled build, which was not measured. The current layer values
(0.1202 to 0.1275 fF/um nominal) stay in force for the unruled nets, but
they were set on long nets and were never checked on short ones, and the
ruled nets beside them will lower their coupling by an amount not measured.

Rule in the router's global routes
----------------------------------

``flow/rules_route.tcl`` routes the partition globally as the capacitance
check does, gives the rule to every clock net and every net whose global
route exceeds a threshold, estimates on the same routes, then routes afresh
and estimates again. Nets over each threshold of global-route length
(``make wire-rules``, from the check's global-route lengths):

.. list-table::
   :header-rows: 1

   * - threshold
     - nets over it
     - measured nets under it
   * - 50 um
     - 6,060
     - 0
   * - 75 um
     - 4,252
     - 0
   * - 100 um
     - 3,381
     - 0

Every measured net's global route exceeds 100 um, so a rule at 100 um
already covers the check. The clock nets add 24 more. Overflow of the final
global route, in tracks, with the lane's layer adjustments (excerpts in
``tools/logs``):

.. list-table::
   :header-rows: 1

   * - rule
     - nets over
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - total
     - usage
     - wire length (um)
   * - none
     - n/a
     - 1
     - 0
     - 0
     - 0
     - 1
     - 20.6%
     - 1,057,729
   * - 4x
     - 100 um
     - 12
     - 2
     - 0
     - 0
     - 14
     - 29.2%
     - 1,334,385
   * - 4x
     - 75 um
     - 17
     - 0
     - 0
     - 0
     - 17
     - 29.6%
     - 1,371,873
   * - 4x
     - 50 um
     - 9
     - 0
     - 0
     - 0
     - 9
     - 29.3%
     - 1,380,665
   * - 6x
     - 100 um
     - 138
     - 25
     - 56
     - 0
     - 219
     - 31.7%
     - 1,386,339
   * - 6x
     - 75 um
     - 94
     - 15
     - 36
     - 0
     - 145
     - 31.6%
     - 1,381,859
   * - 6x
     - 50 um
     - 100
     - 13
     - 45
     - 0
     - 158
     - 31.2%
     - 1,357,779
   * - 6x, width 2x
     - 100 um
     - 187
     - 37
     - 64
     - 0
     - 288
     - 31.5%
     - 1,388,579

The global router counts the rule: track demand rises by half (4x) to
three fifths (6x), and the ruled nets' global routes grow by 19% at the
median (32% on average), so their estimated capacitance rises by 18%. With
6x on the nets over 100 um every overflowing edge still has free tracks in
the router's own terms, but 219 tracks of overflow is far from the single
track of the plain route, and whether detailed routing closes it was not
tried.

The router's estimate does not follow the rule. Given the rule on the same
routes, it kept the capacitance of all 18,223 nets exactly (spacing 2x and
6x, width 1x and 2x). It lowers the resistance with the rule's width, by a
median of 5% (2% to 36%) on the 3,405 ruled nets at twice the width, and
leaves it at the least width. The estimate takes one value per layer for
every net, so ruled nets can only be priced at the values above by setting
the layer values to them, which would price the short unruled nets 25% to
30% lower as well. That is the open point of this attempt, ahead of any
build.

Release 2.0's clock trunks already carry a rule from the clock tree stage
(12 nets, 0.44 to 0.56 um, about 2x). Their coupling shares still range from
0.07 to 0.59, as at 2x the table above expects. Whether detailed routing
holds a rule's spacing was not checked on any layout here, and no build
with the rule was made in this study.

The overflow figures above are those of the final global route after the
router had already given some nets' rules up (``GRT-9039``), which this
study did not count. The layouts below count them, and they change the
choice.

Estimate of a ruled net
-----------------------

Since the router's estimate keeps one value per layer for every net, the
flow stands in as follows. ``make build/kit/rc_rules.txt`` extracts the
patterns above among the crossing densities of release 2.0's routed
partition (``flow/wires/rsmp_lane.release_2_0.density.txt``, written by
``scripts/wire_density.py``) and writes, for each rule of
``flow/settings.tcl``, the value of a ruled wire with one neighbour at the
rule's spacing among the median crossings, the middle of no neighbour and
one on each side. The capacitance check scales a ruled net's estimate by its
rule's values over the layer values, weighted by the net's global-route
length on each layer. The repair stages still price every net at the layer
values, so they see a ruled net 13% to 16% heavier (Metal2 to Metal5 at 3x)
than the check does. That errs on the side of setup and leaves the stage
slacks below the routed ones. Nominal values in fF/um (``build/kit/rc_rules.txt``):

.. list-table::
   :header-rows: 1

   * - rule
     - Metal2
     - Metal3
     - Metal4
     - Metal5
   * - layer values, every net
     - 0.1275
     - 0.1272
     - 0.1269
     - 0.1202
   * - ``long_rule``, 3x spacing
     - 0.1131
     - 0.1096
     - 0.1113
     - 0.1049
   * - ``clock_rule``, 2x width, 4x spacing
     - 0.1214
     - 0.1157
     - 0.1198
     - 0.1112

Layouts with the rule
---------------------

Each run took the partition from its floorplan to the final extraction with
``make finish-lane`` and then ran ``make check-rc-correlation``. The share
is that of the nets over 100 um within 10%, with the median error. Overflow
is that of the last global route, in tracks. Setup and hold are the flow's
own worst slack after the final stage at the slow and fast corners.

.. list-table::
   :header-rows: 1

   * - run
     - rule, nets over 75 um of global route
     - nets that gave the rule up in global routing
     - overflow
     - setup / hold (ns)
     - Metal2
     - Metal3
     - Metal4
     - Metal5
   * - release 2.0 (a816004)
     - none (the tree builder's own rule on 12 clock nets)
     - n/a
     - 0
     - +0.811 / +0.098
     - 46.2%, +6.9%
     - 41.7%, -1.1%
     - 41.5%, +6.2%
     - 29.9%, +4.2%
   * - lane-rules-1
     - 2x, the kit's layer adjustments, priced at the layer values
     - 1,771 and 2,007 of 4,071
     - 3
     - +0.802 / +0.085
     - 11.1%, +22.5%
     - 20.5%, +22.0%
     - 26.4%, +15.9%
     - 20.0%, +20.4%
   * - lane-rules-2
     - 6x
     - 3,857 of 3,896
     - stopped in global routing
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - lane-rules-3
     - 3x, layer adjustments 0.3, 0.3, 0.1, 0.1
     - 534 and 678 of 4,028
     - 0
     - +0.758 / +0.073
     - 50.6%, +4.7%
     - 45.5%, +6.8%
     - 57.7%, +1.3%
     - 59.1%, +2.0%
   * - lane-rules-4 (4b)
     - as lane-rules-3, Metal2 at 1x
     - 362 and 411 of 3,981
     - 0
     - +0.738 / +0.094
     - 42.7%, -3.6%
     - 35.4%, +11.4%
     - 44.0%, +9.3%
     - 48.5%, +4.3%
   * - lane-rules-5
     - as lane-rules-3, clock rule at 1x width and 4x spacing
     - 568 and 663
     - 1
     - +0.760 / +0.095
     - 33.8%, +7.2%
     - 42.0%, +6.7%
     - 57.1%, +1.2%
     - 58.3%, +2.4%
   * - lane-rules-6
     - as lane-rules-3, clock rule at 2x width and 2x spacing
     - 595 and 644
     - 0
     - +0.756 / +0.081
     - 47.3%, +4.0%
     - 36.9%, +10.4%
     - 56.1%, +1.3%
     - 58.4%, +2.4%

lane-rules-1 took 2x on every long net with the clock trunks at twice the
width and spacing. The coupling share of the measured nets fell from a
median of 0.35 to 0.47 per layer in release 2.0 to 0.19 to 0.25, and the
extraction per routed length of 66% to 83% of the nets came within 10% of
its layer's median, against 32% to 56% before. The estimate was still priced
at the layer values and read 16% to 23% high at the median. Priced with the
2x values of the patterns (one neighbour at 2x), it stays 18% to 24% high,
since at 2x the ruled nets see fewer neighbours than that. With the kit's
layer adjustments (0.65 on Metal2, 0.5 on Metal3), almost half of the ruled
nets gave their rule up in the global routes.

lane-rules-2 took the patterns' 6x. The first global routes overflowed by
216,765 tracks, and the router gave up the rule on 3,857 of the 3,896 nets,
so the run was stopped. A ruled net at 6x takes about six tracks.

Global routes alone on release 2.0's placement (``flow/rules_route.tcl``'s
method, with the flow's choice of nets) then compared the spacings with
lower layer adjustments. With 0.3 on Metal2 and Metal3 and 0.1 above, 2x and
3x left the same 551 nets without their rule (both take three tracks), 4x
left 3,057, and 6x left almost all. The adjustments were the kit's stock
values, and the partition uses 20% of its tracks without the rule, so they
were lowered, and 3x was taken as the widest spacing that the tracks carry.

lane-rules-3 is the fourth attempt's layout. Every layer's share rose. The
ruled nets that kept their rule in the global routes reach 52% to 62% within
10%, those that gave it up 26% to 55%, and the 59 measured nets without a
rule (made long after the rule was given) 0% to 25%. On Metal4 and Metal5
the extraction per routed length of the ruled nets is within 10% of one
value for 84% and 90% of them, but the estimate's error follows the ratio of
global-route to routed length (correlation 0.63 to 0.69) more than the
coupling share (-0.26 to -0.28). The worst nets of every layer miss by
length:

.. list-table::
   :header-rows: 1

   * - net
     - layer
     - error
     - routed / global-route length (um)
   * - ``u_window.window_q[78]``
     - Metal2
     - -52%
     - 256 / 180
   * - ``net1765``
     - Metal2
     - +36%
     - 103 / 180
   * - ``_00061_`` (rule given up)
     - Metal3
     - +63%
     - 165 / 281
   * - ``u_farrow.g_part[0].addend1_q[2]``
     - Metal3
     - -47%
     - 360 / 245
   * - ``net1258`` (rule given up)
     - Metal4
     - +88%
     - 190 / 454
   * - ``net1101``
     - Metal4
     - -49%
     - 343 / 216
   * - ``net1137`` (rule given up)
     - Metal5
     - -59%
     - 1,402 / 554
   * - ``net2050``
     - Metal5
     - +71%
     - 115 / 252

Detailed routing took the ruled nets around the wires it had to keep away
from, and on a few the global route already ran long. A better value per
layer or per rule cannot follow that, and the rule itself adds detours.

lane-rules-4 was attempt 4b, made for the cause that the first global route
showed: most nets that gave the rule up lay where Metal2 carries the cells'
pin access. With Metal2 at the least spacing, the router gave up 362 rules
rather than 534, but the long nets then moved onto Metal2 (330 measured nets
against 77), the coupling of the ruled nets on Metal3 and Metal4 rose, and
every layer's share fell below lane-rules-3's. It was not kept.

Top
---

The top takes the partition's views, so every top layout below sits on the
partition named for it. Its clock tree check reads the port register skew
on ``core_clk`` in mode ``shift`` at the slow corner, bound 0.100 ns
(``make check-clock-tree-top``).

.. list-table::
   :header-rows: 1

   * - run
     - partition
     - top's rule
     - skew (ns)
   * - release 2.0's partition, LOCK in ``rtl/``
     - release 2.0
     - none (the tree builder's own)
     - 0.082
   * - top-rules-1
     - lane-rules-3
     - clock rule and long-net rule
     - stopped: 3,514 of 3,539 ruled nets gave the rule up in global
       routing, 71 tracks of overflow, and detailed routing gave up the
       spacing of 3,671 nets
   * - top-rules-2
     - lane-rules-3
     - clock rule after the tree's repair
     - 0.118
   * - top-rules-3
     - lane-rules-3
     - clock rule at 2x width and 2x spacing
     - 0.112
   * - top-rules-4
     - lane-rules-3
     - clock rule at 1x width and 4x spacing
     - 0.101
   * - top-rules-5
     - lane-rules-3
     - clock rule before the partitions are centred
     - 0.101
   * - top-rules-6
     - lane-rules-3
     - as top-rules-5, 1x width
     - 0.152
   * - top-rules-7
     - lane-rules-3
     - none
     - 0.112
   * - top-rules-8
     - lane-rules-5
     - as top-rules-5
     - 0.086
   * - top-rules-9
     - lane-rules-6
     - as top-rules-5
     - 0.089

On lane-rules-3 every top missed the bound, with or without a rule of its
own, while release 2.0's partition with the same top RTL reads 0.082 ns. The
clock balance on the routed top could not bring the partitions within its
window: a partition's pin buffer has three sizes, and on the ruled
partition's views one size step moved that partition by 0.1 to 0.2 ns. In
top-rules-2 the partition ``u_lane1`` went from +0.162 ns to -0.053 ns and
back to +0.035 ns of the top's registers in three rounds. The rerouted
clock nets carry the rule, which the estimates of each step do not price.
The partitions of lane-rules-5 and lane-rules-6 let their tops hold the
bound, but lane-rules-5 has 33.8% on Metal2 and a track of overflow, and
lane-rules-6 36.9% on Metal3, below release 2.0's 46.2% and 41.7%.

top-rules-2 on lane-rules-3 went through the whole sign-off and the own
checks (``make signoff`` in the build of commit 800e1b3). Both levels passed every check of the
sign-off command but the recorded figures, which the layout had changed
(setup +0.822 ns and +0.262 ns, hold +0.067 ns and +0.081 ns, IR drop
0.060% and 0.138%), and every own check passed except the top's clock tree
bound (0.118 ns) and the capacitance correlation.

Result
------

The rules are not taken into release 3.0. Every partition layer's share
rose with them (lane-rules-3), but no layout was found where that held
together with the top's clock tree bound, which the adoption needs. Release
3.0 is routed as release 2.0 was: ``clock_rule_levels`` and
``long_net_length`` stay empty in ``flow/settings.tcl``, and the partition's
layer adjustments are release 2.0's. Setting them as the comment there
gives rebuilds lane-rules-3. ``rc_correlation`` stays in
``signoff/pending`` with release 3.0's figure, which is release 2.0's
partition, and this attempt's figure and cause.

The attempt's figure is lane-rules-3: 50.6%, 45.5%, 57.7% and 59.1% of the
nets over 100 um within 10% on Metal2 to Metal5, against 95%. Its cause is
the length of each net's detailed route against its global route, which
the rule does not hold and the estimate cannot follow.

Not done
--------

Whether the rule's spacing holds on every ruled net after detailed routing
was read only through the coupling shares, not by measuring the drawn
spacing. The 13% to 16% by which the repair stages overprice ruled nets was
not removed, because the router cannot take a value per net. The top's
clock balance was not changed to take finer steps at the partitions' pins.
