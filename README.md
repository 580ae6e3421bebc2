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

Release 1.1 is commit 050bea2. It adds the interrupt mask register IRQ_MASK
to release 1.0 (commit a816878) as a functional ECO on the routed top, with
the partition's layout and views unchanged. The sign-off command gives
**SIGNOFF PASS** at both levels on it, and every own check passes except
one, so the design is **not signed off**: the capacitance correlation of the
routed partition misses its target after three attempts. It stands in
`signoff/pending` and under Status below. The commits after 050bea2 add the
release's records, run CI's two function checks side by side, and keep the
top's TopMetal2 power straps in release 1.1's frozen table, which passes on
the release layout (runs/release_1_1.rst).

## Targets and results

Every figure comes from release 1.1's build: a fresh clone of commit 050bea2
with an empty build folder, built and signed off by `make signoff
SIGNOFF_FLAGS=--record` in 33 min 43 s, and then checked by `signoff run
--release` on each level (runs/release_1_1.rst). That build rebuilds release
1.0 from the frozen sources and makes release 1.1's top by the ECO. The
sign-off figures are in `runs/signoff.csv`, and excerpts of the reports in
`signoff/excerpts/`.

| target | required | measured | source |
|---|---|---|---|
| core clock | 133 MHz (7.5 ns), slow corner, 5% OCV, 225 ps uncertainty | met: setup slack +0.868 ns (partition), +0.132 ns (top), extracted | sign-off `slack` |
| hold | slow and fast corners, both modes | met: +0.082 ns (partition), +0.044 ns (top) | sign-off `slack` |
| flat timing across the hierarchy | no negative slack | setup +0.084 ns; hold +0.047 ns (func), +0.029 ns (shift) | `make check-flat-timing` |
| throughput | one vector per core cycle less one per slip | 20,855 vectors and 6 slips in 20,861 cycles, deficit 0 | bench `+test=workload` |
| slip grant latency | at most 6 core cycles | at most 6 over 17 slips | `make check-slip-latency` |
| idle power | at most 15% of full load | 10.29% (9.17 of 89.11 mW standard-cell power, routed and extracted, slow corner) | `make check-idle-power` |
| static IR drop | 1% per rail at each level | 0.053% (partition), 0.103% (top), fed over every top-layer pin shape | sign-off `ir` |
| partition size | about 15,500 cells, NUM_LAGS 4 to 12 | 15,387 synthesized cells at NUM_LAGS = 4 | sign-off `size` |
| top size | about 10,000 cells of its own | 6,738 synthesized cells from release 1.1's RTL; the specification corrects the planned size with its reason | sign-off `size` |
| all placed cells | about 72,000 | 81,161 (4 x 17,904 + 9,545), buffers and ties included | sign-off `placement` |
| outline | rectangle 1.5:1, 52% starting utilization; die area goals 858,800 and 4,039,000 um2 | partition 2,248.80 x 381.78 um (858,547 um2), top 2,461.44 x 1,640.52 um (4,038,042 um2, 1.50:1) | sign-off `goals`, `flow/outline.py` |
| channels between partitions | at most 40 um | 20.16 um | `flow/top_floorplan.tcl` |
| TopMetal2 spacing | 5 um beside lines wider than 5 um over 50 um | no line wider than 5 um | `make check-tm2-spacing` |
| clock tree bounds (specification) | port register skew at most 0.10 ns, partition insertion within 0.10 ns of the top's registers | skew at most 0.096 ns (top, shift, slow), offsets -0.007 to +0.018 ns, 8 of 8 level, mode and corner sessions | `make check-clock-tree-lane`, `-top` |
| clock slew | sign-off limit 150 ps at typical | 61.0 ps (partition), 66.8 ps (top) | sign-off `clocks` |
| DRC and LVS | no marker, no waiver | 0 markers, LVS clean at both levels | sign-off `drc`, `lvs` |
| capacitance correlation | 95% of nets over 100 um within 10% on each layer | 26.9% to 46.2% per layer (best attempt 41.9% to 64.6%, not kept): **missed** | `make check-rc-correlation` |
| slack correlation | 1,000 worst endpoints lose no more than the stage margin (0.45 ns at placement, 0.375 ns after the tree) | worst loss 0.382 ns from placement, 0.276 ns from the clock tree | `make check-slack-correlation` |
| resets | each reset at its minimum length, alone and together, from random start states, in every cycle of each transfer between clocks | 1,300 cases from 4 start states, each as the interface gives | `make check-reset-crossings` |
| synchronizer latency | every synchronizer one cycle late at random, none held at its nominal latency | 124 of 124 runs pass | `make check-sync-jitter` |
| requests that meet | outcome as the interface gives | 24 of 24 cases | `make check-requests-meet` |
| coverage | 90% of lines and branches | 99.4% / 99.1% (partition), 99.1% / 99.0% (top) | sign-off `coverage` |
| mutants | 85% of all, 70% in control | 27 of 30 and 20 of 20 (partition), 29 of 30 and 18 of 20 (top) | sign-off `mutants` |
| functional ECO (release 1.1) | no start cell moved or removed; ports, pins and outline kept; the partition unchanged | 90 cells added, none removed, resized or moved, 359 nets rerouted; partition hand-off equal to release 1.0's | sign-off `frozen`, `goals`; `make check-release-partition` |
| sign-off verdict | SIGNOFF PASS at every level | SIGNOFF PASS at `rsmp_lane` and `rsmp_top_irq_mask` | `signoff run`, `signoff/excerpts/` |

## Status

The RTL was frozen at commit 0b808c3 and changed once before release 1.0,
at commit 1ace559 (Design review, R3-1). It stays as released in `rtl/`.
Release 1.1's change is the patch series in `eco/irq_mask/`, which make
applies to a copy: the RTL change (IRQ_MASK at 0x024, Design review C-1),
the requests-meet cases and the bench and model. The flow rebuilds release
1.0 from this checkout, equal to its release build file for file, and
`flow/function_eco.tcl` adds the change to its routed top.

Closed:

* specification, interface (with the outcome wherever requests meet),
  review table, integration notes and verification plan in `doc/`, with
  release 1.1's register, its latency and its meeting cases;
* reference model and twelve bench runs, all passing at both levels on
  release 1.1's sources, with the new `irqmask` run and a check of the
  samples near each search jump;
* both levels synthesized, scanned, placed, clock-tree built, routed,
  balanced on extraction, taken through the ECO stage and streamed to GDS by
  the project's flow, with the hand-off views and their pin check;
* release 1.1 as a functional ECO on the routed release 1.0 top: 90 cells
  added, no start cell moved, removed or resized, the sixteen new flops on
  two new `core_clk` leaves and in the top's four scan chains (450 flops
  each), the partition's layout and views unchanged
  (runs/release_1_1_eco.rst);
* the whole sign-off command at both levels, SIGNOFF PASS, with the top's
  frozen table, equivalence with the resynthesized RTL and the RTL match;
* the project's own checks on release 1.1: scan shift through every chain,
  four-state run, reset crossings, synchronizer latency, requests that meet,
  flat timing, slip latency, idle power on the routed layout, TopMetal2
  spacing, clock tree bounds, slack correlation, the hand-off views, the
  rebuilt release 1.0 and the unchanged partition;
* `make signoff` ends non-zero unless every level passes or is open only on
  listed items, and every own check passes or is listed.

Open (`signoff/pending`):

* `rc_correlation`: estimated wire capacitance before routing against
  extraction, on the partition, which release 1.1 does not change. Three
  attempts (a wire pattern with a neighbour on every third track, the kit's
  crowding factors, and the router's forecast of the extraction) missed; the
  best reached 41.9% to 64.6% and was not kept, because the slack correlation
  then failed. A net's capacitance follows the neighbours that detailed
  routing gives it, which no estimate on the global routes was seen to
  follow. Release 1.1's build gives 26.9% to 46.2%, as release 1.0's.

Not done: metal fill beyond fill cells (left to the chip), a bump or pad map
for the IR-drop feed points, and a layout of release 1.1's RTL from scratch,
which the flow's stages can make from a checkout with the patches applied.
Listed weaknesses are in the verification plan: a wait of 6 cycles on entry
to ACQUIRE is caught by no run, three synchronizers keep their nominal
latency in the synchronizer latency check, and the top's survivors 1, 92 and
94 and the partition's 0, 2, 22 and 25 change no port or register read.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It makes release 1.1's patched sources and runs the model's self-test on
both, the planted cases of the floorplan check and of the sign-off verdict,
the reset-crossing, synchronizer latency and requests-meet benches with the
bad inputs of the last two, the
sign-off command's lock, design, bench, coverage and mutant checks on both
levels, the flow through placement of the partition with its equivalence
proof against the RTL, the floorplan and scan check, and the sign-off
command's early run on both levels. `make all` builds release 1.0 to GDS with
its hand-off views and release 1.1's top by the ECO with its own, and `make
signoff` adds the whole sign-off of release 1.1 at both levels and every own
check.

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
| `flow/` | kit set-up, floorplan, power grid, scan, placement, clock tree, routing, clock balance, timing and functional ECO, finishing and view scripts |
| `eco/` | release 1.1's patches and the digests of release 1.0's hand-off |
| `scripts/` | the project's own checks, the hand-off check, the sign-off verdict and the CI script |
| `signoff/` | sign-off configuration, locked limits, the open items and report excerpts |
| `designs/` | design descriptions read by sign-off |
| `doc/` | specification, interface, design review, integration notes, verification plan |
| `runs/` | table and records of the layout runs and of the release |
| `tools/` | everything that names the tools, with their versions |
