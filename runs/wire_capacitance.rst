Wire capacitance estimate
=========================

``make check-rc-correlation`` compares, for every partition net over 100 um,
the global-route estimate of its capacitance with the extraction at the slow
corner. On each layer 95% of the nets must lie within 10%. lane-final-2 had
from 12% to 21% of its nets within, with the estimate 24% to 34% high at the
median.

The per-length values come from an extraction, with the kit's own rules, of a
wire pattern that ``flow/kit.py`` draws. Both sides use the same rules and the
same slow-corner scaling (the estimate takes the kit's max over nom ratio,
1.116 to 1.124, and the extraction the flow's 1.12), so neither the rule set
nor the scaling explains the gap. The pattern did: it placed neighbours on
every second track on both sides of the measured wire and crossing wires on
every second track above and below, over the whole length. The routed
partition uses 5% to 15% of its tracks (Metal4 and Metal3), and its wires see
fewer neighbours. Via and pin capacitance would make the estimate low, not
high.

Nominal capacitance of the measured wire, in fF/um, for the patterns tried:

.. list-table::
   :header-rows: 1

   * - neighbours and crossings
     - Metal2
     - Metal3
     - Metal4
     - Metal5
   * - none
     - 0.082
     - 0.078
     - 0.076
     - 0.074
   * - every fourth track
     - 0.115
     - 0.114
     - 0.110
     - 0.104
   * - every third track
     - 0.128
     - 0.127
     - 0.127
     - 0.120
   * - every second track (before)
     - 0.151
     - 0.160
     - 0.152
     - 0.146

The routed extraction of lane-final-2, fitted net by net over each net's
routed length on every layer, gives 0.149, 0.132, 0.123 and 0.118 fF/um at
nominal, nearest the pattern with a wire on every third track, which the kit
set-up now draws. Estimates against extraction, share of nets within 10% and
median error:

.. list-table::
   :header-rows: 1

   * - layer
     - lane-final-2
     - lane-final-2, new values
     - lane-final-4
   * - Metal2
     - 12.1%, +33.6%
     - 40.7%, +10.4%
     - 46.7%, +9.4%
   * - Metal3
     - 20.8%, +24.5%
     - 42.6%, +1.9%
     - 42.2%, +3.5%
   * - Metal4
     - 19.6%, +28.3%
     - 36.2%, +6.0%
     - 43.2%, +7.4%
   * - Metal5
     - 20.1%, +25.9%
     - 24.3%, +3.5%
     - 26.5%, +8.1%

The check still fails. The estimate gives every net of a layer one value
per length, while the extraction of single nets spreads from 0.11 to
0.22 fF/um (5th to 95th percentile), by how many neighbours each net has. Even
the fitted values applied to the exact routed lengths bring only 33% (Metal5)
to 47% (Metal2) of the nets within 10%, so no per-layer value can meet the
95% bar. The remaining median error of 3% to 9% was not traced, and the
lengths of the global routes were not compared with the detailed ones. Only
one new pattern went into the flow, and the 95% bar stays missed.
