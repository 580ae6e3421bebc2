Release 5.3
===========

Release 5.3 is release 5.2 with the core-alive synchronizer's first stage
bounded in the top's functional constraints, like every other first stage
of the crossing between ``core_clk`` and ``hclk``. The RTL, the benches, the
pins and the outlines are release 5.2's. The constraints change only at the
top, so the top is laid out again, and the partition's layout comes out of
the same flow unchanged. The new top's clock balance delayed the top's own
leaves and missed a power bound that release 5.2 met, so the balance now
also sizes the tree leaf that drives a late partition pin (section Layout).
Release 5.3 is commit a0d45ff, whose RTL, flow and constraints are those of
commit 1070101. It was made from a fresh clone of main at commit 1070101,
beside the lock, with the build folder an empty directory:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record

The command synthesized both levels, took them through every layout stage
to GDS and the hand-off views in 4 min 38 s, ran the whole sign-off command on
the partition and then on the top with ``--record``, and then the own
checks on the final layouts at both grades (section Verdicts). It ran on
eight cores,
with a CI run beside it for its first 46 minutes and the working build's
planted cases for part of its own checks. The final DEF
files equal those of the working build (lane-530-1 and top-530-2) byte for
byte, and the partition's equals release 5.2's (lane-520-1).

The sign-off runs of both levels and the first 28 own checks finished in
the build. The remaining own checks were slower than in release 5.2's
build: the 133 MHz netlist benches of ``check-grade-133-benches`` compile
the top's netlist in one job. So that the release could close in time, the
last eleven own checks (``check-clock-crossings`` to
``check-handoff-partition``) also ran on two copies of the release build's
folder, made while its 27th check ran, with the same final layouts, from the
same checkout at commit 1070101, each its own make:

.. code-block:: text

   make BUILD=COPY TARGET (with the final files that make signoff passes)

``check-grade-133-benches`` and ``check-signoff-133`` did not finish in
either: the release build was still compiling the 133 MHz bench of the
top's netlist, in one job, 40 minutes after that check began, and the copy
likewise, when the release was closed. Both were stopped. The release build
never reached its own runs of the eleven checks that the copy ran. In the
copy that ran them, the hand-off checks' make took both levels through the
flow again from synthesis, since the stages' input records name the build
folder, and the final DEF files came out equal to the release build's byte
for byte.

The verdict was then taken on the two sign-off reports and the own checks'
exit codes of the release build and of the copy, against the pending list
of commit a0d45ff, whose rows are those of commit 1070101 with release 5.3's
figures:

.. code-block:: text

   python3 scripts/signoff_verdict.py --pending signoff/pending \
     --report rsmp_lane=build/signoff/rsmp_lane/report.json \
     --report rsmp_top=build/signoff/rsmp_top/report.json \
     --own OWN_STATUS

An earlier release build, a fresh clone of commit 78bef8d with release
5.2's clock balance, was stopped in its own checks. Its partition and top
gave SIGNOFF PASS (29 and 30 passed; the top's mutant draw caught 26 of 30,
with mutant 28's proof left undecided within its CPU limit), and
``check-power-bounds`` failed: the standard cells drew 8.980 mW idle at
133 MHz against 8.66 mW (section Layout).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - ``rsmp_lane``, whole sign-off with ``--record``
     - SIGNOFF PASS, 29 passed, lock among them, not applicable: frozen,
       rebuilt, levels, faults, record
   * - ``rsmp_top``, whole sign-off with ``--record``
     - SIGNOFF PASS, 30 passed, lock among them, not applicable: frozen,
       rebuilt, faults, record
   * - ``--release`` at either level
     - not run for this release
   * - own checks 1 to 28 (``check-scan-shift-lane`` to
       ``check-grade-133``), release build
     - every one passes except ``check-power-recovery``, which is listed
   * - own checks 31 to 41 (``check-clock-crossings`` to
       ``check-handoff-partition``), copy of the release build
     - every one passes except ``check-release-compare`` and
       ``check-rc-correlation``, which are listed
   * - ``check-grade-133-benches``, ``check-signoff-133``
     - not finished: the release build's own run was still compiling the top's
       netlist bench at 7.5 ns when the release was closed, and was stopped
       with it, as was the copy's
   * - verdict on these
     - ``signoff: OPEN``: both levels PASS, the three listed own checks
       OPEN, every other own check that finished PASS
       (``signoff/excerpts/own_checks.txt``)

The change
----------

Release 5.2 added ``u_alive_sync`` to the AHB slave: core-ready from the
core half into ``hclk`` on the crossing reset, which ends a pending request
when the core half is reset. Its first stage was not added to
``ahb_first_stages`` in ``constraints/rsmp_top.func.sdc``, so in mode
``func`` the path from ``u_register_access.core_ready`` into
``u_ahb_slave.u_alive_sync.stage1_q`` was timed with a synchronous setup and
hold check between the two clocks instead of the one core period without
clock latency and no hold check that the crossing's other first stages
have. Release 5.2's ``make check-clock-crossings`` found 85 bounded ends
and this one synchronous end, and the path stood in ``signoff/pending`` as
``clock_crossings``.

The list now names the stage. The other synchronizers were compared with
the crossing lists at both levels:

.. list-table::
   :header-rows: 1

   * - level
     - synchronizer
     - from, to
     - first stage in the func constraints
   * - ``rsmp_lane``
     - ``u_write_pointer_sync``, ``u_marker_sync``
     - ``lane_clk``, ``core_clk``
     - ``pointer_first_stages``, ``marker_first_stage``
   * - ``rsmp_lane``
     - ``u_window_sync``
     - ``core_clk``, ``lane_clk``
     - ``window_first_stage``
   * - ``rsmp_lane``
     - ``u_lane_reset_sync``, ``u_read_reset_sync``
     - ``lane_rst_n``, both clocks
     - the port's bound, asynchronous
   * - ``rsmp_top``
     - ``u_request_sync``
     - ``hclk``, ``core_clk``
     - ``request_first_stage``
   * - ``rsmp_top``
     - ``u_acknowledge_sync``, ``u_ready_sync``, ``u_irq_sync``
     - ``core_clk``, ``hclk``
     - ``ahb_first_stages``
   * - ``rsmp_top``
     - ``u_alive_sync``
     - ``core_clk``, ``hclk``
     - ``ahb_first_stages``, from this release
   * - ``rsmp_top``
     - ``u_window_sync``
     - ``rx_window``, ``core_clk``
     - the port's bound, asynchronous
   * - ``rsmp_top``
     - ``u_core_reset``, ``u_core_crossing_reset``, ``u_ahb_crossing_reset``
     - ``core_rst_n`` and ``hresetn``
     - the ports' bounds

Mode ``shift`` has no crossing exception at either level: every clock comes
from the tester in phase, and every path between clocks is timed in full.
``make check-clock-crossings`` now judges the partition as well as the top,
in both modes, so a first stage missing from the partition's lists fails it
too. Its new planted case, the partition's constraints without the receive
window's bound, fails with a synchronous check into
``u_window_sync.stage1_q``.

``make check-constraints-release`` compares the constraints as read with
release 4.1's, which have no core-alive synchronizer. It failed on the two
new statements, the bound and the false hold into
``u_alive_sync.stage1_q/D``, which are now named as allowed differences
beside the scan data bounds of Q-1.

Layout
------

The partition's constraints, RTL and flow are unchanged, and its final DEF
equals release 5.2's byte for byte (lane-530-1, the same layout as
lane-520-1). The top was laid out again from synthesis, since its flow reads
the changed constraints at every stage. Its synthesized netlist and
floorplan equal release 5.2's, and the layout differs from placement on,
where the timing-driven placer reads the new bound. The path into the
core-alive synchronizer keeps one hold delay cell, as in release 5.2, since
the flow repairs hold with the scan enable free and mode ``shift`` times the
path in full.

top-530-1, with release 5.2's flow, passed sign-off timing (+0.743 /
+0.030 ns), flat timing and the clock tree check, but ``make
check-power-bounds`` failed at 133 MHz: the standard cells drew 8.980 mW
idle against the bound of 8.66 mW (release 5.2: 8.506 mW), and busy power
rose to 125.7 mW at 150 MHz. The top's own clock power was the whole rise,
from 3.12 to 4.39 mW busy and from 2.15 to 2.90 mW idle at 133 MHz. After
routing, every partition's registers reached the clock 0.11 to 0.14 ns after
the top's own (release 5.2: 0.04 ns at three partitions and 0.14 ns at
one). The tree stage had centred them on trial global routes behind a
single pin buffer each, three of them 2x, and after routing they arrived
later than the trial routes had shown. The clock balance took each pin
buffer out, which left each pin on a 2x leaf of the tree, 2 mm across from
the top's column, and still 0.04 ns late. It then delayed the top's own
leaves to the partitions: 137 cells changed in its first round, with 84 8x
buffers put in ahead of leaves, and 84 leaves ended at 8x where release 5.2
had 4.

The balance now also sizes the tree leaf that drives a late partition pin
alone, among the pin buffer sizes (specification, Layout). In top-530-2,
rerun from the balance stage, each of the four 2x leaves went to 4x and put
its partition within 0.012 ns of the own registers' mean, so the first round
changed 42 cells and no 8x buffer was put in ahead of a leaf.

.. list-table::
   :header-rows: 1

   * - figure
     - top-520-1
     - top-530-1
     - top-530-2
   * - partitions after the top's own, before the balance
     - +0.041 to +0.136 ns
     - +0.108 to +0.140 ns
     - +0.108 to +0.140 ns
   * - cells changed in the balance's first round
     - 38
     - 137
     - 42
   * - routed setup / hold, flow, mode ``func``
     - +0.822 / +0.109 ns
     - +0.666 / +0.091 ns
     - +0.680 / +0.110 ns
   * - sign-off setup / hold (working build)
     - +0.897 / +0.028 ns
     - +0.743 / +0.030 ns
     - +0.760 / +0.044 ns
   * - port register skew, mode ``shift``, slow
     - 0.091 ns
     - 0.095 ns
     - 0.096 ns
   * - top's clock power busy / idle, 133 MHz
     - 3.12 / 2.15 mW
     - 4.39 / 2.90 mW
     - 3.23 / 2.20 mW
   * - standard cells idle, 133 MHz (bound 8.66 mW)
     - 8.506 mW
     - 8.980 mW, missed
     - 8.270 mW
   * - busy power, 150 / 133 MHz
     - 124.6 / 110.8 mW
     - 125.7 / 111.8 mW
     - 124.4 / 110.6 mW

The top's last global route ends with 1 gcell edge over its adjusted
capacity and none short of tracks (release 5.2: 3), and detailed routing
leaves no DRC at either level. The whole flow of both levels took 4 min 38 s in
the release build.

Against release 5.2
-------------------

Figures at 150 MHz and the slow corner unless a row says otherwise.

.. list-table::
   :header-rows: 1

   * - figure
     - release 5.2
     - release 5.3
   * - setup, partition / top (sign-off)
     - +0.494 / +0.897 ns
     - +0.494 / +0.760 ns
   * - hold, partition / top (sign-off)
     - +0.093 / +0.028 ns
     - +0.093 / +0.044 ns
   * - flat timing setup / hold, 6.667 ns
     - +0.495 / +0.025 ns
     - +0.495 / +0.041 ns
   * - flat timing setup / hold, 7.5 ns
     - +0.921 / +0.101 ns
     - +1.328 / +0.101 ns
   * - least routed timing class
     - +0.495 ns (SRAM read)
     - +0.495 ns (SRAM read)
   * - busy power at 150 / 133 MHz
     - 124.6 / 110.8 mW
     - 124.4 / 110.6 mW
   * - standard cells idle at 133 MHz (bound 8.66 mW)
     - 8.506 mW
     - 8.270 mW
   * - idle share, standard cells
     - 10.09%
     - 9.83%
   * - static IR drop, partition / top
     - 0.050% / 0.077%
     - 0.050% / 0.115%
   * - placed cells (four partitions and the top)
     - 82,605
     - 82,388
   * - clock slew, partition / top
     - 80.0 / 102.8 ps
     - 80.0 / 94.6 ps
   * - port register skew, top in ``func`` / ``shift``
     - 0.078 / 0.091 ns
     - 0.086 / 0.096 ns
   * - ends between the clocks in mode ``func``
     - top 85 bounded, 1 synchronous
     - top 86 bounded, partition 26 bounded, none synchronous
   * - mutants, partition / top
     - 28 of 30, 20 of 20 / 27 of 30, 18 of 20
     - 28 of 30, 20 of 20 / 27 of 30, 18 of 20
   * - planted cases
     - 156 of 156
     - 157 of 157

The planted cases ran on the working build at commit 1070101, whose final
DEFs equal the release build's, by ``make -k check-faults
check-correlation-faults handoff-faults`` in 67 min 31 s. The new one is the partition's
case of ``check-clock-crossings``. An earlier run on top-530-1 at commit
49f64bc found that ``flat_timing_stretched`` no longer failed: the worst
flat path with nets of the top was a lane input at +1.531 ns, and its port
net alone stretched a hundredfold left +0.613 ns. The case now stretches
every net of the top along that path (commit f3a9bf0) and fails at
-161.9 ns. The timing classes were read on the working build by ``make
classes-final``.

Not done and weaknesses
-----------------------

* The busy power reads 124.4 mW at 150 MHz against the scaled target of
  122.0 mW (``power_recovery``).
* The capacitance correlation stays listed at 27.3% to 56.5% (``rc_correlation``).
* The lockstep comparison with release 3.0 finds mismatches in 4 of its 8
  random cases (``release_compare``), as in release 5.2; the RTL is
  unchanged.
* The top's port register skew in mode ``shift`` is met with 4 ps to
  spare (0.096 ns against 0.100 ns).
* ``check-grade-133-benches`` (the own bench checks at 7.5 ns, on RTL and
  netlists) and ``check-signoff-133`` (the sign-off's design and bench runs
  at 7.5 ns) did not finish for this release (section Verdicts). The RTL
  and benches are release 5.2's, which passed both, but the top's netlist
  is new and was not run at 7.5 ns.
* The last eleven own checks ran on a copy of the release build's folder,
  not in the release build's own ``make signoff``.
* The release runs (``signoff run --release``) were not made for this
  release. The one of the partition, whose layout equals release 5.2's,
  and the one of the top started in the stopped build at commit 78bef8d
  were stopped with it.
* The top's mutant bar rests on two proofs that must finish within their
  CPU limit. In the stopped build at 78bef8d mutant 28's proof was left
  undecided and the draw read 26 of 30, still over the bar.
* RS-6, the OR of the two resets that clears the crossing, and a master
  whose data registers ``hresetn`` clears inside the launch edge's setup
  window stay as in release 5.2: found by reading and not simulated.
* The requests-meet cases emulate clears that land apart by forcing
  registers in a zero-delay bench, one split per case.
