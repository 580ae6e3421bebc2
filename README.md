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

Every figure comes from the build of release 5.1 at commit c985b6f, made
from a fresh clone by `make signoff SIGNOFF_FLAGS=--record`, unless its row
says otherwise. The partition gives **SIGNOFF PASS**. The top failed only
its mutant draw, which now stands in `signoff/pending`, and its sign-off
run again with that row gives **SIGNOFF OPEN**. Every own check passes
except the five checks listed below, so the design is **not signed off**. The
full record is [runs/release_5_1.rst](runs/release_5_1.rst), and the long
form of this table, with the pictures, is [runs/results.rst](runs/results.rst).

| target | required | release 5.1 at 150 MHz | release 5.0, where it differs | source |
|---|---|---|---|---|
| core clock | 6.667 ns (7.5 ns), slow corner | setup +0.520 ns (partition), +0.334 ns (top) | +0.458, +0.500 ns | sign-off `slack` |
| hold and removal | both corners and modes | +0.080 ns (partition), +0.097 ns (top, mode `shift`) | +0.082, +0.035 ns | sign-off `slack` |
| flat timing | no negative slack, both grades | setup +0.292 ns, hold +0.072 ns; at 7.5 ns +1.125, +0.098 ns | +0.463, +0.029 ns; +1.296, +0.100 ns | `make check-flat-timing`, `-133` |
| timing classes | +0.467 ns placed, +0.333 ns routed | least routed +0.385 ns (epoch generator), SRAM read +0.526 ns (run top-510-2) | +0.463 ns (SRAM read) | `make classes-final` |
| throughput | one vector per cycle less slips | deficit 0 (20,855 vectors, 6 slips) | | bench `+test=workload` |
| slip grant latency | at most 6 cycles without contention | at most 6 over 10 slips without contention, 6 to 8 over 7 slips behind N other grants, within 6 + N | | `make check-slip-latency` |
| busy power | at most 127.3 mW (150), 113.1 mW (133) | 125.3 mW, 111.4 mW at 133 MHz | 124.1, 110.3 mW | `make check-power-bounds` |
| power target | 122.0 mW (85% of release 3.0, scaled) | 125.3 mW, **missed** | 124.1 mW, missed | `make check-power-recovery` |
| idle power | at most 15% | 9.95% | | `make check-idle-power` |
| static IR drop | 1% per rail | 0.048% (partition), 0.164% (top) | 0.059%, 0.085% | sign-off `ir` |
| placed cells | about 72,000 | 82,883 | 82,289 | sign-off `placement` |
| clock slew | 135 ps (sign-off 150 ps) | 86.9 ps (partition), 101.9 ps (top) | 101.9, 92.9 ps | sign-off `clocks` |
| clock tree bounds | skew and offsets within 0.10 ns | partition 0.072 ns; top 0.072 ns in `func`, **0.103 ns in `shift`, missed** | 0.081, 0.085 ns | `make check-clock-tree-lane`, `-top` |
| paths between core_clk and hclk | none synchronous in `func` | 85 bounded, 0 synchronous | | `make check-clock-crossings` |
| DRC and LVS | clean | clean | | sign-off `drc`, `lvs` |
| global routing | no overflow | none in the partition; the top ends 2 gcell edges over the adjusted capacity, with free tracks and no DRC | none | runs/release_5_1.rst |
| slack correlation | within 0.467 and 0.333 ns | setup 0.334 and 0.231 ns lost; reset recovery 0.562 ns after placement, **missed** | 0.485 and 0.390 ns lost | `make check-slack-correlation` |
| capacitance correlation | 95% within 10% | 33.7% to 46.2%, **missed** | 30.2% to 41.7% | `make check-rc-correlation` |
| bench at 133 MHz | every run and own check | pass: 26 runs, every own bench check, and the sign-off's design and 12 bench runs of each level at 7.5 ns | | `make check-grade-133`, `-benches`, `check-signoff-133` |
| coverage | 90% of lines and branches | 100% / 100% (partition), 99.5% / 99.5% (top) | 99.4/99.1%, 99.1/99.0% | sign-off `coverage` |
| mutants | 85% of all, 70% of control | 28 of 30 and 20 of 20 (partition), **24 of 30** and 18 of 20 (top) | top 28 of 30 | sign-off `mutants` |
| pins and outlines | release 1.1's | equal | | `make check-pins-lane`, `-top` |
| planted cases | each fails | 152 of 152 (working build at commit b8987cb, with the release build's final DEFs) | 150 of 150 | `make -k check-faults check-correlation-faults handoff-faults` |
| equivalence | proved, every x free | proved | | `make equivalence-lane` |

## Closed and open

Closed in release 5.1: the four RTL faults of release 5.0 (design review
RS-1 to RS-4) and the partition outputs that a lane reset clears under the
top's registers (RS-5), each with requests-meet cases that fail on the RTL
before the change, and the documents' corrections of the acquisition window,
the marker bounds after an opening or a lane reset, the wait states of both
grades, the rate offset, the slip latency and the cycle rules.

### Open items

These stand in `signoff/pending`:

* `rsmp_top:mutants:all`: the top's draw catches 24 of 30 mutants (80%, 85% needed). Two survivors are caught by own checks, and the others change no port while the clocks run (runs/release_5_1.rst, section Mutants).
* `clock_tree_top`: port register skew on core_clk in mode `shift` at the slow corner, 0.103 ns against 0.100 ns.
* `power_recovery`: 125.3 mW at 150 MHz against 122.0 mW.
* `slack_correlation`: setup is within its margins, but ten reset recovery endpoints of the partition's timing loop lose up to 0.562 ns after placement, against 0.467 ns.
* `rc_correlation`: 33.7% to 46.2% of the partition's long nets within 10%, against 95%.
* `release_compare`: the lockstep comparison with release 3.0's RTL differs in 4 of 8 random cases, on register reads and the top's ports. Release 5.1 changes those outcomes on purpose, and the mismatches were not traced one by one.

Listed in the verification plan and the design review: mutant 90 of release
5.0's seed 2 draw of the top, caught only by `check-advance-parity` (T-1);
the model's core reset release a cycle after the RTL's (T-6); the OR of the
two resets that clears the AHB crossing, which could glitch if one reset is
released as the other is asserted (RS-6); and an `hresetn` assertion in the
setup window of the edge after a write has left, which could still change
the held address under a new address phase (RS-7).

No earlier ECO script is needed by this release's layouts. Release 1.1's
functional ECO and release 2.1's metal-only ECO run at their own commits,
050bea2 and 8c4a749. CI passed 33 of 33 steps in 31 min 17 s on a clean clone of commit ffbe86a with an empty HOME, beside the release build's own checks. Later commits change only records, the pending list and the verification plan.

## Releases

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
platform files in `$FLOW_HOME`, OpenROAD, Verilator, KLayout and Python 3.
The synthesis, layout, simulation and equivalence tools and the steps each
runs are listed in [tools/README.rst](tools/README.rst). `build/` holds every
result and is rebuilt from the committed files.
