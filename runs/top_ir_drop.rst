Top static IR drop
==================

Sign-off's static IR drop on the top rose from 0.080% at the recorded
sign-off (commit a387c13, top-final-2) to 0.103% on release 1.0 (commit
a816878, top-release), within the 1% limit. Both figures were made again
here. Each commit was checked out with an empty build folder and built by
``make finish-top NUM_CORES=2``, and each layout was judged alone by

.. code-block:: text

   signoff run signoff/rsmp_top.toml --only ir -j 2 --out <folder of its own>

The release run read top-release's own layout. The a387c13 build
gave the recorded 0.080% (the excerpt of 258c23b gives ``ir_drop_pct =
0.08``), and the release run gave the release's 0.103% at the same
instance, so the rise is in the layouts and not in the check.

Where the drop is
-----------------

The top's Metal1 rails reach the TopMetal1 straps, which are 3.28 um wide at
a pitch of 59.04 um, and these reach the TopMetal2 stripes that carry the 34
feed pins of each net. In the column of the top's own cells (x = 2279.52 to
2451.36 um) the ``VDD`` straps lie at x = 2283.12, 2342.16 and 2401.20 um and
the ``VSS`` straps at 2332.32, 2391.36 and 2450.40 um. The last 48.5 um of
every ``VDD`` rail, east of x = 2402.84 um, is therefore fed from its west
end only, and the first 51 um of every ``VSS`` rail from its east end only.
In every run below the worst ``VDD`` point lies near the free end of one
rail in that east strip, and the worst ``VSS`` point in the west strip. The
drop there is the drop at the strap plus the drop along the rail, which
follows the current of the cells on the rail's free end and how far they sit
from the strap.

Cause
-----

On the release layout the worst rail (y = 1005.48 um) carries the first
buffer below the root of the ``core_clk`` tree, ``clkbuf_1_0__f_core_clk``.
It is an ``sg13g2_buf_16`` placed at x = 2434.56 um, 32 um past the strap
edge. At 50.7 uA it draws more than any other cell in the column, and with a
leaf ``sg13g2_buf_8`` beside it (13.4 uA) it puts 64.1 uA on the rail's free
end. The rail sits at 0.74 mV at the strap and at 1.24 mV under the buffer
(``ir/VDD.voltage.csv``). Off that rail the release layout's worst drop is
0.98 mV (``clkbuf_leaf_17__00412_``), about the recorded figure. On a387c13
the same buffer stood at x = 2296.8 um, between two ``VDD`` straps, and
drew 39.0 uA. Its worst rail there ended in an ``sg13g2_buf_8`` leaf of
33.2 uA (43.1 uA on the rail's free end), at 0.965 mV.

The buffer came into the strip with commit 2b56618, which raises the
placement setup margin from 5% to 6% of the period. The tree stage starts
from the changed placement and builds the buffer as an ``sg13g2_buf_16`` at
its release place (``4_1_cts.def``). One commit earlier (a405d76,
top-final-9) it was an ``sg13g2_buf_8`` at x = 2329.44 um, and the worst
drop was 0.909 mV. The one later commit that changes the flow (939f43c)
sizes the partitions' pin buffers after the tree and left the buffer where it
was.

The tree skew bound of 0.05 ns (commit 79eb59f) built the ``core_clk`` tree
of stronger cells and gave the strip more clock current, but did not set the
figure by itself. Built alone on a387c13's design it read 0.099%, with two
``sg13g2_buf_8`` tree buffers and two registers on the worst rail, while
top-final-8 and top-final-9, which keep that bound, read 0.076%.

.. code-block:: text

   a387c13  drop/VDD  0.080417 % (at most 1), 0.965 mV at clkbuf_leaf_2_core_clk (2448.92, 809.372)
   a387c13  drop/VSS  0.068417 % (at most 1), 0.821 mV at clkbuf_leaf_0_core_clk (2286, 494.79)
   a816878  drop/VDD  0.10325 % (at most 1), 1.24 mV at clkbuf_1_0__f_core_clk (2440.56, 1004.97)
   a816878  drop/VSS  0.083833 % (at most 1), 1.01 mV at input179 (2280.78, 170.405)

Runs
----

Tree buffers are the ``clkbuf`` cells of the final DEF, counted as
``sg13g2_buf_16``, ``_8`` and ``_4``, and their power and the currents
(power over 1.2 V) come from the check's ``power/instances.tsv``. The strip
is the column east of x = 2402.84 um. Each rebuild gave again the final slack
of the run named beside it in :doc:`runs`. The build of 79eb59f is no run of
that table (setup +0.121 ns, hold +0.090 ns).

.. list-table::
   :header-rows: 1

   * - commit
     - run
     - tree buffers
     - tree buffer power (mW)
     - tree buffer current in the strip (uA)
     - ``clkbuf_1_0__f_core_clk``
     - ``VDD`` worst
     - ``VSS`` worst
   * - a387c13
     - top-final-2
     - 14, 30, 243
     - 3.77
     - 579
     - ``_16`` at x = 2296.8, 39.0 uA
     - 0.080%, 0.965 mV
     - 0.068%, 0.821 mV
   * - 79eb59f
     - skew bound alone
     - 30, 130, 137
     - 4.60
     - 818
     - ``_16`` at x = 2318.4, 44.5 uA
     - 0.099%, 1.19 mV
     - 0.082%, 0.985 mV
   * - f8f5619
     - top-final-8
     - 34, 112, 141
     - 4.53
     - 820
     - ``_8`` at x = 2329.4, 36.2 uA
     - 0.076%, 0.909 mV
     - 0.073%, 0.875 mV
   * - a405d76
     - top-final-9
     - 34, 110, 143
     - 4.52
     - 820
     - ``_8`` at x = 2329.4, 36.2 uA
     - 0.076%, 0.909 mV
     - 0.073%, 0.875 mV
   * - 2b56618
     - top-final-10
     - 35, 124, 130
     - 4.59
     - 827
     - ``_16`` at x = 2434.6, 50.2 uA
     - 0.102%, 1.23 mV
     - 0.083%, 0.997 mV
   * - a816878
     - top-release
     - 35, 125, 129
     - 4.59
     - 833
     - ``_16`` at x = 2434.6, 50.7 uA
     - 0.103%, 1.24 mV
     - 0.084%, 1.01 mV

d46f1a0, the parent of 79eb59f, gives a top DEF equal to a387c13's, byte for
byte, so it was not judged again. The top's own cells draw 14.68 mW on
a387c13 and 15.73 mW on the release. The column's mean ``VDD`` drop rose
from 0.344 to 0.365 mV, and the highest drop at the strap at x = 2401.2 um
from 0.63 to 0.74 mV.

Only the a387c13 and release runs count the partitions. The release run
takes their 34.58 mW each from the partition's own run. A power-only run of
the partition is not taken as its own run, so a387c13 was judged a second
time from a copy of the configuration with ``macro_mw.rsmp_lane = 34.383``,
the figure of ``signoff run signoff/rsmp_lane.toml --only power`` on its
partition. The total rose from 14.7 to 152 mW, the worst points and their
drops stayed as they were, and the mean ``VDD`` drop over the whole top rose
from 0.277 to 0.280 mV. The other runs took the partitions at 0 mW.

Not run or not checked
----------------------

No fix was tried. A ``VDD`` strap at the column's east edge and a ``VSS``
strap at its west edge, or tree buffers kept out of the two strips, were not
built. The rebuilt layouts were judged by the ``ir`` check alone, and the
whole sign-off command was not run on them. The drop along a rail was read
from the check's voltages and was not modelled apart. Dynamic drop was not
looked at, and current density, which the check does not judge, was not
checked. The layouts after release 1.0 were not judged.
