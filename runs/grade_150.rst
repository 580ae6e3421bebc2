Preparing the 150 MHz grade
===========================

The 150 MHz grade runs the core clock and the four lane clocks at 6.667 ns,
from a 300 MSPS sample rate, with ``hclk`` at 20 ns and scan shift at 40 ns.
Before that grade is laid out, the constraints, the bench and the compared
cases must serve both grades, so that the sign-off can hold the bench and the
cases of both unchanged. This record gives what was changed for that and
what the runs at both grades gave. The RTL is release 4.1's, and no layout
was made beyond the placed trial, so release 4.1's layouts and figures stand.
Nothing here is a release.

Changes
-------

.. list-table::
   :header-rows: 1

   * - part
     - change
     - shown by
   * - constraints
     - Each level's functional constraints set the core and lane periods
       once, and every bound follows from them (Specification, section
       Derived constraint figures). ``make GRADE=150`` lays out from a copy
       with the grade's periods.
     - ``make check-constraints-release``: equal to release 4.1's as read.
       Both levels laid out again at 7.5 ns give release 4.1's final DEFs
       (lane 4df17bb3, top 01fa9dd1). ``make check-constraints-table`` passes
       at both grades, and its three planted cases fail.
   * - placed trial
     - Both levels placed at 6.667 ns and timed flat by class.
     - runs/speed_trial.rst: +0.564 ns, above the 0.467 ns gate, and no
       change of a port's cycle or a model latency.
   * - PEAK
     - The model now steps the pilot generator at the first read index
       after a reset, as the RTL does, and the specification states the rule
       (section Pilot and correlator). The bench compares the magnitudes in
       every run.
     - runs/peak_analysis.rst. Only ``search_phases``' ``summary.hex`` and
       ``summary.txt`` change, in both case roots.
   * - bench
     - Every bench takes its periods from the case or from plusargs, every
       edge search finds a clear edge at any ratio or fails, and one make
       variable, ``GRADE``, sets the periods and the case root of every own
       check. The ``ahb`` run's interrupt check now comes before its
       EPOCH_LEN writes, its second core reset is released where the first
       was, modulo the epoch, and ``resync`` reads its cleared flags before
       the lanes run dry.
     - ``make check-bench-periods`` and its three planted cases, and the
       runs below.
   * - cases
     - A 150 MHz copy of every compared case in ``tests/cases/grade_150``,
       whose tuned constants the model searches again at each grade.
     - ``make cases`` keeps all 26 decisions and writes the 133 MHz files
       as released. The model tests pass 48 of 48, and copies with a
       constant about one cycle off fail.
   * - antenna
     - The stricter antenna deck on release 4.1's top.
     - runs/antenna_strict.rst: no net over the ratio of 200.

Runs at both grades
-------------------

On commit 759ebb8, the sign-off's twelve bench runs of each level and every
own bench check:

.. list-table::
   :header-rows: 1

   * - check
     - 133 MHz
     - 150 MHz
   * - sign-off bench, ``rsmp_lane`` (12 runs)
     - 16 of 16 items
     - 16 of 16 items
   * - sign-off bench, ``rsmp_top`` (12 runs)
     - 20 of 20 items
     - 20 of 20 items
   * - the twelve runs together
     - 4.6 s
     - 5.4 s, against the bench's 40 s
   * - ``check-reset-crossings``
     - 1,300 cases
     - 1,300 cases
   * - ``check-requests-meet``
     - 34 of 34
     - 34 of 34
   * - ``check-sync-jitter``
     - 124 of 124
     - 124 of 124
   * - ``check-clock-phases``
     - 12 of 12
     - 12 of 12
   * - ``check-lock``
     - pass
     - pass
   * - ``check-register-writes``
     - pass
     - pass
   * - ``check-marker-record``
     - pass
     - pass
   * - ``check-grade-150`` (case runs, ``ahb``, ``irqmask``, lock, ``xcheck``)
     - not applicable
     - 15 of 15

The sign-off's bench runs at 150 MHz come from ``make signoff-grade
GRADE=150`` below. The 133 MHz figures and the own checks at both grades come
from ``make signoff`` on the same commit, whose own checks run every bench
check again with ``GRADE=150``.

Sign-off at 6.667 ns
--------------------

``make signoff-grade GRADE=150`` writes each level's configuration outside
``signoff/``, with the core and lane clocks at 6.667 ns, every bench run
reading ``tests/cases/grade_150/`` and release 4.1's netlists, and runs
``signoff run ... --only design,bench,gatesim,coverage,mutants``. The seeded
draws add ``--only mutants --seed N``.

On commit 759ebb8 both levels end SIGNOFF PARTIAL, with every check that ran
passed: design, bench, gatesim (24 of 24 items at each level, from three
random starts and all ones on the synthesized and the final netlists),
coverage and mutants. The
twelve bench runs took 5.4 s together at 6.667 ns, against the bench's 40 s
(4.6 s at 7.5 ns), timed by running the sign-off's own commands again on an
idle machine. Coverage is that of 133 MHz: 99.36% of lines and 99.12% of
branches in the partition, 99.14% and 98.99% at the top, with the same
uncovered lines in the timing loop.

.. list-table:: Mutant draws, caught of all 30 and of the control 20
   :header-rows: 1

   * - draw
     - 133 MHz
     - 150 MHz, first
     - 150 MHz
   * - ``rsmp_lane``, sign-off
     - 28, 20
     - 28, 20
     - 28, 20
   * - ``rsmp_lane``, seed 1
     - 26, 15
     - 26, 15
     - 26, 15
   * - ``rsmp_lane``, seed 2
     - 26, 15
     - 26, 15
     - 26, 15
   * - ``rsmp_lane``, seed 3
     - 28, 17
     - 28, 17
     - 28, 17
   * - ``rsmp_top``, sign-off
     - 28, 18
     - 28, 18
     - 28, 18
   * - ``rsmp_top``, seed 1
     - 27, 15
     - 27, 14 (91 survives)
     - 27, 15
   * - ``rsmp_top``, seed 2
     - 27, 17
     - 27, 17
     - 26, 16 (29 and 90 survive)
   * - ``rsmp_top``, seed 3
     - 26, 19
     - 26, 18 (107 survives)
     - 26, 19

The survivors of each draw are listed in the verification plan (section
Mutants).

The 133 MHz draws come from ``make signoff`` (sign-off draws) and from
``signoff run signoff/NAME.toml --only mutants --seed N -j 2`` (seeded draws)
with the bench of commit e8bb2a6, which commit 759ebb8 keeps, as it keeps
the 133 MHz cases. Every draw holds both bars. The survivors at 133 MHz are release
4.1's, less mutant 29 of the top's seed 2, which the ``ahb`` run now catches.

The first 150 MHz draws, on commit e8bb2a6, left two mutants alive that the
133 MHz ``contention`` run catches:

* 91 of the top's seed 1, ``countdown_q == 2`` stuck at 0, so lane 3's
  earlier prefetch before a search jump is lost (27 and 14 caught);
* 107 of the top's seed 3, lane 0's ``track`` stuck at 0 in ``mu_negative``
  (26 and 18 caught).

The 150 MHz ``contention`` case had kept its decision, the window close that
leaves lane 3's request pending, but had lost two other properties of the
133 MHz case. Every lane moved by 0 or 2 samples at its search jumps, and an
even move never shows the word of the earlier prefetch. It also made no
retard slip, where the 133 MHz case makes one in every lane. The case
generator now gives ``contention`` a data offset, the first of 0, +1 and -1
samples with which every lane has an odd and an even compared move, and the
case's decision checks it at both grades. The 133 MHz case keeps offset 0
and is unchanged. The 150 MHz copy takes +1, with moves of 1 and 2, the same
close in cycle 3,795, and one retard slip in each lane. With mutant 91 its
run fails with ``lane 3 sample read in cycle 1312 near its search jump is
000000 on out_data, expected 1fe29d``, and mutant 107 fails it too. A copy
with the offset cleared fails the decision check. The last column gives the 150 MHz
draws again on commit 759ebb8, with the new case: 91 and 107 are caught, and
every other draw keeps its survivors but one. Mutant 90 of the top's seed 2
(``advanced[0]`` of lane 2's count check stuck at 0), which both the 133 MHz
case and the first 150 MHz copy catch, survives the new copy, whose lanes 0
to 2 make two advance slips and one retard slip instead of four advance
slips. It was not traced and stands open without a test. Mutant 29 of the
same draw (the window's ``gate_enable`` never reset) was proved equivalent in
the first 150 MHz draw and set aside at 133 MHz, and here its proof did not
finish on a machine loaded with other runs, so it counts as a survivor.

Planted cases
-------------

``make -k check-faults check-correlation-faults handoff-faults`` on commit
ab8830c, in the build whose layouts equal release 4.1's, ended with exit 0:
126 planted cases failed as they must, release 4.1's 118 and 8 new ones (the
constraints table's three, the antenna deck's one, the period check's three
and the 150 MHz runs' one). The model's planted copies of the cases, one for
each searched constant, fail in ``tests/model/test_model.py``.

CI
--

CI now adds the bench checks at ``GRADE=150`` in the background beside both
levels' function checks, the constraints table after the top's synthesis,
and the planted cases of the period, grade and antenna checks. On a clean
clone with an empty HOME it passed 29 of 29 steps on commit 759ebb8 in
31 min 30 s, on a machine busy with ``make signoff`` and mutant draws, and on
commit ab8830c in 22 min 51 s, beside the planted-case run for its first 17
minutes. A run on commit ab8830c between them failed one step: the
partition's mutant check ended with "Text file busy" when the sign-off
command started its own bench script. Every other step of that run passed.
Release 4.1's CI took 18 min 26 s. From these runs the added steps are
estimated to add about 3 minutes on an idle machine, which was not measured.

Not run
-------

* The power checks keep their fixed 7,500 ns span, which is 1,125 core
  cycles at 6.667 ns. The 150 MHz workload keeps its windows in core cycles
  for the next release.
* The comparison with release 3.0 (``make check-release-compare``) has its
  own clocks and runs at 133 MHz only.
* No layout, timing or power of the 150 MHz grade beyond the placed trial.
