Partition slack from placement to routing
=========================================

``make check-slack-correlation`` compares the 1,000 worst endpoints of the
routed partition (slow corner, mode ``func``) with their slack at placement
and after the clock tree stage. The routed slack must stay within each
stage's margin, 5% of the period (0.375 ns). lane-final-2 missed it at 94
recovery checks on ``RESET_B``:

.. code-block:: text

   place: worst recovery degradation 0.639 ns at u_farrow.g_part[1].k1_k_q[2]$_DFF_PN0_/RESET_B (1.816 ns at place, 1.178 ns routed)
   cts: worst recovery degradation 0.355 ns at u_farrow.g_part[1].addend1_q[5]$_DFF_PN0_/RESET_B (1.573 ns at cts, 1.217 ns routed)
   FAIL slack correlation: 94 endpoints lose more than 0.375 ns after place

The path of the worst endpoint shows three parts. After the tree the
``core_rst_n`` input delay counts from the mean clock arrival (1.54 ns), while
this register is clocked at 1.34 ns, which costs 0.20 ns. The tree stage added
a slew buffer on the reset tree (0.10 ns). The electrical repair on the global
routes then sized two reset buffers from ``sg13g2_buf_2`` to ``sg13g2_buf_1``
and split a load off with a new buffer, which cost 0.45 ns. A session that
repeated the route stage's repairs and printed the cells after each step
showed that the electrical repair made the change. The first part is the
tree's own skew against its mean and cannot be known at placement, so it stays
in the margin.

lane-final-3 kept the reset trees' buffers (found from every ``RESET_B`` pin
back through plain buffers) out of the electrical repair on the global routes,
and gave the clock tree stage its own margin (``setup_margin(cts)``, 5% as
before). The recovery losses fell, but the setup checks now lost up to
1.07 ns from placement and 0.51 ns from the tree stage:

.. code-block:: text

   u_window.window_q[32]$_DFFE_PN0P_/D (setup): 2.805 -> 1.739 ns, 1.066 ns worse
   u_loop.mu_q[0]$_DFFE_PN0P_/D (setup): 1.540 -> 1.027 ns, 0.513 ns worse
   [INFO RSZ-0051] Resized 324 instances: 156 up, 0 up match, 168 down, 0 VT

The setup repair on the global routes sizes every cell for slack and area and
sized 168 cells down on paths that met, among them the ``and4``, ``a21o`` and
inverters of the ``mu_q`` path. lane-final-4 repairs setup with
``-skip_size_down`` after the tree, both in the tree stage and on the global
routes.

.. list-table::
   :header-rows: 1

   * - figure
     - lane-final-2
     - lane-final-3
     - lane-final-4
   * - endpoints beyond the margin after place
     - 94
     - 23
     - 0
   * - endpoints beyond the margin after the tree
     - 0
     - 64
     - 0
   * - worst setup loss after place / tree (ns)
     - 0.162 / 0.075
     - 1.066 / 0.513
     - 0.262 / 0.165
   * - worst recovery loss after place / tree (ns)
     - 0.639 / 0.355
     - 0.542 / 0.458
     - 0.215 / 0.077
   * - routed worst setup slack (ns)
     - +1.024
     - +1.010
     - +0.829

The margins were left at 5%, since the largest loss is now 0.262 ns. Only the
partition is compared; the top has no such check.

Release 4.1: the loss traced through every stage
------------------------------------------------

Release 4.0 failed the check on its partition: 7 endpoints lost 0.59 to
0.81 ns from placement and 6 lost 0.43 to 0.51 ns from the tree stage, all
``sum_q`` and ``carry_q`` of the Farrow filter's third Horner step, launched
by ``u_farrow.fraction_h2_q[1]``. Its record gave the wire estimate error as
the cause without a trace of the nets. ``make slack-trace`` now times the
worst path of the endpoints that lose most (``TRACE_COUNT`` per stage) in
every saved stage, from ``3_place`` to ``6_final``, at the slow corner in
mode ``func`` with the check's derates. Placement and the tree stages take
placement estimates, ``5_1_grt_unrepaired`` is a new global route of
``4_cts``, ``5_1_grt`` a new global route of the repaired stage, and the
routed stages are extracted in the session. Its tables give each arc's cell,
place, delay, load and routed length by layer, the launch and capture leaf
with its buffer, and the cells that each stage moved. It was run on a copy
of release 4.0's build with the eight endpoints of ``TRACE_COUNT=7``.

Slack in ns by stage, release 4.0's partition (clock balance, ECO and
finish changed none of them):

.. list-table::
   :header-rows: 1

   * - endpoint (``u_farrow.g_part[N].u_step3``)
     - place
     - tree
     - global route
     - repaired
     - routed
     - lost in the tree stage
     - lost in the route stage's repair
     - lost in detailed routing
   * - ``[1] sum_q[18]``
     - 2.276
     - 1.917
     - 1.919
     - 1.827
     - 1.462
     - 0.359
     - 0.092
     - 0.365
   * - ``[1] carry_q[19]``
     - 2.418
     - 2.115
     - 2.111
     - 2.019
     - 1.662
     - 0.303
     - 0.092
     - 0.357
   * - ``[1] carry_q[18]``
     - 2.413
     - 2.202
     - 2.182
     - 2.011
     - 1.692
     - 0.211
     - 0.171
     - 0.319
   * - ``[1] sum_q[17]``
     - 2.380
     - 2.179
     - 2.154
     - 2.042
     - 1.715
     - 0.201
     - 0.112
     - 0.327
   * - ``[1] sum_q[14]``
     - 2.355
     - 1.790
     - 1.807
     - 2.014
     - 1.698
     - 0.565
     - -0.207
     - 0.316
   * - ``[0] sum_q[19]``
     - 2.146
     - 1.974
     - 1.956
     - 1.852
     - 1.528
     - 0.172
     - 0.104
     - 0.324
   * - ``[1] sum_q[19]``
     - 2.250
     - 2.093
     - 2.070
     - 1.925
     - 1.661
     - 0.157
     - 0.145
     - 0.264

About 0.10 ns of each tree-stage loss is the clock going from ideal to
built: the launch leaf (``clkbuf_leaf_125__00153_``, ``sg13g2_buf_2``)
reaches the register at 1.604 ns and the capture leaf
(``clkbuf_leaf_160__00153_``, ``sg13g2_buf_2``) at 1.468 ns, less 0.071 ns
of common path, and the slower clock edge adds 0.067 ns to the launch
register's clock-to-output delay. The rest is data. At ``sum_q[18]`` the
arcs of ``_18206_``, ``_18252_`` and ``_18640_`` grew by 0.067, 0.106 and
0.074 ns, because their loads doubled: ``_18252_`` had moved 34.1 um,
``_18251_`` 45.6 um, ``_18253_`` 34.0 um and ``_18640_`` 23.5 um. No delay
cell of the hold repair lies on any of the paths, no leaf buffer changed
size in the clock balance, and the path's nets show no detour (the longest,
``net1291`` with six loads, runs 173.5 um on Metal4).

The cells were moved by the setup repair of the tree stage. With no setup
violation to mend it reported 108 cells moved off the supply rails that sag
most. Between ``3_place`` and ``4_1_cts`` 93 cells moved more than 5 um and
20 more than 20 um, up to 58.4 um, nearly all in the Farrow filter. The route
stage's setup repair moved 58 more, 44 of them more than 5 um (up to
54.7 um), which is the loss in the repair column (``_18186_``'s net load went
from 0.0169 to 0.0227 pF for ``sum_q[18]``). Detailed routing then costs
0.26 to 0.37 ns on these 18- to 20-stage paths, each net's extracted load
being 5 to 15% above the global route's estimate. The static IR drop is
0.066% against a limit of 1%, so the moves bought nothing that sign-off
measures.

Both repairs now leave every cell in place (the layout tool takes an option
for it, which tools/README.rst names). On release 4.1's RTL (the
correlator's in-range scan read) the partition was laid out with and
without the change from the same placement:

.. list-table::
   :header-rows: 1

   * - figure
     - lane-slack-0 (release 4.0's flow)
     - lane-slack-1 (repairs move no cell)
   * - cells moved over 5 / 20 um in the tree stage
     - 83 / 4
     - 1 / 0
   * - cells moved over 5 / 20 um in the route stage's repair
     - 42 / 15
     - 0 / 0
   * - endpoints beyond the margin after placement
     - 2 (worst 0.725 ns)
     - 0 (worst 0.394 ns)
   * - endpoints beyond the margin after the tree
     - 4 (worst 0.533 ns)
     - 0 (worst 0.317 ns)
   * - routed worst setup slack (ns)
     - +1.080
     - +1.074

lane-slack-1 with top-slack-2 (below) gives every power figure at or under
release 4.0's, measured as ``make check-power-recovery`` measures it (slow
corner, release 3.0's windows, SRAMs counted per access): busy power
110.604 mW (release 4.0: 110.674), standard cells 83.952 mW busy (84.021)
and 8.406 mW idle (8.482), idle share 10.01% (10.09%). lane-slack-0 was laid
out without a top, so its power was not measured.

The margins stay at 7% and 5% of the period, since the fix removes the loss
at its cause. In lane-slack-1 the largest remaining losses are detailed
routing's (0.25 to 0.39 ns), and a fanout buffer that the route stage's
electrical repair put on the correlator's accumulator path (0.10 ns). The
top takes the same repairs. Its worst setup path, from ``core_clk``'s scan
lockup latch into the first ``hclk`` flop of the chain, then missed by
0.007 ns (top-slack-1), because hclk's root buffers stopped 0.09 ns short of
``core_clk``'s latency, which the old stopping rule allowed. They now stop
once hclk reaches it (top-slack-2, +0.104 ns in the flow, +0.197 ns at
sign-off).
