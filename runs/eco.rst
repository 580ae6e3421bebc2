ECO stage
=========

The routed layout of each level now passes through an ECO stage before the
final database is written (``5_3_fill`` to ``5_4_eco``, ``flow/eco.tcl``).
The stage extracts the routed layout at the kit's nominal rules, scales the
result to the slow and fast corners as the final stage does, and times both
modes at both corners in one session. Anything that misses setup, hold or an
electrical limit (slew, capacitance, fanout) is repaired in rounds of at most
three. The electrical limits come first, setup repair sizes cells before it
may add buffers, and hold is padded only at ends that miss, to 0.03 ns. New and
resized cells are legalized with the other cells locked. The wires of every
net whose pins, cells or cell places changed are taken off and rerouted
incrementally, and the fill is placed again. The final stage reads
``5_4_eco``, so ``6_final`` and everything after it keep their names.

Final builds
------------

lane-eco-1 and top-eco-1 are the stage on the final builds of both levels
(``make all``). Neither had anything to repair:

.. code-block:: text

   rsmp_lane  result: nothing to repair
   PASS build/rsmp_lane/results/5_4_eco.def holds the layout of build/rsmp_lane/results/5_3_fill.def
   rsmp_top   result: nothing to repair
   PASS build/rsmp_top/results/5_4_eco.def holds the layout of build/rsmp_top/results/5_3_fill.def

The stage therefore changed nothing. Its DEF equals the routed DEF line for
line apart from the header (``scripts/same_layout.py``, run by the stage's
make rule whenever the stage reports nothing to repair), and so do the cell
and wire counts:

.. list-table::
   :header-rows: 1

   * - figure
     - ``rsmp_lane`` before
     - after
     - ``rsmp_top`` before
     - after
   * - setup, func, slow (ns)
     - +0.829
     - +0.829
     - +0.102
     - +0.102
   * - setup, func, fast (ns)
     - +2.614
     - +2.614
     - +0.661
     - +0.661
   * - setup, shift, slow (ns)
     - +18.968
     - +18.968
     - +17.874
     - +17.874
   * - hold, func, slow (ns)
     - +0.263
     - +0.263
     - +0.325
     - +0.325
   * - hold, func, fast (ns)
     - +0.079
     - +0.079
     - +0.093
     - +0.093
   * - hold, shift, fast (ns)
     - +0.079
     - +0.079
     - +0.062
     - +0.062
   * - slew, capacitance, fanout violations
     - 0
     - 0
     - 0
     - 0
   * - cells, fill excluded
     - 17,967
     - 17,967
     - 9,528
     - 9,528
   * - fill cells
     - 31,957
     - 31,957
     - 12,693
     - 12,693
   * - routed nets
     - 18,067
     - 18,067
     - 9,396
     - 9,396
   * - wire length (um)
     - 720,311.7
     - 720,311.7
     - 777,830.3
     - 777,830.3

The top's figures count its own cells and wires, the four partitions as
instances. The final timing reports of both levels (``6_final.tns.txt`` and
the mode reports) read as before, and the views of the partition came out
unchanged, so the top was not built again from its floorplan. A build of
both levels from an empty build folder (``make handoff BUILD=...``) gave the
same ECO result and final DEFs equal line for line, header aside, to those of
the cached build.

Trial under tightened constraints
---------------------------------

Because nothing failed on the final builds, the repair path was run on the
routed partition under constraints tighter than the specification's
(``make eco-trial-lane``, lane-eco-trial-1). ``tests/cases/eco/`` adds 0.925
ns of setup and 0.1 ns of hold uncertainty in mode ``func`` and a 0.4 ns slew
limit in both modes. One round repaired everything:

.. code-block:: text

   eco round 1: 1183 violations
   eco round 1: 626 cells changed, 1225 nets rerouted
   result: repaired in 1 rounds

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup, func, slow (ns)
     - -0.096 (11 ends)
     - +0.061
   * - hold, func, fast (ns)
     - -0.021 (4 ends)
     - +0.029
   * - hold, shift, fast (ns)
     - +0.079
     - +0.079
   * - slew violations
     - 1,168
     - 0
   * - cells, fill excluded
     - 17,967
     - 18,481
   * - wire length (um)
     - 720,311.7
     - 724,736.5

Electrical repair resized 39 cells and buffered 203 nets. Setup sizing alone
gained 15 ps and left 10 ends failing, so setup repair then added 216 buffers.
Hold repair added 87 delay cells. The incremental detailed route ended with no
violation, and the antenna check found none. The trial's layout was not taken
further: it was not proven equivalent to the RTL, and sign-off's DRC, LVS and
timing were not run on it.

Open points
-----------

* The stage judges with the flow's own extraction. Sign-off's hold slack has
  read up to 17 ps worse at the partition, so an end that the stage leaves
  just above 0 ns can still miss at sign-off. The trial left +0.029 ns.
* The electrical repair sizes drivers and adds buffers in the same call, so
  it is not known whether sizing alone could have mended the nets it
  buffered.
* A round whose reroute leaves violations is followed by another. After three
  rounds the stage writes its database, prints the number left and does not
  stop the build, so sign-off is the check that catches them.

Release build
-------------

In the release build (commit a816878, layouts lane-release and top-release)
the ECO stage follows the clock balance stage and read, at both levels::

   eco: nothing to repair in 2 modes at 2 corners

so it left both layouts as the clock balance stage wrote them. The clock
balance stage changed 8 cells of the top and rerouted 15 nets in one round
(``core_clk`` registers 2.185 to 2.269 ns at the slow corner, 0.084 ns), and
left the partition unchanged.
