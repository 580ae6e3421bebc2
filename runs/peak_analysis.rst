Pilot generator after a lane reset
==================================

In the case ``search_phases`` the model and the RTL gave PEAK magnitudes
about 1% apart after the lane resets at 602, 610 and 614 cycles past a
rollover, with the same lag in every lane, and equal ones after the other
five resets. The bench compares only the last search's PEAK with the model,
so ``+test=offsets`` with ``+search_phases_magnitudes`` failed with 4 errors,
one per lane after the reset at 614.

Trace
-----

The bench of release 4.1 was built with the simulator of the sign-off bench
and a probe bound to ``lane_pilot``, which printed ``generator_q``, the
newest tap and the epoch flag at every index with the present flag, and run
with ``+test=offsets +verilator+rand+reset+2 +verilator+seed+18
+search_phases_magnitudes +period_ns=7.5``. The model was traced at every
read index of the same case. The pilot sees an index 12 core cycles after the
read side forms it, which the epoch flags of both traces give. The probe and
the trace script are not kept in the repository.

In the RTL the generator runs one chip ahead of the newest tap, so its state
at a read index, in the terms of the specification, is ``generator_q`` at a
non-epoch index and ``s(NUM_LAGS - 1 - c)`` at an epoch index. Written as the
number ``k`` of ``s(k)``, for lane 2 (the other lanes leave reset in the same
cycles):

.. list-table::
   :header-rows: 1

   * - reset after rollover
     - first read index
     - read indices before the epoch index
     - state at the first index, model / RTL
     - state before the epoch index, model / RTL
     - lane 2 PEAK magnitude, model / RTL
   * - 600
     - 1637
     - 388
     - 1 / 2
     - 388 / 389
     - 285,140 / 285,140
   * - 602
     - 2639
     - 386
     - 1 / 2
     - 386 / 387
     - 281,958 / 285,098
   * - 604
     - 3641
     - 384
     - 1 / 2
     - 384 / 385
     - 282,082 / 282,082
   * - 606
     - 4643
     - 382
     - 1 / 2
     - 382 / 383
     - 281,874 / 281,874
   * - 608
     - 5645
     - 380
     - 1 / 2
     - 380 / 381
     - 285,249 / 285,249
   * - 610
     - 6647
     - 378
     - 1 / 2
     - 378 / 379
     - 282,018 / 285,160
   * - 612
     - 7649
     - 376
     - 1 / 2
     - 376 / 377
     - 282,044 / 282,044
   * - 614
     - 8651
     - 374
     - 1 / 2
     - 374 / 375
     - 285,264 / 282,116

Both leave reset at the same read index and agree at every epoch index and
after it. They differ only at the first read index after a lane reset: the
RTL steps the generator there, from the reset state ``s(1)`` to ``s(2)``
(``NUM_LAGS`` = 4, ``c`` = 2), and the model holds it (its
``generator_fresh`` flag), so before the next epoch index the model is one
step behind after every reset. The search dump starts at the epoch index,
where the centre tap still holds the chip of the index before it, so the
PEAK magnitude differs exactly when ``P(N)`` and ``P(N + 1)`` differ for that
state ``N``: after three of the eight resets, by one sample's sign in 256. A
copy of the model that steps at the first index gives every one of the 32
PEAK lags and magnitudes of the RTL's eight searches in all four lanes.

The model's read side also starts three indices early after a core reset
with the window open: it runs from the cycle after its partition reset, but
the RTL's partition window copy is cleared by the core reset and the gated
clock first runs three cycles later (the model's record of the marker toggle
allows for this with its wait of 9 after a core reset). The last of those
three indices is always the epoch index of the counter that the core reset
restarted, which the RTL does not see, so the model's generator reaches the
RTL's first read index in the RTL's reset state, and both agree from there.

Decision
--------

The RTL is right and the model is wrong. The specification describes the
generator as a state that a reset sets to ``s(NUM_LAGS - 1 - c)``, with the
delay line all zero chips, and a single update rule applied at every read
index: load at an epoch index, step otherwise. The first read index after a
reset is an ordinary read index under that rule, just as the first index
after a window opening is (where model and RTL both step), and after a core
reset the two are the same edge, since the read side starts there on the
window opening. The model's hold at that index is a second exception that
the specification nowhere states and that its description of the reset
state does not hold. The purpose of the generator does not favour the hold
either: from ``NUM_LAGS - 1 - l`` indices after every epoch index the taps
are the same function of the epoch index in every lane under both rules, and
before that neither rule can give a lane that was reset the previous epoch's
chips, so the difference is one chip in the older taps for at most three
samples of the first search dump after a reset and never moves a lag. With
the RTL's rule a reset leaves the generator exactly as an epoch index does,
one index before the first, and the generator's state at every index
follows from the read indices and epoch indices it has seen alone.

The rule is now in the specification, section Pilot and correlator.

Fix and results
---------------

The model now steps the generator at every read index but an epoch index,
the first after a reset included. Regenerated with every case's own
generator, only ``search_phases``'s ``summary.hex`` and ``summary.txt``
change (the searches' levels after the lane resets and the last PEAK);
every other case file is unchanged. A model test checks the generator
against the RTL's states at the first index out of the resets at 600 and
614 and at the index before the next epoch index, and fails on the previous
model. The bench now compares the last search's PEAK magnitude of
``search_phases`` in every ``offsets`` run.

.. list-table::
   :header-rows: 1

   * - check
     - previous model
     - model now
   * - ``+test=offsets``, magnitudes compared
     - BENCH FAIL with 4 errors
     - BENCH PASS
   * - PEAK lag and magnitude of the 8 searches after a reset, 4 lanes
     - 12 of 32 differ
     - 0 of 32 differ
   * - generator at every read index of ``search_phases``, lane 2
     - 3,048 indices differ
     - none differs
   * - the three states before each epoch index, 9 runs, 340 epoch indices
     - 38 differ (33 in ``offsets``, 1 in ``resets``, 4 in ``resync``)
     - 4 differ (``resync``)
   * - ``+test=offsets`` in the simulator, four states, bench of commit
       55bf8c8
     - BENCH FAIL with 4 errors (the previous ``summary.hex`` of
       ``search_phases``, a planted case)
     - BENCH PASS

The last row compares the probe bench's traces of the runs
``workload``, ``marker``, ``contention``, ``window``, ``rollover``,
``resync``, ``fifo``, ``offsets`` and ``resets`` with the model on their
cases (the cases after the first in ``offsets`` included), and so covers
window closures, slips, lane resets and core resets. The ``ahb``,
``crossing`` and ``irqmask`` runs drive events that no case holds and were
not compared.

On the bench, RTL, model and cases of commit 55bf8c8 the sign-off's bench
runs pass at both levels, 12 of 12 each (``signoff run
signoff/rsmp_top.toml --only bench`` and the same for ``rsmp_lane``, each
run with ``+period_ns=7.5``), and so do ``make check-lock
check-register-writes`` and the model's self-test, 29 of 29.

The four differences in ``resync`` have another cause. The probe on
``lane_control`` sees the case's first resync pulse in core cycle 205 and
the next epoch index in 905, where the model puts them in 204 and 904, so
the RTL's generator has stepped once more before that epoch index. The
search from it gives the same PEAK in both only because ``P(879)`` and
``P(880)`` are equal, and its level at lag 1 differs. The vectors of the
case agree, as the bench compares them in order and not by cycle. The
model's timing of the resync pulse was not examined further and is open.

Resync pulse cycle
==================

The resync case was run at both grades with a probe bound to every register
that carries the epoch pulse, from the south-edge strobe register through
the generator's sync register and the register beside each partition to the
lanes' ``epoch_sync`` input registers (``scripts/resync_probe.sv``). Cycle
``n`` starts at core edge ``n``, as in the bench and the model. The run is
``make check-resync-cycle`` with ``GRADE=133`` and ``GRADE=150`` on commit
cc1bcdb, and both grades give the same lines::

   PROBE 21 core_reset_n released count 0
   PROBE 200 strobe_q 1 count 179 resync_arm 1
   PROBE 201 sync_event 1 count 300
   PROBE 202 sync 11
   PROBE 203 partition_epoch_sync 11 11 11 11
   PROBE 204 lane_epoch_sync 11 11 11 11
   PROBE 901 rollover 1 count 0
   PROBE 904 lane_epoch_sync 01 01 01 01

.. list-table::
   :header-rows: 1

   * - step of the first resync
     - RTL
     - model
   * - strobe register holds the armed strobe
     - 200, count 179
     - 200, count 178
   * - counter reads EPOCH_LOAD (300)
     - 201
     - 201
   * - sync register holds the resync pulse
     - 202
     - 202
   * - partition register
     - 203
     - 203
   * - lanes' resync index
     - 204
     - 204
   * - next epoch index
     - 904
     - 904
   * - second resync, lanes
     - 3205
     - 3205

The resync pulse therefore reaches the lanes in the same cycle in the RTL and
the model, at both grades. The cycles 205 and 905 of the previous section
agree with the bench's 204 and 904 if the RTL's cycles are counted from the
model's epoch flags, which fall one cycle after the RTL's until the first
resync.

The one cycle lies in the core reset. The core reset pin rises between edges
19 and 20, and the RTL's two-stage synchronizer releases the top in cycle 21,
where the counter reads 0. The model holds its top in reset for three edges
and starts the counter in cycle 22, so the armed strobe finds count 178
instead of 179. Without a resync the model's epoch indices are a cycle late
(``workload`` at 7.5 ns in a probe run, with its first two epoch indices at
1024 and 2024 in the RTL and at 1025 and 2025 in the model). The model also sends a rollover pulse for
the counter's first 0, which reaches its lanes at read index 25. The RTL
sends none, and its lanes' first read index is 25 as well, since their gated
clock first runs at edge 26. There the model loads the generator and the RTL
steps it, so the model stays one step behind up to the first epoch index.
This accounts for the resync differences in the previous section's table.
The probe, run with ``+pilot_trace`` and compared with the model by
``scripts/resync_cycle.py pilot``, gives:

.. list-table::
   :header-rows: 1

   * - pilot generator against the RTL's, resync case, four lanes
     - 7.5 ns
     - 6.667 ns
   * - model as released
     - 3,516 of 25,684 lane indices differ, read indices 25 to 903
     - 3,516 of 25,936 differ, read indices 25 to 903
   * - model with a two-edge core reset (trial)
     - none differs
     - none differs

No compared output shows the offset. The bench compares vectors in order,
and SYNC_TIME holds the loaded EPOCH_LOAD, not the count the strobe met.

Decision
--------

The RTL is right. The specification releases every reset through a two-stage
synchronizer and has the counter read 0 in the first cycle after the core
reset, which is the cycle that starts at the second edge that samples
``core_rst_n`` high. The resync path follows the specification's stages in
both. The specification did not say whether the counter's first 0 sends a
rollover pulse. It is now settled on the RTL's behaviour, since the lanes'
clocks start after that pulse would reach them. The rules are in the
specification, sections Epoch generator (the counter's start and the resync
pulse's cycles) and Lane states (the resync index).

Model trial
-----------

The model was tried with its top held in reset for two edges, as the
synchronizer does, and the wait before the record after a core reset raised
from 9 to 10, since its read side then starts a cycle earlier. The marker
record check was not run on the trial. Regenerated with each case's
own generator (``python3 model/cases.py --grade G --all NAME`` for every case
at both grades, after ``make cases`` stopped at ``rollover``), it changes
held files, so it was reverted and the model is kept as released.

.. list-table::
   :header-rows: 1

   * - result
     - model as released
     - trial model
   * - held case files changed, both grades
     - none (``make cases`` regenerates them exactly)
     - 72 files in 24 folders, every case but ``rollover``, which was not
       regenerated
   * - case decisions
     - all kept
     - ``fifo``, ``marker`` and ``window`` lose theirs, and ``rollover``
       finds no delay for its first request
   * - ``resync`` summary, count at the first strobe
     - 178
     - 179, and the first search's levels at lags 0 and 1 change
   * - model self-test
     - 48 of 48
     - 37 of 48

The item stays listed in this release with this trace. The model's lane
reset uses the same three-edge window with its own allowance in the record's
wait, and its cycles against the RTL's were not traced here.

Check
-----

``make check-resync-cycle`` now judges every pulse of the resync run against
the specification's cycles and the lanes' resync and epoch indices from the
first resync on against the model. It prints the model's pulses before the
first resync and leaves them out, for the reason above. It passes at both
grades. ``make check-resync-cycle-faults`` runs it on an RTL copy whose sync
register takes the resync pulse one cycle late, and it fails there with 14
problems, the lanes' resync indices 205 and 3206 among them.
