Stricter antenna deck on release 4.1's top
==========================================

The kit's antenna deck decides once, over a whole net, whether a gate has a
protection diode. A diode that only a higher metal joins then protects the
lower metals too, although they are etched before it is connected, so the
deck passes nets that the process can damage. The sign-off reads no antenna
rule across a partition's edge at all. The top's flow puts an
``sg13g2_antennanp`` beside each partition input and each gate that a
partition drives (``flow/top_antennas.tcl``), and this run shows whether
those diodes and the router's own repairs hold under a stricter reading.

The stricter copy is written at run time from the kit's deck by
``scripts/antenna_strict.py`` and is not kept. It counts a diode at each metal
only where the layers up to that metal join it, and holds every gate without
one to the kit's ratio of 200 on every metal.

Runs
----

``make check-antenna-strict`` ran on the top's GDS of commit fcec7b8's build,
whose final DEFs equal release 4.1's (lane 4df17bb3, top 01fa9dd1). The GDS
holds the four partitions and the eight SRAMs. KLayout's deck read 27.4
million polygons and took 5 min 33 s on 8 threads (16:06:35 to 16:12:08),
and 5 min 37 s on 15 threads on release 4.1's own build folder.

.. list-table::
   :header-rows: 1

   * - rule
     - limit
     - nets over it
   * - Ant.a, Ant.c (poly, contact)
     - 200, 20
     - none
   * - Ant.b, Metal1 to TopMetal2, no diode
     - 200
     - none
   * - Ant.d, Via1 to TopVia2, no diode
     - 20
     - none
   * - Ant.e, Ant.f, with a diode
     - 20,000, 500
     - none
   * - Ant.g to Ant.i (diodes)
     - as the kit
     - none

No net of the top or of a partition exceeds the kit's ratio of 200 on any
layer, so none needs a diode or a route change in the 150 MHz layout, and
the allowance up to 220 is not used. The deck reports violations only, so
the highest ratio below 200 is not known.

``make check-antenna-strict-faults`` writes one inverter whose input drives
a 300 um Metal1 line (a ratio of 372) and runs the same copy on it: the copy
reports 14 violations (Ant.b on Metal1 to TopMetal2, each twice), and the
check fails as it must. The kit's own deck also flags that layout, since no
diode is joined at any layer.
