Clock tree check
================

The clock tree check used to print insertion delay and port register skew
and pass whatever they were. At the top its search for port registers
stopped at any cell with a register clock pin, and the partitions' timing
views make each partition such a cell. The four partitions were therefore
counted as port registers with the arrival at their ``core_clk`` pin, which
gave the top's ``core_clk`` a port register skew of 0.959 ns (typical corner,
wires estimated after the clock tree stage). The old script, run again with
a line that prints the arrival at each port register, shows the partitions
at the low end:

.. code-block:: text

   clock core_clk   port registers   0.314 to  1.273 ns, mean  1.216 ns, skew  0.959 ns, 108 registers
   u_lane2 0.314264    u_lane3 0.315791    u_lane1 0.322968    u_lane0 0.324279

The check now holds the final layouts to the bounds of the specification
(Clock tree bounds): at most 0.10 ns of skew at the port registers of each
clock, and each partition's mean ``core_clk`` arrival within 0.10 ns of the
top's own registers. Port registers are found from the ports' hold and
removal checks, and the top is timed flat with the partitions' netlists and
extraction. Each mode and corner is a session of its own.

The run below is ``make check-clock-tree-lane check-clock-tree-top`` at commit
8bf8ef1, on the final layouts of both levels built from commit 87c84a0.
Figures are late arrivals with the 5% derate, in ns. The trees are the same
in both modes, so insertion delays and offsets do not change between them.

Port register skew against the bound of 0.10 ns:

.. list-table::
   :header-rows: 1

   * - level and clock
     - func slow
     - func fast
     - shift slow
     - shift fast
   * - ``rsmp_lane`` ``core_clk``
     - 0.083
     - 0.049
     - 0.083
     - 0.049
   * - ``rsmp_lane`` ``lane_clk``
     - 0.016
     - 0.008
     - 0.036
     - 0.014
   * - ``rsmp_top`` ``core_clk``
     - 0.097
     - 0.045
     - **0.203**
     - 0.069
   * - ``rsmp_top`` ``lane0_clk`` to ``lane3_clk``
     - 0.016
     - 0.008
     - 0.036
     - 0.014
   * - ``rsmp_top`` ``hclk``
     - 0.007
     - 0.003
     - 0.007
     - 0.003

Insertion offset of each partition's ``core_clk`` registers from the top's
own, against -0.10 to +0.10 ns:

.. list-table::
   :header-rows: 1

   * - partition
     - slow
     - fast
   * - ``u_lane0``
     - -0.087
     - -0.011
   * - ``u_lane1``
     - -0.086
     - -0.011
   * - ``u_lane2``
     - -0.087
     - -0.010
   * - ``u_lane3``
     - -0.089
     - -0.012

Insertion delay at the registers:

.. list-table::
   :header-rows: 1

   * - level and clock
     - slow
     - fast
   * - ``rsmp_lane`` ``core_clk``
     - 1.444 to 1.546
     - 0.610 to 0.659
   * - ``rsmp_lane`` ``lane_clk``
     - 1.017 to 1.131
     - 0.435 to 0.478
   * - ``rsmp_top`` ``core_clk``, the top's own registers
     - 2.076 to 2.184
     - 0.839 to 0.891
   * - ``rsmp_top`` ``core_clk``, in the partitions
     - 1.961 to 2.066
     - 0.822 to 0.873
   * - ``rsmp_top`` ``lane0_clk`` to ``lane3_clk``
     - 1.553 to 1.671
     - 0.658 to 0.703
   * - ``rsmp_top`` ``hclk``
     - 2.026 to 2.033
     - 0.852 to 0.856

Seven of the eight sessions pass. The top misses in mode ``shift`` at the
slow corner:

.. code-block:: text

   core_clk port registers 1.980 to 2.184 ns, mean 2.043 ns, skew 0.203 ns, bound 0.100 ns, 10607 registers
   FAIL clock tree top shift slow: port register skew on core_clk 0.203 ns, over 0.100 ns

In mode ``shift`` the resets pass straight through to every register, so the
tester's reset ports make 10,607 of the 10,616 ``core_clk`` registers of both
levels port registers. At the slow corner the partitions' registers end 0.087
ns before the top's own on average, and the two ranges do not overlap. The
latest registers are on the top's gated branch (``u_boundary3.sample_*`` and
the aligner slices, 2.184 ns). In mode ``func`` the same trees pass, because
the resets there are asynchronous and the top's port registers are only its
99 registers at ``epoch_strobe`` and ``out_*``, 0.003 ns inside the bound.
No layout was changed, and the miss stays open. The last flat timing of the
hierarchy, recorded in the sign-off excerpts and not run again here, gave a
hold slack of +0.263 ns in mode ``shift`` at the slow corner. Timing is met
there, so the skew is paid from the slack of those paths and not from the
margin that the budget keeps.

``make check-clock-tree-faults`` passed: the two good cases pass, and each of
the six bad inputs fails with its own message (a port register three
buffers late, 0.415 ns of skew; both partitions four buffers late, +0.535
ns; a clock net without parasitics; a renamed clock; constraints without
port delays; a missing extraction file).

Not checked here: the typical corner, the slew at the clock pins (no
constraint of the project sets a transition limit), and the sum of the
offset and the departures at both ends of one boundary path, which is left
to the flat timing.
