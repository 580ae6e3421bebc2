Partition hold in scan shift
============================

lane-final-1 repaired hold in one session with the functional constraints,
scan enable and test mode left free. The routed partition then met every
check of mode ``func`` but missed hold in mode ``shift`` (fast corner):

.. code-block:: text

   u_pointer.u_write_pointer_sync.stage1_q[6]/D   1.264   1.140   -0.124 (VIOLATED)
   u_pointer.u_write_pointer_sync.stage1_q[3]/D   1.260   1.150   -0.110 (VIOLATED)
   u_pointer.parked_base_q[9]/D                   0.566   0.539   -0.027 (VIOLATED)
   shift: tns min -0.907, worst slack min -0.124

In mode ``func`` these paths cross from ``lane_clk`` to ``core_clk`` and carry
no hold check. In mode ``shift`` both clocks come in phase from the tester,
and the ``core_clk`` registers are clocked 0.65 ns after the ``lane_clk``
ones, so the Gray pointer into its synchronizer misses hold at the D pin. The
scan flop's D checks have no condition on the scan enable, so they stand in
shift too.

The clock tree stage now ends with a second session that reads the shift
constraints and repairs hold alone, with the same 0.1 ns margin
(``flow/shift_hold.tcl``). lane-final-2:

.. list-table::
   :header-rows: 1

   * - mode
     - lane-final-1
     - lane-final-2
   * - func setup worst
     - +0.897 ns
     - +0.838 ns
   * - func hold worst
     - +0.072 ns
     - +0.071 ns
   * - shift hold worst
     - -0.124 ns
     - +0.071 ns
   * - shift hold TNS
     - -0.907 ns
     - 0

The global and detailed routes repair hold in mode ``func`` only. Shift paths
that routing slows are not repaired again after the clock tree stage.
