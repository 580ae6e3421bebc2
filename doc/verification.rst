Verification plan
=================

Aracari-RSMP is checked against a bit-accurate reference model written from
the specification before the RTL. One self-checking testbench drives the top
``rsmp_top`` with the stimulus of each generated case and compares every
output vector, the slip counts and the status with the model's prediction.
Further runs of the same testbench check the register slave and the resets,
where the model has no part. The sign-off command checks the testbench on RTL
and netlists, mutants, equivalence, crossings, timing, layout and the decks,
and the project's own scripts cover the targets that the command does not
measure.

Reference model
---------------

``model/rsmp_model.py`` follows the specification cycle by cycle on
``core_clk``: the Farrow arithmetic, the pilot and correlator, the timing loop,
the slip plan, acquisition, the epoch generator, the count check and the
output rules. The lanes' write sides enter it only through the core cycle in
which each sample becomes visible in the synchronized write pointer.

A case is described once in ``tests/cases/NAME/case.json``, written by
``model/cases.py``. ``model/stimulus.py`` turns it into the clock, reset and
event list and the ADC samples of each lane, with the pilot shaped by a
raised-cosine pulse, noise and a fractional delay. ``model/expect.py`` runs the
model on the same files and writes every expected vector and a summary of
slips, status, stretches and events. The testbench and the model therefore
read every number from one source. The model's own timing choices, and the
margin of 8 cycles that the cases keep from every limit that depends on them,
are listed in the test cases' README.

``tests/model/test_model.py`` checks the model itself: the pilot sequence,
the Farrow arithmetic against hand values and floating point, the loop
arithmetic, the slip plan, round robin, the count flag, the resync status, the
workload's throughput accounting, and that the case files are current with
their generators. It passes 15 of 15 tests, and with ``RSMP_MODEL_WRONG=1``, which
plants one wrong expected value, it fails 1 of 15 as it must.

Testbench
---------

``tb/rsmp_tb.sv`` instantiates ``rsmp_top`` with an AHB-Lite master, one ADC
source for each lane and an output monitor. A run is chosen with
``+test=NAME`` and takes its case from ``tests/cases``. In every run the
testbench fails on:

* ``out_valid`` high more than 8 cycles after ``rx_window`` falls or a lane
  reset is asserted, or during the core reset
* ``out_valid`` or ``out_epoch`` unknown out of reset
* ``irq`` high or unknown while CTRL.IRQ_EN is clear
* a stretch of ``out_valid`` that does not start with an epoch vector, epoch
  vectors not ``L`` cycles apart, or a rollover vector dropped inside a stretch
* a vector that differs from the model's, or a stretch that ends earlier than
  the model allows

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - run
     - what it checks besides the above
   * - ``workload``
     - 25,000 cycles with lane clocks of 7500, 7499, 7501 and 7500 ps and a
       2,000-cycle idle stretch. All lanes tracking at the first vector with
       fills of 4 to 500, SKEW_NOW and SKEW_MAX for lanes within two samples
       and STATUS.SKEW against a lower limit, FREQ of the fast and slow lanes,
       MU within -0.25 to 1.25, the peak at the centre lag, the IDLE state,
       slips in both directions. Throughput: the window's cycles less its
       vectors less its slips is at most 0, ``out_valid`` is low exactly once
       for each slip, and the window has at least 20,000 cycles and two
       slips. It prints the figures for throughput and power.
   * - ``marker``
     - Lane 2's fourth marker one sample late. COUNT_FLAG as the model gives
       it, ``irq`` with IRQ_EN set, COUNT_TIME near the rollover, the flag kept
       until written and ``irq`` low after.
   * - ``contention``
     - Four slip requests in one cycle, served in round-robin order, and
       ``rx_window`` falling with two pending. SLIPS, FIFO counts and STATUS
       against the model.
   * - ``window``
     - ``rx_window`` closed between a request and its apply index, in
       mid-epoch, 100 cycles before a rollover with the next marker unread,
       and just after a rollover. Vectors, slips and STATUS against the model.
   * - ``rollover``
     - A grant that meets the epoch waits one cycle. Vectors and SLIPS against
       the model.
   * - ``resync``
     - EPOCH_LOAD of 300, an armed strobe, a late unarmed strobe and a strobe
       moved by one cycle with a resync. STATUS, STROBE_TIME, SYNC_TIME and
       NOROLL_TIME, and RESYNC_ARM cleared after its strobe.
   * - ``fifo``
     - Lane 1 overflows from a 7% fast clock and lane 3 underflows after its
       clock stops. OVERFLOWS, UNDERFLOWS and the STATUS flags, cleared by
       their writes.
   * - ``offsets``
     - Lane 1's data one sample late against its marker (peak ``c - 1``, move
       +1) and lane 2 slipping back before its first qualifying rollover. PEAK
       and the move in STATE.
   * - ``ahb``
     - Reset values, unmapped words, field widths, ERROR for every size but 32
       bits, a read in the data phase of a write to the same word, ``irq``,
       ERROR during the core reset and for a core reset in a write, ``hresetn``
       in a write with the next write neither lost nor replayed, and a write
       in the first cycle after each reset.
   * - ``resets``
     - ``lane2_rst_n``, ``hresetn`` and ``core_rst_n`` alone in mid-traffic.
       Lane 2's state in the first cycle after its reset, the other lanes
       tracking through it, re-acquisition, registers kept through
       ``hresetn``, reset values after the core reset, and a write in the
       first cycle after each reset.
   * - ``crossing``
     - Every reset released at its minimum length, then ``hresetn``, the core
       reset, a lane reset and all resets together asserted in every cycle of
       a write. No hang, a write either performed or ended with ERROR, and the
       next write performed.
   * - ``xcheck``
     - A 600-cycle run from reset in four states. No control output unknown
       after reset, ID, STATUS and every lane out of TRACK.

Results
-------

Every run was made once in the four-state simulator on the RTL of the
repository with ``NUM_LAGS = 8``, the RTL's default when it was run, and with
the SRAM model's timing checks off, because the RTL has no delays.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``workload``
     - passes, 20,861 cycles in the window, 20,855 vectors, 6 slips
   * - ``marker``, ``window``, ``rollover``, ``fifo``, ``offsets``, ``xcheck``
     - pass
   * - ``contention``
     - fails, lane 2 is granted a third slip in the cycle after ``rx_window``
       falls, where the model grants two
   * - ``resync``
     - fails, no vector leaves in the run and the time stamps differ
   * - ``ahb``, ``resets``, ``crossing``
     - fail, ``hreadyout`` is low during ``hresetn`` and a write in the first
       ``hclk`` cycle after ``hresetn`` rises ends OKAY and is lost

The failing runs stand in ``tb/pending`` as listed misses. The sign-off
command's bench check runs only ``+test=workload`` so far, and its mutation
check on the top caught 18 of 30 mutants (60%, the bar is 85%) and 11 of 20
control mutants (55%, the bar is 70%). The bench configuration lists no other
run yet. Coverage, the gate-level runs and the equivalence of the top are not
run yet. The equivalence of the
placed partition with its RTL is a CI step.

The cases and the testbench's checks of the peak lag assume ``NUM_LAGS = 8``.
With ``NUM_LAGS = 4`` the cases must be generated again with ``num_lags`` 4,
and the centre lag that the testbench expects becomes 2.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - check
     - what it measures
     - state
   * - floorplan and scan check (``scripts/check_floorplan.py``)
     - utilization, keep-outs, pin sides, bank orientation, chains and
       routing layers of a placed DEF and the flow's settings
     - in CI, fails on each of its eight planted faults
       (``tests/cases/floorplan``)
   * - four-state run
     - no control output unknown after reset (``+test=xcheck``)
     - exists and passes, not yet seen to fail on a bad design
   * - scan shift simulation
     - a pattern shifted through every chain of both levels in mode
       ``shift``
     - not in the repository yet
   * - flat timing
     - setup and hold across the partition boundary on the flat design at
       both corners
     - not written, needs the clock tree
   * - clock slew
     - slew at every pin of the clock tree at each corner and mode
     - not written, needs the clock tree
   * - TopMetal2 spacing
     - 5 um between TopMetal2 lines where one is wider than 5 um and they run
       side by side for over 50 um, power included
     - not written, needs the final layout
   * - idle power ratio
     - standard-cell power over the workload's idle stretch against its busy
       stretch, at most 15%
     - not written
   * - slip latency
     - a grant reaching all four read ports within six cycles of the request
       leaving its partition
     - not written, the sample-exact comparison holds the model's cycle
       plan in the meantime
   * - wire and slack correlation
     - estimated against extracted capacitance on nets over 100 um, and
       routed against placed and clock tree slack at the 1,000 worst endpoints
     - not written, needs routing

No clock tree, routing or sign-off run exists yet, so nothing after placement
has been checked.
