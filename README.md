# Aracari-RSMP

Aracari-RSMP is the four-lane ADC aligner and fractional resampler of a
phased-array digitizer, implemented in IHP SG13G2 at 133 MHz. Each of four
hardened lane partitions (`rsmp_lane`) writes one ADC's 12-bit I/Q stream into
two 256x32 two-port SRAMs, interpolates it with a cubic Farrow filter at a
fractional delay that a pilot-tracking timing loop sets, and slips whole
samples in step with the other lanes. The top (`rsmp_top`) holds the slip
arbiter, the epoch generator and count check, the skew monitor, the output
aligner and an AHB-Lite register slave, and emits one aligned 96-bit vector
per core cycle.

![Final layout of rsmp_top: four partitions stacked on the west side, the top's own column on the east](doc/images/rsmp_top.png)

## Targets and results

Every figure comes from the build of release 4.1 at commit 4d43980, made from
a fresh clone by `make signoff SIGNOFF_FLAGS=--record` and checked by `signoff
run --release` at both levels. Both levels give **SIGNOFF PASS**, also with
`--release`, and every own check passes except the two open items below, so
the design is **not signed off**. Every row but those two is closed. The full
table, the pictures and the status are in
[runs/results.rst](runs/results.rst), and the build in
[runs/release_4_1.rst](runs/release_4_1.rst).

The commits after 4d43980 change no RTL and no layout. They prepare a
150 MHz grade (core and lane clocks at 6.667 ns): the constraints set each
level's periods once and read as release 4.1's, the model's pilot generator
is corrected, and the bench and its compared cases run at both grades
([runs/grade_150.rst](runs/grade_150.rst)). The bench, case and check
figures of both grades come from commit 759ebb8, where `make signoff` gives
SIGNOFF PASS at both levels on layouts equal to release 4.1's and every own
check passes but the two open items. A placed trial at 6.667 ns closes with
+0.564 ns and asks no change of cycle timing
([runs/speed_trial.rst](runs/speed_trial.rst)), and a stricter antenna deck
finds no net over the ratio of 200 on the top
([runs/antenna_strict.rst](runs/antenna_strict.rst)).

| target | required | release 4.1 | source |
|---|---|---|---|
| core clock | 7.5 ns, slow corner | setup +1.161 ns (partition), +0.197 ns (top) | sign-off `slack` |
| hold | both corners and modes | +0.087 ns (partition), +0.107 ns (top) | sign-off `slack` |
| flat timing | no negative slack | setup +0.104 ns, hold +0.054 ns | `make check-flat-timing` |
| throughput | one vector per cycle less slips | deficit 0 (20,855 vectors, 6 slips) | bench `+test=workload` |
| slip grant latency | at most 6 cycles | at most 6 over 17 slips | `make check-slip-latency` |
| busy power | 108.45 mW (85% of release 3.0) | 110.60 mW, **missed** | `make check-power-recovery` |
| standard-cell power | busy 84.02, idle 8.48 mW (release 4.0) | 83.95, 8.41 mW | `make check-power-recovery` |
| idle power | at most 15% | 10.01% | `make check-idle-power` |
| static IR drop | 1% per rail | 0.047% (partition), 0.093% (top) | sign-off `ir` |
| partition size | about 15,500 cells | 15,110 | sign-off `size` |
| top size | about 10,000 cells | 6,729 | sign-off `size` |
| placed cells | about 72,000 | 81,729 | sign-off `placement` |
| die area | 858,800 and 4,039,000 um2 | 858,547 and 4,038,042 um2 | sign-off `goals` |
| channels | at most 40 um | 20.16 um | `flow/top_floorplan.tcl` |
| TopMetal2 spacing | 5 um beside wide lines | no wide line | `make check-tm2-spacing` |
| clock tree bounds | skew and offsets within 0.10 ns | skew 0.099 ns, offsets up to +0.034 ns | `make check-clock-tree-lane`, `-top` |
| clock slew | 150 ps | 80.8 ps (partition), 147.6 ps (top) | sign-off `clocks` |
| DRC and LVS | clean | clean | sign-off `drc`, `lvs` |
| capacitance correlation | 95% within 10% | 29.3% to 57.9%, **missed** | `make check-rc-correlation` |
| slack correlation | within stage margins | 0.394 and 0.317 ns lost | `make check-slack-correlation` |
| resets | every cycle of each transfer | 1,300 cases | `make check-reset-crossings` |
| synchronizer latency | one cycle late at random | 124 of 124 runs | `make check-sync-jitter` |
| clock phases | delayed first edges | 12 of 12 runs | `make check-clock-phases` |
| requests that meet | as the interface gives | 34 of 34 cases | `make check-requests-meet` |
| LOCK | held and cleared as specified | pass | `make check-lock` |
| register writes | as the model gives | pass | `make check-register-writes` |
| coverage | 90% of lines and branches | 99.4% / 99.1% (partition), 99.1% / 99.0% (top) | sign-off `coverage` |
| mutants | 85% of all, 70% of control | 28 of 30 and 20 of 20 (partition), 28 of 30 and 18 of 20 (top) | sign-off `mutants` |
| spare cells | about 2% | 2.1% (partition), 1.6% (top) | `make check-spare-cells-lane`, `-top` |
| pins and outlines | release 1.1's | equal | `make check-pins-lane`, `-top` |
| global routing | no overflow | one partition gcell edge one track over | runs/release_4_1.rst |
| planted cases | each fails | 118 of 118 | `make -k check-faults check-correlation-faults handoff-faults` |
| equivalence | proved, every x free | proved | `make equivalence-lane` |
| RTL against release 3.0 | no difference | none in 199,848 cycles | `make check-release-compare` |

## Open items

These stand in `signoff/pending`:

* `power_recovery`: busy power 110.6 mW against 108.5 mW.
* `rc_correlation`: 29.3% to 57.9% of the partition's nets over 100 um within 10% per layer, against 95%.

Open for the 150 MHz release, in the design review: the scan path that sets
the top's slack (Q-1), the top's clock slew at 147.6 of 150 ps (Q-2) and the
partition's one-track global-route overflow (Q-4). At 150 MHz mutant 90 of
the top's seed 2 draw survives without a test. Listed weaknesses are in
the verification plan, section Misses and weaknesses.

## Releases

* 1.0, commit a816878
* 1.1, commit 050bea2 (IRQ_MASK)
* 2.0, commit a816004 (spare cells)
* 2.1, commit 8c4a749 (LOCK)
* 3.0, commit 4de7c86
* 4.0, commit 8f26dd4 (SRAM read enables and clock gates)
* 4.1, commit 4d43980 (slack correlation restored)

Each release has its record in `runs/`, and builds from its own commit with
`make signoff`.

## Building and signing off

The test command, which CI runs through `.ci/run`, is

    make ci

`make all` builds both levels to GDS and writes the hand-off views and the
layout pictures. `make signoff` adds the whole sign-off of both levels and
every own check, and ends non-zero unless every level passes or is open only
on listed items.

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS at every level, with every own check passing, is signed
off. It also needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts'
platform files in `$FLOW_HOME`, OpenROAD, Verilator, KLayout and Python 3.
The synthesis, layout, simulation and equivalence tools and the steps each
runs are listed in [tools/README.rst](tools/README.rst). `build/` holds every
result and is rebuilt from the committed files.
