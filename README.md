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

The sign-off command gives **SIGNOFF PASS** at both levels, but the design is
**not signed off**: one of the project's own checks, the capacitance
correlation of the routed partition, misses its target. It stands in
`signoff/pending` and under Status below.

## Targets and results

Figures come from the whole sign-off runs of both levels on the design as of
commit a387c13, recorded in commit 258c23b, and from the project's own checks
run on the same final layouts (`make checks`, `make
check-correlation`). Excerpts are in `signoff/excerpts/`.

| target | required | measured | source |
|---|---|---|---|
| core clock | 133 MHz (7.5 ns), slow corner, 5% OCV, 225 ps uncertainty | met: setup slack +0.889 ns (partition), +0.175 ns (top), extracted | sign-off `slack` |
| hold | slow and fast corners, both modes | met: +0.062 ns (partition), +0.106 ns (top) | sign-off `slack` |
| flat timing across the hierarchy | no negative slack | setup +0.102 ns, hold +0.079 ns (func); hold +0.079 ns (shift) | `make check-flat-timing` |
| throughput | one vector per core cycle less one per slip | 20,855 vectors and 6 slips in 20,861 cycles, deficit 0 | bench `+test=workload` |
| slip grant latency | at most 6 core cycles | at most 6 over 17 slips | `make check-slip-latency` |
| idle power | at most 15% of full load | 10.7% (13.5 of 126.3 mW, placed-netlist estimate, typical corner) | `make check-idle-power` |
| static IR drop | 1% per rail at each level | 0.053% (partition), 0.080% (top), fed over every top-layer pin shape | sign-off `ir` |
| partition size | about 15,500 cells, NUM_LAGS 4 to 12 | 15,375 synthesized cells at NUM_LAGS = 4 | sign-off `size` |
| top size | about 10,000 cells of its own | 6,648 synthesized cells; the specification corrects the planned size with its reason | sign-off `size` |
| all placed cells | about 72,000 | 81,384 (4 x 17,965 + 9,524), buffers and ties included | sign-off `placement` |
| outline | rectangle 1.5:1, 52% starting utilization | die 2,461.92 x 1,640.52 um (1.50:1), outlines derived at 52% of the synthesized area | `flow/outline.py` |
| channels between partitions | at most 40 um | 20.16 um | `flow/top_floorplan.tcl` |
| TopMetal2 spacing | 5 um beside lines wider than 5 um over 50 um | no line wider than 5 um | `make check-tm2-spacing` |
| clock slew | sign-off limit 150 ps at typical | 54.8 ps (partition), 60.1 ps (top) | sign-off `clocks` |
| DRC and LVS | no marker, no waiver | 0 markers, LVS clean at both levels | sign-off `drc`, `lvs` |
| capacitance correlation | 95% of nets over 100 um within 10% on each layer | 26.5% to 46.7% per layer, median +3.5% to +9.4%: **missed** | `make check-rc-correlation` |
| slack correlation | 1,000 worst endpoints lose no more than the stage margin (0.375 ns) | worst loss 0.262 ns from placement, 0.165 ns from the clock tree | `make check-slack-correlation` |
| coverage | 90% of lines and branches | 99.4% / 99.1% (partition), 99.1% / 99.0% (top) | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30 and 17 of 20 (partition), 26 of 30 and 14 of 20 (top) | sign-off `mutants` |
| sign-off verdict | SIGNOFF PASS at every level | SIGNOFF PASS at `rsmp_lane` and `rsmp_top` | `signoff run`, `signoff/excerpts/` |

## Status

The RTL is frozen at commit 0b808c3. Later RTL changes need a reason from a
report, a review or a failing test.

Closed:

* specification, interface, review table, integration notes and verification
  plan in `doc/`; reference model and twelve bench runs, all passing at both
  levels;
* both levels synthesized, scanned, placed, clock-tree built, routed and
  streamed to GDS by the project's flow, with the hand-off views (`make
  handoff`);
* the whole sign-off command at both levels, SIGNOFF PASS;
* the project's own checks: scan shift through every chain, four-state run,
  flat timing, slip latency, idle power, TopMetal2 spacing, clock tree report
  and slack correlation.

Open (`signoff/pending`):

* `rc_correlation`: the per-layer capacitance estimate is unbiased to within
  +3.5% to +9.4% but single nets spread from 0.11 to 0.22 fF/um with their
  neighbours, so 95% within 10% is not reached.

Not done: metal fill beyond fill cells, a bump or pad map for the IR-drop
feed points, and ECOs (none asked for).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's self-test, the floorplan check's planted faults, the
sign-off command's lock, design, bench and mutant checks on both levels, the
flow through placement of the partition with its equivalence proof against
the RTL, the floorplan and scan check, and the sign-off command's early run
on both levels. `make all` builds both levels to GDS with the hand-off views,
and `make signoff` adds the whole sign-off of both levels and the project's
own checks.

The project needs the installed `signoff` command (the project's sign-off),
the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts' platform files in
`$FLOW_HOME`, OpenROAD, Verilator, KLayout and Python 3. The synthesis,
layout, simulation and equivalence tools and the steps each runs are listed in
[tools/README.rst](tools/README.rst). `build/` holds every result and is
rebuilt from the committed files.

## Contents

| folder | content |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file, and the SRAM, clock-gate and synchronizer wrappers |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-accurate reference model and the generators of the test cases |
| `tests/` | test cases (`tests/cases/`) and the model's self-test |
| `constraints/` | SDC of both levels, one file per mode |
| `flow/` | kit set-up, floorplan, power grid, scan, placement, clock tree, routing, finishing and view scripts |
| `scripts/` | the project's own checks and the CI script |
| `signoff/` | sign-off configuration, locked limits and the open items |
| `designs/` | design descriptions read by sign-off |
| `doc/` | specification, interface, design review, integration notes, verification plan |
| `runs/` | table and records of the layout runs |
| `tools/` | everything that names the tools, with their versions |
