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

Release 4.0 is commit 8f26dd4, a power-recovery release of release 3.0's
function with release 3.0's pins and outlines. Each SRAM bank is now read
only when the window takes its word, the correlator's dump registers, the
window's prefetch samples and the loop frequency run on clocks gated by
their load, and the clock trees end in 2x leaf buffers. Both levels are
laid out afresh. Busy power, standard cells plus SRAMs counted per access,
falls from 127.6 mW to 110.7 mW at the slow corner (86.7%), so the target
of 85% is **missed** by 2.2 mW; the two attempts that met it broke the port
register skew bound (runs/power_recovery.rst). Release 3.0 is commit
4de7c86, release 2.1 (commit 8c4a749) made LOCK as a metal-only ECO,
release 2.0 (commit a816004) laid release 1.1's function out with spare
cells, release 1.1 (commit 050bea2) added IRQ_MASK as a functional ECO,
and release 1.0 is commit a816878. The sign-off command gives **SIGNOFF
PASS** at `rsmp_lane` and `rsmp_top`, also with `--release`, and every own
check passes except three, so the design is **not signed off**: the power
target, the slack correlation and the capacitance correlation stand in
`signoff/pending` and under Status below. The commits after 8f26dd4 add
the release's records, documents and pictures, a CI step and a setting of
CI's equivalence proof; no layout or sign-off input changes
(runs/release_4_0.rst).

## Targets and results

Every figure comes from release 4.0's build: a fresh clone of commit
8f26dd4 with an empty build folder, built and signed off by `make signoff
SIGNOFF_FLAGS=--record` in 67 min 58 s, and then checked by `signoff run
--release` at both levels (runs/release_4_0.rst). The sign-off figures are
in `runs/signoff.csv`, and excerpts of the reports in `signoff/excerpts/`.

| target | required | measured | source |
|---|---|---|---|
| core clock | 133 MHz (7.5 ns), slow corner, 5% OCV, 225 ps uncertainty | met: setup slack +0.820 ns (partition), +0.201 ns (top), extracted | sign-off `slack` |
| hold | slow and fast corners, both modes | met: +0.094 ns (partition), +0.114 ns (top) | sign-off `slack` |
| flat timing across the hierarchy | no negative slack | setup +0.148 ns; hold +0.219 ns (func and shift) | `make check-flat-timing` |
| throughput | one vector per core cycle less one per slip | 20,855 vectors and 6 slips in 20,861 cycles, deficit 0 | bench `+test=workload` |
| slip grant latency | at most 6 core cycles | at most 6 over 17 slips | `make check-slip-latency` |
| busy power (release 4.0) | at most 85% of release 3.0's 127.59 mW, standard cells plus SRAMs counted per access, slow corner: 108.45 mW | 110.67 mW (standard cells 84.02, SRAMs 26.65), 86.7%: **missed** | `make check-power-recovery` |
| standard-cell power (release 4.0) | busy and idle not above release 3.0's 89.23 and 9.08 mW | 84.02 mW busy, 8.48 mW idle | `make check-power-recovery` |
| idle power | at most 15% of full load | 10.09% (8.48 of 84.02 mW standard-cell power, routed and extracted, slow corner) | `make check-idle-power` |
| static IR drop | 1% per rail at each level | 0.066% (partition), 0.093% (top), fed over every top-layer pin shape | sign-off `ir` |
| partition size | about 15,500 cells, NUM_LAGS 4 to 12 | 15,134 synthesized cells at NUM_LAGS = 4 | sign-off `size` |
| top size | about 10,000 cells of its own | 6,729 synthesized cells; the specification corrects the planned size with its reason | sign-off `size` |
| all placed cells | about 72,000 | 82,461 (4 x 18,079 + 10,145), buffers, ties and 1,665 spare cells included | sign-off `placement` |
| outline | rectangle 1.5:1, 52% starting utilization; die area goals 858,800 and 4,039,000 um2 | partition 2,248.80 x 381.78 um (858,547 um2), top 2,461.44 x 1,640.52 um (4,038,042 um2, 1.50:1), held by `flow/outline.py` | sign-off `goals`, `flow/outline.py` |
| channels between partitions | at most 40 um | 20.16 um | `flow/top_floorplan.tcl` |
| TopMetal2 spacing | 5 um beside lines wider than 5 um over 50 um | no line wider than 5 um | `make check-tm2-spacing` |
| clock tree bounds (specification) | port register skew at most 0.10 ns, partition insertion within 0.10 ns of the top's registers | skew at most 0.098 ns (top, shift, slow), partition 0.072 ns, offsets -0.022 to -0.010 ns, 8 of 8 level, mode and corner sessions | `make check-clock-tree-lane`, `-top` |
| clock slew | sign-off limit 150 ps at typical | 88.2 ps (partition), 93.1 ps (top), with 2x leaves | sign-off `clocks` |
| DRC and LVS | no marker, no waiver | 0 markers, LVS clean at both levels | sign-off `drc`, `lvs` |
| capacitance correlation | 95% of nets over 100 um within 10% on each layer | 27.9% to 51.4% per layer; fourth attempt (routing rules, not taken) 45.5% to 59.1%: **missed** | `make check-rc-correlation` |
| slack correlation | 1,000 worst endpoints lose no more than the stage margin (0.525 ns at placement, 0.375 ns after the tree) | 7 endpoints lose 0.59 to 0.81 ns from placement and 6 lose 0.43 to 0.51 ns from the tree, all in the Farrow filter's third Horner step with routed slack of 1.46 ns or more: **missed** | `make check-slack-correlation` |
| resets | each reset at its minimum length, alone and together, from random start states, in every cycle of each transfer between clocks | 1,300 cases from 4 start states, each as the interface gives | `make check-reset-crossings` |
| synchronizer latency | every synchronizer one cycle late at random, none held at its nominal latency | 124 of 124 runs pass | `make check-sync-jitter` |
| clock phases | the bench with delayed first clock edges and other seeds | 12 of 12 runs pass; the planted IDLE fault fails them | `make check-clock-phases` |
| requests that meet | outcome as the interface gives | 32 of 32 cases, 7 of them LOCK's | `make check-requests-meet` |
| LOCK | set and read back, three registers held, the rest and every lane's writable, kept over `hresetn`, cleared by the core reset, each reset in the middle of a locked write | lock run passes alone and after the crossing run | `make check-lock` |
| register writes in compared vectors | an EPOCH_LEN write below 511 stores 511; locked writes change no vector | `epoch_minimum` (5,023 vectors) and `resync` (2,828) as the model gives | `make check-register-writes` |
| coverage | 90% of lines and branches | 99.4% / 99.1% (partition), 99.1% / 99.0% (top) | sign-off `coverage` |
| mutants | 85% of all, 70% in control | 28 of 30 and 20 of 20 (partition), 28 of 30 and 18 of 20 (top) in the sign-off draw | sign-off `mutants` |
| spare cells (specification) | about 2% of placed cells, every register within the bound of a cluster, inputs tied, outputs free | 375 in 25 clusters (partition, 2.1%), 165 in 11 (top, 1.6%), all unused; farthest register 189.8 um (bound 270) and 161.2 um (bound 180) | `make check-spare-cells-lane`, `-top` |
| pins and outlines | those of release 2.1, which are release 1.1's | equal to release 1.1's abstracts: 178 and 347 pins | `make check-pins-lane`, `-top` |
| global routing | no overflow | none at either level | runs/release_4_0.rst |
| planted cases of the own checks | each fails as it must | 113 of 113 | `make -k check-faults check-correlation-faults handoff-faults` |
| sign-off verdict | SIGNOFF PASS at every level | SIGNOFF PASS at `rsmp_lane` and `rsmp_top`, with `--release` | `signoff run`, `signoff/excerpts/` |

Release 4.0 saves 11.7 mW in the SRAMs, whose read ports are now enabled in
50% of the busy window's cycles (44.8% over the whole workload) against
100%, and 5.2 mW of standard-cell power, mostly in the clock trees and the
correlator. The power record gives every attempt, its figure and why it
was or was not kept.

The fourth attempt at the capacitance correlation routed the clock trunks
and every partition net over 75 um of global route under non-default rules
(runs/wire_rules.rst). On the partition lane-rules-3 every layer's share
rose, to 50.6%, 45.5%, 57.7% and 59.1% on Metal2 to Metal5, but every top
on that partition missed the port register skew bound (0.101 to 0.152 ns),
so releases 3.0 and 4.0 take no rule. The first picture shows lane-rules-3's ruled
nets (`long_rule` dark green, `clock_rule` red, drawn by `make
images-rules`), the second release 4.0's partition congestion in the
router's own global route, per layer and 7.2 um gcell, each colour step 10%
of the tracks that cross a gcell edge after the flow's adjustment, white
above 100% and grey an SRAM on the layers it blocks. Metal2, Metal3 and
Metal5 peak at 100% on a few edges and Metal4 at 83%; the router reports no
overflow. The same map of lane-rules-3 is `doc/images/rsmp_lane_rules_congestion.png`.

![rsmp_lane of lane-rules-3, routed with the non-default rules: long_rule nets dark green, clock_rule nets red](doc/images/rsmp_lane_rules.png)

![Global-route usage of release 4.0's rsmp_lane per layer, as a share of the tracks of each gcell edge](doc/images/rsmp_lane_congestion.png)

The partition's power density is drawn by `make images-power` from a
final partition layout and the per-instance report of `make power-analysis`
on it (slow corner, busy window of the idle power workload). Each standard
cell's power, the mean of the four lanes, is placed at its centre in 20 um
tiles, and both releases are drawn on one scale of 30 mW/mm2 steps up to
300 mW/mm2. Release 3.0's standard cells take 19.76 mW, a mean of 23.0
mW/mm2 with a peak of 189.3 mW/mm2 in one tile, and the two SRAM macros,
outlined and left out of the map, take 7.99 mW of the 27.75 mW total.
Release 4.0's standard cells take 18.66 mW, a mean of 21.7 mW/mm2, and its
SRAMs 3.63 mW as the router's power report books them. Its peak of 260.6 mW/mm2 is the
tile at (1300, 160) um that holds the root buffer of the gated core clock
(16x), the core clock gate and three upper buffers of the core clock, and it
raised the scale from 200 mW/mm2.

![Busy power density of release 3.0's rsmp_lane per 20 um tile, standard cells only, SRAM macros outlined](doc/images/rsmp_lane_power_3_0.png)

![Busy power density of release 4.0's rsmp_lane per 20 um tile, on the same scale](doc/images/rsmp_lane_power_4_0.png)

## Status

The RTL was frozen at commit 0b808c3 and has changed four times since: at
commit 1ace559 before release 1.0 (Design review, R3-1), by IRQ_MASK
(Design review, C-1), which `rtl/` holds from commit 8395daf, by LOCK
(Design review, C-3), which release 2.1 applied as a patch series to a copy
and `rtl/` holds from commit 39a335a, and by release 4.0's SRAM read
enables and clock gates (Design review, P-1 and P-2), which change no
port, register value or output cycle. Release 2.0 added spare cells to the
layout only (Design review, C-2). The model stores an EPOCH_LEN write below
511 as 511, as the specification and the RTL do (Design review, M-1). From
release 4.0 the bench and its compared cases are held unchanged.

Closed:

* specification, interface (with the outcome wherever requests meet),
  review table with the power-recovery findings PR-1 to PR-5, integration
  notes with power per level, corner and window and SRAM power per port,
  and verification plan in `doc/`;
* reference model and twelve bench runs, all passing at both levels, and
  the bench's runs with delayed clock phases as an own check;
* the power analysis of release 3.0 and 4.0 by unit, cell group, register
  activity, net and repaired cell, SRAM power counted per access beside the
  router's figure, read-port use over the judged slice and the whole
  workload, and four routed attempts (runs/power_recovery.rst);
* both levels synthesized, scanned, placed with spare-cell clusters,
  clock-tree built with 2x leaves, routed with no global-route overflow,
  balanced on extraction, taken through the ECO stage and streamed to GDS
  by the project's flow, with release 2.1's pins and outlines and the
  hand-off views and their pin check;
* the whole sign-off command on both levels, SIGNOFF PASS, also with
  `--release`;
* the project's own checks on release 4.0: scan shift through every chain,
  four-state run, reset crossings, synchronizer latency, clock phases,
  requests that meet, marker record, register writes, LOCK, spare cells,
  pins, flat timing, slip latency, idle power and the power-recovery bounds
  on the routed layout, TopMetal2 spacing, clock tree bounds and the
  hand-off views, and 113 planted cases;
* `make signoff` ends non-zero unless every level passes or is open only on
  listed items, and every own check passes or is listed.

Open (`signoff/pending`):

* `power_recovery`: busy power 110.7 mW against 108.5 mW (85% of release
  3.0's 127.6 mW, SRAMs counted per access). Attempts 2 and 3 reached 105.7
  and 107.9 mW with clock gates on the register blocks and the loop filter,
  but their gated registers came up to 0.15 ns late in the clock tree, the
  top's port register skew in mode `shift` then read 0.126 to 0.128 ns
  against 0.100, and the register block's gates put a hold delay on
  `core_rst_n` that cut every recovery path of the partition.
* `slack_correlation`: seven endpoints of the partition's Farrow filter
  lose 0.59 to 0.81 ns from placement to the routed layout (margin 0.525
  ns), and six lose 0.43 to 0.51 ns from the tree (0.375 ns); their routed
  slack stays 1.46 ns or more. Their input nets route longer than the
  estimates, the error that `rc_correlation` lists.
* `rc_correlation`: estimated wire capacitance before routing against
  extraction, on the partition, 27.9% to 51.4% per layer in release 4.0.
  Four attempts missed: a wire pattern with a neighbour on every third
  track, the kit's crowding factors, the router's forecast of the
  extraction (41.9% to 64.6%, not kept because the slack correlation then
  failed) and non-default routing rules (45.5% to 59.1% on lane-rules-3,
  not taken because the top then missed its port register skew bound). With
  the rules, the misses follow the difference between a net's detailed and
  global route lengths, which no value per layer or rule follows.

Not done: metal fill beyond fill cells (left to the chip), a bump or pad map
for the IR-drop feed points and the stricter antenna deck on the top's GDS.
Listed weaknesses are in the verification plan: in the top's sign-off draw
survivor 23 holds the window's prefetch gate open, which no compared
vector shows, and a test would need a valid output right after a search
jump that follows a prefetch by a step; the top's mutant draws of seeds 1
and 3 catch 25 of 30 (release 3.0's bench), and survivors top 2's 7, 24
and 96, top 1's 26, 96 and 99 and some of the partition's stand open
without a test; an interrupt path up to one `hclk` period slower than the
design's passes; the model is one or two cycles off the RTL on marker
records after a window opening or reset; the OVERFLOW meet floods a lane
with a 5 ns lane clock, outside the specification; SKEW_LIMIT's lock shows
in no compared vector; the resets in a locked write are placed at two
points each; and a lock up to 18 cycles late passes unless `hresetn`
clears what holds it.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's self-test, the planted cases of the floorplan check and
of the sign-off verdict, the reset-crossing, synchronizer latency,
requests-meet, marker record, lock and register-write checks with their
planted faults, the power-recovery check's planted cases, the sign-off command's lock, design, bench, coverage and
mutant checks on both levels, the flow through placement of the partition
with the spare-cell check, its equivalence proof against the RTL and the
floorplan and scan check, and the sign-off command's early run on both
levels. It passed 24 of 24 in 17 min 45 s on a clean clone of commit
dcad46f with an empty HOME, on 15 cores. `make all` builds both levels to
GDS and writes the hand-off views and the layout pictures, and `make
signoff` adds the whole sign-off of both levels and every own check.

Earlier releases build from their own commits:

    git checkout 4de7c86    # release 3.0; 8c4a749 for 2.1, a816004 for 2.0, 050bea2 for 1.1, a816878 for 1.0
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
| `flow/` | kit set-up with the routing rules' values, floorplan with release 1.1's pin lists, power grid, scan, placement, spare cells, clock tree, routing, clock balance, timing ECO, finishing and view scripts |
| `scripts/` | the project's own checks, the hand-off and pin checks, the pictures, the sign-off verdict and the CI script |
| `signoff/` | sign-off configuration, locked limits, the open items and report excerpts |
| `designs/` | design descriptions read by sign-off |
| `doc/` | specification, interface, design review, integration notes, verification plan |
| `runs/` | table and records of the layout runs and of the releases |
| `tools/` | everything that names the tools, with their versions |
