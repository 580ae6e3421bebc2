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

Release 2.1 is commit 8c4a749. It adds LOCK in CTRL bit 2, which holds
EPOCH_LEN, EPOCH_LOAD and SKEW_LIMIT until the core reset, as a metal-only
ECO on release 2.0's routed top: nine spare cells of one cluster are
connected in Metal1 to Metal5 and Via1 to Via4, and every cell, filler and
thick-metal shape stays release 2.0's. The partition is release 2.0's.
Release 2.0 (commit a816004) laid release 1.1's function out afresh with
spare cells, release 1.1 (commit 050bea2) added IRQ_MASK as a functional
ECO, and release 1.0 is commit a816878. The sign-off command gives
**SIGNOFF PASS** at `rsmp_lane` and at release 2.1's top, and every own
check passes except one, so the design is **not signed off**: the
capacitance correlation of the routed partition misses its target after
three attempts. It stands in `signoff/pending` and under Status below. The
commits after 8c4a749 add the release's records and documents and match the
spare check's planted cases to its new wording; no layout or sign-off input
changes (runs/release_2_1.rst).

![The spare cluster spare_x0_y4 that release 2.1 used, highlighted, with the 23 nets it routed](doc/images/rsmp_top_eco.png)

## Targets and results

Every figure comes from release 2.1's build: a fresh clone of commit 8c4a749
with an empty build folder, built and signed off by `make signoff
SIGNOFF_FLAGS=--record` in 54 min 42 s, and then checked by `signoff run
--release` on the partition and on release 2.1's top (runs/release_2_1.rst).
The partition and the start of the top's ECO are release 2.0's layouts,
whose final DEF files that build reproduced byte for byte. The sign-off
figures are in `runs/signoff.csv`, and excerpts of the reports in
`signoff/excerpts/`.

| target | required | measured | source |
|---|---|---|---|
| core clock | 133 MHz (7.5 ns), slow corner, 5% OCV, 225 ps uncertainty | met: setup slack +0.881 ns (partition), +0.225 ns (top), extracted | sign-off `slack` |
| hold | slow and fast corners, both modes | met: +0.092 ns (partition), +0.101 ns (top) | sign-off `slack` |
| flat timing across the hierarchy | no negative slack | setup +0.151 ns; hold +0.044 ns (func and shift) | `make check-flat-timing` |
| throughput | one vector per core cycle less one per slip | 20,855 vectors and 6 slips in 20,861 cycles, deficit 0 | bench `+test=workload` |
| slip grant latency | at most 6 core cycles | at most 6 over 17 slips | `make check-slip-latency` |
| idle power | at most 15% of full load | 10.09% (9.00 of 89.18 mW standard-cell power, routed and extracted, slow corner) | `make check-idle-power` |
| static IR drop | 1% per rail at each level | 0.064% (partition), 0.063% (top), fed over every top-layer pin shape | sign-off `ir` |
| partition size | about 15,500 cells, NUM_LAGS 4 to 12 | 15,387 synthesized cells at NUM_LAGS = 4 | sign-off `size` |
| top size | about 10,000 cells of its own | 6,729 synthesized cells of the patched RTL; the specification corrects the planned size with its reason | sign-off `size` |
| all placed cells | about 72,000 | 83,211 (4 x 18,393 + 9,639), buffers, ties and 1,665 spare cells included | sign-off `placement` |
| outline | rectangle 1.5:1, 52% starting utilization; die area goals 858,800 and 4,039,000 um2 | partition 2,248.80 x 381.78 um (858,547 um2), top 2,461.44 x 1,640.52 um (4,038,042 um2, 1.50:1) | sign-off `goals`, `flow/outline.py` |
| channels between partitions | at most 40 um | 20.16 um | `flow/top_floorplan.tcl` |
| TopMetal2 spacing | 5 um beside lines wider than 5 um over 50 um | no line wider than 5 um | `make check-tm2-spacing` |
| clock tree bounds (specification) | port register skew at most 0.10 ns, partition insertion within 0.10 ns of the top's registers | skew at most 0.086 ns (top, shift, slow), offsets +0.003 to +0.038 ns, 8 of 8 level, mode and corner sessions | `make check-clock-tree-lane`, `-top` |
| clock slew | sign-off limit 150 ps at typical | 60.9 ps (partition), 60.4 ps (top) | sign-off `clocks` |
| DRC and LVS | no marker, no waiver | 0 markers, LVS clean at both levels | sign-off `drc`, `lvs` |
| metal-only ECO (release 2.1) | no cell added, removed, moved or resized; TopVia1, TopMetal1, TopVia2 and TopMetal2 unchanged; at most the nets the change touches rerouted | 0, 0, 0 and 0; the four layers held; 23 nets rerouted (22 touched, 1 freed at a used spare's pin) | sign-off `frozen`, `goals` |
| ECO start | release 2.0's routed top | both final DEF files equal release 2.0's release build | `make check-eco-start` |
| capacitance correlation | 95% of nets over 100 um within 10% on each layer | 29.9% to 46.2% per layer (best attempt 41.9% to 64.6%, not kept): **missed** | `make check-rc-correlation` |
| slack correlation | 1,000 worst endpoints lose no more than the stage margin (0.45 ns at placement, 0.375 ns after the tree) | worst loss 0.401 ns from placement, 0.282 ns from the clock tree | `make check-slack-correlation` |
| resets | each reset at its minimum length, alone and together, from random start states, in every cycle of each transfer between clocks | 1,300 cases from 4 start states, each as the interface gives | `make check-reset-crossings` |
| synchronizer latency | every synchronizer one cycle late at random, none held at its nominal latency | 124 of 124 runs pass | `make check-sync-jitter` |
| requests that meet | outcome as the interface gives | 28 of 28 cases, 3 of them LOCK's | `make check-requests-meet` |
| LOCK | set and read back, three registers held, the rest writable, kept over `hresetn`, cleared by the core reset | lock run passes alone and after the crossing run; 26 planted faults each fail | `make check-lock`, `check-lock-faults` |
| coverage | 90% of lines and branches | 99.4% / 99.1% (partition), 99.1% / 99.0% (top) | sign-off `coverage` |
| mutants | 85% of all, 70% in control | 27 of 30 and 20 of 20 (partition), 29 of 30 and 18 of 20 (top) | sign-off `mutants` |
| spare cells (specification) | about 2% of placed cells, every register within the bound of a cluster, inputs tied, outputs free | 375 in 25 clusters (partition, 2.0%), 165 in 11 (top, 1.7%), 9 of the top's used by release 2.1 and listed; farthest register 206.4 um (bound 270) and 161.3 um (bound 180) | `make check-spare-cells-lane`, `-top` |
| pins and outlines | those of release 1.1 | equal to release 1.1's abstracts: 178 and 347 pins | `make check-pins-lane`, `-top` |
| global routing | no overflow | none at either level in release 2.0; release 2.1 routes only its 23 nets | runs/release_2_0_layout.rst |
| sign-off verdict | SIGNOFF PASS at every level | SIGNOFF PASS at `rsmp_lane` and `rsmp_top_lock` | `signoff run`, `signoff/excerpts/` |

The partition of commit 800e1b3, routed with the non-default rules, is drawn
below from its final DEF by `make images`. In the first picture the 4,093
nets under `long_rule` are dark green and the 75 clock nets under
`clock_rule` are red.

![rsmp_lane routed with the non-default rules: long_rule nets dark green, clock_rule nets red](doc/images/rsmp_lane_rules.png)

The second picture is the router's own global route of that placement, with
the flow's layer adjustments, binned into its 7.2 um gcells. Each colour
step is 10% of the tracks that cross a gcell edge after the adjustment,
white is above 100% and grey is an SRAM on the layers it blocks. A ruled
wire counts as 3 tracks (`long_rule`) or 4 (`clock_rule`), except on the
604 nets whose rules the router gave up in this route. These counts give
the router's own demand per layer within 2%. Metal2 and Metal3 peak at
100% (mean 23% and 48%). Metal4 peaks at 123% on 200 edges and Metal5 at
125% on 20, where the router routes off the tracks at the least pitch that
the layer's rules allow, so the router itself reports no overflow. The
hottest columns are on Metal4 between x = 760 and 1,400 um and between
1,690 and 2,200 um.

![Global-route usage of rsmp_lane per layer, as a share of the tracks of each gcell edge](doc/images/rsmp_lane_congestion.png)

## Status

The RTL was frozen at commit 0b808c3 and has changed three times since: at
commit 1ace559 before release 1.0 (Design review, R3-1), by IRQ_MASK
(Design review, C-1), which release 1.1 applied as a patch and `rtl/` holds
from commit 8395daf, and by LOCK (Design review, C-3), which release 2.1
applies as the patch series in `eco/lock/` to a copy, so that `rtl/` and the
flow still rebuild release 2.0's layout. Release 2.0 added spare cells to
the layout only (Design review, C-2).

Closed:

* specification, interface (with the outcome wherever requests meet),
  review table, integration notes and verification plan in `doc/`, with
  the spare cells, the release history, IRQ_MASK and LOCK;
* reference model and twelve bench runs, all passing at both levels, the
  requests-meet bench with one flag of each set rule against an IRQ_MASK
  write, OVERFLOW included, and the synchronizer latency check with every
  synchronizer delayed;
* the model takes a marker toggle in the RTL's cycle, and the `settle` case
  reaches that decision (`make check-marker-record`);
* both levels synthesized, scanned, placed with spare-cell clusters,
  clock-tree built, routed with no global-route overflow, balanced on
  extraction with margin, taken through the ECO stage and streamed to GDS
  by the project's flow, with the pins of release 1.1 and the hand-off
  views and their pin check;
* release 2.1's LOCK: the patch series, the lock run, three lock meets, 26
  planted faults, and the metal-only ECO on release 2.0's routed top with
  nine spares, its own sign-off configuration (`signoff/rsmp_top_lock.toml`,
  with a frozen table) and hand-off in `build/lock/rsmp_top/handoff`;
* the whole sign-off command on the partition and release 2.1's top,
  SIGNOFF PASS, frozen, equiv and rtl included;
* the project's own checks on release 2.1: scan shift through every chain,
  four-state run, reset crossings, synchronizer latency, requests that meet,
  marker record, LOCK, spare cells with the used ones listed, pins against
  release 1.1, the ECO's start, flat timing, slip latency, idle power on the
  routed layout, TopMetal2 spacing, clock tree bounds, slack correlation and
  the hand-off views;
* `make signoff` ends non-zero unless every level passes or is open only on
  listed items, and every own check passes or is listed.

Open (`signoff/pending`):

* `rc_correlation`: estimated wire capacitance before routing against
  extraction, on the partition. Three attempts (a wire pattern with a
  neighbour on every third track, the kit's crowding factors, and the
  router's forecast of the extraction) missed; the best reached 41.9% to
  64.6% and was not kept, because the slack correlation then failed. A net's
  capacitance follows the neighbours that detailed routing gives it, which
  no estimate on the global routes was seen to follow. The partition is
  release 2.0's, and release 2.1's build gives its figure, 29.9% to 46.2%.

Not done: metal fill beyond fill cells (left to the chip), a bump or pad map
for the IR-drop feed points and the stricter antenna deck on the top's GDS.
Listed weaknesses are in the verification plan: an interrupt path up to one
`hclk` period slower than the design's is within the interface's latency
and passes; the reference model records the marker toggle one or two cycles
away from the RTL after a window opening or a reset and runs its epoch
index one cycle late until the first resync, both hidden by the cases'
8-cycle margin; the OVERFLOW meet floods a lane with a 5 ns lane clock,
outside the specification; the lock run writes only lane 1's LOOP while
locked, no case resets in the middle of a locked write, and a lock up to 18
cycles late would pass; a second draw of mutants (seed 2) catches 25 of 30,
its survivors all in release 2.0's logic; the top's survivors 1, 92 and 94
and the partition's 2, 22 and 25 change no port or register read; and the
clock balance's incremental reroute exceeds the adjusted capacity by one
track on one gcell edge of the top, which detailed routing then uses.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's self-test, the planted cases of the floorplan check and
of the sign-off verdict, the reset-crossing, synchronizer latency,
requests-meet and marker record checks with the bad inputs of the last
three, release 2.1's patched copy with its model self-test, lock checks and
planted lock faults, the sign-off command's lock, design, bench, coverage
and mutant checks on both levels and its lock, design and bench checks on
release 2.1's top, the flow through placement of the partition with the
spare-cell check, its equivalence proof against the RTL and the floorplan
and scan check, and the sign-off command's early run on both levels. It
passed 24 of 24 in 15 min 39 s on a clean clone of commit 706276f on 15
cores, and in 20 min 33 s at commit d388549 on 7 cores beside the first
release build. `make all` builds both levels to GDS, makes release
2.1's ECO, and writes the hand-off views and the layout pictures, and `make
signoff` adds the whole sign-off of the partition and release 2.1's top and
every own check.

Releases 1.0, 1.1 and 2.0 build from their own commits:

    git checkout a816004    # release 2.0; a816878 for release 1.0, 050bea2 for release 1.1
    make signoff

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS at every level, with every own check passing, is signed
off. It also needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts'
platform files in `$FLOW_HOME`, OpenROAD, Verilator, KLayout and Python 3. The
synthesis, layout, simulation and equivalence tools and the steps each runs
are listed in [tools/README.rst](tools/README.rst). `build/` holds every
result and is rebuilt from the committed files.

## Contents

| folder | content |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file, and the SRAM, clock-gate and synchronizer wrappers |
| `tb/` | self-checking top-level testbench, the reset-crossing and requests-meet benches, and the synchronizer latency model |
| `model/` | bit-accurate reference model and the generators of the test cases |
| `tests/` | test cases (`tests/cases/`) and the model's self-test |
| `constraints/` | SDC of both levels, one file per mode |
| `flow/` | kit set-up, floorplan with release 1.1's pin lists, power grid, scan, placement, spare cells, clock tree, routing, clock balance, timing ECO, release 2.1's metal-only ECO, finishing and view scripts |
| `eco/` | release 2.1's patch series (RTL, model, bench, cases) and release 2.0's DEF digests |
| `scripts/` | the project's own checks, the hand-off and pin checks, the sign-off verdict and the CI script |
| `signoff/` | sign-off configuration, locked limits, the open items and report excerpts |
| `designs/` | design descriptions read by sign-off |
| `doc/` | specification, interface, design review, integration notes, verification plan |
| `runs/` | table and records of the layout runs and of the release |
| `tools/` | everything that names the tools, with their versions |
