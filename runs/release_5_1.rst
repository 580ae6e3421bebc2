Release 5.1
===========

Release 5.1 is release 5.0 with four RTL faults mended at their cause and
the partition outputs that a lane reset clears judged one by one. The pins,
the outlines, the constraints and the flow are release 5.0's, and both
levels are laid out afresh from the new RTL at the 150 MHz grade. It was
made from a fresh clone of main at commit c985b6f, with the build folder an
empty directory:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record

The command synthesized both levels, took them through every layout stage
to GDS and the hand-off views, ran the whole sign-off command on the
partition and then on the top with ``--record``, and then every own check on
the final layouts at both grades. It took 3 h 19 min on eight cores, with
the partition's release run, the top's second run, a CI run and the
planted-case run beside it for parts of the time. The clone stood beside the
lock, so both sign-off runs compared it. The final DEF files
equal those of lane-510-1 and top-510-2 byte for byte.

The top's sign-off failed only its mutant draw (24 of 30 against 85%). Its
row ``rsmp_top:mutants:all`` was then added to ``signoff/pending`` (section
Mutants), and the top's sign-off was run again in the same build with that
row, with its own output folder:

.. code-block:: text

   signoff run signoff/rsmp_top.toml --out build/signoff_open/rsmp_top

The partition's release run went beside it:

.. code-block:: text

   signoff run signoff/rsmp_lane.toml --release -j 3 --out build/release/rsmp_lane

The top has no release run, because ``--release`` allows nothing open.
Commits after c985b6f add the lane 3 slip case to the requests-meet bench,
make ``check-xcheck`` judge its bench's verdict, and list the open items.
``check-requests-meet`` and ``check-xcheck`` were run again in the release
build at commit ece3ee6, and the verdict of ``make signoff`` was taken again
there on the two final reports with the final pending list.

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
     - SIGNOFF FAIL, 29 passed, failed: mutants (24 of 30, 80%), not
       applicable: frozen, rebuilt, faults, record
   * - ``rsmp_top``, again with the row ``rsmp_top:mutants:all``
     - SIGNOFF OPEN, 30 passed, open: mutants
   * - ``rsmp_lane``, ``--release``
     - SIGNOFF PASS, 30 passed, not applicable: frozen, rebuilt, levels,
       faults
   * - own checks, from ``make signoff``
     - every check passes except ``check-power-recovery``, ``check-clock-tree-top``, ``check-release-compare``, ``check-rc-correlation`` and ``check-slack-correlation`` (exit 2); ``make signoff`` itself ended ``signoff: FAIL``, because the top failed and the last three of those rows were not yet listed
   * - ``make signoff``, verdict taken again at ece3ee6
     - ``signoff: OPEN``: the partition PASS, the top OPEN with every open item listed, the five own checks OPEN as listed, every other own check PASS (``signoff/excerpts/own_checks.txt``)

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

Both levels were laid out from the new RTL with release 5.0's flow and
settings, first in a working build (runs lane-510-1, top-510-1 and top-510-2)
and then in the release build, whose final DEF files equal the working
build's last layouts byte for byte. The partition took the loop change and
the top all changes. The whole flow of both levels took 3 min 30 s on eight
cores.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - routed setup, slow corner
     - routed hold
   * - lane-510-1
     - commit 943e83c (partition unchanged after it)
     - +0.526 ns
     - +0.096 ns
   * - top-510-1
     - commit 943e83c
     - +0.632 ns
     - +0.124 ns (``shift`` +0.032 ns)
   * - top-510-2
     - commit 1ec9747 (count check and slip counters)
     - +0.292 ns
     - +0.111 ns (``shift`` +0.066 ns)

The worst routed path of top-510-2 runs from the core half's held write flag
through the STATUS clear decode into the 128 enables of COUNT_TIME, through a
chain of five 1x buffers that repair left, with 0.24 ns of negative clock
skew. The count check's new term is not on it. Sign-off's extraction gives
the same path +0.334 ns. No class of the 150 MHz plan is on it, and every
class keeps its routed margin (``make classes-final``): the least are the
epoch generator (+0.385 ns) and the SRAM read (+0.526 ns), and the timing
loop, which now adds the proportional term behind the clamp in one stage,
reads +0.609 ns. Global routing had no overflow at either level.

Mutants
-------

The sign-off's draws of both levels are drawn from the new RTL, so they
differ from release 5.0's. The partition's catches 28 of 30 and 20 of 20
(survivors 3 and 23, as in release 5.0). The top's catches 24 of 30 (80%,
85% needed) and 18 of 20, so the top's ``mutants`` item fails and stands in
``signoff/pending`` as ``rsmp_top:mutants:all``.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - mutant
     - change
     - why the sign-off's runs do not see it
   * - 0
     - the slave's held write data never reset
     - The data is loaded in the write's data phase before the core half
       takes it, so its reset value is never read.
   * - 2
     - a Farrow flag register of lane 0 never reset
     - Loaded from reset registers on the first clock of the reset.
   * - 21
     - SLIPS 3 counts a grant in a cycle in which lane 3 reads RESET
     - Only a lane reset placed on the cycle of a grant shows it, and only
       the bench's internal names can place it. The sign-off's runs also
       read the netlists, which have no such names. The requests-meet case
       ``lane_reset_slip_direction_3`` places it and catches the mutant (a
       copy of the RTL with the mutant fails it with ``SLIPS 3 00010000 in
       the reset, 00000000 before it``), and the mutant is a planted case
       of ``check-requests-meet-faults``.
   * - 24
     - a window clock gate's enable stuck on
     - The gated registers take the same values, so only power changes.
   * - 28
     - the window's gate enable never reset (release 5.0's T-2)
     - Loaded from the window synchronizer on the first clock.
   * - 29
     - the crossing's clear stuck inactive, so its toggles and held values
       are never reset
     - In two states every toggle tracks its source while the clocks run
       through the reset. In four states the unknown acknowledge toggle
       holds the first read in its wait state, and ``check-xcheck`` now
       judges its bench's verdict, which fails on a copy of the RTL with the
       mutant (``ERROR AHB read of 0x000 ended with TIMEOUT``). That copy is
       a planted case of ``check-xcheck-faults``.
   * - 93 (control)
     - the core half's held write data loaded on every cycle
     - The slave holds the request's data from its launch until the
       acknowledge, and the core half writes it only in that time.
   * - 95 (control)
     - lane 0's in-dump term held high (``dumping_q || start`` with start at 1)
     - Not traced. The control draw holds its bar (90%, 70% needed).

No design or draw was changed for a mutant.

Against release 5.0
-------------------

Figures at 150 MHz and the slow corner unless a row says otherwise.

.. list-table::
   :header-rows: 1

   * - figure
     - release 5.0
     - release 5.1
   * - setup, partition / top (sign-off)
     - +0.458 / +0.500 ns
     - +0.520 / +0.334 ns
   * - hold, partition / top (sign-off)
     - +0.082 / +0.035 ns
     - +0.080 / +0.097 ns
   * - flat timing setup / hold, 6.667 ns
     - +0.463 / +0.029 ns
     - +0.292 / +0.072 ns
   * - flat timing setup / hold, 7.5 ns
     - +1.296 / +0.100 ns
     - +1.125 / +0.098 ns
   * - busy power at 150 / 133 MHz
     - 124.1 / 110.3 mW
     - 125.3 / 111.4 mW
   * - idle share
     - 9.95%
     - 9.95%
   * - static IR drop, partition / top
     - 0.059% / 0.085%
     - 0.048% / 0.164%
   * - placed cells (four partitions and the top)
     - 82,289
     - 82,883
   * - clock slew, partition / top
     - 101.9 / 92.9 ps
     - 86.9 / 101.9 ps
   * - port register skew, partition / top in ``shift``
     - 0.081 / 0.085 ns
     - 0.072 / 0.103 ns
   * - coverage lines / branches, partition
     - 99.4% / 99.1%
     - 100% / 100%
   * - coverage lines / branches, top
     - 99.1% / 99.0%
     - 99.5% / 99.5%
   * - mutants, partition
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - mutants, top
     - 28 of 30, 18 of 20
     - 24 of 30, 18 of 20
   * - slack correlation, partition
     - setup 0.485 / 0.390 ns lost
     - setup 0.334 / 0.231 ns, recovery 0.562 ns lost
   * - capacitance within 10%
     - 30.2% to 41.7%
     - 33.7% to 46.2%

The flat timing, power, correlation and planted-case figures above were
first read on the working build, whose final DEFs equal the release
build's; the release build then gave the same figures, which the table quotes. The planted cases ran only on the working build at commit b8987cb, and 152 of 152 failed as they must.

Correlations
------------

The partition's setup now keeps within both margins. Its reset recovery does
not: ten endpoints of the timing loop (``u_loop.error_q`` and its neighbours,
0.88 ns of routed slack) lose up to 0.562 ns from placement, against
0.467 ns. The cause was not traced and no setting was tried, so
``slack_correlation`` stays listed with the new figures. The capacitance
correlation stays listed at 33.7% to 46.2%.

Not done and weaknesses
-----------------------

* The top's port register skew in mode ``shift`` at the slow corner reads
  0.103 ns against 0.100 ns (``clock_tree_top`` in ``signoff/pending``). The
  clock ECO's rounds alternate two buffer sizes on lane 2's and lane 3's
  lane clock pins and leave core_clk's partitions -0.017 to +0.014 ns from
  the top's own mean. It was found at the end of the release build, and no
  change to the clock ECO was tried.
* The top's global route ends with 2 gcell edges over their adjusted
  capacity, both with free tracks, and detailed routing leaves no DRC. The
  requirement of no overflow is missed by that much.
* The top's mutant draw misses its bar (section Mutants).
* The busy power rose by 1.2 mW at 150 MHz against release 5.0 (125.3 mW
  against 124.1 mW), which no RTL change explains alone. Its cause was not
  traced.
* The OR of the two resets that clears the crossing, and an ``hresetn``
  assertion at the edge after a write has left under a new address phase,
  are listed as RS-6 and RS-7 and were not simulated.
* The new cases emulate clears that land apart by forcing registers in a
  zero-delay bench, one pattern per case. No timing simulation with
  asynchronous resets was run.
* The lockstep comparison with release 3.0 (``check-release-compare``)
  finds mismatches in 4 of its 8 random cases (seeds 2, 3, 5 and 7), on
  ``hrdata`` and the top's ports, with the partitions and registers equal.
  Release 5.1 changes release 3.0's outcomes on purpose, but the
  mismatches were not traced to the changes one by one, so the check
  stands in ``signoff/pending``.
* The top's sign-off was not run with ``--release``.
