Release 2.1
===========

Release 2.1 is commit 8c4a749. It adds LOCK in CTRL bit 2 (specification,
section Configuration lock) as a metal-only ECO on the routed top of release
2.0, which the flow rebuilds from ``rtl/`` and its scripts, with the spare
cells that release 2.0 placed. The partition is release 2.0's. It was made
from a fresh clone of main at that commit, with the build folder an empty
directory, in two steps:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record
   signoff run signoff/rsmp_lane.toml --release --out build/release/rsmp_lane
   signoff run signoff/rsmp_top_lock.toml --release --out build/release/rsmp_top_lock

The first step synthesized both levels, took them through every layout
stage to GDS and the hand-off views, made the ECO on the top, ran the whole
sign-off command on the partition and then on the ECO's top with
``--record``, and then every own check on the final layouts and the patched
copy. It took 54 min 42 s on 8 cores, the first 23 minutes beside the release
runs of the attempt at commit d388549 below. The two release runs ran side by side
on the same build and took 19 min 5 s.

The verification plan's runs, figures and planted faults of this release
are kept in :doc:`verification_history`, section Release 2.1.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - ``rsmp_lane``, whole sign-off with ``--record``
     - SIGNOFF PASS, 29 passed, not applicable: frozen, rebuilt, levels,
       faults, record
   * - ``rsmp_top_lock``, whole sign-off with ``--record``
     - SIGNOFF PASS, 31 passed, frozen, equiv, rtl, lvs and levels among
       them, not applicable: rebuilt, faults, record
   * - ``rsmp_lane``, ``--release``
     - SIGNOFF PASS, 30 passed, not applicable: frozen, rebuilt, levels,
       faults
   * - ``rsmp_top_lock``, ``--release``
     - SIGNOFF PASS, 32 passed, not applicable: rebuilt, faults
   * - own checks, from ``make signoff``
     - every check passes except ``check-rc-correlation`` (OPEN, listed as
       ``rc_correlation``)
   * - ``make signoff``
     - ``signoff: OPEN``, exit 0

The own checks that passed are ``check-scan-shift-lane``,
``check-scan-shift-top``, ``check-xcheck``, ``check-xcheck-netlist``,
``check-slip-latency``, ``check-idle-power``, ``check-tm2-spacing``,
``check-clock-tree-lane``, ``check-clock-tree-top``,
``check-reset-crossings``, ``check-sync-jitter``, ``check-requests-meet``,
``check-marker-record``, ``check-spare-cells-lane``,
``check-spare-cells-top``, ``check-pins-lane``, ``check-pins-top``,
``check-flat-timing``, ``check-slack-correlation``, ``check-handoff-lane``,
``check-handoff-top``, ``check-handoff-partition``, ``check-eco-start`` and
``check-lock``. The top's checks read release 2.1's netlist, DEF,
parasitics, scan report, views and hand-off, and the benches the patched
copy. Their result lines are in ``signoff/excerpts/own_checks.txt``, and
the sign-off excerpts of both levels in ``signoff/excerpts/``.

The design is not signed off: the capacitance correlation of the
partition, which is release 2.0's, misses as it did there (29.9% to 46.2%
of the nets over 100 um within 10% per layer, 95% required), and stands in
``signoff/pending`` with its best figure and cause.

A first release attempt at commit d388549 failed ``check-spare-cells-top``:

.. code-block:: text

   FAIL spare cells top: 8 of 9 used spares drive a load; idle: spare_x0_y4_nand2_1

The check took a used spare to be one that drives a load, and the NAND2
that loads LOCK's clock leaf drives none by design. Commit 8c4a749 counts a
used spare that takes a design net at an input, and plants an unused spare
in the list, on which the check fails. Every other result of that attempt
equals this build's: both sign-off runs passed, and both ``--release`` runs
gave SIGNOFF PASS on its build.

The ECO
-------

``flow/metal_eco.tcl`` reads release 2.0's final database and finds the
logic that LOCK changes: the NAND2 that writes each of EPOCH_LEN, EPOCH_LOAD
and SKEW_LIMIT, the CTRL address decode and write enable, the inverted
write data bit 2 and the gate that gathers the register file's read terms of
bit 2. Each is checked by the registers it reaches before anything is
changed. The spare cluster nearest those cells, ``spare_x0_y4``, 27.7 um from
their centre, gives every cell. No cell is added, removed, moved or resized.
The nets whose pins change lose their wires, and ``flow/metal_route.tcl``
routes them in a scratch database read from that DEF, in which every other
net's wiring has become special wiring that the router keeps as it is. Their
routes are spliced into the DEF (``scripts/splice_routes.py``), which the
stage 7_1_metal reads back. The final stage, GDS, views and hand-off follow
as for any top.

Four layouts were made. The flow's own slack was release 2.0's in each
(setup +0.151 ns, hold +0.105 ns, +0.091 ns in mode ``shift``).

.. list-table::
   :header-rows: 1

   * - layout
     - LOCK's clock
     - result
     - fix
   * - top-metal-1
     - the nearest register's leaf with room, which lay behind the
       aligner's clock gate
     - sign-off's equiv and rtl: ``u_register_file.lock_q``'s next state
       differs from the RTL's, since the gate's enable holds it
     - leaves behind a clock gate are passed over
   * - top-metal-2
     - ``clknet_leaf_110_core_clk``, the nearest ungated leaf with room,
       300 um north; every leaf near the register file drives eight
       registers, the fanout limit
     - whole sign-off: every check passed but lvs and levels, which found
       no run of the partition on that GDS, and record. Hold +0.093 ns.
       ``make check-clock-tree-top``: port register skew on ``core_clk``
       0.142 ns in mode ``shift`` at the slow corner (bound 0.100 ns), as
       the leaf's seven registers came 0.06 ns late through its new wire
     - a leaf of its own from the cluster's buffer, on the nearest branch
       of the tree with room
   * - top-metal-3
     - ``spare_x0_y4_buf_0`` on ``clknet_8_10__f_core_clk``, 41 um away
     - the buffer's output pin lay under a Metal2 wire of ``_00686_``, and
       the scratch route left one short. With ``_00686_`` freed and routed
       again the route is clean. LOCK came 25 ps before the earliest
       register (2.151 ns against 2.176 ns), and the skew read 0.103 ns
     - the inputs of the cluster's free NAND2 load the new leaf
   * - top-metal-4
     - as top-metal-3, with ``spare_x0_y4_nand2_1``'s inputs on the leaf
     - skew 0.086 ns (LOCK at 2.169 ns); frozen, equiv, rtl, structure,
       clocks, slack, electrical, constrained, antenna and routing pass
     - release 2.1

The clock tree check's lines for top-metal-3 and top-metal-4:

.. code-block:: text

   core_clk port registers 2.151 to 2.254 ns, mean 2.209 ns, skew 0.103 ns, bound 0.100 ns, 10624 registers
   core_clk port registers 2.169 to 2.254 ns, mean 2.209 ns, skew 0.086 ns, bound 0.100 ns, 10624 registers

The used spares, the rerouted nets and the spares left are in the
integration notes (section Spare cells). The final DEF of top-metal-4 and that of the release build are equal byte
for byte.

Frozen figures
--------------

From the frozen check of ``rsmp_top_lock``'s sign-off run, against
``build/rsmp_top/results/6_final.def``, whose digest ``make
check-eco-start`` found equal to release 2.0's release build:

.. list-table::
   :header-rows: 1

   * - item or figure
     - result
   * - base_layers, ports, pins, pin_order, outline
     - 0 changes each
   * - TopVia1, TopMetal1, TopVia2, TopMetal2
     - 0 changes each
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0 (goals: at most 0)
   * - nets rerouted
     - 23 (goal: at most 23, the 22 nets whose pins the change touches and
       the one freed at a used spare's pin, as the ECO stage reports)

Of the 9,377 nets that the change does not reroute, every entry of the
final DEF's net section equals release 2.0's, and the special nets are
unchanged. The 23 rerouted nets use Metal1 to Metal5 and Via1 to Via4. This
comparison was made by a short script on this build's two DEF files. The
script was not committed, so the comparison cannot be repeated from
committed files. The sign-off command's frozen check, which counts rerouted
nets against the goal of 23, is the repeatable record of the same fact.

Against release 2.0
-------------------

Release 2.0's figures come from its release build at commit a816004
(runs/release_2_0.rst). Every figure below is from the sign-off reports or
own checks of the two builds.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
     - cause
   * - top setup slack
     - +0.226 ns (+0.225515)
     - +0.225 ns (+0.225463)
     - the same path, the scan lockup latch ``scan_cell_0`` into the next
       ``hclk`` register's scan data pin; the rerouted nets change a
       neighbour's coupling
   * - top hold slack
     - +0.101 ns (+0.100535)
     - +0.101 ns (+0.100723)
     - as above
   * - top timed endpoints
     - 11,537
     - 11,543
     - the LOCK flop's pins
   * - top power (sign-off workload)
     - 154.231 mW
     - 154.245 mW
     - LOCK's logic and its clock leaf
   * - top wire length
     - 810,785 um
     - 811,316 um
     - the 23 rerouted nets
   * - top synthesized cells
     - 6,738
     - 6,729
     - the patched RTL synthesized as the top was, the reference of equiv;
       the layout's netlist is release 2.0's with the spares connected
   * - top core_clk skew at port registers, shift, slow
     - 0.078 ns
     - 0.086 ns
     - LOCK's own leaf clocks it at 2.169 ns, the earliest, against
       2.176 ns before
   * - top scan chains
     - 4 x 450
     - 450, 450, 451, 450
     - LOCK in chain 18
   * - top spare cells unused
     - 165
     - 156, 9 used and listed
     - the ECO
   * - requests that meet
     - 24 cases
     - 28 cases
     - ``irq_mask_overflow`` (on release 2.0's bench too) and the three
       lock meets
   * - sign-off bench runs
     - twelve
     - twelve, the crossing run followed by the lock run
     - the run list allows twelve

The partition's figures, the top's IR drop (0.762 mV, 0.063%), placed
cells, cell area, clock slew, coverage and mutants, flat timing (setup
+0.151 ns, hold +0.044 ns), idle power (10.09%), the capacitance and slack
correlation and the distance bounds of the spare cells are those of
release 2.0.

Bad inputs and what was not run
-------------------------------

``make -k check-faults`` ran on the release build after the release runs,
from the same clone, and ``make -k check-correlation-faults
handoff-faults`` beside it. Seventy planted cases failed as they must, the
26 lock faults, the ECO start with one moved cell and the two planted lists
of used spares among them. ``check-spare-cells-faults`` stopped after its
first case, whose failure lacked the line that the target looks for:

.. code-block:: text

   spare_cells_output_wired: no new FAIL line on 'outputs of spare gates'

Its cases still looked for the wording that the spare check had before
release 2.1 counted unused spares apart. Commit f6912bb matches the text,
and with that ``checks.mk`` every one of its cases fails as it must on the
release build. The correlation faults stopped on the kit's set-up, which
the other ``make`` was renewing in the same build folder at the time; run
again alone, the flat timing, capacitance and slack correlation checks
failed on their four bad inputs and ``handoff-faults`` on its three, as
they must.

Not run on the release build: the runs with delayed clock phases, the
strict antenna deck and a density check. CI, with release 2.1's lock, design
and bench checks, the lock checks and their faults, passed 24 of 24 in
20 min 33 s on a clean clone of commit d388549, on 7 cores beside the first
release build.
