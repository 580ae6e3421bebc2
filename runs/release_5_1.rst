Release 5.1
===========

Release 5.1 is release 5.0 with four RTL faults mended at their cause and
the partition outputs that a lane reset clears judged one by one. The pins,
the outlines, the constraints and the flow are release 5.0's, and both
levels are laid out afresh from the new RTL at the 150 MHz grade. It was
made from a fresh clone of main at commit @COMMIT@, with the build folder an
empty directory:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record

@RUNTEXT@

Verdicts
--------

@VERDICTS@

The changes
-----------

Timing loop. The loop registered the integral term and the proportional
term every cycle from the current gains, then the new ``freq`` from the
integral, and ``mu``'s step one register later from the new ``freq`` and the
proportional term. At an update index ``u`` the step therefore held the KI of
cycle ``u - 3`` and the new ``freq`` the KI of ``u - 2``. The new ``freq`` and
the step are now registered on one edge from one register of each term, so
both take KP and KI as LOOP holds them two cycles before the update.

Skew monitor. The monitor counted a lane by its tracking flags one and two
cycles old, while a lane reset clears ``delay_frac`` at once and the top's
register passes the 0 on the next edge. A delay of a cycle now counts only
if the count check's tracking of that cycle and of the next shows the lane,
which also keeps out a fraction that the register beside the partition took
half cleared.

AHB crossing. The core half's held access was cleared by ``hresetn`` and
drives the write decode of the register file, which ``hresetn`` does not
reset. The slave's acknowledge synchronizer and acknowledge flag were cleared
by ``core_rst_n`` and feed its transfer state, which ``core_rst_n`` does not
reset. The request and acknowledge toggles, the held request, the held
access and the read data now clear only while both resets are asserted (the
OR of the two through a reset synchronizer in each domain). Either reset
alone reaches the other domain only through core-ready and the toggles'
synchronizers. The core reset still clears the core half's access steps and
core-ready at once. The lane read load is decided a cycle ahead from a
register of that clear, and the lane read data register beside each
partition has no reset, so a core reset on the acknowledge edge cannot split
the data while the acknowledge still leaves.

Two outcomes follow, which the interface states. A write that has left the
slave (on the ``hclk`` edge that ends the first cycle of its data phase) is
performed when ``hresetn`` is asserted later. A read whose acknowledge left
the core half before ``core_rst_n`` ends OKAY with the value read before the
reset, unless core-ready passes its two stages first, so a top register read
cut in cycles 4 and 5 ends OKAY where it ended with ERROR. Withdrawing that
acknowledge would need an asynchronous clear in the slave, which is the
fault, or one more wait state on every read.

Partition outputs under a lane reset. Each output that the top registers
beside the partition is judged in the interface (Resets in transfers between
clocks). Two could turn a half-cleared capture into a visible error: a tag
with the epoch flag still set raised COUNT_FLAG, and a slip direction cleared
under a held request counted a grant in the wrong half of SLIPS K. The count
check drops a mismatch, and SLIPS K a grant, whose lane reads RESET in the
next cycle.

Tests
-----

Every new case is in the requests-meet bench. Each fails on the RTL before
its change (commit 4286e3a for RS-1 to RS-4, 943e83c for RS-5) and passes on
this release. The zero-delay bench emulates clears that land apart by
forcing the named registers back to their values, one group at a time, across
the clock edge.

.. list-table::
   :header-rows: 1
   :widths: 24 42 34

   * - case
     - before the change
     - this release
   * - ``loop_gains_update``
     - ``mu steps by 6743 at update 21818, expected the new freq 767 plus
       3984``
     - pass, writes three, two and one cycles before the update and in it
   * - ``skew_lane_reset``
     - ``SKEW_MAX 00001901 above the tracking lanes' peak 000009d5``, SKEW
       set and ``irq`` high at all four phases
     - pass, SKEW_MAX 0x9d5, SKEW clear
   * - ``skew_half_cleared``
     - ``SKEW_MAX 00001911 above the tracking lanes' peak 00000857``
     - pass
   * - ``hresetn_write_edge``
     - ``0x004 reads 00000007``, LOCK set
     - pass, no register changes under the reset
   * - ``hresetn_take_edge``
     - the write that had left the slave is discarded
     - pass
   * - ``core_reset_read``
     - ``ended OKAY with 00000000, the register held 000000ab`` in cycles
       1 to 5
     - pass, cycles 1 to 3 ERROR, 4 and 5 OKAY with 0xab
   * - ``core_reset_lane_read``
     - ``ended OKAY with 00000000, the register held 00000b05``
     - pass
   * - ``lane_reset_epoch_tag``
     - ``STATUS 000b0004 in lane 2's reset``, COUNT_TIME 2 set
     - pass
   * - ``lane_reset_slip_direction``
     - ``SLIPS 1 00010000 in the reset, 00000000 before it``
     - pass

Existing expectations that encoded the old outcomes were changed to the new
rows, each in its own commit: the lock cases and reset sweeps of the
requests-meet bench, the reset-crossing table (cycles 0 to 3 ERROR, 4 to 7
OKAY with the value, the same at 7.5 ns), and the ``crossing`` run, which
now also checks that a write cut after its launch edge is performed and one
cut before it leaves the register as it was. The planted cases of the reset
crossings and the lock check were moved to the new reset wiring, since two
of them described the mended design and passed.

Layout
------

@LAYOUT@

Against release 5.0
-------------------

@AGAINST@

Not done and weaknesses
-----------------------

@WEAK@
