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
the 150 MHz grade (release 5.1) the core and lane clocks run at 6.667 ns for
a 300 MSPS digitizer; in the 133 MHz grade they run at 7.5 ns, and release
5.1's RTL passes every bench run and own bench check there. `hclk` stays at
20 ns and scan shift at 40 ns in both. Release 5.1 mends four RTL faults of
release 5.0 (loop gains split at an update, a reset lane in the skew monitor,
and two reset crossings on the AHB path) and lays out both levels afresh.

![Final layout of rsmp_top: four partitions stacked on the west side, the top's own column on the east](doc/images/rsmp_top.png)

## Targets and results

Every figure comes from the build of release 5.0 at commit d3662c0,
made from a fresh clone by `make signoff SIGNOFF_FLAGS=--record` and checked
by `signoff run --release` at both levels. Both levels give **SIGNOFF
PASS**, also with `--release`, and every own check passes except the three
open items below, so the design is **not signed off**. The full
record is [runs/release_5_0.rst](runs/release_5_0.rst), and the long form of
this table, with the pictures, is [runs/results.rst](runs/results.rst).

| target | required | release 5.0 at 150 MHz | release 4.1 at 133 MHz, where it differs | source |
|---|---|---|---|---|
| core clock | 6.667 ns (7.5 ns), slow corner | setup +0.458 ns (partition), +0.500 ns (top) | +1.161, +0.197 ns | sign-off `slack` |
| hold and removal | both corners and modes | +0.082 ns (partition), +0.035 ns (top, removal in mode `shift`) | +0.087, +0.107 ns | sign-off `slack` |
| flat timing | no negative slack, both grades | setup +0.463 ns, hold +0.029 ns; at 7.5 ns +1.296, +0.100 ns | +0.104, +0.054 ns | `make check-flat-timing`, `-133` |
| timing classes | +0.467 ns placed, +0.333 ns routed | least +0.577 placed, +0.463 routed (SRAM read) | | `make classes-final` |
| throughput | one vector per cycle less slips | deficit 0 (20,855 vectors, 6 slips) | | bench `+test=workload` |
| slip grant latency | at most 6 cycles without contention | at most 6 over 10 slips without contention, 6 to 8 over 7 slips behind N other grants, within 6 + N | | `make check-slip-latency` |
| busy power | at most 127.3 mW (150), 113.1 mW (133) | 124.1 mW, 110.3 mW at 133 MHz | 110.6 mW | `make check-power-bounds` |
| power target | 122.0 mW (85% of release 3.0, scaled) | 124.1 mW, **missed** | 110.6 of 108.5 mW, missed | `make check-power-recovery` |
| idle power | at most 15% | 9.95% | 10.01% | `make check-power-bounds` |
| static IR drop | 1% per rail | 0.059% (partition), 0.085% (top) | 0.047%, 0.093% | sign-off `ir` |
| placed cells | about 72,000 | 82,289 | 81,729 | sign-off `placement` |
| clock slew | 135 ps (sign-off 150 ps) | 101.9 ps (partition), 92.9 ps (top) | 80.8, 147.6 ps | sign-off `clocks` |
| clock tree bounds | skew and offsets within 0.10 ns | skew 0.081 ns (partition), 0.085 ns (top with partitions) | 0.072, 0.099 ns | `make check-clock-tree-lane`, `-top` |
| paths between core_clk and hclk | none synchronous in `func` | 85 bounded, 0 synchronous | | `make check-clock-crossings` |
| DRC and LVS | clean | clean | | sign-off `drc`, `lvs` |
| global routing | no overflow | none at either level | one partition edge over | runs/release_5_0.rst |
| slack correlation | within 0.467 and 0.333 ns | 0.485 and 0.390 ns lost, **missed** | 0.394, 0.317 ns | `make check-slack-correlation` |
| capacitance correlation | 95% within 10% | 30.2% to 41.7%, **missed** | 29.3% to 57.9% | `make check-rc-correlation` |
| bench at 133 MHz | every run and own check | pass | | `make check-grade-133`, `-benches`, `check-signoff-133` |
| coverage | 90% of lines and branches | 99.4% / 99.1% (partition), 99.1% / 99.0% (top) | | sign-off `coverage` |
| mutants | 85% of all, 70% of control | 28 of 30 and 20 of 20 (partition), 28 of 30 and 18 of 20 (top) | | sign-off `mutants` |
| pins and outlines | release 1.1's | equal | | `make check-pins-lane`, `-top` |
| planted cases | each fails | 150 of 150 | | `make -k check-faults check-correlation-faults handoff-faults` |
| equivalence | proved, every x free | proved | | `make equivalence-lane` |

## Open items

These stand in `signoff/pending`:

* `power_recovery`: 124.1 mW at 150 MHz against 122.0 mW.
* `rc_correlation`: 30.2% to 41.7% of the partition's long nets within 10%, against 95%.
* `slack_correlation`: Farrow registers lose up to 0.485 ns after placement and 0.390 ns after the tree, against 0.467 and 0.333 ns, in detailed routing.

Listed in the verification plan and the design review: mutant 90 of the top's
seed 2 draw survives the sign-off's runs at 150 MHz and is caught by the own
check `check-advance-parity`, which no sign-off run can carry (T-1); the
model releases the core reset a cycle after the RTL, which a model fix would
show in 72 held files (T-6); mutant 29 of the same draw (the window's
`gate_enable` never reset) survives, whether or not its proof ran out of
time (T-2).

Release 4.1 stays the 133 MHz release: the same RTL passes every bench run
and own bench check at 7.5 ns in this build, and its own layouts build from
its commit. CI passes 33 of 33 steps in 14 min 47 s on a machine running
nothing else.

## Releases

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
platform files in `$FLOW_HOME`, OpenROAD, Verilator, KLayout and Python 3.
The synthesis, layout, simulation and equivalence tools and the steps each
runs are listed in [tools/README.rst](tools/README.rst). `build/` holds every
result and is rebuilt from the committed files.
