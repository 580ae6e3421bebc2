Clock tree balance
==================

The clock tree check of :doc:`clock_tree_check` failed on lane-final-8 and
top-final-6 in one session of eight: the top's ``core_clk`` port register
skew in mode ``shift`` at the slow corner was 0.203 ns against 0.10 ns, and
the same session run again on them gave the same figures. In that mode every
``core_clk`` register of both levels is a port register, so the bound covers
the partitions' registers and the top's own together. Two causes were found
in the trees.

The partition's ``core_clk`` tree was built with a skew limit of 0.15 ns,
which the tree builder takes as room for skew on purpose. It spread 1.456 to
1.536 ns after the tree stage and 1.444 to 1.546 ns at extraction (slow
corner), so the partition alone used its whole share of the bound.

The top's tree was balanced to the partitions' pins on placement estimates,
with the partitions' own tree delays taken from their extracted timing views.
The estimates put the top's own registers 0.13 ns early at the slow corner
(6.7%) and the partitions' pins 0.03 ns early, so the partitions' registers
ended 0.087 ns before the top's own after routing. At the fast corner the
same error is 0.05 ns, and the offset was only -0.011 ns. The capacitance of
the top's 271 ``core_clk`` tree nets is 4.94 pF in the placement estimate,
5.70 pF in the global-route estimate and 5.75 pF extracted (slow corner).
Within the top's own registers the gated aligner branch ended latest (2.085
to 2.184 ns against 2.076 to 2.141 ns for the free branch).

Arrivals at the slow corner in ns, late with the 5% derate, timed in a session
of each saved stage with the constraints of mode ``func``. The partitions'
pins are timed with their views, and the final stage with extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - tree stage, placement estimate
     - global route, its estimate
     - final, extracted
   * - partition ``core_clk`` registers
     - lane-final-8
     - 1.456 to 1.536
     - not kept
     - 1.444 to 1.546
   * -
     - lane-final-9
     - 1.286 to 1.332
     - 1.283 to 1.359
     - 1.286 to 1.365
   * - top's own ``core_clk`` registers, mean
     - top-final-6
     - 1.946 to 2.044, 1.983
     - 2.128 to 2.258, 2.176
     - 2.076 to 2.184, 2.116
   * -
     - top-final-7
     - 1.819 to 1.874, 1.838
     - 1.987 to 2.064, 2.020
     - 1.942 to 2.038, 1.978
   * - partitions' ``core_clk`` pins
     - top-final-6
     - 0.509 to 0.522
     - 0.575 to 0.576
     - 0.546 to 0.548
   * -
     - top-final-7
     - 0.650 to 0.667
     - 0.721 to 0.725
     - 0.714 to 0.718

Changes
-------

The tree builder's skew limit is now 0.05 ns at both levels, half of the
specification's bound, with the other half left to what routing adds, which
the builder itself puts at 40 ps (partition) and 65 ps (top). At this limit it
builds its most balanced tree. Its own estimate of the partition's tree skew
was 76 ps at 0.15 ns, 58 ps at 0.10 ns and 43 ps at both 0.05 and 0.03 ns.
The partition's latency fell by 0.2 ns with it.

After the tree the top's clock tree stage centres each partition's registers
on its own. The middle of a partition's registers is the arrival at its
``core_clk`` pin plus the middle of the earliest and latest tree delays of its
timing view at the pin's slew. ``sg13g2_buf_4`` cells beside the pin, each
driving that pin alone, delay it until this middle meets the middle of the
top's own registers at the slow corner, within half a buffer. Arrivals are
taken on trial global routes, whose estimate came nearer the extraction of the
top's tree than the placement estimate (table above). Each partition took one
buffer (``4_1_cts.log``):

.. code-block:: text

   clock core_clk at u_lane0/core_clk: 1 buffers, 0.558 to 0.696 ns, registers 1.218 to 1.293 ns inside, own registers 1.946 to 2.006 ns (slow)
   clock core_clk at u_lane2/core_clk: 1 buffers, 0.559 to 0.716 ns, registers 1.218 to 1.293 ns inside, own registers 1.946 to 2.006 ns (slow)

These arrivals are midway between early and late, as the views' delays carry
no derate. The lane clock balance of :doc:`lane_clock_balance` now uses the
same loop and places its buffers beside the partition's ``lane_clk`` pin
instead of after the midway buffer. Each lane clock took four buffers and
reaches its pin within 0.054 ns of ``core_clk`` (slow, placement estimate).

Results
-------

lane-final-9 and top-final-7 are both levels built with these changes by
``make all``. ``make check-clock-tree-lane check-clock-tree-top
CLOCK_THREADS=2`` on them gave seven sessions of eight within the bounds
again, with the top in mode ``shift`` at the slow corner still over:

.. code-block:: text

   core_clk port registers 1.942 to 2.065 ns, mean 2.005 ns, skew 0.123 ns, bound 0.100 ns, 10607 registers
   core_clk own registers 1.942 to 2.038 ns, mean 1.978 ns, 1696 registers
   u_lane2 core_clk registers 1.987 to 2.065 ns, mean 2.013 ns, +0.035 ns from the level's own, bound 0.100 ns, 2230 registers
   FAIL clock tree top shift slow: port register skew on core_clk 0.123 ns, over 0.100 ns

Port register skew in ns, bound 0.10, before (lane-final-8 and top-final-6,
from :doc:`clock_tree_check`) and after:

.. list-table::
   :header-rows: 1

   * - level and clock
     - func slow
     - func fast
     - shift slow
     - shift fast
   * - ``rsmp_lane`` ``core_clk``
     - 0.083, 0.079
     - 0.049, 0.045
     - 0.083, 0.079
     - 0.049, 0.045
   * - ``rsmp_lane`` ``lane_clk``
     - 0.016, 0.011
     - 0.008, 0.006
     - 0.036, 0.024
     - 0.014, 0.017
   * - ``rsmp_top`` ``core_clk``
     - 0.097, 0.048
     - 0.045, 0.031
     - **0.203, 0.123**
     - 0.069, 0.094
   * - ``rsmp_top`` ``lane0_clk`` to ``lane3_clk``
     - 0.016, 0.011
     - 0.008, 0.006
     - 0.036, 0.024
     - 0.014, 0.017
   * - ``rsmp_top`` ``hclk``
     - 0.007, 0.006
     - 0.003, 0.004
     - 0.007, 0.006
     - 0.003, 0.004

Insertion offset of the partitions' ``core_clk`` registers from the top's own,
in ns, bound -0.10 to +0.10, the same in both modes:

.. list-table::
   :header-rows: 1

   * - run
     - slow
     - fast
   * - top-final-6
     - -0.089 to -0.086
     - -0.012 to -0.010
   * - top-final-7
     - +0.029 to +0.035
     - +0.040 to +0.042

Insertion delay at the registers in ns:

.. list-table::
   :header-rows: 1

   * - level and clock
     - slow, before
     - slow, after
     - fast, before
     - fast, after
   * - ``rsmp_lane`` ``core_clk``
     - 1.444 to 1.546
     - 1.286 to 1.365
     - 0.610 to 0.659
     - 0.543 to 0.588
   * - ``rsmp_top`` ``core_clk``, the top's own registers
     - 2.076 to 2.184
     - 1.942 to 2.038
     - 0.839 to 0.891
     - 0.779 to 0.817
   * - ``rsmp_top`` ``core_clk``, in the partitions
     - 1.961 to 2.066
     - 1.981 to 2.065
     - 0.822 to 0.873
     - 0.825 to 0.873

Both layouts stay closed. Worst slack in ns from the final stage
(``6_final.tns.txt``, both corners) and the mode reports
(``6_final.func.tns.txt``, ``6_final.shift.tns.txt``):

.. list-table::
   :header-rows: 1

   * - figure
     - lane-final-8
     - lane-final-9
     - top-final-6
     - top-final-7
   * - setup, mode ``func``
     - +0.829
     - +0.827
     - +0.102
     - +0.129
   * - hold, mode ``func``
     - +0.079
     - +0.101
     - +0.093
     - +0.089
   * - hold, mode ``shift``
     - +0.079
     - +0.098
     - +0.062
     - +0.062

``make check-flat-timing`` passed all four sessions. The figures before are
those of top-final-2, whose layout top-final-6 repeats
(:doc:`lane_clock_balance`), and were not run again here:

.. list-table::
   :header-rows: 1

   * - session
     - before, setup / hold
     - after, setup / hold
   * - func slow
     - +0.102 / +0.263
     - +0.129 / +0.206
   * - func fast
     - +0.661 / +0.079
     - +0.672 / +0.040
   * - shift slow, hold
     - +0.263
     - +0.162
   * - shift fast, hold
     - +0.079
     - +0.036

Flat hold at the fast corner lost about 0.04 ns. Its worst paths end at the
top's outputs (``irq``, ``out_data``), whose delays count from the mean
``core_clk`` arrival, and that mean now takes in the later partitions.
Across the boundary the worst hold is +0.181 ns. ``make
check-slack-correlation`` passed: the partition's 1,000 worst endpoints lose
at most 0.224 ns (setup) and 0.204 ns (recovery) from placement and 0.157 ns
and 0.092 ns from the tree stage, against 0.375 ns.

Cells without fillers, and the buffers of the clock trees, from the final DEF
files:

.. list-table::
   :header-rows: 1

   * - figure
     - lane-final-8
     - lane-final-9
     - top-final-6
     - top-final-7
   * - cells
     - 17,967
     - 17,945
     - 9,528
     - 9,399
   * - clock buffers
     - 372
     - 370
     - 315
     - 332
   * - of which ``sg13g2_buf_16``, ``_8``, ``_4``
     - 13, 42, 317
     - 17, 83, 270
     - 14, 30, 271
     - 30, 130, 172
   * - of which ``hclk`` root, lane clock and partition pin buffers
     - n/a
     - n/a
     - 12, 12, 0
     - 11, 16, 4

Trials not kept
---------------

Each trial below was built from placement to the final layout with the
partition of lane-final-9 and checked by the clock tree check.

* The top at the new skew limit without the centring: the partitions ended
  -0.111 to -0.116 ns from the top's own at the slow corner, over the offset
  bound, and the port register skew in mode ``shift`` was 0.201 ns.
* The same with tree cells at most 200 um apart: the top's registers came 0.9
  ns later (2.82 to 2.91 ns), the offset was -0.11 to -0.13 ns and the skew
  0.207 ns.
* The top's clock nets on Metal2 to Metal5 alone. TopMetal1 has a thirtieth
  of the thin layers' resistance and half as much again of their capacitance
  per length, and the router takes it for some clock nets and not others
  (below). On the thin layers the top's own registers spread only 0.064 to
  0.079 ns. Its partitions were centred in two ways: with a buffer of the
  best size at each pin, and with the tree buffers that feed only partition
  pins resized too, on the mean of the placement and global-route estimates.
  Neither came closer to the middle than 0.03 to 0.04 ns in the estimate,
  because a buffer adds at least 0.08 ns, and the partitions ended -0.029 to
  +0.066 ns off. The port register skew was 0.143 and 0.158 ns. A third
  way, which also resized the single-load buffers ahead of the top's own
  registers to bring them to the partitions, was stopped after the tree
  stage: those buffers share a driver with the partitions' branch, resizing
  them moved the partitions by 0.03 ns too, and the partitions were left
  0.054 to 0.062 ns early in the estimate.

Open
----

The top still misses in mode ``shift`` at the slow corner, by 0.023 ns. Its
own registers spread 0.096 ns, almost the whole bound, and the partitions'
registers, each about 0.08 ns wide, ended 0.03 ns later than the estimate
they were centred on. Neither estimate follows single branches of the top's
tree. The two halves of its free branch, behind ``clkbuf_5_0_0_core_clk`` and
``clkbuf_5_1_0_core_clk``, ended 0.058 ns apart, and the later half is the
one whose nets the router took up to TopMetal1 (368 of 712 um of
``clknet_6_1_0_core_clk``), while the earlier half stayed on Metal3 to
Metal5. Mean arrival of each half at the slow corner in ns, top-final-7:

.. list-table::
   :header-rows: 1

   * - half
     - tree stage, placement estimate
     - global route, its estimate
     - final, extracted
   * - ``clkbuf_5_0_0_core_clk``, 488 registers
     - 1.837
     - 2.037
     - 1.955
   * - ``clkbuf_5_1_0_core_clk``, 598 registers
     - 1.841
     - 2.022
     - 2.013

A balance on the extracted parasitics after routing, of the partitions' pins
and of the top's branches, was not tried. The whole sign-off command was not
run on these layouts, and the typical corner was not checked.

Balance on extracted parasitics
-------------------------------

The lane control change of ACQUIRE (7 cycles instead of 4) resynthesized both
levels. lane-final-10 and top-final-8 are that RTL built by ``make all`` with
the flow above. Their trees came out differently, and the clock tree check
gave a smaller miss than top-final-7, in the same session:

.. code-block:: text

   core_clk port registers 2.228 to 2.332 ns, mean 2.287 ns, skew 0.104 ns, bound 0.100 ns, 10607 registers
   core_clk own registers 2.228 to 2.336 ns, mean 2.275 ns, 1696 registers
   FAIL clock tree top shift slow: port register skew on core_clk 0.104 ns, over 0.100 ns

On the extracted layout the top's registers are grouped tightly by their
leaf buffer (each leaf's eight registers lie within 7 ps), and the spread
lies between leaves. The earliest were two leaves of the free branch,
``clkbuf_leaf_136_core_clk`` (2.228 ns) and ``clkbuf_leaf_126_core_clk``
(2.232 ns), both ``sg13g2_buf_8`` among ``sg13g2_buf_4`` siblings. The
latest were a lone lockup latch behind ``clkbuf_leaf_12__00412_`` (2.336
ns, not a port register) and the registers of ``u_lane2`` (2.281 to 2.332
ns).

Stage
~~~~~

A new stage, ``5_4_clock`` (``flow/clock_eco.tcl``), now runs on the routed
and filled layout ahead of the timing ECO, which became ``5_5_eco`` so that
it repairs whatever the balance costs. It extracts the layout as the ECO
stage does and reads the late arrival of ``core_clk`` at every register at
the slow corner. The top's own registers are grouped by the buffer that
drives them. Each partition counts as one fixed group, from the arrival at
its pin plus the tree delays of its slow timing view at the pin's slew,
derated by 5%. That estimate read 2 to 3 ps later than the clock tree
check's flat timing of the partitions.

The target is the bound less 15 ps (0.085 ns). The stage chooses a window
of that width that holds the partitions and leaves the fewest leaves
outside. Each leaf outside it by more than 5 ps is resized one step, to
``sg13g2_buf_4``, ``_8`` or ``_16``, smaller when early and larger when
late. A step is kept only where the timer, on the wires as extracted, puts
the groups nearer the window in sum, since a new size also moves the
siblings on the same net. The touched nets are rerouted incrementally, the
layout is extracted again, and another round follows while the spread
exceeds the target, for at most three rounds. Only ``core_clk`` is
balanced, because in mode ``shift`` all of its registers are port
registers. A level within the target is left unchanged, which the stage's
make rule checks on the DEF as for the timing ECO.

The first version also resized the lockup latch's leaf, 1 ps past the
window. That moved the register that the port delays take as their
reference (``at_mean_arrival``) from ``u_aligner.out_epoch`` to
``u_aligner.g_slice[1].u_slice.out_data[17]``, and the top's output hold at
the fast corner fell from +0.102 to +0.081 ns (func) and from +0.070 to
+0.042 ns (shift), while the clock tree check read 0.086 ns with it as
without it. The 5 ps tolerance leaves such leaves alone.

Result
~~~~~~

On the top the stage took one round (``5_4_clock.log``):

.. code-block:: text

   clock core_clk: window 2.250 to 2.335 ns
   clock core_clk: clkbuf_leaf_136_core_clk sg13g2_buf_8 to sg13g2_buf_4, 2.228 to 2.229 ns now 2.287 to 2.287 ns
   clock core_clk: clkbuf_leaf_126_core_clk sg13g2_buf_8 to sg13g2_buf_4, 2.232 to 2.233 ns now 2.296 to 2.297 ns
   5_4_clock round 1: 2 cells changed, 4 nets rerouted
   5_4_clock round 1: clock core_clk registers 2.246 to 2.336 ns, skew 0.090 ns
   5_4_clock round 2: no size step brings a group nearer its window

After rerouting and extraction the two leaves came to 2.287 and 2.293 ns,
and their siblings moved 3 to 4 ps earlier on the lighter parent nets
(``clkbuf_leaf_135_core_clk`` from 2.250 to 2.246 ns). The stage's own
figure over all sinks, 0.090 ns, counts the lockup latch and the view's
estimate of ``u_lane2``. No buffer was added, and no layer was assigned.
On the partition the stage found 0.052 ns and had nothing to do, and the
timing ECO had nothing to repair at either level.

top-final-9 is this build (``make all``). ``make check-clock-tree-lane
check-clock-tree-top CLOCK_THREADS=2`` passed all eight sessions:

.. code-block:: text

   core_clk port registers 2.246 to 2.332 ns, mean 2.287 ns, skew 0.086 ns, bound 0.100 ns, 10607 registers
   core_clk own registers 2.246 to 2.336 ns, mean 2.276 ns, 1696 registers
   PASS clock tree top shift slow

Port register skew of ``core_clk`` in ns, bound 0.10. The lane clocks and
``hclk`` read as in top-final-8 (at most 0.022 ns):

.. list-table::
   :header-rows: 1

   * - level and run
     - func slow
     - func fast
     - shift slow
     - shift fast
   * - ``rsmp_lane``, lane-final-10
     - 0.052
     - 0.037
     - 0.052
     - 0.037
   * - ``rsmp_top``, top-final-8
     - 0.061
     - 0.039
     - **0.104**
     - 0.077
   * - ``rsmp_top``, top-final-9
     - 0.061
     - 0.039
     - 0.086
     - 0.070

The partitions' offsets from the top's own registers moved by at most 1 ps
(slow +0.000 to +0.034 ns before and -0.000 to +0.033 ns after, fast +0.022
to +0.035 ns). The top's own registers
spread 2.246 to 2.336 ns (slow) and 0.901 to 0.948 ns (fast), against 2.228
to 2.336 and 0.894 to 0.948 ns before.

Worst slack in ns from ``6_final.tns.txt`` and the mode reports, and the
flat timing of ``make check-flat-timing``. top-final-8's flat figures come
from the same check with ``FLAT_TOP_NETLIST`` and ``FLAT_TOP_SPEF`` set to a
final stage written from its ``5_3_fill``:

.. list-table::
   :header-rows: 1

   * - figure
     - lane-final-10
     - top-final-8
     - top-final-9
   * - setup, mode ``func``
     - +0.722
     - +0.088
     - +0.088
   * - hold, mode ``func``
     - +0.094
     - +0.102
     - +0.102
   * - hold, mode ``shift``
     - +0.080
     - +0.070
     - +0.070
   * - flat setup, func slow
     - n/a
     - +0.088
     - +0.088
   * - flat hold, func slow / fast
     - n/a
     - +0.203 / +0.041
     - +0.264 / +0.041
   * - flat hold, shift slow / fast
     - n/a
     - +0.128 / +0.037
     - +0.128 / +0.037

Hold at the fast corner stays positive everywhere, flat included. The
router's DRC reports (``6_final.drc.rpt``) are empty at both levels, and the
antenna check found no violation. Sign-off's timing checks on top-final-9
(``signoff run signoff/rsmp_top.toml --only slack,clocks,electrical``)
passed with its own extraction, at setup +0.145 ns and hold +0.095 ns, with
the partitions timed by their views:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 22 s
   PASS  electrical   19 of 19 items passed, 22 s
   PASS  clocks       16 of 16 items passed, 46 s

``make check-slack-correlation`` failed on lane-final-10, which the stage
left as it was:

.. code-block:: text

   place: worst setup degradation 0.388 ns at u_farrow.g_part[0].addend1_q[16]$_DFF_PN0_/D (1.264 ns at place, 0.875 ns routed)
   FAIL slack correlation: 3 endpoints lose more than 0.375 ns after place

The three ends are in ``u_farrow``, and the loss came with the
resynthesized partition, not with the balance. It was not looked into
further here.

Open
~~~~

The margin to the bound is 14 ps. It rests on the flow's extraction, which
the clock tree check reads too. Sign-off's ``clocks`` check passed, but its
extraction was not compared with the flow's on the port register skew. ``u_lane2`` now sets the late end, 0.033 ns after the top's own
registers, and the next step would be its pin buffer. The stage leaves the
partitions' pin buffers alone, because they also set the phase of each lane
clock to ``core_clk`` at the partition. The lockup latch at 2.336 ns and
``clkbuf_leaf_135_core_clk`` (2.246 ns, already the smallest clock buffer)
were left. The typical corner was not checked.

Partition pins by buffer size
-----------------------------

lane-final-11 and top-final-10 are the RTL of lane-final-10 built with
setup repair at placement to 6% of the period, which brought the slack
correlation back within its margin. The top's clock tree check then failed
in three sessions of eight:

.. code-block:: text

   u_lane1 core_clk registers 2.332 to 2.379 ns, mean 2.352 ns, +0.123 ns from the level's own, bound 0.100 ns, 2230 registers
   u_lane3 core_clk registers 2.337 to 2.384 ns, mean 2.357 ns, +0.128 ns from the level's own, bound 0.100 ns, 2230 registers
   FAIL clock tree top func slow: u_lane1 core_clk mean insertion delay +0.123 ns from the level's own, over 0.100 ns; ...
   FAIL clock tree top shift slow: port register skew on core_clk 0.191 ns, over 0.100 ns; ...
   FAIL clock tree top shift fast: port register skew on core_clk 0.107 ns, over 0.100 ns

The clock tree stage had delayed each partition's ``core_clk`` pin by whole
``sg13g2_buf_4`` cells until the pin came within half a buffer of its
target. One buffer adds 0.1 to 0.18 ns at the slow corner, as much as the
offset bound, and the target of about 0.96 ns fell between one buffer and two
(``4_1_cts.log`` of top-final-10):

.. code-block:: text

   clock core_clk at u_lane0/core_clk: 1 buffers, 0.710 to 0.887 ns, registers 1.296 to 1.341 ns inside, own registers 2.239 to 2.320 ns (slow)
   clock core_clk at u_lane1/core_clk: 2 buffers, 0.702 to 0.994 ns, registers 1.290 to 1.335 ns inside, own registers 2.239 to 2.320 ns (slow)

The clock balance stage could not mend it, because it resizes only the top's
own leaf buffers and holds the partitions fixed. Their spread set its window
(2.197 to 2.386 ns), wider than the bound.

Changes
~~~~~~~

In the clock tree stage a buffer ahead of a partition pin is still put in
beside the pin, but after each one the size of the buffers nearest the pin
is chosen from ``sg13g2_buf_2``, ``_4`` and ``_8`` to bring the arrival
nearest the target. Buffers are added while the arrival stays more than 15
ps early, and one that leaves the pin further from the target than one fewer
did is taken out again. At ``core_clk`` every buffer of the chain is sized.
At the lane clock pins only the buffer at the pin is, for the reason below.
A size step moves the pin by -0.039 to +0.012 ns against ``sg13g2_buf_4``.

The clock balance stage now also centres each partition on the extracted
layout before it trims the top's leaves. The middle of a partition's
registers, as the stage already estimated it from the pin and the view, is
brought to the mean of the top's own registers by resizing the pin buffers,
or by taking out or putting in a buffer at the pin where that comes nearer
after resizing. Then each lane clock's buffers are trimmed the same way
until it reaches its pin with ``core_clk``, as the tree stage set it.
Another round follows while a partition or a lane clock is more than 15 ps
off or the leaves' spread exceeds the target. A buffer to be taken out is
first bypassed, so that a trial that does not help is undone with the same
cells and names.

Two versions were built and not kept. With ``sg13g2_buf_16`` among the sizes,
the legalizer moved a 16x buffer from the lane clock pins, which lie in the
narrow strip west of the partitions, into the top's column 2.2 mm away, and
hold in mode ``func`` fell to -0.231 ns. With every lane clock buffer sized,
the stage chose ``sg13g2_buf_8`` for most of them, the legalizer pushed them
up to 130 um along the strip, and after extraction a lane clock arrived
0.107 ns after ``core_clk`` against 0.004 ns in the stage's estimate.

Result
~~~~~~

top-final-11 is this flow (``make all NUM_CORES=6``), with lane-final-11
unchanged. The tree stage met its targets within 20 ps on the global-route
estimate (``4_1_cts.log``):

.. code-block:: text

   clock core_clk at u_lane0/core_clk: 2 buffers (sg13g2_buf_8 sg13g2_buf_4), 0.710 to 0.981 ns, target 0.961 ns, ...
   clock core_clk at u_lane1/core_clk: 2 buffers (sg13g2_buf_8 sg13g2_buf_4), 0.703 to 0.964 ns, target 0.966 ns, ...
   clock lane0_clk at u_lane0/lane_clk: 7 buffers (...), 0.177 to 0.835 ns, core_clk at core_clk 0.845 ns (slow)

After routing, the partitions still came 0.069 to 0.104 ns later than the
top's own registers in the balance stage's estimate, because the global-route
estimate reads the top's tree about 7% later than extraction, while the
partitions' tree delays come from their extracted views. The balance stage
took one buffer out at each ``core_clk`` pin and one at each lane clock pin,
in one round (``5_4_clock.txt``):

.. code-block:: text

   figure                             before          after
   skew core_clk                       0.185          0.084
   offset u_lane0                     +0.098         +0.000
   offset u_lane1                     +0.104         +0.003
   offset u_lane2                     +0.069         +0.007
   offset u_lane3                     +0.104         +0.004
   lane clock u_lane0                 -0.031         +0.007
   lane clock u_lane1                 -0.048         -0.014
   lane clock u_lane2                 -0.036         -0.007
   lane clock u_lane3                 -0.006         -0.005
   round 1: 8 cells changed, 15 nets rerouted
   result: balanced in 1 rounds

``make check-clock-tree-lane check-clock-tree-top CLOCK_THREADS=3`` passed
all eight sessions. Figures of ``core_clk`` in ns, bounds 0.10 and -0.10 to
+0.10, before (top-final-10) and after (top-final-11):

.. list-table::
   :header-rows: 1

   * - figure
     - func slow
     - func fast
     - shift slow
     - shift fast
   * - top port register skew, before
     - 0.042
     - 0.022
     - **0.191**
     - **0.107**
   * - top port register skew, after
     - 0.043
     - 0.022
     - 0.084
     - 0.057
   * - partition offsets, before
     - -0.013 to **+0.128**
     - +0.014 to +0.072
     - -0.013 to **+0.128**
     - +0.014 to +0.072
   * - partition offsets, after
     - -0.005 to +0.002
     - +0.017 to +0.019
     - -0.005 to +0.002
     - +0.017 to +0.019
   * - partition ``core_clk`` skew (lane-final-11)
     - 0.048
     - 0.026
     - 0.048
     - 0.026

The lane clocks and ``hclk`` read at most 0.013 ns of port register skew at
both levels.

Worst slack in ns from ``6_final.tns.txt`` (both corners) and the mode
reports, top-final-10 from its balance stage's report:

.. list-table::
   :header-rows: 1

   * - figure
     - lane-final-11
     - top-final-10
     - top-final-11
   * - setup, mode ``func``
     - +0.776
     - +0.091
     - +0.083
   * - hold, mode ``func``
     - +0.097
     - +0.080
     - +0.079
   * - hold, mode ``shift``
     - +0.081
     - +0.028
     - +0.027

``make check-flat-timing`` passed all four sessions on lane-final-11 and
top-final-11:

.. code-block:: text

   session       setup WNS  setup TNS    worst   hold WNS   hold TNS    worst
   func_slow         0.000      0.000    0.083      0.000      0.000    0.217
   func_fast         0.000      0.000    0.638      0.000      0.000    0.047
   shift_slow        0.000      0.000   18.631      0.000      0.000    0.152
   shift_fast        0.000      0.000   19.378      0.000      0.000    0.026

``make check-slack-correlation`` passed on lane-final-11:

.. code-block:: text

   place: margin 0.450 ns (0.06 of 7.5 ns, setup_margin(place))
   place: worst setup degradation 0.382 ns at u_farrow.g_part[0].addend1_q[16]$_DFF_PN0_/D (1.270 ns at place, 0.888 ns routed)
   place: worst recovery degradation 0.298 ns at u_farrow.g_part[1].u_step3.result[12]$_DFF_PN0_/RESET_B (1.778 ns at place, 1.480 ns routed)
   cts: margin 0.375 ns (0.05 of 7.5 ns, setup_margin(cts))
   cts: worst setup degradation 0.276 ns at u_correlator.g_lag[1].accumulator_q[19]$_DFF_PN0_/D (1.511 ns at cts, 1.235 ns routed)
   PASS slack correlation

The router's DRC reports of both levels (``5_2_route.drc.rpt``,
``5_4_clock.drc_1.rpt``, ``5_5_eco.drc_1.rpt``, ``6_final.drc.rpt``) are
empty. The top's final layout holds 28 partition pin buffers, 21 of them
``sg13g2_buf_2``. In a session of the final layout with the typical library
and extraction, the slowest slew behind them was 0.091 ns, at
``u_lane2/lane_clk``, against the sign-off limit of 150 ps.

Sign-off's timing checks on top-final-11 (``signoff run
signoff/rsmp_top.toml --only slack,clocks,electrical``) passed with its own
extraction and the partitions timed by their views, at setup +0.131 ns and
hold +0.052 ns (mode ``shift``, fast corner), against +0.145 and +0.095 ns
on top-final-9:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 23 s
   PASS  slack        48 of 48 items passed, 23 s
   PASS  clocks       16 of 16 items passed, 53 s

To see the centring on another layout, the top was also built once with its
placement density at 0.58 instead of 0.62 and checked with ``make
check-clock-tree-top CLOCK_THREADS=3``. All four sessions passed. The
partitions ended -0.010 to +0.012 ns from the top's own registers at the slow
corner and +0.041 ns at the fast one, with a port register skew of 0.087 ns
in mode ``shift`` (slow). The balance stage took three rounds there and ended
with ``u_lane1``'s lane clock 0.027 ns before ``core_clk``, because its
estimate of each edit on the old extraction missed the extraction after
rerouting by 0.02 to 0.04 ns. That layout missed setup by 2 ps after
routing, before the balance stage as after it, and was not kept.

Open
~~~~

The bounds are now met by the balance stage. After the tree stage alone, two
partitions would end over the offset bound, because the global-route
estimate of the top's tree does not follow its extraction. The lane clocks
are set against ``core_clk`` at the slow corner only, and the balance stage
judges an edit on the extraction before it, which can leave a partition or a
lane clock 0.02 to 0.04 ns off after rerouting. Flat hold at the fast
corner is +0.047 ns in mode ``func`` and +0.026 ns in mode ``shift``, and
sign-off's hold in mode ``shift`` fell by 0.043 ns, which was not looked
into. The whole sign-off command was not run on these layouts.
