Release 5.0
===========

Release 5.0 is release 4.1's design at the 150 MHz grade: the core clock and
the four lane clocks run at 6.667 ns, ``hclk`` stays at 20 ns and scan shift
at 40 ns. The RTL, the pins and the outlines are release 4.1's.

Layout plan
-----------

This plan was written before the first layout of the release and reviewed
before that layout started, against the specification, the constraints, the
trial's records and the kit's Liberty. Nothing was run on a layout for the
review. Its findings are rows LP-1 to LP-9 of the design review table, and
the plan below is the one after them.

Clock budgets. Both levels close setup at the slow corner with 5% on-chip
variation and 225 ps of setup uncertainty. A stage that starts and ends on the
slow corner's scan flop (clock-to-output 0.44 ns derated, setup 0.34 ns) has
6.667 - 0.44 - 0.34 - 0.225 = 5.662 ns for logic and wire. The clock tree
stage closes to 5% of the period (0.333 ns), so a stage holds at most
(5.662 - 0.333) / 1.05 = 5.07 ns of late-derated logic, against 5.83 ns at
7.5 ns. Placement closes to 7% of the period (0.467 ns) with ideal clocks.
The trial's worst classes (Speed trial at 6.667 ns, section Worst paths) were
the SRAM read (+0.564 ns), the Farrow multiplies (+0.620 ns), the restart
fanout to the correlator lags (+0.660 ns) and the timing loop (+0.764 ns).

Boundary split. Every east-edge signal of the partition is registered on
both sides. The top's side keeps its fixed 3.5 ns (clock-to-output of about
0.5 ns, buffering, and wire across the 20 um channel), so the partition's
side shrinks from 4.0 to 3.167 ns, uncertainty included. The partition's
east-edge registers sit at its pins, so its side needs about 0.44 ns of
clock-to-output and 0.3 ns of wire and buffering. The trial timed the
boundary flat at +3.426 ns (top into the partition) and +4.397 ns
(partition into the top). ``core_rst_n`` is the exception: it enters the
partition unregistered and drives the reset tree of the ``core_clk``
registers, so its side is a buffer tree and a recovery check. At 7.5 ns its
routed recovery slack was 1.18 to 1.48 ns, which the shorter period cuts to
about 0.35 to 0.65 ns. It is a class of its own at the partition's gates,
and the reset buffers keep their sizes through repair as before.

Port budgets. The port delays stay in nanoseconds. Of the 6.667 ns period,
the lane inputs (3.0 ns) leave 3.44 ns to the partition's first register, the
epoch strobe (4.1 ns) leaves 2.342 ns for its input buffer, wire and the
register's setup, and the aligned vector (3.4 ns) leaves 3.042 ns from its
register's clock edge, 2.60 ns after the clock-to-output. The AHB ports keep 10 ns each on the 20 ns ``hclk``.

Crossing bounds. Each bound between asynchronous clocks is one core period,
6.667 ns, or for ``hresetn`` the AHB budget plus one core period, 16.667 ns.
Each still lets the data settle before it is taken: a request's held data are
taken two ``core_clk`` cycles after the toggle at the earliest (13.3 ns), the
response's two ``hclk`` cycles after (40 ns), and the Gray write pointer's
bits stay within one lane period of each other. Three ``core_clk`` periods
are 20.001 ns, so ``core_clk`` and ``hclk`` edges drift past each other by
1 ps every 20 ns, and a synchronous check between them would take edges 1 ps
apart. Every path between the two must therefore be bounded without clock
latency or false. The scan data that a chain carries from one clock to
another through its lockup latch is bounded in mode ``func`` as the other
crossings are (one core period), because ``scan_en`` holds the scan flop on
its functional input there. Mode ``shift`` keeps the path fully timed.

``hclk`` tree. With the scan path bounded, no path in mode ``func`` needs
``hclk``'s latency to follow ``core_clk``'s. Mode ``shift`` still does: all
clocks come from the tester in phase, ``hclk``'s registers send the request
toggle and held data to ``core_clk``'s registers, and the tester takes the
AHB outputs at ``core_clk``'s mean. On release 4.1's top these hold checks
read +0.23 to +0.30 ns with the root delay (``make check-clock-crossings``,
mode ``shift``), and an undelayed ``hclk`` tree ends about 1.6 ns earlier.
The root delay therefore stays.

SRAM read. The macro's ``B_DOUT`` access at the slow corner is 5.33 to
5.35 ns at a clock slew of 0.12 to 0.19 ns and 10 fF, 5.59 to 5.61 ns with the
late derate. Of the period, 6.667 - 5.61 - 0.34 - 0.225 = 0.49 ns remain for
wire and clock skew between the macro's clock pin and its capture register,
against 1.3 ns at 7.5 ns. The capture registers already sit within 50 um of
the pins with no logic before them. The read is judged at the tree stage's
gate of 0.333 ns and again at sign-off. If it falls under, the capture
registers' clock is made later than the macros' by a buffer stage ahead of
leaves that drive capture registers alone. The next stage from them, the bank
mux into ``window_q``, had +4.079 ns placed. The macros' input setup (about
0.3 to 0.5 ns on ``B_MEN`` and ``B_REN``) does not move, because the macros'
clock does not, and the capture hold has the macro's fast-corner minimum of
1.87 ns.

Epoch strobe. ``u_epoch_generator.strobe_q`` is placed at the legal site
nearest the ``epoch_strobe`` pin, with the port's input buffer between them,
before the timing-driven placement, and is held there. Its input buffer then
drives a few micrometres of wire, so the buffer that the flow inserts at the
port stays at the size that repair gives it. The long wire moves to the
register's output, into the generator's count and event logic, a stage with
the whole period less the register's own timing. The register stays a port
register of ``core_clk``, held to the 0.10 ns skew bound, and its input hold
from a 0 ns minimum delay is repaired at the pin.

Farrow multiplies and restart fanout. If routing loses more than the stage
margin on the restart fanout, the restart register is duplicated per lag
group in the RTL, as the sample already is, and the comparison with release
4.1's RTL is extended. The Farrow paths have no such fix in the RTL, and are
closed by placement and sizing. The slack correlation leaves little room:
release 4.1 lost up to 0.394 ns from placement and 0.317 ns from the tree,
against the new margins of 0.467 and 0.333 ns.

Clock trees. The specification's bounds stay: port register skew at most
0.10 ns and partition insertion within 0.10 ns of the top's own registers,
because hold (0.1 ns margin) still binds below the setup margin (0.333 ns).
Release 4.1's clock balance slowed early leaves by sizing them to 1x, which
left a clock slew of 147.6 ps at the typical corner. The balance now keeps
leaves at 2x or larger and delays an early group by a buffer stage ahead of
its leaf, about 50 to 70 ps, against the window of 0.07 ns. Clock slew at
every clock pin must be at most 135 ps at the typical corner, a project
margin of 10% under the sign-off's 150 ps.

Power scaling. Dynamic power scales with frequency and leakage does not.
Scaling all of release 4.1's standard-cell power (83.95 mW) by 7.5 / 6.667
overstates the leakage share, so the bound is safe: 94.44 mW, plus 3% for
cells sized up for speed, 97.28 mW. The SRAMs are counted per access, and the
same workload in cycles makes the same accesses in 6.667 / 7.5 of the time,
so their 26.65 mW scale alone to 29.98 mW. Busy power is then at most
127.3 mW at 150 MHz (97.27 + 29.98 = 127.26). The figures are measured on the
150 MHz workload case with its own windows, whose lanes run at 6666 and
6668 ps, so the scaling is a forecast. Release 4.1 scaled the same way gives
124.4 mW, over the scaled 85% target of 122.0 mW, so ``power_recovery`` is
expected to stay listed. The same layout on the 133 MHz workload must stay within
3% of release 4.1's standard cells: 86.47 mW busy, 8.66 mW idle and 113.1 mW
busy in all. Release 3.0's 85% target, 108.45 mW, scales to 122.0 mW.

Gates. The partition goes on to its clock tree when its placed worst slack at
the slow corner is at least +0.467 ns in each class. The top is timed flat
at placement, with the routed partition's netlist and exceptions, as in the
trial, and goes on when its own, port and boundary classes hold +0.467 ns.
