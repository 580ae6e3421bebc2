Release 5.2
===========

Release 5.2 is release 5.1 with three more reset crossings mended at their
cause (design review RS-7 to RS-9): ``hresetn`` could retarget a write that
had left the slave, a lane reset could put a cleared sample into a vector
with ``out_valid`` high, and inside the partition the lane reset could cut
an event count and a register read apart. The pins, outlines and
constraints are release 5.1's. The top's clock balance now gathers the
partitions' pins by size (runs/clock_eco_rounds.rst), and both levels are
laid out afresh at the 150 MHz grade. It was made from a fresh clone of main
at commit bc2d2b6, beside the lock, with the build folder an empty
directory:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record

The command synthesized both levels, took them through every layout stage
to GDS and the hand-off views in 2 min 23 s, ran the whole sign-off command on
the partition and then on the top with ``--record``, and then every own
check on the final layouts at both grades. It took 3 h 6 min on eight
cores, with a CI run, the partition's release run and the working build's
planted cases beside it for parts of the time. The final DEF files
equal those of the working build (lane-520-1 and top-520-1) byte for byte.

The verdict of ``make signoff`` was ``signoff: FAIL`` on three own items,
each followed up in the same build:

* ``check-sync-jitter`` failed all 16 of its ``resets`` runs on the core
  period (section Tests). Commit 00d0e09 mends the check's case folder, and
  the check was run again in the release build with the checks of commit
  ddd8cb3, where 124 of 124 runs pass.
* ``check-clock-crossings`` found one synchronous path in mode ``func``
  (section Not done and weaknesses). It now stands in ``signoff/pending``
  as ``clock_crossings``.
* ``check-slack-correlation`` passed while listed, and its row was removed.

The verdict was then taken again on the two sign-off reports, with the own
checks' status of the build and the rerun's exit code for
``check-sync-jitter``, against the pending list of commit ddd8cb3:

.. code-block:: text

   python3 scripts/signoff_verdict.py --pending signoff/pending \
     --report rsmp_lane=build/signoff/rsmp_lane/report.json \
     --report rsmp_top=build/signoff/rsmp_top/report.json \
     --own build/signoff/own_checks.rerun.status

The partition's and the top's release runs went beside the own checks, each
with its own output folder:

.. code-block:: text

   signoff run signoff/rsmp_lane.toml --release -j 3 --out build/release/rsmp_lane
   signoff run signoff/rsmp_top.toml --release -j 3 --out build/release/rsmp_top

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
   * - ``rsmp_lane``, ``--release``
     - SIGNOFF PASS, 30 passed, not applicable: frozen, rebuilt, levels,
       faults
   * - ``rsmp_top``, ``--release``
     - not completed: started after ``make signoff`` ended, beside this
       record, and stopped when the release was closed
   * - own checks, from ``make signoff``
     - every check passes except ``check-power-recovery``,
       ``check-release-compare`` and ``check-rc-correlation``, which are
       listed, and ``check-sync-jitter`` and ``check-clock-crossings``
       (exit 2); ``make signoff`` ended ``signoff: FAIL``
   * - verdict taken again at ddd8cb3
     - ``signoff: OPEN``: both levels PASS, the four listed own checks OPEN,
       every other own check PASS (``signoff/excerpts/own_checks.txt``)

The changes
-----------

Every fault of this release has the cause that release 5.1 mended in the
write decode and in the slave's acknowledge: a reset asserted asynchronously
clears registers that feed, through logic, registers that this reset does
not clear, so near a clock edge its assertion is an unsynchronized input to
them and a multi-bit receiver can take a mix of old and cleared bits.

AHB slave (RS-7). The held address and write flag loaded under an enable
formed from the transfer state and the ready synchronizer, which ``hresetn``
clears by itself. With ``hresetn`` asserted just after a write had left and
the master's next address phase waiting, the held request could take the
waiting transfer's address before the core half took it, so the first
write's data landed there (IRQ_MASK's 0xFFFF on CTRL sets LOCK). The slave
now keeps a pending state on the crossing reset, from the request toggle
until the acknowledge is back or core-ready falls. While it is set, no
address phase is loaded or launched, and an access that arrives then ends
with ERROR. A first version still enabled the held address from the
transfer state, and ``make check-reset-domains`` showed that an ``hresetn``
assertion at a read's address phase could then launch the read with part of
the old address, or with an earlier write's flag still set. The held address
and write flag now follow the bus until a request is pending, so they always
match the bus at the toggle's edge.

Aligner (RS-8). A lane reset clears the partition's sample at once, and the
registers beside the partition could take it with ``sample_valid`` and the
state still set, so a vector left with ``out_valid`` high and lane K's
sample partly cleared. The aligner now drops a vector when any lane's state
reads RESET at the partition's pins on the edge that takes it.

Partition register block (RS-9). The register block, reset by the core reset
only, counted OVERFLOWS and UNDERFLOWS from flags that the lane reset clears
and loaded reads of STATE, MU, PEAK and FREQ from registers that it clears.
The two event flags are now on the core reset only, so a single register
takes an event whole. The top takes a lane read of those four words as 0,
the value in reset, when the lane reads RESET on the edge after the load,
from a flag beside each partition with no reset, which the core reset can
therefore not cut either.

Every other register that a reset clears under one it does not is listed by
``make check-reset-domains`` (273 crossings in 29 entries) and judged in
``scripts/reset_domains.txt`` against the interface.

Tests
-----

Every new case is in the requests-meet bench and fails on release 5.1's RTL
(commit 7db8bdc, with this release's bench), where the four cases give 18
errors and the other 44 pass, and passes on this release, where the bench
runs 48 cases in 236,247 core cycles at 150 MHz and 226,200 at 133 MHz. The
zero-delay bench emulates clears that land apart by forcing, where the
reset changes a register's input before the edge, that register back to its
old value (or bit by bit to old and new) across the edge.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - case
     - release 5.1's RTL
     - this release (registers forced)
   * - ``hresetn_write_retarget``
     - ``EPOCH_LOAD reads 00000155, the write left the slave before the
       reset`` and ``SKEW_LIMIT reads 00000ef0``; with a CTRL write waiting
       ``CTRL reads 00000007`` and ``LOCK set``
     - pass (2, the ready synchronizer)
   * - ``lane_reset_vector``
     - ``out_valid high in cycle 218279, 1 after the reset's edge, with
       lane 1's I 000 Q 000``
     - pass (2, the boundary's valid and state registers)
   * - ``lane_reset_event_count``
     - ``UNDERFLOWS 01ff in the reset, expected 00ff or 0100``, OVERFLOWS
       likewise
     - pass (0, the counter's input no longer changes under the reset)
   * - ``lane_reset_register_read``
     - ``returned 00f90000, neither 00f90002 from before the reset nor
       00000000 from in it`` for STATE, and MU, PEAK and FREQ likewise
     - pass (1, the partition's read data register)

The sign-off bench's ``resets`` run now also replays the ``rollover`` case
three times from reset, with one lane 3 sample offered twice so that lane 3
asks for a slip. The first play finds the grant's cycle at the ports (the
vector dropped 18 cycles after it), the second asserts ``lane3_rst_n`` so
that lane 3 reads RESET in the grant's cycle and requires SLIPS 3 not to
count it, and the third asserts it one cycle later and requires the count.
It catches the top's mutant of SLIPS 3 on both the RTL and the netlists, and
all twelve runs take 10.4 s together. ``check-sync-jitter`` ran its
``resets`` cases from the 133 MHz case folder, so at 150 MHz the replay
found the 7.5 ns case and all 16 failed on the core period in the release
build (section Verdicts). Commit 1948050 gives the jitter runs the grade's
folder, and the check was run again there.

Layout
------

Both levels were laid out from the new RTL with release 5.1's flow and the
top's clock balance of top-510-3, first in a working build and then in the
release build, whose final DEF files equal the working build's byte for
byte (lane-520-1 and top-520-1). The partition took the event flags'
reset and the top the slave's pending state, the aligner's drop, the lane
read flag and the lane read substitution. The whole flow of both levels took
2 min 23 s on eight cores.

.. list-table::
   :header-rows: 1

   * - figure
     - lane-520-1
     - top-520-1
   * - routed setup, slow corner (flow)
     - +0.495 ns
     - +0.822 ns
   * - routed hold (flow, mode ``func``)
     - +0.087 ns
     - +0.109 ns
   * - sign-off setup / hold
     - +0.494 / +0.093 ns
     - +0.897 / +0.028 ns
   * - last global route over the adjusted capacity
     - 1 gcell edge
     - 3 gcell edges
   * - router DRC
     - 0
     - 0
   * - utilization
     - 60%
     - 92%

The top's least hold is the removal check of ``core_rst_n`` at the first
stage of its reset synchronizer in mode ``shift`` at the fast corner
(+0.028 ns). In mode ``func`` the top keeps +0.109 ns. The clock balance
ended with a port register skew of 0.091 ns in mode ``shift`` at the slow
corner, within the specification's 0.100 ns, where release 5.1's top read
0.103 ns. The final congestion reports show no overflow on any layer at
either level. The last global route still counts 1 and 3 gcell edges over
their adjusted capacity, each with free tracks, and detailed routing leaves
no DRC.

Mutants
-------

The sign-off's draws come from each expression's own text, so the new RTL
moves few of release 5.1's mutants. The partition's draw catches 28 of 30
and 20 of 20 (survivors 3 and 23, as before). The top's catches 27 of 30
(90%, 85% needed) and 18 of 20.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - mutant
     - change
     - verdict
   * - 22 (21 of release 5.1)
     - SLIPS 3 counts a grant in a cycle in which lane 3 reads RESET
     - caught by the ``resets`` run's replay of ``rollover`` (section Tests)
   * - 25 (24 of release 5.1)
     - a window clock gate's enable stuck on
     - proved equivalent: the two prefetches load both side registers in
       the two indices just before every jump, so extra loads are never
       read
   * - 28
     - the aligner gate's enable never reset
     - proved equivalent: it is reloaded from the cleared synchronizer on
       the first edge, and the one extra gated edge finds every gated
       register held in reset
   * - 0, 2, 29, 93, 95
     - as in release 5.1
     - survivors, with the reasons of the verification plan (section
       Survivors of the sign-off draws)

The proofs of 25 and 28 finished in this build and in two runs beside it,
and in one earlier run under a heavier load they were left undecided after
their minute, which put the draw at 25 of 30. ``patience = 2`` now doubles
the top's time-outs. No design or draw was changed for a mutant.

Against release 5.1
-------------------

Figures at 150 MHz and the slow corner unless a row says otherwise.

.. list-table::
   :header-rows: 1

   * - figure
     - release 5.1
     - release 5.2
   * - setup, partition / top (sign-off)
     - +0.520 / +0.334 ns
     - +0.494 / +0.897 ns
   * - hold, partition / top (sign-off)
     - +0.080 / +0.097 ns
     - +0.093 / +0.028 ns
   * - flat timing setup / hold, 6.667 ns
     - +0.292 / +0.072 ns
     - +0.495 / +0.025 ns
   * - flat timing setup / hold, 7.5 ns
     - +1.125 / +0.098 ns
     - +0.921 / +0.101 ns
   * - least routed timing class
     - +0.385 ns (epoch generator)
     - +0.495 ns (SRAM read)
   * - busy power at 150 / 133 MHz
     - 125.3 / 111.4 mW
     - 124.6 / 110.8 mW
   * - idle share, standard cells
     - 9.95%
     - 10.09%
   * - static IR drop, partition / top
     - 0.048% / 0.164%
     - 0.050% / 0.077%
   * - placed cells (four partitions and the top)
     - 82,883
     - 82,605
   * - clock slew, partition / top
     - 86.9 / 101.9 ps
     - 80.0 / 102.8 ps
   * - port register skew, partition / top in ``shift``
     - 0.072 / 0.103 ns
     - 0.059 / 0.091 ns
   * - coverage lines / branches, top
     - 99.5% / 99.5%
     - 99.5% / 99.3%
   * - mutants, partition
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - mutants, top
     - 24 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - slack correlation, partition
     - recovery 0.562 ns lost after placement
     - setup 0.326 / 0.266 ns, recovery 0.274 / 0.129 ns lost
   * - capacitance within 10%
     - 33.7% to 46.2%
     - 27.3% to 56.5%
   * - planted cases
     - 152 of 152
     - 156 of 156

The planted cases ran on the working build at commit 00d0e09 (with this
record's documents not yet committed), whose final DEFs equal the release
build's, by ``make -k check-faults check-correlation-faults handoff-faults``
in 53 min. The four new ones are those of ``check-reset-domains``. The timing
classes were read on the same build by ``make classes-final``.

Correlations
------------

The partition's slack correlation passes: setup loses at most 0.326 ns from
placement and 0.266 ns from the tree stage, and reset recovery 0.274 and
0.129 ns, within the margins of 0.467 and 0.333 ns. The cause of release
5.1's recovery loss was not traced, and no setting changed. The capacitance
correlation stays listed at 27.3% to 56.5%.

Not done and weaknesses
-----------------------

* In mode ``func`` one timed path between core_clk and hclk is synchronous
  (``clock_crossings``): core-ready into the first stage of the slave's new
  core-alive synchronizer, whose D pin the constraints' list of ``hclk``
  first stages does not name. It is timed with a setup and hold check
  instead of the one-period bound without clock latency, and it met
  sign-off timing. Naming it changes the constraints and so both layouts,
  which would then be signed off again. It was found by the release build's
  own checks, too late for this release.
* The busy power reads 124.6 mW at 150 MHz against the scaled target of
  122.0 mW (``power_recovery``). It fell by 0.7 mW against release 5.1.
* The capacitance correlation stays listed (section Correlations).
* The lockstep comparison with release 3.0 finds mismatches in 4 of its 8
  random cases (75, 16, 118 and 107 port cycles of seeds 2, 3, 5 and 7, on
  ``hrdata`` and ``hresp``), with the partitions and registers equal. They
  follow outcomes changed on purpose since release 3.0, but they were not
  traced one by one (``release_compare``).
* The last global route of each level ends with gcell edges over their
  adjusted capacity (1 and 3), each with free tracks, and the final
  congestion reports show no overflow. Detailed routing leaves no DRC.
* The top's least hold is +0.028 ns, the removal check of ``core_rst_n`` at
  its reset synchronizer in mode ``shift`` at the fast corner.
* The top's port register skew in mode ``shift`` is met with 9 ps to spare.
* The top's mutant bar rests on two proofs that must finish within their
  time-out (section Mutants).
* The OR of the two resets that clears the crossing could glitch when one
  reset is released as the other is asserted (RS-6). It was found by reading
  and not simulated.
* The slave takes a write's data from ``hwdata`` on the edge on which the
  write leaves. A master whose data registers ``hresetn`` clears could hand
  over a partly cleared word if the reset is asserted inside that edge's
  setup window. AHB-Lite leaves the data phase under reset to the master,
  and no case places it. Found by reading.
* The new cases emulate clears that land apart by forcing registers in a
  zero-delay bench, one split per case. No timing simulation with
  asynchronous resets was run.
