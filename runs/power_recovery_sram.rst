SRAM power by access count
==========================

Each lane holds two SRAMs (``u_bank_even.u_macro`` and ``u_bank_odd.u_macro``).
Port A writes on the gated lane clock and port B reads on the gated core
clock. The wrapper drives ``A_MEN`` and ``A_WEN`` from one write enable and
``B_MEN`` and ``B_REN`` from one read enable, and in release 3.0 the read
enable is tied high.

Method
------

``scripts/sram_power.py count`` reads the gate-level dumps of the idle power
check (busy window 89,784 to 97,284 ns, idle window 175,883 to 183,383 ns,
7,500 ns each, scope ``rsmp_power_probe/u_bench/dut``). For every SRAM of
every partition it counts the rising edges of ``A_CLK`` and ``B_CLK`` by the
values of the port's MEN, WEN and REN just before the edge. Each edge is
priced with the ``rise_power`` of the clock pin's ``internal_power`` group
whose ``when`` condition matches, and the sum over the window is divided by
the window length. The cell's ``cell_leakage_power`` is added. The Liberty
gives internal power in its load unit times its voltage unit squared
(1 pF times 1 V squared, so 1 pJ per access), and leakage in nW.

.. list-table:: Energy per access and leakage
   :header-rows: 1

   * - corner
     - write (``MEN & WEN & !REN``)
     - read (``MEN & !WEN & REN``)
     - leakage
   * - slow (judged)
     - 28.0075 pJ
     - 21.9513 pJ
     - 953.2 nW
   * - typical
     - 33.4496 pJ
     - 26.0060 pJ
     - 159.5 nW
   * - fast
     - 41.2558 pJ
     - 34.0312 pJ
     - 451.7 nW

The count fails on a missing SRAM or pin in the dump, an unknown enable at a
clock edge, a clock that goes through X, a falling-edge energy or a ``when``
condition it cannot parse. Every combination the Liberty prices is counted,
so a write-through (``MEN & WEN & REN``) would show in an extra column. None
occurred. The fall energies of both clock pins are 0.

Per port, release 3.0
---------------------

Run on release 3.0's build of commit 4de7c86 after ``make
check-idle-power``. Every lane gives the same counts, so one row stands for
each of the eight SRAMs. Power in mW.

.. list-table:: Slow corner, busy window, per SRAM
   :header-rows: 1

   * - port
     - accesses
     - counted
     - duty product
   * - write (port A)
     - 500
     - 1.867
     - 0.950
   * - read (port B)
     - 1,000
     - 2.927
     - 2.927
   * - leakage
     -
     - 0.001
     - 0.001
   * - SRAM
     -
     - 4.795
     - 3.878

.. list-table:: All eight SRAMs, busy window
   :header-rows: 1

   * - corner
     - write ports
     - read ports
     - counted
     - router's report
   * - slow (judged)
     - 14.937
     - 23.415
     - 38.360
     - 31.973
   * - typical
     - 17.840
     - 27.740
     - 45.581
     - 38.106
   * - fast
     - 22.003
     - 36.300
     - 58.307
     - 50.009

In the idle window both clocks are gated, no access occurs and the eight
SRAMs give 0.008 mW of leakage at the slow corner by either method. The
router's figure per SRAM is 3.994 to 3.998 mW busy at the slow corner.

The difference is in the write ports. The router takes each pin's duty from
the dump and treats the pins of a ``when`` condition as independent. With
``A_MEN`` and ``A_WEN`` on one net at a duty of 0.5 it books the write on
0.25 of the clock edges instead of 0.5, so a write port costs 0.93 mW where
the count gives 1.87 mW. The read enables are high in every edge, so their
product is 1 and the reads are booked in full. Priced this way with the
dump's duties (the duty product column), the eight SRAMs come to 31.024 mW.
The remaining 0.949 mW of the router's 31.973 mW is the internal power of
the address, data and mask pins and the switching of the SRAM outputs, which
the count leaves out. The count is 6.39 mW above the router's report, and
7.34 mW above the duty product.

Read-port use
-------------

A read returns a new word unless the port read the same address at its
previous enabled edge and no write reached that word since. Shares are of
core cycles (ungated ``core_clk``). The busy slice was taken from the
gate-level busy dump and from ``scripts/sram_use_probe.sv`` on the RTL, and
both give the same counts for every port. The whole run is the RTL workload
(``+test=workload``, 25,001 core cycles, acquisition, six slips and the
closed window included), from ``make power-recovery-use``.

.. list-table:: Read ports, release 3.0
   :header-rows: 1

   * - read port
     - enabled, slice
     - new word, slice
     - enabled, whole run
     - new word, whole run
   * - every lane, even bank
     - 100.0%
     - 50.0 to 50.1%
     - 91.9% (22,975)
     - 43.8% (10,944 to 10,947)
   * - every lane, odd bank
     - 100.0%
     - 50.0 to 50.1%
     - 91.9% (22,975)
     - 43.8% (10,944 to 10,946)

About half of the enabled reads in the busy slice return the word the port
read in the cycle before, so gating the read enable on those cycles would
remove close to half of the 23.4 mW of read power at the slow corner.

The check on release 3.0
------------------------

``make check-power-recovery`` judges, at the slow corner and on the windows
and span held in ``tests/cases/power_recovery/base.txt``, busy power
(standard cells and counted SRAMs) against 85% of release 3.0's, standard
cells busy and idle against release 3.0's, and the idle share against 15%.
It fails when a dump log or the workload log gives another window or span,
or when another corner is judged. In ``checks.mk`` the idle power span,
corners and judged corner are now set with ``override``, so that the command
line and the environment cannot change them. Run on release 3.0's build,
which is the base, the 85% bound fails as expected and every other bound
passes:

.. code-block:: text

   power recovery, slow corner, windows 89784-97284 and 175883-183383 ns (7500 ns)
   figure                          measured     bound       3.0  verdict
   SRAMs busy, counted               38.360              38.360  mW
   SRAMs idle, counted                0.008                      mW
   busy power, cells and SRAMs      127.591   108.452   127.591  FAIL (mW)
   standard cells busy               89.231    89.231    89.231  pass (mW)
   standard cells idle                9.082     9.082     9.082  pass (mW)
   idle share, cells and SRAMs        7.124    15.000            pass (%)
   idle share, standard cells        10.178    15.000            pass (%)
   FAIL power recovery: busy power, cells and SRAMs 127.591 mW over 108.452 mW

``make check-power-recovery-faults`` passes its good case and sees each of
fifteen planted cases fail: busy power over 85%, standard cells busy and idle
over the base, idle share over 15%, a wrong busy window, idle window and
span, the judged corner typical, a missing, empty or incomplete SRAM count, a
base file without a figure or with an unknown line, and two dumps for the
count (an SRAM missing, an unknown write enable at a clock edge).

Not checked
-----------

* The count leaves out the internal power of the SRAMs' address, data and
  mask pins (about 0.12 mW per SRAM busy in the router's report).
* The simulation has no cell delays, so a glitch on an SRAM clock or enable
  would not show.
* Only the 7,500 ns busy slice is priced. The whole workload gives read-port
  use only.
