# Aracari-RSMP

Aracari-RSMP is the four-lane ADC aligner and fractional resampler of a
phased-array digitizer, implemented in IHP SG13G2. Each of four hardened
lane partitions (`rsmp_lane`) writes one ADC's 12-bit I/Q stream into two
256x32 two-port SRAMs, interpolates it with a cubic Farrow filter at a
fractional delay that a pilot-tracking timing loop sets, and slips whole
samples in step with the other lanes. The top (`rsmp_top`) holds the slip
arbiter, the epoch generator and count check, the skew monitor, the output
aligner and an AHB-Lite register slave, and emits one aligned 96-bit vector
per core cycle.

The block comes in two speed grades with the same RTL and cycle timing. In
the 150 MHz grade (release 5.3) the core and lane clocks run at 6.667 ns for
a 300 MSPS digitizer; in the 133 MHz grade they run at 7.5 ns, where the
RTL, which is release 5.2's, passed every bench run and own bench check in
release 5.2's build. `hclk` stays at
20 ns and scan shift at 40 ns in both. Release 5.3 bounds the core-alive
synchronizer's first stage like the other first stages between `core_clk`
and `hclk`, lays out the top again, and sizes the tree leaf that drives a
late partition clock pin in the top's clock balance.

![Final layout of rsmp_top: four partitions stacked on the west side, the top's own column on the east](doc/images/rsmp_top.png)

## Targets and results

Every figure comes from the build of release 5.3 at commit 1070101, made
from a fresh clone by `make signoff SIGNOFF_FLAGS=--record`, unless its row
says otherwise; the rows of `check-clock-crossings`, the flat timing and the two correlations come from a copy of that build's folder at the same commit (see the record). Both levels give **SIGNOFF PASS**. Every own check that finished passes except the three listed below, and two own checks at 133 MHz did not finish, so the design is **not signed off**. The full
record is [runs/release_5_3.rst](runs/release_5_3.rst), and the long form of
this table, with the pictures, is [runs/results.rst](runs/results.rst).

| target | required | release 5.3 at 150 MHz | release 5.2, where it differs | source |
|---|---|---|---|---|
| core clock | 6.667 ns (7.5 ns), slow corner | setup +0.494 ns (partition), +0.760 ns (top) | top +0.897 ns | sign-off `slack` |
| hold and removal | both corners and modes | +0.093 ns (partition), +0.044 ns (top) | top +0.028 ns | sign-off `slack` |
| flat timing | no negative slack, both grades | setup +0.495 ns, hold +0.041 ns; at 7.5 ns +1.328, +0.101 ns | +0.495, +0.025 ns; +0.921, +0.101 ns | `make check-flat-timing`, `-133` |
| timing classes | +0.467 ns placed, +0.333 ns routed | least routed +0.495 ns (SRAM read) | | `make classes-final` |
| throughput | one vector per cycle less slips | deficit 0 (20,855 vectors, 6 slips) | | bench `+test=workload` |
| slip grant latency | at most 6 cycles without contention | at most 6 over 10 slips without contention, 6 to 8 over 7 slips behind N other grants, within 6 + N | | `make check-slip-latency` |
| busy power | at most 127.3 mW (150), 113.1 mW (133) | 124.4 mW, 110.6 mW at 133 MHz; standard cells idle at 133 MHz 8.270 mW against 8.66 mW | 124.6, 110.8 mW; 8.506 mW | `make check-power-bounds` |
| power target | 122.0 mW (85% of release 3.0, scaled) | 124.4 mW, **missed** | 124.6 mW, missed | `make check-power-recovery` |
| idle power | at most 15% | 9.83% | 10.09% | `make check-idle-power` |
| static IR drop | 1% per rail | 0.050% (partition), 0.115% (top) | top 0.077% | sign-off `ir` |
| placed cells | about 72,000 | 82,388 | 82,605 | sign-off `placement` |
| clock slew | 135 ps (sign-off 150 ps) | 80.0 ps (partition), 94.6 ps (top) | top 102.8 ps | sign-off `clocks` |
| clock tree bounds | skew and offsets within 0.10 ns | partition 0.059 ns; top 0.086 ns in `func`, 0.096 ns in `shift` | top 0.078 ns in `func`, 0.091 ns in `shift` | `make check-clock-tree-lane`, `-top` |
| paths between clocks | none synchronous in `func`, at both levels | top 86 bounded, partition 26 bounded, none synchronous | top 85 bounded, **1 synchronous, missed**; partition not judged | `make check-clock-crossings` |
| reset-domain crossings | each judged | 273 in 29 entries, every one judged | | `make check-reset-domains` |
| DRC and LVS | clean | clean | | sign-off `drc`, `lvs` |
| global routing | no overflow | the last global route ends 1 gcell edge over the adjusted capacity at each level, none short of tracks, and detailed routing leaves no DRC | top 3 | runs/runs.rst |
| slack correlation | within 0.467 and 0.333 ns | setup 0.326 and 0.266 ns lost, reset recovery 0.274 and 0.129 ns | | `make check-slack-correlation` |
| capacitance correlation | 95% within 10% | 27.3% to 56.5%, **missed** | | `make check-rc-correlation` |
| bench at 133 MHz | every run and own check | `check-grade-133` passes (both levels' bench runs at 7.5 ns on RTL); **`check-grade-133-benches` and `check-signoff-133` did not finish** before the release was closed | | `make check-grade-133`, `-benches`, `check-signoff-133` |
| coverage | 90% of lines and branches | 100% / 100% (partition), 99.5% / 99.3% (top) | | sign-off `coverage` |
| mutants | 85% of all, 70% of control | 28 of 30 and 20 of 20 (partition), 27 of 30 and 18 of 20 (top) | | sign-off `mutants` |
| pins and outlines | release 1.1's | equal | | `make check-pins-lane`, `-top` |
| planted cases | each fails | 157 of 157 (working build at commit 1070101, with the release build's final DEFs) | 156 of 156 | `make -k check-faults check-correlation-faults handoff-faults` |
| equivalence | proved, every x free | proved | | `make equivalence-lane` |

## Closed and open

Closed in release 5.3: the core-alive synchronizer's first stage is bounded
like the other first stages between `core_clk` and `hclk`, and
`make check-clock-crossings` now finds no synchronous path between the
clocks of either level in mode `func`. The top's new layout first missed
the 133 MHz bound on the standard cells' idle power, and the clock balance
change that mends it is part of this release.

Closed since release 5.3, with no change to the RTL, constraints or
layouts: `make check-num-lags` runs the bench with every partition at
`NUM_LAGS = 12`, the largest size the specification allows, on the case
`num_lags_12`, at both grades, in CI and in `make signoff`. The top builds
its partitions at 4, which is all the sign-off's runs see, and at sizes 4 to
10 a pilot generator that takes the newest tap's chip at an epoch index
from `s(NUM_LAGS - 1 + c)` instead of `s(NUM_LAGS - 1 - c)` changes no
output. The design passes at 12 (20,858 vectors at each grade,
no mismatch, commit b237542), and the check's two planted copies, that
generator and the partitions left at 4, fail at both grades (verification
plan, section Correlator size 12).

### Open items

These stand in `signoff/pending`:

* `power_recovery`: 124.4 mW at 150 MHz against 122.0 mW.
* `rc_correlation`: 27.3% to 56.5% of the partition's long nets within 10%, against 95%.
* `release_compare`: the lockstep comparison with release 3.0's RTL differs in 4 of 8 random cases, on register reads and the top's ports. Releases 5.1 and 5.2 change those outcomes on purpose, and the mismatches were not traced one by one.

Not done: `check-grade-133-benches` and `check-signoff-133` did not finish
in the release build before the release was closed, so the new top's
netlist has not been run at 7.5 ns; the last eleven own checks ran on a copy
of the release build's folder rather than in its own `make signoff`; the
release runs (`signoff run --release`) were not made; and the top's port
register skew in mode `shift` is met with 4 ps to spare.

Listed in the verification plan and the design review: the correlator is
simulated only at sizes 4 and 12, and at 12 only in the workload scenario on
RTL; mutant 90 of release
5.0's seed 2 draw of the top, caught only by `check-advance-parity` (T-1);
the model's core reset release a cycle after the RTL's (T-6); and the OR of
the two resets that clears the AHB crossing, which could glitch if one reset
is released as the other is asserted (RS-6).

No earlier ECO script is needed by this release's layouts. Release 1.1's
functional ECO and release 2.1's metal-only ECO are kept in `eco/`, outside
the build and CI, and run at their own commits, 050bea2 and 8c4a749. CI
passed 34 of 34 steps in 31 min 29 s with an empty HOME on a clean clone of
commit cc0aa97, `num-lags` and the 133 MHz copy of `check-num-lags` among
them. Later commits change only documents.

## Releases

* 5.3, commit a0d45ff (the core-alive synchronizer's crossing bound, the top laid out afresh)
* 5.2, commit ddd8cb3 (three reset crossings mended, both levels laid out afresh)
* 5.1, commit ece3ee6 (four RTL faults mended, both levels laid out afresh)
* 5.0, commit d3662c0 (150 MHz grade)
* 4.1, commit 4d43980 (the 133 MHz grade)
* 4.0, commit 8f26dd4 (SRAM read enables and clock gates)
* 3.0, commit 4de7c86
* 2.1, commit 8c4a749 (LOCK)
* 2.0, commit a816004 (spare cells)
* 1.1, commit 050bea2 (IRQ_MASK)
* 1.0, commit a816878

Each release has its record in `runs/`, and builds from its own commit with
`make signoff`.

## Building and signing off

The test command, which CI runs through `.ci/run`, is

    make ci

`make all` builds both levels to GDS at 150 MHz and writes the hand-off
views and the layout pictures; `make GRADE=133` lays out from 7.5 ns copies
of the constraints. `make signoff` adds the whole sign-off of both levels and
every own check, at both grades, and ends non-zero unless every level passes
or is open only on listed items.

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS at every level, with every own check passing, is signed
off. It also needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts'
platform files in `$FLOW_HOME`, OpenROAD, Verilator, Yosys, KLayout and Python 3.
The synthesis, layout, simulation and equivalence tools and the steps each
runs are listed in [tools/README.rst](tools/README.rst). `build/` holds every
result and is rebuilt from the committed files.
