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
