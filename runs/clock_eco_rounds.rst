Clock balance rounds
====================

In mode ``shift`` every ``core_clk`` register of both levels is a port
register, so the specification's port register skew of 0.100 ns covers the
four partitions' registers and the top's own together. Each partition's
registers spread 0.072 ns inside (slow corner), which leaves 0.028 ns for
the partitions' middles to differ. Release 5.1's top (top-510-2) read 0.103
ns there in ``make check-clock-tree-top``, with the partitions at the ends:

.. code-block:: text

   core_clk port registers 2.501 to 2.604 ns, mean 2.545 ns, skew 0.103 ns, bound 0.100 ns, 10507 registers
   u_lane0 core_clk registers 2.501 to 2.573 ns, mean 2.530 ns, -0.025 ns from the level's own, bound 0.100 ns, 2232 registers
   u_lane1 core_clk registers 2.532 to 2.604 ns, mean 2.561 ns, +0.006 ns from the level's own, bound 0.100 ns, 2232 registers
   FAIL clock tree top shift slow: port register skew on core_clk 0.103 ns, over 0.100 ns

Cause
-----

The clock balance stage (``5_4_clock.log``) centres each partition on the
mean of the top's own registers and leaves one alone within 15 ps of it.
Two partitions can therefore end 30 ps apart, more than the 28 ps that the
bound leaves. After the first round ``u_lane0`` lay at -0.017 ns and
``u_lane1`` at +0.014 ns. The pin of ``u_lane0`` has one ``sg13g2_buf_2``,
the smallest size, and a second buffer would add 0.08 ns or more, so it
could come no later. ``u_lane1`` lay inside the tolerance and was not
trimmed, although a 4x buffer at its pin brought it to 2.540 ns against
``u_lane0``'s 2.538 ns in the stage's estimate. The stage's own bound
(0.100 ns less its 0.030 ns margin) is narrower than one partition, so the
partitions set the leaves' window and the leaves could not mend it.

The rounds went on because the lane clock trims of ``u_lane2`` and
``u_lane3`` never settled. Round 1 resized the buffer at ``u_lane3/lane_clk``
from 4x to 8x, which the estimate put 11 ps early, and the legalizer moved
the wider cell 100.7 um along the strip west of the partitions
(``lane3_clk_balance2530``, DPL-9537). The extraction then read the lane
clock +0.041 ns from ``core_clk``, round 2 took the buffer out (-0.055 ns),
round 3 put a new 8x buffer in, moved 106.4 um, and so on to the fifth
round. ``u_lane2`` alternated the same way. The ``core_clk`` figures did not
move in any round:

.. list-table::
   :header-rows: 1

   * - round (top-510-2)
     - skew
     - ``u_lane0`` to ``u_lane3`` middles
     - lane clocks ``u_lane2``, ``u_lane3``
   * - 1, 3, 5
     - 0.103
     - -0.017, +0.014, -0.015 or -0.017, +0.003
     - +0.052 to +0.056, +0.041 to +0.043 (8x buffer, moved)
   * - 2, 4
     - 0.103
     - -0.017, +0.014, -0.017, +0.003
     - -0.059, -0.055 (buffer taken out)

The stage already kept its best round (round 1), so keeping the best round
alone would not have met the bound.

Changes
-------

The changes are in ``flow/clock_eco.tcl``.

* After the centring, the pin buffers of the earliest and latest partitions
  are resized, one buffer and size at a time, to whatever narrows the range
  of the partitions' middles most, as long as the registers' spread over
  both levels does not widen. Whole buffers are left to the centring. The
  lane clock trims now come after this step, since they follow ``core_clk``'s
  arrival at each pin.
* A pin takes no whole buffer against the direction of one it took in an
  earlier round. Resizing stays allowed.
* A round whose trims leave the layout as it found it ends the stage.
* The stage keeps the round whose registers spread least beyond its bound,
  and only among equals the one nearest the partitions' and lane clocks'
  tolerances. On this layout the old rule would have kept the same round.

Result
------

top-510-3 is top-510-2's routed layout (``5_3_fill``) taken through the
changed clock stage, the timing ECO and the final stage, with lane-510-1
unchanged. Because ``flow/clock_eco.tcl`` is an input of the partition's
clock stage too, the partition was held with ``make -o
build/rsmp_lane/5_4_clock.inputs clock-eco-top`` and then ``finish-top``
with the same option. The stage ran three rounds and stopped at the fourth,
which changed nothing (``5_4_clock.log``):

.. code-block:: text

   clock core_clk at u_lane1/core_clk: core_clk_balance2482 to sg13g2_buf_4, partitions 0.010 ns apart, registers 0.108 ns
   clock lane3_clk at u_lane3/lane_clk: no whole buffer in, the pin took one the other way in an earlier round
   5_4_clock round 1: clock core_clk registers 2.503 to 2.628 ns, skew 0.125 ns
   5_4_clock round 2: clock core_clk registers 2.505 to 2.605 ns, skew 0.101 ns
   5_4_clock round 3: clock core_clk registers 2.505 to 2.602 ns, skew 0.097 ns
   5_4_clock round 4: no size step brings a group nearer its window

Round 1 read worse after routing than its estimate. The narrower window put
15 leaves outside it, and resizing a leaf reroutes its parent's net. After
``clkbuf_leaf_16_core_clk`` was resized, its six siblings behind
``clkbuf_11_2__f_core_clk`` ended 0.02 ns or more later, outside the window.
Rounds 2 and 3 took them back, and round 3 was kept. The partitions' middles
in the stage, and their means in the check, ended 0.020 ns apart against
0.031 ns.

Figures of ``core_clk`` in ns from ``make check-clock-tree-top
CLOCK_THREADS=8``, which passed all four sessions on top-510-3:

.. list-table::
   :header-rows: 1

   * - figure
     - top-510-2
     - top-510-3
   * - port register skew, func slow / fast
     - 0.072 / 0.024
     - 0.077 / 0.024
   * - port register skew, shift slow / fast
     - **0.103** / 0.063
     - 0.098 / 0.059
   * - partition offsets, slow
     - -0.025 to +0.006
     - -0.028 to -0.008
   * - partition offsets, fast
     - +0.006 to +0.016
     - +0.004 to +0.013
   * - partitions' means, slow
     - 2.530 to 2.561
     - 2.532 to 2.552
   * - the top's own registers, slow
     - 2.504 to 2.596
     - 2.510 to 2.601
   * - clock stage's skew, rounds run, round kept
     - 0.103, 5, 1
     - 0.097, 3, 3

Worst slack in ns. The clock stage's figures are from its report
(``5_4_clock.txt``, after), the final ones from ``6_final.tns.txt`` and the
mode reports, the flat ones from ``make check-flat-timing
CORRELATION_THREADS=2`` (top-510-2's from the same check with the
``FLAT_*`` files set to that build), and sign-off's from ``signoff run
signoff/rsmp_top.toml --only timing`` (top-510-2's from the release's own
sign-off run):

.. list-table::
   :header-rows: 1

   * - figure
     - top-510-2
     - top-510-3
   * - clock stage, setup func slow / fast
     - +0.291 / +1.848
     - +0.288 / +1.852
   * - clock stage, hold func slow / fast
     - +0.327 / +0.110
     - +0.327 / +0.111
   * - clock stage, hold shift slow / fast
     - +0.130 / +0.066
     - +0.128 / +0.065
   * - final, setup / hold func
     - +0.292 / +0.111
     - +0.289 / +0.111
   * - final, hold shift
     - +0.066
     - +0.066
   * - flat, func slow setup / hold
     - +0.292 / +0.261
     - +0.289 / +0.261
   * - flat, func fast hold
     - +0.098
     - +0.097
   * - flat, shift slow / fast hold
     - +0.138 / +0.072
     - +0.133 / +0.069
   * - sign-off, setup / hold
     - +0.334 / +0.097
     - +0.331 / +0.094

The flat check passed all four sessions. Sign-off's ``slack``,
``electrical``, ``corners``, ``clocks``, ``constrained``, ``exceptions`` and
``sdc`` passed (``build/timing1``), with a clock slew of 102.3 ps against
101.9 ps. The router's DRC reports of the clock stage, the timing ECO and
the final stage are empty.

Open
----

The margin to the bound is 2 ps. The early end is ``u_lane0``, whose pin
cannot come later by size, and the late end is three leaves of the top's
own (``clkbuf_leaf_140``, ``_142``, ``_113``, 2.600 to 2.602 ns in the
stage), which the leaf balance left because resizing them moved their
siblings. The lane clocks of ``u_lane2`` and ``u_lane3`` now end -0.062 and
-0.057 ns from ``core_clk`` at their pins, with six buffers, against +0.056
and +0.041 ns before. The trims still judge a resized or new buffer before
the legalizer places it, and a trial legalization was not tried. The new
rules were run on this one layout. The partition's clock stage was not run
again with them, the whole sign-off command was not run, and the typical
corner was checked only by sign-off's ``clocks`` slew.
