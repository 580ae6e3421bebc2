Lane clock balance at the top
=============================

Timed flat, with both levels' netlists and extraction, the top of
top-route-2 missed hold in mode ``shift`` inside every partition:

.. code-block:: text

   Startpoint: u_lane2/u_write.marker_pointer[6]$_DFFE_PP0P_ (lane2_clk)
   Endpoint: u_lane2/u_pointer.parked_base_q[6]$_DFFE_PN0P_/D (core_clk)
   0.486 clock network delay (propagated)   lane2_clk
   0.816 clock network delay (propagated)   core_clk
   -0.029 slack (VIOLATED)
   shift fast hold: WNS -0.029 ns, TNS -0.417 ns

In shift all clocks come from the tester in phase. The partition repaired its
shift paths with both clock pins in phase, but at the top each ``laneK_clk``
net had only one buffer between port and pin, while ``core_clk`` reaches the
partition's pin through the top's tree, which is balanced to the partition's
own latency. The lane clock therefore reached the partition 0.35 ns early at
the slow corner (0.15 against 0.50 ns), and the partition's lane-to-core paths
lost that much hold.

The clock tree stage of the top now delays each lane clock net, after its
midway buffer, with ``sg13g2_buf_4`` cells until it reaches the partition's
``lane_clk`` pin within half a buffer of ``core_clk`` at the same partition's
``core_clk`` pin (slow corner, placement estimates). Every lane took three
buffers (``4_1_cts.log``):

.. code-block:: text

   clock lane0_clk at u_lane0/lane_clk: 3 buffers, 0.152 to 0.520 ns, core_clk at core_clk 0.497 ns (slow)
   clock lane3_clk at u_lane3/lane_clk: 3 buffers, 0.152 to 0.520 ns, core_clk at core_clk 0.487 ns (slow)

The lane data ports now meet a later clock at the partition, so their hold is
repaired at the top, where the partition's timing view states it. No timing
exception was added.

Worst slack timed flat (``make check-flat-timing``), in ns:

.. list-table::
   :header-rows: 1

   * - session
     - top-route-2
     - top-final-2
   * - func slow, setup / hold
     - not kept
     - +0.102 / +0.263
   * - func fast, setup / hold
     - not kept
     - +0.661 / +0.079
   * - shift slow, hold
     - -0.014
     - +0.263
   * - shift fast, hold
     - -0.029 (TNS -0.417)
     - +0.079

Only the shift hold figures of top-route-2 were kept from its flat run. The
partition alone was not timed again with the top's pin arrivals.
