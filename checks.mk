# The project's own checks beside sign-off. The simulation checks take the
# placed design by default; give the final files on the command line, for
# example make check-scan-shift-top TOP_NETLIST=build/rsmp_top/results/6_final.v
# Idle power and the clock tree check read the final layouts.

include tools/checks.mk

CHECKS := $(BUILD)/checks
CASES := tests/cases

LANE_NETLIST ?= $(LANE)/results/3_place.v
TOP_NETLIST ?= $(TOP)/results/3_place.v
LANE_DEF ?= $(LANE)/results/3_place.def
TOP_DEF ?= $(TOP)/results/3_place.def
LANE_SCAN_REPORT ?= $(LANE)/reports/scan_chains.rpt
TOP_SCAN_REPORT ?= $(TOP)/reports/scan_chains.rpt

# The RTL and benches are this checkout's by default. SOURCE_PREFIX names a
# copy of the repository instead (SOURCE_PREFIX=DIR/).
SOURCE_PREFIX ?=
design_list = $(addprefix $(SOURCE_PREFIX),$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(SOURCE_PREFIX)designs/rsmp_top.json'))$(1)))"))
BENCH_FILES = $(call design_list,['bench']['files'])
TOP_RTL_FILES = $(call design_list,['files'])

# Clock grade of every run of the benches, from the Makefile's GRADE: the
# core and lane clocks take the grade's period, hclk stays at 20 ns, and the
# compared cases come from the grade's folder.
GRADE_PERIOD_NS = $(or $(GRADE_PERIOD),$(error GRADE=$(GRADE) is not a grade, the grades are $(GRADE_PERIODS)))
GRADE_HCLK_NS := 20
GRADE_CASES = $(CASES)$(if $(filter 133,$(GRADE)),,/grade_$(GRADE))
GRADE_ARGS = +period_ns=$(GRADE_PERIOD_NS) +hclk_period_ns=$(GRADE_HCLK_NS)

# The bench reads its cases under the grade's folder from the repository's
# root, or from a copy's with SOURCE_PREFIX.
CASE_ROOT_ARG = +case_root=$(SOURCE_PREFIX)$(GRADE_CASES)/
BENCH_ARGS = $(CASE_ROOT_ARG) $(GRADE_ARGS)

# Runs that compare no vector (xcheck, ahb, crossing, irqmask, lock) take the
# workload case as stimulus alone, and the bench scales its lane periods and
# event times to the grade's core period, so they read the cases under
# tests/cases at every grade.
STIMULUS_ROOT_ARG = +case_root=$(SOURCE_PREFIX)tests/cases/
STIMULUS_ARGS = $(STIMULUS_ROOT_ARG) $(GRADE_ARGS)

.PHONY: checks check-faults check-scan-shift-lane check-scan-shift-top check-scan-shift-faults \
  check-xcheck check-xcheck-netlist check-xcheck-faults check-slip-latency check-slip-latency-faults \
  check-idle-power check-idle-power-faults check-power-recovery check-power-recovery-faults \
  check-power-bounds check-power-bounds-faults check-tm2-spacing check-tm2-spacing-faults \
  check-clock-tree-lane check-clock-tree-top check-clock-tree-faults

checks: check-scan-shift-lane check-scan-shift-top check-xcheck check-xcheck-netlist check-slip-latency \
  check-idle-power check-power-recovery check-power-bounds check-tm2-spacing check-clock-tree-lane check-clock-tree-top
check-faults: check-scan-shift-faults check-xcheck-faults check-slip-latency-faults check-idle-power-faults \
  check-power-recovery-faults check-power-bounds-faults check-tm2-spacing-faults check-clock-tree-faults

# $(call expect_failure,NAME,COMMAND): the check must fail on its bad input
define expect_failure
@if $(2) > $(CHECKS)/faults/$(1).log 2>&1; then \
  cat $(CHECKS)/faults/$(1).log; echo "$(1): the check passed, expected a failure"; exit 1; fi; \
grep "^FAIL" $(CHECKS)/faults/$(1).log; echo "$(1): failed as expected"
endef

# scan shift through every chain
SCAN := $(CHECKS)/scan_shift

# $(call scan_shift,NAME,NETLISTS,TOP,REPORT ARGS)
define scan_shift
@mkdir -p $(SCAN)
$(PYTHON) scripts/scan_shift.py bench --netlist $(firstword $(2)) --top $(3) $(4) --out $(SCAN)/$(1)_tb.sv
$(call simulate,$(SCAN)/$(1)_tb.sv $(2),scan_shift_tb,$(SCAN)/$(1).log,)
$(PYTHON) scripts/scan_shift.py judge --log $(SCAN)/$(1).log --bench-file $(SCAN)/$(1)_tb.sv
endef

check-scan-shift-lane:
	$(call scan_shift,lane,$(LANE_NETLIST),rsmp_lane,--report $(LANE_SCAN_REPORT))

check-scan-shift-top:
	$(call scan_shift,top,$(TOP_NETLIST) $(LANE_NETLIST),rsmp_top,--report $(TOP_SCAN_REPORT) --partition-report $(LANE_SCAN_REPORT))

check-scan-shift-faults:
	@mkdir -p $(CHECKS)/faults $(SCAN)/cases
	$(PYTHON) $(CASES)/scan_shift/make_cases.py $(SCAN)/cases
	$(call scan_shift,good,$(SCAN)/cases/good.v,chain_demo,--report $(SCAN)/cases/scan_chains.rpt)
	$(call expect_failure,scan_shift,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-scan-shift-bad)

.PHONY: check-scan-shift-bad
check-scan-shift-bad:
	$(call scan_shift,bad,$(SCAN)/cases/bad.v,chain_demo,--report $(SCAN)/cases/scan_chains.rpt)

# no control output unknown after reset, four-state, on the RTL and on the netlists
XCHECK := $(CHECKS)/xcheck

# $(call xcheck,NAME,DESIGN FILES)
define xcheck
@mkdir -p $(XCHECK)
$(call simulate,scripts/xcheck_probe.sv $(BENCH_FILES) $(2),rsmp_xcheck_probe,$(XCHECK)/$(1).log,+test=xcheck +dump=$(XCHECK)/$(1).vcd $(STIMULUS_ARGS))
$(PYTHON) scripts/xcheck.py $(XCHECK)/$(1).vcd
endef

# On the RTL the bench's own verdict is judged as well. A crossing whose
# toggles are never reset hangs the bus with hreadyout at a known 0, which
# the dump of the outputs alone lets pass.
xcheck_verdict = $(PYTHON) scripts/bench_verdict.py $(XCHECK)/$(1).log --test xcheck --uncompared

check-xcheck:
	$(call xcheck,rtl,$(TOP_RTL_FILES))
	$(call xcheck_verdict,rtl)

check-xcheck-netlist:
	$(call xcheck,netlist,$(TOP_NETLIST) $(LANE_NETLIST))

check-xcheck-faults:
	@mkdir -p $(CHECKS)/faults $(XCHECK)
	$(PYTHON) $(CASES)/xcheck/make_bad.py $(XCHECK)/bad.vcd
	$(call expect_failure,xcheck,$(PYTHON) scripts/xcheck.py $(XCHECK)/bad.vcd)
	$(PYTHON) $(CASES)/xcheck/make_bad_rtl.py $(XCHECK)/crossing_unreset
	$(call expect_failure,xcheck_crossing_unreset,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-xcheck-crossing-unreset)

# the RTL check on the copy whose crossing clear is held high
.PHONY: check-xcheck-crossing-unreset
check-xcheck-crossing-unreset:
	$(call xcheck,crossing_unreset,-f $(XCHECK)/crossing_unreset/files.f)
	$(call xcheck_verdict,crossing_unreset)

# slip grant latency in RTL simulation, on the cases with slips
SLIP := $(CHECKS)/slip_latency
SLIP_CASES ?= workload rollover contention

check-slip-latency:
	@mkdir -p $(SLIP)
	$(foreach case,$(SLIP_CASES),$(call simulate,scripts/slip_latency_probe.sv $(BENCH_FILES) $(TOP_RTL_FILES),rsmp_slip_latency_probe,$(SLIP)/$(case).log,+test=$(case) $(BENCH_ARGS)) && ) true
	$(PYTHON) scripts/slip_latency.py $(foreach case,$(SLIP_CASES),$(SLIP)/$(case).log)

check-slip-latency-faults:
	@mkdir -p $(CHECKS)/faults $(SLIP)
	$(PYTHON) $(CASES)/slip_latency/make_bad.py $(SLIP)/bad.log
	$(call expect_failure,slip_latency,$(PYTHON) scripts/slip_latency.py $(SLIP)/bad.log)

# idle power against full load, from the workload's activity on the final layout
POWER := $(CHECKS)/idle_power$(if $(filter 150,$(GRADE)),,_grade_$(GRADE))
# The windows are release 3.0's 1,000 core cycles at the grade's period, and
# the corners and judged corner are those of its figures, which
# check-power-recovery compares against, so neither the command line nor the
# environment can change them.
override POWER_SPAN_CYCLES := 1000
override POWER_CORNERS := slow typ fast
override POWER_JUDGED_CORNER := slow
POWER_WINDOW_ARGS = --cycles $(POWER_SPAN_CYCLES) --period-ns $(GRADE_PERIOD_NS)
POWER_LANE_FINAL ?= $(LANE)/results/6_final
POWER_TOP_FINAL ?= $(TOP)/results/6_final
POWER_LANE_PLACED ?= $(LANE)/results/3_place
POWER_TOP_PLACED ?= $(TOP)/results/3_place
POWER_LEFS = $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_SRAM_LEF)
POWER_SDCS = $(SDC_DIR)/rsmp_lane.func.sdc $(SDC_DIR)/rsmp_top.func.sdc
POWER_SCOPE := rsmp_power_probe/u_bench/dut
POWER_LANE_SCOPES := $(foreach lane,0 1 2 3,$(POWER_SCOPE)/u_lane$(lane))

# $(call power_libs,PARTITION VIEW STEM): cell and SRAM Liberty of each corner
power_libs = POWER_LIBS_slow="$(KIT_CELL_LIB_SLOW) $(KIT_SRAM_LIB_SLOW) $(1:%=%_slow.lib)" \
  POWER_LIBS_typ="$(KIT_CELL_LIB_TYP) $(KIT_SRAM_LIB_TYP) $(1:%=%_typ.lib)" \
  POWER_LIBS_fast="$(KIT_CELL_LIB_FAST) $(KIT_SRAM_LIB_FAST) $(1:%=%_fast.lib)"

# $(call power_reports,NAME,WORKLOAD LOG,LANE STEM,TOP STEM,CORNERS,PARASITICS):
# dump both windows on the netlists STEM.v and report each level from
# STEM.def with the parasitics of STEM.CORNER.spef, or estimated from placement
define power_reports
@mkdir -p $(POWER)
$(foreach window,busy idle,$(call simulate,scripts/power_probe.sv $(BENCH_FILES) $(4).v $(3).v,rsmp_power_probe,$(POWER)/$(1)_$(window).log,+test=workload +dump=$(POWER)/$(1)_$(window).vcd $(BENCH_ARGS) $$($(PYTHON) scripts/idle_power.py window $(2) $(window) $(POWER_WINDOW_ARGS))) && ) true
POWER_LEVEL=lane POWER_DEF=$(3).def POWER_SDC=$(SDC_DIR)/rsmp_lane.func.sdc POWER_LEFS="$(POWER_LEFS)" \
  POWER_CORNERS="$(5)" $(call power_libs,) $(call power_parasitics,$(3),$(5),$(6)) POWER_OUTPUT_LOAD=0 \
  POWER_VCDS="busy=$(POWER)/$(1)_busy.vcd idle=$(POWER)/$(1)_idle.vcd" POWER_SCOPES="$(POWER_LANE_SCOPES)" \
  POWER_OUT=$(POWER)/$(1)_lane.txt $(call power_analysis,scripts/idle_power.tcl,$(POWER)/$(1)_lane.log)
POWER_LEVEL=top POWER_DEF=$(4).def POWER_SDC=$(SDC_DIR)/rsmp_top.func.sdc POWER_LEFS="$(POWER_LEFS) $(LANE)/views/rsmp_lane.lef" \
  POWER_CORNERS="$(5)" $(call power_libs,$(LANE)/views/rsmp_lane) $(call power_parasitics,$(4),$(5),$(6)) \
  POWER_VCDS="busy=$(POWER)/$(1)_busy.vcd idle=$(POWER)/$(1)_idle.vcd" POWER_SCOPES=$(POWER_SCOPE) \
  POWER_OUT=$(POWER)/$(1)_top.txt $(call power_analysis,scripts/idle_power.tcl,$(POWER)/$(1)_top.log)
endef

# $(call idle_power,NAME,WORKLOAD LOG,LANE STEM,TOP STEM,CORNERS,PARASITICS): the reports, judged
define idle_power
$(call power_reports,$(1),$(2),$(3),$(4),$(5),$(6))
$(PYTHON) scripts/idle_power.py judge $(POWER)/$(1)_lane.txt $(POWER)/$(1)_top.txt \
  $(foreach window,busy idle,--dump $(window) $(POWER)/$(1)_$(window).vcd $(POWER)/$(1)_$(window).log) \
  --corners $(5) --corner $(firstword $(filter $(POWER_JUDGED_CORNER),$(5)) $(5)) --parasitics $(6)
endef

# $(call power_parasitics,STEM,CORNERS,extracted or estimated)
power_parasitics = $(if $(filter extracted,$(3)),$(foreach corner,$(2),POWER_SPEF_$(corner)=$(1).$(corner).spef),POWER_RC=$(KIT)/rc.tcl)

$(POWER)/workload.log: $(BENCH_FILES) $(TOP_RTL_FILES)
	@mkdir -p $(POWER)
	$(call simulate,$(BENCH_FILES) $(TOP_RTL_FILES),rsmp_tb,$@.new,+test=workload $(BENCH_ARGS))
	@mv $@.new $@

check-idle-power: $(POWER)/workload.log $(POWER_SDCS)
	$(call idle_power,final,$(POWER)/workload.log,$(POWER_LANE_FINAL),$(POWER_TOP_FINAL),$(POWER_CORNERS),extracted)

# the earlier estimate, on the placed netlists with wires from placement, typical corner only
check-idle-power-estimate: $(POWER)/workload.log $(POWER_SDCS)
	$(call idle_power,placed,$(POWER)/workload.log,$(POWER_LANE_PLACED),$(POWER_TOP_PLACED),typ,estimated)

check-idle-power-faults: $(POWER)/workload.log
	@mkdir -p $(CHECKS)/faults $(POWER)/cases
	$(PYTHON) $(CASES)/idle_power/make_cases.py $(POWER)/cases
	$(PYTHON) scripts/idle_power.py judge $(POWER)/cases/good/lane.txt $(POWER)/cases/good/top.txt \
	  $(foreach window,busy idle,--dump $(window) $(POWER)/cases/good/$(window).vcd $(POWER)/cases/good/$(window).log)
	$(foreach case,$(POWER_BAD_CASES),$(call power_case,$(case)))
	$(PYTHON) $(CASES)/idle_power/make_bad.py $(POWER)/workload.log $(POWER)/bad_workload.log
	$(call expect_failure,idle_power,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-idle-power-bad)

# $(call power_case,NAME): the judge must fail on one of the made-up cases
define power_case
$(call expect_failure,idle_power_$(1),$(PYTHON) scripts/idle_power.py judge $(POWER)/cases/$(1)/lane.txt \
  $(POWER)/cases/$(1)/top.txt $(foreach window,busy idle,--dump $(window) $(POWER)/cases/$(1)/$(window).vcd $(POWER)/cases/$(1)/$(window).log))

endef

POWER_BAD_CASES := over_limit empty_dump missing_dump missing_section unparsed_listing unparsed_report \
  missing_corner partition_power unextracted_net spare_outputs

.PHONY: check-idle-power-bad check-idle-power-estimate
check-idle-power-bad: $(POWER_SDCS)
	$(call idle_power,bad,$(POWER)/bad_workload.log,$(POWER_LANE_FINAL),$(POWER_TOP_FINAL),$(POWER_CORNERS),extracted)

# busy power against release 3.0's 85% target at the grade's clock, with the
# SRAMs counted per access from the idle power check's dumps; that check runs first
RECOVERY := $(CHECKS)/power_recovery$(if $(filter 150,$(GRADE)),,_grade_$(GRADE))
RECOVERY_BASE := $(CASES)/power_recovery/base.txt
SRAM_LIBS = --liberty slow $(KIT_SRAM_LIB_SLOW) --liberty typ $(KIT_SRAM_LIB_TYP) --liberty fast $(KIT_SRAM_LIB_FAST)

# $(call sram_count,DUMP DIR,OUT DIR): the SRAMs of both final dumps, per access
define sram_count
@mkdir -p $(2) && rm -f $(2)/sram.json
@$(PYTHON) scripts/sram_power.py count $(foreach window,busy idle,--dump $(window) $(1)/final_$(window).vcd $(1)/final_$(window).log) \
  $(SRAM_LIBS) --judged $(POWER_JUDGED_CORNER) --listing $(1)/final_lane.txt --out $(2)/sram.json \
  > $(2)/sram.txt || { grep "^FAIL" $(2)/sram.txt; exit 1; }
endef

# $(call power_figures,DIR,CORNER,SRAM COUNT,PERIOD): a judge's inputs from the idle power outputs in DIR
power_figures = $(1)/final_lane.txt $(1)/final_top.txt \
  $(foreach window,busy idle,--dump $(window) $(1)/final_$(window).vcd $(1)/final_$(window).log) \
  --workload $(1)/workload.log --sram $(3) --corner $(2) --period-ns $(4)

# $(call power_recovery,DIR,CORNER,SRAM COUNT,BASE,PERIOD): judge the idle power outputs in DIR
power_recovery = $(PYTHON) scripts/power_recovery.py $(call power_figures,$(1),$(2),$(3),$(5)) --base $(4)

check-power-recovery:
	$(call sram_count,$(POWER),$(RECOVERY))
	$(call power_recovery,$(POWER),$(POWER_JUDGED_CORNER),$(RECOVERY)/sram.json,$(RECOVERY_BASE),$(GRADE_PERIOD_NS))

# read-port use over the whole workload in RTL and over the busy slice, against the dump's count
power-recovery-use:
	@mkdir -p $(RECOVERY)
	$(call simulate,scripts/sram_use_probe.sv $(BENCH_FILES) $(TOP_RTL_FILES),rsmp_sram_use_probe,$(RECOVERY)/use.log,+test=workload $(BENCH_ARGS) $$($(PYTHON) scripts/idle_power.py window $(POWER)/workload.log busy $(POWER_WINDOW_ARGS) | sed "s/dump_/slice_/g"))
	$(PYTHON) scripts/sram_power.py use $(RECOVERY)/use.log --count $(RECOVERY)/sram.json

# The made-up sets are release 3.0's windows at 7.5 ns, and the _150 sets the
# same cycles at 6.667 ns.
RECOVERY_CASE_PERIOD = $(if $(filter %_150,$(1)),6.667,7.5)

check-power-recovery-faults:
	@mkdir -p $(CHECKS)/faults $(RECOVERY)/cases
	$(PYTHON) $(CASES)/power_recovery/make_cases.py $(RECOVERY)/cases
	$(foreach case,good good_150,$(call power_recovery,$(RECOVERY)/cases/$(case),slow,$(RECOVERY)/cases/$(case)/sram.json,$(RECOVERY)/cases/$(case)/base.txt,$(call RECOVERY_CASE_PERIOD,$(case))) && ) true
	$(foreach case,$(RECOVERY_BAD_CASES),$(call recovery_case,$(case)))
	$(call expect_failure,power_recovery_wrong_corner,$(call power_recovery,$(RECOVERY)/cases/good,typ,$(RECOVERY)/cases/good/sram.json,$(RECOVERY)/cases/good/base.txt,7.5))
	$(call expect_failure,power_recovery_wrong_period,$(call power_recovery,$(RECOVERY)/cases/good,slow,$(RECOVERY)/cases/good/sram.json,$(RECOVERY)/cases/good/base.txt,6.667))
	$(call expect_failure,power_recovery_sram_missing_bank,$(PYTHON) scripts/sram_power.py count \
	  --dump busy $(RECOVERY)/cases/sram_missing_bank/final_busy.vcd $(RECOVERY)/cases/sram_missing_bank/final_busy.log $(SRAM_LIBS))
	$(call expect_failure,power_recovery_sram_unknown_enable,$(PYTHON) scripts/sram_power.py count \
	  --dump busy $(RECOVERY)/cases/sram_unknown_enable/final_busy.vcd $(RECOVERY)/cases/sram_unknown_enable/final_busy.log $(SRAM_LIBS))

# $(call recovery_case,NAME): the judge must fail on one of the made-up cases
define recovery_case
$(call expect_failure,power_recovery_$(1),$(call power_recovery,$(RECOVERY)/cases/$(1),slow,$(RECOVERY)/cases/$(1)/sram.json,$(RECOVERY)/cases/$(1)/base.txt,$(call RECOVERY_CASE_PERIOD,$(1))))

endef

RECOVERY_BAD_CASES := over_busy over_busy_150 wrong_busy_window wrong_idle_window wrong_span wrong_window_150 \
  missing_sram_count empty_sram_count missing_sram_section missing_base_line unparsed_base_line

.PHONY: check-power-recovery check-power-recovery-faults power-recovery-use

# Hard power bounds of release 5.0, judged at both grades on the same layout.
# Each grade runs the power flow on its own workload and windows, in its own
# folder, and the judge reads both.
BOUNDS := $(CHECKS)/power_bounds
BOUNDS_GRADES := 150 133
bounds_judge = $(PYTHON) scripts/power_bounds.py --base $(RECOVERY_BASE) --corner $(POWER_JUDGED_CORNER) \
  $(foreach grade,$(1),--grade $(grade) $(2)/grade_$(grade))

# one grade's flow into POWER, which the caller names
power-bounds-flow: $(POWER)/workload.log $(POWER_SDCS)
	$(call power_reports,final,$(POWER)/workload.log,$(POWER_LANE_FINAL),$(POWER_TOP_FINAL),$(POWER_CORNERS),extracted)
	$(call sram_count,$(POWER),$(POWER))

check-power-bounds:
	$(foreach grade,$(BOUNDS_GRADES),$(MAKE) --no-print-directory power-bounds-flow GRADE=$(grade) POWER=$(BOUNDS)/grade_$(grade) && ) true
	$(call bounds_judge,$(BOUNDS_GRADES),$(BOUNDS))

# Made-up figures for each bound, a missing or unparsed figure and activity
# of the wrong grade, then a planted layout through the whole flow: the
# partition's final layout with twice its extracted capacitance, which puts
# the 150 MHz busy power over its bound.
BOUNDS_CASES := $(BOUNDS)/cases
BOUNDS_BAD_CASES := over_busy_150 over_share_150 over_cells_share_150 over_busy_133 over_cells_busy_133 \
  over_cells_idle_133 wrong_grade_activity missing_grade missing_sram_count missing_section unparsed_listing unparsed_figure
BOUNDS_PLANTED := $(BOUNDS)/planted_layout

check-power-bounds-faults:
	@mkdir -p $(CHECKS)/faults
	$(PYTHON) $(CASES)/power_bounds/make_cases.py $(BOUNDS_CASES)
	$(call bounds_judge,$(BOUNDS_GRADES),$(BOUNDS_CASES)/good)
	$(foreach case,$(BOUNDS_BAD_CASES),$(call bounds_case,$(case)))
	$(PYTHON) $(CASES)/power_bounds/make_layout.py $(POWER_LANE_FINAL) $(BOUNDS_PLANTED)/lane/6_final --scale 2
	$(MAKE) --no-print-directory power-bounds-flow GRADE=150 POWER=$(BOUNDS_PLANTED)/grade_150 POWER_LANE_FINAL=$(BOUNDS_PLANTED)/lane/6_final
	$(call expect_failure,power_bounds_planted_layout,$(call bounds_judge,150,$(BOUNDS_PLANTED)))
	@grep -q "^FAIL power bounds: .*150 MHz busy power" $(CHECKS)/faults/power_bounds_planted_layout.log || \
	  { echo "power_bounds_planted_layout: failed, but not on the 150 MHz busy bound"; exit 1; }

# $(call bounds_case,NAME): the judge must fail on one of the made-up cases
define bounds_case
$(call expect_failure,power_bounds_$(1),$(call bounds_judge,$(BOUNDS_GRADES),$(BOUNDS_CASES)/$(1)))

endef

.PHONY: power-bounds-flow check-power-bounds check-power-bounds-faults

# spacing of wide TopMetal2 lines; give the routed DEF or the GDS with TM2_FLAGS=--require-wiring
TM2 := $(CHECKS)/tm2_spacing
TM2_LAYOUT ?= $(TOP_DEF)
TM2_FLAGS ?=

check-tm2-spacing:
	$(PYTHON) scripts/tm2_spacing.py $(TM2_LAYOUT) --lef $(KIT_TECH_LEF) $(TM2_FLAGS)

check-tm2-spacing-faults:
	@mkdir -p $(CHECKS)/faults $(TM2)
	$(PYTHON) $(CASES)/tm2_spacing/make_cases.py $(TM2)
	$(PYTHON) scripts/tm2_spacing.py $(TM2)/good.def --lef $(KIT_TECH_LEF) --require-wiring
	$(call expect_failure,tm2_spacing,$(PYTHON) scripts/tm2_spacing.py $(TM2)/bad.def --lef $(KIT_TECH_LEF) --require-wiring)

# clock insertion delay and port register skew of the final layouts against
# the specification's bounds, one router session a level, mode and corner
CLOCK := $(CHECKS)/clock_tree
CLOCK_MODES ?= func shift
CLOCK_CORNERS ?= slow fast
CLOCK_THREADS ?= 4
CLOCK_LANE_NETLIST ?= $(LANE)/results/6_final.v
CLOCK_TOP_NETLIST ?= $(TOP)/results/6_final.v
CLOCK_LANE_SPEF ?= $(LANE)/results/6_final.{corner}.spef
CLOCK_TOP_SPEF ?= $(TOP)/results/6_final.{corner}.spef

# bounds from the specification, section Clock tree bounds
CLOCK_MAX_PORT_SKEW_NS := 0.10
CLOCK_MAX_BALANCE_NS := 0.10
LANE_CLOCKS := core_clk lane_clk
TOP_CLOCKS := core_clk lane0_clk lane1_clk lane2_clk lane3_clk hclk
clock_bounds = $(foreach clock,$(1),$(clock) $(CLOCK_MAX_PORT_SKEW_NS))
clock_libs = $(if $(filter slow,$(1)),$(KIT_CELL_LIB_SLOW) $(KIT_SRAM_LIB_SLOW),$(KIT_CELL_LIB_FAST) $(KIT_SRAM_LIB_FAST))

# $(call clock_tree,LABEL,LOG,CORNER,SDC,DESIGN,NETLISTS,SPEF,CLOCKS,PARTITION SETTINGS)
define clock_tree
@mkdir -p $(dir $(2))
CLOCK_LABEL="$(1)" CLOCK_DESIGN=$(5) CLOCK_NETLISTS="$(6)" CLOCK_LIBS="$(call clock_libs,$(3))" \
  CLOCK_SPEF=$(7) CLOCK_SDC=$(4) CLOCK_CLOCKS="$(8)" CLOCK_PORT_SKEW="$(call clock_bounds,$(8))" $(9) \
  $(call timing_session,scripts/clock_tree_report.tcl,$(2),$(CLOCK_THREADS))
@grep -q "^PASS clock tree $(1)$$" $(2) || { echo "FAIL clock tree $(1): no verdict in $(2)"; exit 1; }
endef

clock_session_lane = $(call clock_tree,lane $(1) $(2),$(CLOCK)/lane_$(1)_$(2).log,$(2),constraints/rsmp_lane.$(1).sdc,rsmp_lane,\
  $(CLOCK_LANE_NETLIST),$(subst {corner},$(2),$(CLOCK_LANE_SPEF)),$(LANE_CLOCKS),)
clock_session_top = $(call clock_tree,top $(1) $(2),$(CLOCK)/top_$(1)_$(2).log,$(2),constraints/rsmp_top.$(1).sdc,rsmp_top,\
  $(CLOCK_LANE_NETLIST) $(CLOCK_TOP_NETLIST),$(subst {corner},$(2),$(CLOCK_TOP_SPEF)),$(TOP_CLOCKS),\
  CLOCK_PARTITIONS="u_lane0 u_lane1 u_lane2 u_lane3" CLOCK_PARTITION_SPEF=$(subst {corner},$(2),$(CLOCK_LANE_SPEF)) \
  CLOCK_BALANCE="core_clk $(CLOCK_MAX_BALANCE_NS)")

# every session runs, and the target fails if any did
check-clock-tree-lane check-clock-tree-top: check-clock-tree-%:
	@failed=0; $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),\
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) clock-tree-session LEVEL_NAME=$* \
	    SESSION_MODE=$(mode) SESSION_CORNER=$(corner) || failed=1;)) exit $$failed

.PHONY: clock-tree-session
clock-tree-session:
	$(call clock_session_$(LEVEL_NAME),$(SESSION_MODE),$(SESSION_CORNER))

# small netlists: two that pass, then one for each way the check must fail
CLOCK_CASES := $(CLOCK)/cases
clock_case = $(call clock_tree,case $(1),$(CLOCK)/case_$(1).log,slow,$(CLOCK_CASES)/$(2),$(3),$(4),$(CLOCK_CASES)/$(5),clk,$(6))
clock_case_block = CLOCK_PARTITIONS="u_block0 u_block1" CLOCK_PARTITION_SPEF=$(CLOCK_CASES)/$(1) CLOCK_BALANCE="clk $(CLOCK_MAX_BALANCE_NS)"
CLOCK_FAULTS := skew late uncut renamed unbudgeted missing

check-clock-tree-faults:
	@mkdir -p $(CHECKS)/faults $(CLOCK_CASES)
	$(PYTHON) $(CASES)/clock_tree/make_cases.py $(CLOCK_CASES)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) clock-tree-case-block_good clock-tree-case-top_good
	$(call expect_failure,clock_tree_skew,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) clock-tree-case-skew)
	$(call expect_failure,clock_tree_late,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) clock-tree-case-late)
	$(call expect_failure,clock_tree_uncut,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) clock-tree-case-uncut)
	$(call expect_failure,clock_tree_renamed,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) clock-tree-case-renamed)
	$(call expect_failure,clock_tree_unbudgeted,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) clock-tree-case-unbudgeted)
	$(call expect_failure,clock_tree_missing,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) clock-tree-case-missing)

.PHONY: clock-tree-case-block_good clock-tree-case-top_good $(addprefix clock-tree-case-,$(CLOCK_FAULTS))
clock-tree-case-block_good:
	$(call clock_case,block_good,tree.sdc,tree_block,$(CLOCK_CASES)/block_good.v,block_good.spef,)
clock-tree-case-top_good:
	$(call clock_case,top_good,tree.sdc,tree_top,$(CLOCK_CASES)/block_good.v $(CLOCK_CASES)/top_good.v,top_good.spef,$(call clock_case_block,block_good.spef))
clock-tree-case-skew:
	$(call clock_case,skew,tree.sdc,tree_block,$(CLOCK_CASES)/block_skew.v,block_skew.spef,)
clock-tree-case-late:
	$(call clock_case,late,tree.sdc,tree_top,$(CLOCK_CASES)/block_good.v $(CLOCK_CASES)/top_late.v,top_late.spef,$(call clock_case_block,block_good.spef))
clock-tree-case-uncut:
	$(call clock_case,uncut,tree.sdc,tree_block,$(CLOCK_CASES)/block_good.v,block_uncut.spef,)
clock-tree-case-renamed:
	$(call clock_case,renamed,renamed.sdc,tree_block,$(CLOCK_CASES)/block_good.v,block_good.spef,)
clock-tree-case-unbudgeted:
	$(call clock_case,unbudgeted,unbudgeted.sdc,tree_block,$(CLOCK_CASES)/block_good.v,block_good.spef,)
clock-tree-case-missing:
	$(call clock_case,missing,tree.sdc,tree_block,$(CLOCK_CASES)/block_good.v,absent.spef,)

# resets in every transfer between clocks, from random start states on the RTL
RESETS := $(CHECKS)/reset_crossings
RESET_SEEDS ?= 1 2 3 4
RESET_BENCH = $(filter-out $(SOURCE_PREFIX)tb/rsmp_tb.sv,$(BENCH_FILES)) $(SOURCE_PREFIX)tb/rsmp_reset_tb.sv

.PHONY: check-reset-crossings check-reset-crossings-faults
checks: check-reset-crossings check-sync-jitter
check-faults: check-reset-crossings-faults check-sync-jitter-faults

$(RESETS)/seed%.log: FORCE
	@mkdir -p $(RESETS)
	$(call simulate_random,$(RESET_BENCH) $(TOP_RTL_FILES),rsmp_reset_tb,$@,+seed=$* $(GRADE_ARGS),$*,rsmp_top)

check-reset-crossings: $(foreach seed,$(RESET_SEEDS),$(RESETS)/seed$(seed).log)
	$(PYTHON) scripts/reset_crossings.py $^

# the same cases on a copy of the RTL whose core reset clears the read data and the acknowledge toggle
$(RESETS)/bad/files.f: FORCE
	$(PYTHON) $(CASES)/reset_crossings/make_bad.py $(RESETS)/bad

$(RESETS)/bad_seed%.log: $(RESETS)/bad/files.f
	$(call simulate_random,$(RESET_BENCH) -f $<,rsmp_reset_tb,$@,+seed=$* $(GRADE_ARGS),$*,rsmp_top)

check-reset-crossings-faults: $(RESETS)/bad_seed1.log $(RESETS)/bad_seed2.log
	@mkdir -p $(CHECKS)/faults
	$(call expect_failure,reset_crossings,$(PYTHON) scripts/reset_crossings.py $^)

# Every register that an asynchronous reset clears in the fan-in of a
# register or SRAM input that the same reset does not clear, from the top's
# flattened RTL, against the judged list. The planted cases are a copy of the
# RTL whose boundary delay_move has no reset, the list without its delay_frac
# entry, the list with an entry that no longer occurs, and a missing yosys.
RESET_DOMAINS := $(CHECKS)/reset_domains
RESET_DOMAIN_LIST := $(SOURCE_PREFIX)scripts/reset_domains.txt
YOSYS ?= yosys

# $(call reset_domains,NAME,LIST,ARGS)
reset_domains = $(PYTHON) scripts/reset_domains.py --design $(SOURCE_PREFIX)designs/rsmp_top.json --list $(2) \
  --out $(RESET_DOMAINS)/$(1) --yosys $(YOSYS) $(3)

# $(call reset_domains_fault,NAME,COMMAND,LINE): the check must fail, with LINE among its failures
define reset_domains_fault
$(call expect_failure,reset_domains_$(1),$(2))
@grep "^FAIL reset domains: " $(CHECKS)/faults/reset_domains_$(1).log | grep -qF "$(3)" || \
  { echo "reset_domains_$(1): no failure '$(3)'"; exit 1; }
endef

.PHONY: check-reset-domains check-reset-domains-faults
checks: check-reset-domains
check-faults: check-reset-domains-faults

check-reset-domains:
	@mkdir -p $(RESET_DOMAINS)
	$(call reset_domains,rtl,$(RESET_DOMAIN_LIST),)

check-reset-domains-faults:
	@mkdir -p $(CHECKS)/faults $(RESET_DOMAINS)
	$(PYTHON) $(CASES)/reset_domains/make_bad.py $(RESET_DOMAINS)/unreset
	$(call reset_domains_fault,unreset,$(call reset_domains,unreset,$(RESET_DOMAIN_LIST),--files $(RESET_DOMAINS)/unreset/files.f),unlisted crossing u_boundary2.delay_move | u_lane2.u_control.move_q | core_rst_n)
	grep -v '^u_boundary\*\.delay_frac ' $(RESET_DOMAIN_LIST) > $(RESET_DOMAINS)/dropped.txt
	! cmp -s $(RESET_DOMAIN_LIST) $(RESET_DOMAINS)/dropped.txt
	$(call reset_domains_fault,dropped,$(call reset_domains,dropped,$(RESET_DOMAINS)/dropped.txt,),unlisted crossing u_boundary1.delay_frac | u_lane1.u_loop.delay_frac | lane1_rst_n)
	sed 's/^\(u_boundary\*\.delay_move | u_lane\*\.u_control\.move_q | \)lane\*_rst_n/\1{core_rst_n,lane*_rst_n}/' $(RESET_DOMAIN_LIST) > $(RESET_DOMAINS)/stale.txt
	! cmp -s $(RESET_DOMAIN_LIST) $(RESET_DOMAINS)/stale.txt
	$(call reset_domains_fault,stale,$(call reset_domains,stale,$(RESET_DOMAINS)/stale.txt,),listed crossing u_boundary3.delay_move | u_lane3.u_control.move_q | core_rst_n no longer occurs)
	$(call reset_domains_fault,no_yosys,$(call reset_domains,no_yosys,$(RESET_DOMAIN_LIST),--yosys $(RESET_DOMAINS)/absent/yosys),yosys did not run)

# synchronizer latency uncertainty: the bench with tb/rsmp_sync_jitter.sv in
# place of the design's synchronizer, at several seeds and lane clock phases
JITTER := $(CHECKS)/sync_jitter
JITTER_SEEDS ?= 1 2 3 4
JITTER_SHIFTS ?= 0 2046 4092 6138
JITTER_HELD_SHIFTS ?= 0 682 1364 2046 2728 3410 4092 4774 5456 6138 6820
JITTER_CASES ?= window workload fifo resets resync
JITTER_JOBS ?= 3
JITTER_DELAY ?= 1

# every synchronizer is delayed at random; JITTER_FIXED=NAME,NAME holds the
# instances whose paths end in those names at their nominal latency
JITTER_FIXED ?=

JITTER_RTL_FILES = $(filter-out $(SOURCE_PREFIX)rtl/common/rsmp_sync.sv,$(TOP_RTL_FILES))
JITTER_SIM_FILES = $(BENCH_FILES) $(SOURCE_PREFIX)tb/rsmp_sync_jitter.sv $(JITTER_RTL_FILES)

# runs are CASE_SHIFT_sSEED; the held-marker cases go through the plain model comparison
JITTER_RUNS := $(foreach case,$(JITTER_CASES),$(foreach shift,$(JITTER_SHIFTS),$(foreach seed,$(JITTER_SEEDS),$(case)_$(shift)_s$(seed)))) \
  $(foreach shift,$(JITTER_HELD_SHIFTS),$(foreach seed,$(JITTER_SEEDS),heldmarker_$(shift)_s$(seed)))
jitter_case = $(subst _s$(lastword $(subst _s, ,$(1))),,$(1))
jitter_seed = $(lastword $(subst _s, ,$(1)))
jitter_test = $(if $(filter heldmarker,$(firstword $(subst _, ,$(1)))),contention,$(firstword $(subst _, ,$(1))))

.PHONY: check-sync-jitter check-sync-jitter-faults jitter-cases jitter-runs

check-sync-jitter:
	@rm -rf $(JITTER)/runs
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) jitter-cases
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(JITTER_JOBS) jitter-runs SIM_THREADS=1
	$(PYTHON) scripts/sync_jitter.py judge $(if $(filter 0,$(JITTER_DELAY)),--no-jitter) $(JITTER_RUNS:%=$(JITTER)/runs/%.log)

jitter-cases:
	@mkdir -p $(JITTER)/cases
	$(if $(JITTER_CASES),$(PYTHON) $(SOURCE_PREFIX)scripts/sync_jitter.py cases --case $(JITTER_CASES) --shift-ps $(JITTER_SHIFTS) \
	  --case-root $(SOURCE_PREFIX)$(GRADE_CASES) --out $(JITTER)/cases)
	$(if $(JITTER_HELD_SHIFTS),$(PYTHON) $(SOURCE_PREFIX)$(CASES)/sync_jitter/make_cases.py --shift-ps $(JITTER_HELD_SHIFTS) --grade $(GRADE) \
	  --out $(JITTER)/cases)

jitter-runs: $(JITTER_RUNS:%=$(JITTER)/runs/%.log)

# the bench prefixes the case with the grade's case folder, from which the resets run also takes the case
# that it replays
JITTER_FROM_CASES = $(shell realpath -m -s --relative-to=$(SOURCE_PREFIX)$(GRADE_CASES) $(JITTER)/cases)
$(JITTER)/runs/%.log:
	@mkdir -p $(JITTER)/runs
	$(call simulate_seeded,$(JITTER_SIM_FILES),rsmp_tb,$@,$(call jitter_seed,$*),+test=$(call jitter_test,$*) \
	  $(CASE_ROOT_ARG) +case=$(JITTER_FROM_CASES)/$(call jitter_case,$*) +sync_fixed=$(JITTER_FIXED) \
	  +sync_jitter=$(JITTER_DELAY) $(GRADE_ARGS))

# the delay turned off passes, then five bad inputs: the same log judged as a
# run with delays, a wrong expected vector, the design's own synchronizer in
# place of the model, ACQUIRE recording the toggle at once, and the window run
# with every change taken late on a partition whose STATE reads IDLE one cycle
# late
JITTER_FAULTS := $(JITTER)/faults
JITTER_FAULT_CASE := heldmarker_2046
JITTER_FAULT_ARGS = +test=contention +sync_fixed=$(JITTER_FIXED) $(GRADE_ARGS)

check-sync-jitter-faults:
	@mkdir -p $(CHECKS)/faults $(JITTER_FAULTS)
	$(PYTHON) $(CASES)/sync_jitter/make_cases.py --shift-ps 2046 --grade $(GRADE) --out $(JITTER_FAULTS)
	$(PYTHON) $(CASES)/sync_jitter/make_bad.py --good $(JITTER_FAULTS)/$(JITTER_FAULT_CASE) \
	  --bad $(JITTER_FAULTS)/bad_expect --control $(JITTER_FAULTS)/lane_control.sv --lane $(JITTER_FAULTS)/rsmp_lane.sv
	$(call simulate_seeded,$(JITTER_SIM_FILES),rsmp_tb,$(JITTER_FAULTS)/no_delay.log,1,\
	  $(JITTER_FAULT_ARGS) +case=../../$(JITTER_FAULTS)/$(JITTER_FAULT_CASE) +sync_jitter=0)
	$(PYTHON) scripts/sync_jitter.py judge --no-jitter $(JITTER_FAULTS)/no_delay.log
	$(call expect_failure,sync_jitter_no_delay,$(PYTHON) scripts/sync_jitter.py judge $(JITTER_FAULTS)/no_delay.log)
	$(call simulate_seeded,$(JITTER_SIM_FILES),rsmp_tb,$(JITTER_FAULTS)/bad_expect.log,1,\
	  $(JITTER_FAULT_ARGS) +case=../../$(JITTER_FAULTS)/bad_expect +sync_jitter=0)
	$(call expect_failure,sync_jitter_expect,$(PYTHON) scripts/sync_jitter.py judge --no-jitter $(JITTER_FAULTS)/bad_expect.log)
	$(call simulate_seeded,$(BENCH_FILES) $(TOP_RTL_FILES),rsmp_tb,$(JITTER_FAULTS)/design_sync.log,1,\
	  $(JITTER_FAULT_ARGS) +case=../../$(JITTER_FAULTS)/$(JITTER_FAULT_CASE))
	$(call expect_failure,sync_jitter_design_sync,$(PYTHON) scripts/sync_jitter.py judge $(JITTER_FAULTS)/design_sync.log)
	$(call simulate_seeded,$(BENCH_FILES) $(SOURCE_PREFIX)tb/rsmp_sync_jitter.sv $(filter-out $(SOURCE_PREFIX)rtl/lane/lane_control.sv,$(JITTER_RTL_FILES)) \
	  $(JITTER_FAULTS)/lane_control.sv,rsmp_tb,$(JITTER_FAULTS)/short_wait.log,1,\
	  $(JITTER_FAULT_ARGS) +case=../../$(JITTER_FAULTS)/$(JITTER_FAULT_CASE) +sync_jitter=0)
	$(call expect_failure,sync_jitter_short_wait,$(PYTHON) scripts/sync_jitter.py judge --no-jitter $(JITTER_FAULTS)/short_wait.log)
	$(call simulate_seeded,$(BENCH_FILES) $(SOURCE_PREFIX)tb/rsmp_sync_jitter.sv $(filter-out $(SOURCE_PREFIX)rtl/lane/rsmp_lane.sv,$(JITTER_RTL_FILES)) \
	  $(JITTER_FAULTS)/rsmp_lane.sv,rsmp_tb,$(JITTER_FAULTS)/idle_late.log,1,+test=window $(BENCH_ARGS) +sync_jitter=2)
	$(call expect_failure,sync_jitter_idle_late,$(PYTHON) scripts/sync_jitter.py judge $(JITTER_FAULTS)/idle_late.log)

# requests that meet on one register, handshake or lane, each placed on its cycle, on the RTL
MEET := $(CHECKS)/requests_meet
MEET_BENCH = $(filter-out $(SOURCE_PREFIX)tb/rsmp_tb.sv,$(BENCH_FILES)) $(SOURCE_PREFIX)tb/rsmp_meet_tb.sv

.PHONY: check-requests-meet check-requests-meet-faults
checks: check-requests-meet
check-faults: check-requests-meet-faults

$(MEET)/rtl.log: FORCE
	@mkdir -p $(MEET)
	$(call simulate,$(MEET_BENCH) $(TOP_RTL_FILES),rsmp_meet_tb,$@,$(GRADE_ARGS))

check-requests-meet: $(MEET)/rtl.log
	$(PYTHON) scripts/requests_meet.py $< --cases $(SOURCE_PREFIX)tb/rsmp_meet_cases.txt

# the same cases on copies of the RTL, each with one fault of
# tests/cases/requests_meet/make_bad.py: STATUS and UNDERFLOWS clears that win
# over an update in the same cycle, a wait of 6 on entry to ACQUIRE, an
# interrupt level three core cycles slower, an underflow that also sets
# COUNT_FLAG, an interrupt level that takes the OVERFLOW flags unmasked or
# with the IRQ_MASK of the cycle before, irq one hclk register later, and a
# register file that never sees lane 3 in RESET
MEET_FAULTS := clears short_wait slow_irq underflow_count overflow_unmasked overflow_old_mask hclk_irq lane3_slips

$(MEET)/bad_%/files.f: FORCE
	$(PYTHON) $(CASES)/requests_meet/make_bad.py $(MEET)/bad_$* --fault $*

$(MEET)/bad_%.log: $(MEET)/bad_%/files.f
	$(call simulate,$(MEET_BENCH) -f $<,rsmp_meet_tb,$@,$(GRADE_ARGS))

define meet_fault
$(call expect_failure,requests_meet_$(1),$(PYTHON) scripts/requests_meet.py $(MEET)/bad_$(1).log --cases $(SOURCE_PREFIX)tb/rsmp_meet_cases.txt)

endef

check-requests-meet-faults: $(MEET_FAULTS:%=$(MEET)/bad_%.log)
	@mkdir -p $(CHECKS)/faults
	$(foreach fault,$(MEET_FAULTS),$(call meet_fault,$(fault)))

# the marker toggle against ACQUIRE's record after a resync, on the RTL with the
# model's vectors: tests/cases/settle has lane 0 first see the toggle one cycle
# after the record, and then in the record's cycle
SETTLE := $(CHECKS)/marker_record

.PHONY: check-marker-record check-marker-record-faults
checks: check-marker-record
check-faults: check-marker-record-faults

$(SETTLE)/rtl.log: FORCE
	@mkdir -p $(SETTLE)
	$(call simulate,$(BENCH_FILES) $(TOP_RTL_FILES),rsmp_tb,$@,+test=settle $(BENCH_ARGS))

# and the cycle of every record after a restart against the model's, in the
# cases with a resync, a window opening, a lane reset and a core reset
RECORD_CASES := resync window resets settle workload

$(SETTLE)/probe/%.log: FORCE
	@mkdir -p $(SETTLE)/probe
	$(call simulate,$(SOURCE_PREFIX)scripts/marker_record_probe.sv $(BENCH_FILES) $(TOP_RTL_FILES),rsmp_marker_record_probe,$@,+test=$* $(BENCH_ARGS))

check-marker-record: $(SETTLE)/rtl.log $(RECORD_CASES:%=$(SETTLE)/probe/%.log)
	$(PYTHON) scripts/bench_verdict.py $< --test settle
	$(PYTHON) scripts/marker_record.py $(RECORD_CASES:%=$(SETTLE)/probe/%.log) --model $(SOURCE_PREFIX)model \
	  --case-root $(SOURCE_PREFIX)$(GRADE_CASES)

# the same run against the expectation of a model that takes the toggle one
# cycle late, and on a copy of the RTL whose ACQUIRE records it one cycle early;
# the records against a model copy that records seven cycles after every restart
check-marker-record-faults: $(RECORD_CASES:%=$(SETTLE)/probe/%.log)
	@mkdir -p $(CHECKS)/faults $(SETTLE)
	$(PYTHON) $(CASES)/marker_record/make_bad.py $(SETTLE)/every_restart
	$(call expect_failure,marker_record_every_restart,$(PYTHON) scripts/marker_record.py \
	  $(RECORD_CASES:%=$(SETTLE)/probe/%.log) --model $(SETTLE)/every_restart/model --case-root $(GRADE_CASES))
	$(PYTHON) $(CASES)/settle/make_bad.py $(SETTLE)/late_toggle
	$(call simulate,$(BENCH_FILES) $(TOP_RTL_FILES),rsmp_tb,$(SETTLE)/late_toggle.log,+test=settle +case=../../$(SETTLE)/late_toggle $(GRADE_ARGS))
	$(call expect_failure,marker_record_late_toggle,$(PYTHON) scripts/bench_verdict.py $(SETTLE)/late_toggle.log --test settle)
	$(PYTHON) $(CASES)/requests_meet/make_bad.py $(SETTLE)/short_wait --fault short_wait
	$(call simulate,$(BENCH_FILES) -f $(SETTLE)/short_wait/files.f,rsmp_tb,$(SETTLE)/short_wait.log,+test=settle $(BENCH_ARGS))
	$(call expect_failure,marker_record_short_wait,$(PYTHON) scripts/bench_verdict.py $(SETTLE)/short_wait.log --test settle)

# the cycles of the resync and rollover pulses from the strobe register to the
# lanes, against the specification and the model's resync and epoch indices
RESYNC_CYCLE := $(CHECKS)/resync_cycle

.PHONY: check-resync-cycle check-resync-cycle-faults
checks: check-resync-cycle
check-faults: check-resync-cycle-faults

$(RESYNC_CYCLE)/resync.log: FORCE
	@mkdir -p $(RESYNC_CYCLE)
	$(call simulate,$(SOURCE_PREFIX)scripts/resync_probe.sv $(BENCH_FILES) $(TOP_RTL_FILES),rsmp_resync_probe,$@,+test=resync $(BENCH_ARGS))

check-resync-cycle: $(RESYNC_CYCLE)/resync.log
	$(PYTHON) scripts/bench_verdict.py $< --test resync
	$(PYTHON) scripts/resync_cycle.py check $< --case $(SOURCE_PREFIX)$(GRADE_CASES)/resync --model $(SOURCE_PREFIX)model

# a copy of the RTL whose sync register takes the resync pulse one cycle late
# must fail at the lanes' resync index
check-resync-cycle-faults:
	@mkdir -p $(CHECKS)/faults $(RESYNC_CYCLE)
	$(PYTHON) $(CASES)/resync_cycle/make_bad.py $(or $(SOURCE_PREFIX),.) $(RESYNC_CYCLE)/late_resync
	$(call simulate,$(SOURCE_PREFIX)scripts/resync_probe.sv $(BENCH_FILES) -f $(RESYNC_CYCLE)/late_resync/files.f,rsmp_resync_probe,$(RESYNC_CYCLE)/late_resync.log,+test=resync $(BENCH_ARGS))
	$(call expect_failure,resync_cycle_late_resync,$(PYTHON) scripts/resync_cycle.py check $(RESYNC_CYCLE)/late_resync.log \
	  --case $(SOURCE_PREFIX)$(GRADE_CASES)/resync --model $(SOURCE_PREFIX)model)
	@grep -q "^  armed strobe in cycle 200: lanes should hold 11 in 204" $(CHECKS)/faults/resync_cycle_late_resync.log || \
	  { echo "resync_cycle_late_resync: did not fail at the lanes' first resync index"; exit 1; }

# EPOCH_LEN below its minimum and CTRL.LOCK in the compared vectors, on the
# RTL with the model's vectors: epoch_minimum writes EPOCH_LEN 100 and runs
# 512-cycle epochs, and resync writes the three locked registers after LOCK
REGISTER_WRITES := $(CHECKS)/register_writes

.PHONY: check-register-writes check-register-writes-faults
checks: check-register-writes
check-faults: check-register-writes-faults

$(REGISTER_WRITES)/epoch_minimum.log $(REGISTER_WRITES)/resync.log: $(REGISTER_WRITES)/%.log: FORCE
	@mkdir -p $(REGISTER_WRITES)
	$(call simulate,$(BENCH_FILES) $(TOP_RTL_FILES),rsmp_tb,$@,+test=$* $(BENCH_ARGS))

check-register-writes: $(REGISTER_WRITES)/epoch_minimum.log $(REGISTER_WRITES)/resync.log
	$(PYTHON) scripts/bench_verdict.py $(REGISTER_WRITES)/epoch_minimum.log --test epoch_minimum
	$(PYTHON) scripts/bench_verdict.py $(REGISTER_WRITES)/resync.log --test resync

# Copies with one fault each (tests/cases/register_writes/make_bad.py). The
# run must fail on each with vectors other than expected: on the RTL copies against
# the model's vectors, and on the RTL against the vectors of each model copy,
# whose own self-test must fail in the test named for the fault.
REGISTER_RTL_FAULTS := epoch_len_as_written lock_refuses_nothing
REGISTER_MODEL_FAULTS := model_epoch_len_as_written model_lock_open
register_test_epoch_len_as_written := epoch_minimum
register_test_lock_refuses_nothing := resync
register_test_model_epoch_len_as_written := epoch_minimum
register_test_model_lock_open := resync
register_self_test_model_epoch_len_as_written := test_epoch_len_minimum
register_self_test_model_lock_open := test_lock_in_resync_case

# a mismatching or extra vector, or a stretch missing or cut short
register_vectors_differ := ^vectors [0-9]+, mismatches [1-9]|ERROR only [0-9]+ of [0-9]+ expected stretches|ERROR stretch [0-9]+ ended after

# $(call register_fault_verdict,FAULT)
define register_fault_verdict
$(call expect_failure,register_writes_$(1),$(PYTHON) scripts/bench_verdict.py $(REGISTER_WRITES)/faults/$(1)/run.log --test $(register_test_$(1)))
@grep -Eq "$(register_vectors_differ)" $(REGISTER_WRITES)/faults/$(1)/run.log || \
  { echo "register_writes_$(1): the vectors agree with the model's"; exit 1; }
endef

# $(call register_rtl_fault,FAULT)
define register_rtl_fault
$(PYTHON) $(CASES)/register_writes/make_bad.py $(or $(SOURCE_PREFIX),.) $(REGISTER_WRITES)/faults/$(1) --fault $(1)
$(call simulate,$(BENCH_FILES) -f $(REGISTER_WRITES)/faults/$(1)/files.f,rsmp_tb,$(REGISTER_WRITES)/faults/$(1)/run.log,+test=$(register_test_$(1)) $(BENCH_ARGS))
$(call register_fault_verdict,$(1))

endef

# $(call register_model_fault,FAULT)
define register_model_fault
$(PYTHON) $(CASES)/register_writes/make_bad.py $(or $(SOURCE_PREFIX),.) $(REGISTER_WRITES)/faults/$(1) --fault $(1)
$(call simulate,$(BENCH_FILES) $(TOP_RTL_FILES),rsmp_tb,$(REGISTER_WRITES)/faults/$(1)/run.log,+test=$(register_test_$(1)) +case_root=$(REGISTER_WRITES)/faults/$(1)/tests/cases/ $(GRADE_ARGS))
$(call register_fault_verdict,$(1))
$(call expect_failure,register_writes_$(1)_self_test,$(PYTHON) $(REGISTER_WRITES)/faults/$(1)/tests/model/test_model.py)
@grep -q "^FAIL $(register_self_test_$(1)) " $(CHECKS)/faults/register_writes_$(1)_self_test.log || \
  { echo "register_writes_$(1): $(register_self_test_$(1)) did not fail"; exit 1; }

endef

check-register-writes-faults:
	@mkdir -p $(CHECKS)/faults $(REGISTER_WRITES)/faults
	$(foreach fault,$(REGISTER_RTL_FAULTS),$(call register_rtl_fault,$(fault)))
	$(foreach fault,$(REGISTER_MODEL_FAULTS),$(call register_model_fault,$(fault)))

# spare cells of the final layouts: kinds and counts, complete clusters, tied
# inputs, free outputs, the spare flops' pins, and the distance from every
# register of the level to the nearest cluster
SPARE := $(CHECKS)/spare_cells
SPARE_LANE_DEF ?= $(LANE)/results/6_final.def
SPARE_TOP_DEF ?= $(TOP)/results/6_final.def
# a metal-only change's report, whose spares may be connected
SPARE_TOP_USED ?=
# distance bounds in um, derived in the specification (Spare cells)
SPARE_BOUND_LANE ?= 270
SPARE_BOUND_TOP ?= 180
# grid points clear of the keep-outs, as placement reports them
SPARE_CLUSTERS_LANE ?= 25
SPARE_CLUSTERS_TOP ?= 11
spare_cells = $(PYTHON) scripts/spare_cells.py $(1) --lef $(KIT_CELL_LEF) --lef $(KIT_SRAM_LEF) --lib $(KIT_CELL_LIB_TYP)
spare_cells_lane = $(call spare_cells,$(1)) --level lane --bound $(SPARE_BOUND_LANE) --clusters $(SPARE_CLUSTERS_LANE)
spare_cells_top = $(call spare_cells,$(1)) --lef $(LANE)/views/rsmp_lane.lef --level top --bound $(SPARE_BOUND_TOP) \
  --clusters $(SPARE_CLUSTERS_TOP) $(if $(SPARE_TOP_USED),--used $(SPARE_TOP_USED))

.PHONY: check-spare-cells-lane check-spare-cells-top check-spare-cells-faults
checks: check-spare-cells-lane check-spare-cells-top
check-faults: check-spare-cells-faults

check-spare-cells-lane:
	$(call spare_cells_lane,$(SPARE_LANE_DEF))

check-spare-cells-top:
	$(call spare_cells_top,$(SPARE_TOP_DEF))

# Copies of the partition's layout with one fault each. Every copy must fail
# with a FAIL line of its own check that the layout as built does not give,
# because that layout may fail on something else. The cluster taken out
# must leave a register beyond the bound, which depends on the layout. In
# release 4.1's partition only spare_x0_y1 does (288 um), while
# spare_x4_y2, which left 280 um in the layout of commit d43120e, now
# leaves 241 um.
SPARE_FAULT_CLUSTER ?= spare_x0_y1
SPARE_FAULTS := output_wired input_real input_floating cluster_removed spare_removed flop_clock tie_overload \
  master_changed unknown_master no_spares
spare_fault_output_wired := outputs of unused spare gates
spare_fault_input_real := inputs of unused spares tied low
spare_fault_input_floating := inputs of unused spares tied low
spare_fault_cluster_removed := largest distance
spare_fault_spare_removed := clusters complete
spare_fault_flop_clock := on a clock net
spare_fault_tie_overload := tie nets drive
spare_fault_master_changed := another master
spare_fault_unknown_master := not in the LEF files
spare_fault_no_spares := no spare cell

# $(call spare_fault,CASE)
define spare_fault
$(call expect_failure,spare_cells_$(1),$(call spare_cells_lane,$(SPARE)/$(1).def))
@grep "^FAIL .*: .*$(spare_fault_$(1))" $(CHECKS)/faults/spare_cells_$(1).log | grep -qvxFf $(SPARE)/good.fail || \
  { echo "spare_cells_$(1): no new FAIL line on '$(spare_fault_$(1))'"; exit 1; }

endef

check-spare-cells-faults:
	@mkdir -p $(CHECKS)/faults $(SPARE)
	$(PYTHON) $(CASES)/spare_cells/make_bad.py $(SPARE_LANE_DEF) $(SPARE) --cluster $(SPARE_FAULT_CLUSTER)
	$(call spare_cells_lane,$(SPARE_LANE_DEF)) > $(SPARE)/good.log 2>&1; echo "good layout: exit $$?"
	@grep -q "^[A-Z]* spare cells lane: largest distance" $(SPARE)/good.log || \
	  { cat $(SPARE)/good.log; echo "spare_cells: the good layout was not checked to the end"; exit 1; }
	@grep "^FAIL .*: " $(SPARE)/good.log > $(SPARE)/good.fail || true
	$(foreach case,$(SPARE_FAULTS),$(call spare_fault,$(case)))
	$(call expect_failure,spare_cells_missing,$(call spare_cells_lane,$(SPARE)/missing.def))

# pins and outline of both abstracts against release 1.1's lists
PINS := $(CHECKS)/pins
PINS_LANE_LEF ?= $(LANE)/views/rsmp_lane.lef
PINS_TOP_LEF ?= $(TOP)/views/rsmp_top.lef
PINS_FAULTS := moved missing layer direction size

.PHONY: check-pins-lane check-pins-top check-pins-faults
checks: check-pins-lane check-pins-top
check-faults: check-pins-faults

check-pins-lane:
	$(PYTHON) scripts/lef_pins.py check flow/pins/rsmp_lane.release_1_1.pins $(PINS_LANE_LEF)

check-pins-top:
	$(PYTHON) scripts/lef_pins.py check flow/pins/rsmp_top.release_1_1.pins $(PINS_TOP_LEF)

# the partition's abstract against its own list, then copies with one change
# each; changed antenna figures must pass
check-pins-faults:
	@mkdir -p $(CHECKS)/faults $(PINS)
	$(PYTHON) scripts/lef_pins.py write $(PINS_LANE_LEF) $(PINS)/good.pins --origin "$(PINS_LANE_LEF) of this build"
	$(PYTHON) $(CASES)/pins/make_bad.py $(PINS_LANE_LEF) $(PINS)
	$(PYTHON) scripts/lef_pins.py check $(PINS)/good.pins $(PINS_LANE_LEF)
	$(PYTHON) scripts/lef_pins.py check $(PINS)/good.pins $(PINS)/antenna.lef
	$(foreach case,$(PINS_FAULTS),$(call pins_fault,$(case)))

# $(call pins_fault,CASE)
define pins_fault
$(call expect_failure,pins_$(1),$(PYTHON) scripts/lef_pins.py check $(PINS)/good.pins $(PINS)/$(1).lef)

endef

.PHONY: check-lock check-lock-faults
checks: check-lock
check-faults: check-lock-faults

# CTRL.LOCK: the model's self-test, the lock run alone and after the
# crossing run, and the requests-meet bench
LOCK := $(CHECKS)/lock
lock_verdict = $(PYTHON) scripts/bench_verdict.py $(1) --test $(or $(2),lock) --uncompared --line "lock checks done"

check-lock:
	@mkdir -p $(LOCK)
	$(PYTHON) tests/model/test_model.py
	$(call simulate,$(BENCH_FILES) $(TOP_RTL_FILES),rsmp_tb,$(LOCK)/lock.log,+test=lock $(STIMULUS_ARGS))
	$(call simulate,$(BENCH_FILES) $(TOP_RTL_FILES),rsmp_tb,$(LOCK)/crossing_lock.log,+test=crossing +then=lock $(STIMULUS_ARGS))
	$(call lock_verdict,$(LOCK)/lock.log)
	$(call lock_verdict,$(LOCK)/crossing_lock.log,crossing) --line "then test lock"
	$(MAKE) --no-print-directory check-requests-meet

# Copies of the sources with one lock fault each
# (tests/cases/lock/make_bad.py). The lock run must fail on every copy of
# LOCK_FAULTS with the error named for it, the requests-meet bench on every
# copy of LOCK_MEET_FAULTS with each case named for it, and the model's
# self-test on every model copy in a lock test. lock_set_late and
# request_kept act only when a reset cuts a transfer, which the lock run
# never does.
LOCK_FAULTS := skew_limit_unlocked epoch_len_unlocked epoch_load_unlocked hresetn_clears reset_keeps \
  power_on_clears drops_irq_en drops_resync_arm no_readback zero_write_clears any_write_locks irq_mask_locked \
  ctrl_locked skew_max_locked status_locked lane_writes_locked lane_clears_locked
lock_error_skew_limit_unlocked := SKEW_LIMIT written while locked
lock_error_epoch_len_unlocked := EPOCH_LEN written while locked
lock_error_epoch_load_unlocked := EPOCH_LOAD written while locked
lock_error_hresetn_clears := CTRL through hresetn
lock_error_reset_keeps := CTRL after the core reset: 0x004
lock_error_power_on_clears := CTRL after the core reset: 0x004
lock_error_drops_irq_en := CTRL written with LOCK, IRQ_EN and RESYNC_ARM
lock_error_drops_resync_arm := CTRL written with LOCK, IRQ_EN and RESYNC_ARM
lock_error_no_readback := CTRL written with LOCK, IRQ_EN and RESYNC_ARM
lock_error_zero_write_clears := CTRL written with 00000000 while locked
lock_error_any_write_locks := CTRL written with bit 2 at 0 before the lock
lock_error_irq_mask_locked := IRQ_MASK written while locked
lock_error_ctrl_locked := CTRL written with 00000000 while locked
lock_error_skew_max_locked := SKEW_MAX written while locked
lock_error_status_locked := STROBE_MISMATCH cleared while locked
lock_error_lane_writes_locked := lane 0 LOOP written while locked
lock_error_lane_clears_locked := lane 3 OVERFLOWS cleared while locked

LOCK_MEET_FAULTS := skew_limit_unlocked epoch_len_unlocked epoch_load_unlocked hresetn_clears power_on_clears \
  drops_irq_en drops_resync_arm no_readback lock_set_late request_kept
lock_case_skew_limit_unlocked := lock_next_transfer
lock_case_epoch_len_unlocked := lock_next_transfer
lock_case_epoch_load_unlocked := lock_next_transfer
lock_case_hresetn_clears := lock_after_reset lock_write_hresetn lock_set_hresetn lock_write_reset_sweep \
  lock_set_reset_sweep
lock_case_power_on_clears := lock_write_core_reset lock_set_core_reset
lock_case_drops_irq_en := lock_next_transfer
lock_case_drops_resync_arm := lock_resync_clear
lock_case_no_readback := lock_resync_clear
lock_case_lock_set_late := lock_set_hresetn lock_set_reset_sweep
lock_case_request_kept := lock_write_core_reset lock_set_core_reset lock_write_reset_sweep lock_set_reset_sweep

LOCK_MODEL_FAULTS := model_skew_limit_unlocked model_no_readback model_zero_write_clears model_reset_keeps \
  model_drops_irq_en

# $(call lock_fault,FAULT)
define lock_fault
$(PYTHON) $(CASES)/lock/make_bad.py $(or $(SOURCE_PREFIX),.) $(LOCK)/faults/$(1) --fault $(1)
$(call simulate,$(BENCH_FILES) -f $(LOCK)/faults/$(1)/files.f,rsmp_tb,$(LOCK)/faults/$(1)/lock.log,+test=lock $(STIMULUS_ARGS))
$(call expect_failure,lock_$(1),$(call lock_verdict,$(LOCK)/faults/$(1)/lock.log))
@grep -q "ERROR $(lock_error_$(1))" $(LOCK)/faults/$(1)/lock.log || { echo "lock_$(1): no error on '$(lock_error_$(1))'"; exit 1; }

endef

# $(call lock_meet_fault,FAULT)
define lock_meet_fault
$(PYTHON) $(CASES)/lock/make_bad.py $(or $(SOURCE_PREFIX),.) $(LOCK)/faults/$(1) --fault $(1)
$(call simulate,$(MEET_BENCH) -f $(LOCK)/faults/$(1)/files.f,rsmp_meet_tb,$(LOCK)/faults/$(1)/meet.log,$(GRADE_ARGS))
$(call expect_failure,lock_meet_$(1),$(PYTHON) scripts/requests_meet.py $(LOCK)/faults/$(1)/meet.log --cases $(SOURCE_PREFIX)tb/rsmp_meet_cases.txt)
@for name in $(lock_case_$(1)); do grep -q "CASE $$name fail" $(LOCK)/faults/$(1)/meet.log || \
  { echo "lock_meet_$(1): case $$name did not fail"; exit 1; }; done

endef

# $(call lock_model_fault,FAULT)
define lock_model_fault
$(PYTHON) $(CASES)/lock/make_bad.py $(or $(SOURCE_PREFIX),.) $(LOCK)/faults/$(1) --fault $(1)
$(call expect_failure,lock_$(1),$(PYTHON) $(LOCK)/faults/$(1)/tests/model/test_model.py)
@grep -q "^FAIL test_lock" $(CHECKS)/faults/lock_$(1).log || { echo "lock_$(1): no lock test failed"; exit 1; }

endef

check-lock-faults:
	@mkdir -p $(CHECKS)/faults $(LOCK)/faults
	$(foreach fault,$(LOCK_FAULTS),$(call lock_fault,$(fault)))
	$(foreach fault,$(LOCK_MEET_FAULTS),$(call lock_meet_fault,$(fault)))
	$(foreach fault,$(LOCK_MODEL_FAULTS),$(call lock_model_fault,$(fault)))

# The benches' search for an hclk edge clear of the core edges, from every
# start phase at both grades' periods, and the periods that a bench run drives
# against its plusargs. The bench measures its core and hclk periods itself.
PERIODS := $(CHECKS)/bench_periods
EDGE_SEARCH_BENCH = $(SOURCE_PREFIX)tb/rsmp_tb_pkg.sv $(SOURCE_PREFIX)tb/rsmp_edge_search_tb.sv
EDGE_SEARCH_PERIODS := 7.5 6.667

.PHONY: check-bench-periods check-bench-periods-faults bench-periods-bad-search bench-periods-bad-bench
checks: check-bench-periods
check-faults: check-bench-periods-faults

# $(call edge_search,NAME,ARGS): one sweep, which passes only with BENCH PASS,
# no error and the simulator's exit status 0
define edge_search
@mkdir -p $(PERIODS)
$(call simulate,$(EDGE_SEARCH_BENCH),rsmp_edge_search_tb,$(PERIODS)/$(1).log,$(2))
@grep "^edge search\|^three tries" $(PERIODS)/$(1).log || true
@grep -q "^BENCH PASS$$" $(PERIODS)/$(1).log && grep -q "^simulator exit 0$$" $(PERIODS)/$(1).log && \
  ! grep -q "ERROR\|BENCH FAIL" $(PERIODS)/$(1).log || \
  { grep "ERROR\|BENCH FAIL" $(PERIODS)/$(1).log | head -5 | sed "s/^/FAIL edge search $(1): /"; \
    echo "FAIL edge search $(1): see $(PERIODS)/$(1).log"; exit 1; }

endef

# $(call period_run,NAME,BENCH FILES,PERIOD NS): the short xcheck run at the
# given core period and the grade's hclk, judged by its verdict and by its
# lines of the periods it drove
define period_run
@mkdir -p $(PERIODS)
$(call simulate,$(2) $(TOP_RTL_FILES),rsmp_tb,$(PERIODS)/$(1).log,+test=xcheck $(STIMULUS_ROOT_ARG) +period_ns=$(3) +hclk_period_ns=$(GRADE_HCLK_NS))
$(PYTHON) scripts/bench_verdict.py $(PERIODS)/$(1).log --test xcheck --uncompared \
  --line "core period $(call period_ps,$(3)) ps as driven, +period_ns $(call period_ps,$(3)) ps" \
  --line "hclk period $(call period_ps,$(GRADE_HCLK_NS)) ps as driven, +hclk_period_ns $(call period_ps,$(GRADE_HCLK_NS)) ps"
endef
period_ps = $(shell $(PYTHON) -c "print(round($(1) * 1000))")

check-bench-periods:
	$(foreach period,$(EDGE_SEARCH_PERIODS),$(call edge_search,search_$(period),+period_ns=$(period) +hclk_period_ns=$(GRADE_HCLK_NS)))
	$(call period_run,xcheck_$(GRADE),$(BENCH_FILES),$(GRADE_PERIOD_NS))

# No clear edge exists with hclk three core periods long and the start at a
# core edge, or with a clearance wider than half the core period, so both
# sweeps must fail. A copy of the bench that drops its read of +period_ns
# must fail its own measurement of the core period at 6.667 ns, where the
# bench itself passes.
PERIODS_BAD_BENCH := $(PERIODS)/ignore_period/rsmp_tb.sv
PERIODS_BAD_NS := 6.667

check-bench-periods-faults:
	@mkdir -p $(CHECKS)/faults $(dir $(PERIODS_BAD_BENCH))
	$(call expect_failure,edge_search_multiple,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
	  bench-periods-bad-search BAD_NAME=multiple BAD_ARGS="+period_ns=7.5 +hclk_period_ns=22.5")
	@grep -q "no hclk edge lies 200 ps clear of the core edges at hclk 22500 ps and core 7500 ps, from 0 ps after" \
	  $(PERIODS)/bad_multiple.log || { echo "edge_search_multiple: no failure from a start at a core edge"; exit 1; }
	$(call expect_failure,edge_search_wide,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
	  bench-periods-bad-search BAD_NAME=wide BAD_ARGS="+period_ns=7.5 +hclk_period_ns=20 +clearance_ps=4000")
	@grep -q "no hclk edge lies 4000 ps clear" $(PERIODS)/bad_wide.log || \
	  { echo "edge_search_wide: no failure on the clearance"; exit 1; }
	$(call period_run,xcheck_good_period,$(BENCH_FILES),$(PERIODS_BAD_NS))
	sed '/core_period_ps = period_plusarg("period_ns", core_period_ps);/d' $(SOURCE_PREFIX)tb/rsmp_tb.sv > $(PERIODS_BAD_BENCH)
	@! cmp -s $(SOURCE_PREFIX)tb/rsmp_tb.sv $(PERIODS_BAD_BENCH) || \
	  { echo "bench_ignores_period: the copy of the bench still reads +period_ns"; exit 1; }
	$(call expect_failure,bench_ignores_period,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
	  bench-periods-bad-bench)
	@grep -q "ERROR core period 7500 ps as driven, +period_ns gives 6667 ps" $(PERIODS)/xcheck_ignore_period.log || \
	  { echo "bench_ignores_period: the run did not fail on the driven core period"; exit 1; }

bench-periods-bad-search:
	$(call edge_search,bad_$(BAD_NAME),$(BAD_ARGS))

bench-periods-bad-bench:
	$(call period_run,xcheck_ignore_period,$(filter-out $(SOURCE_PREFIX)tb/rsmp_tb.sv,$(BENCH_FILES)) $(PERIODS_BAD_BENCH),$(PERIODS_BAD_NS))

# the window, ahb and workload runs at other clock phases and seeds, each
# from a random start state, on the RTL in the two-state simulator
PHASES := $(CHECKS)/clock_phases
PHASES_RUNS := $(CASES)/clock_phases/runs.txt
PHASES_RTL ?= $(TOP_RTL_FILES)
PHASES_TIMEOUT_S ?= 120
VERILATOR ?= verilator
PHASES_MODELS = $(filter-out %/sg13g2_stdcell.v %/sg13g2_udp.v,$(KIT_VERILOG)) $(SOURCE_PREFIX)scripts/clock_gate_cell.sv

.PHONY: check-clock-phases check-clock-phases-faults
checks: check-clock-phases
check-faults: check-clock-phases-faults

check-clock-phases:
	@rm -rf $(PHASES)/obj $(PHASES)/runs && mkdir -p $(PHASES)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --x-initial unique --x-assign unique --top-module rsmp_tb --Mdir $(PHASES)/obj -o bench -j $(SIM_THREADS) \
	  --output-split 20000 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
	  $(PHASES_MODELS) $(PHASES_RTL) $(BENCH_FILES) > $(PHASES)/build.log 2>&1 || \
	  { tail -20 $(PHASES)/build.log; echo "FAIL clock phases: the bench did not build, see $(PHASES)/build.log"; exit 1; }
	$(PYTHON) scripts/clock_phases.py --bench $(PHASES)/obj/bench --runs $(SOURCE_PREFIX)$(PHASES_RUNS) --out $(PHASES)/runs \
	  --period-ns $(GRADE_PERIOD_NS) --timeout-s $(PHASES_TIMEOUT_S) --case-root $(SOURCE_PREFIX)$(GRADE_CASES)/

# the same runs on a copy of the RTL whose STATE reads IDLE one cycle late;
# the window runs of seeds 41, 42 and 43 must fail at their read in the
# first IDLE cycle
PHASES_FAULT := $(PHASES)/idle_late
PHASES_FAULT_RUNS := 41 42 43

check-clock-phases-faults:
	@mkdir -p $(CHECKS)/faults
	$(PYTHON) $(CASES)/clock_phases/make_bad.py $(or $(SOURCE_PREFIX),.) $(PHASES_FAULT)/rtl
	$(call expect_failure,clock_phases_idle_late,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
	  check-clock-phases PHASES=$(PHASES_FAULT) PHASES_RTL="-f $(PHASES_FAULT)/rtl/files.f")
	@for seed in $(PHASES_FAULT_RUNS); do \
	  grep -q "^FAIL window seed $$seed:" $(CHECKS)/faults/clock_phases_idle_late.log && \
	  grep -q "ERROR lane [0-3] STATE reads [0-2] in a cycle after its window copy falls" $(PHASES_FAULT)/runs/window_s$$seed.log || \
	    { echo "clock_phases_idle_late: window seed $$seed did not fail at the read in the first IDLE cycle"; exit 1; }; done

# The constraints as the timer reads them at each speed grade's period,
# against the specification's table of derived figures
checks: check-constraints-table
check-faults: check-constraints-table-faults
.PHONY: check-constraints-table check-constraints-table-faults

CONSTRAINTS := $(CHECKS)/constraints
CONSTRAINTS_LIBS = $(KIT_CELL_LIB_SLOW) $(KIT_SRAM_LIB_SLOW)
CONSTRAINTS_LANE_NETLIST ?= $(LANE)/results/1_synth.v
CONSTRAINTS_TOP_NETLIST ?= $(TOP)/results/1_synth.v
constraints_netlist = $(if $(filter lane,$(1)),$(CONSTRAINTS_LANE_NETLIST),$(CONSTRAINTS_TOP_NETLIST))

# $(call constraints_dump,LEVEL,SDC,OUT): the partition is an empty box in the top
define constraints_dump
DUMP_LIBS="$(CONSTRAINTS_LIBS)" DUMP_NETLIST=$(call constraints_netlist,$(1)) DUMP_TOP=rsmp_$(1) DUMP_SDC=$(2) DUMP_OUT=$(3) \
  $(call place_and_route,scripts/constraints_dump.tcl,$(basename $(3)).log)
endef

# $(call constraints_table,LEVEL,GRADE,SDC), one command
define constraints_table
( $(call constraints_dump,$(1),$(3),$(dir $(3))$(1)_$(2).read.sdc) && \
  $(PYTHON) scripts/constraints_table.py table $(dir $(3))$(1)_$(2).read.sdc --spec doc/specification.rst \
  --settings flow/settings.tcl --level rsmp_$(1) --grade $(2) )
endef

# $(call constraints_grade,LEVEL,GRADE,PERIOD)
define constraints_grade
$(PYTHON) scripts/grade_sdc.py constraints/rsmp_$(1).func.sdc $(CONSTRAINTS)/rsmp_$(1).$(2).sdc $(3) && \
  $(call constraints_table,$(1),$(2),$(CONSTRAINTS)/rsmp_$(1).$(2).sdc) &&
endef

check-constraints-table: $(CONSTRAINTS_LANE_NETLIST) $(CONSTRAINTS_TOP_NETLIST)
	@mkdir -p $(CONSTRAINTS)
	$(foreach grade,$(GRADE_PERIODS),$(foreach level,lane top,$(call constraints_grade,$(level),$(firstword $(subst :, ,$(grade))),$(lastword $(subst :, ,$(grade)))))) true

# At 6.667 ns a copy whose window synchronizer bound still reads 7.5 ns, and
# one whose hresetn bound leaves out the AHB input delay, must fail, and so
# must the comparison of the partition's constraints read at the two grades.
check-constraints-table-faults: $(CONSTRAINTS_LANE_NETLIST) $(CONSTRAINTS_TOP_NETLIST)
	@mkdir -p $(CONSTRAINTS)/bad $(CHECKS)/faults
	$(PYTHON) scripts/grade_sdc.py constraints/rsmp_lane.func.sdc $(CONSTRAINTS)/bad/rsmp_lane.150.sdc 6.667
	sed -i 's/^set_max_delay \$$core_period \(.*window_first_stage\)$$/set_max_delay 7.5 \1/' $(CONSTRAINTS)/bad/rsmp_lane.150.sdc
	grep -q "^set_max_delay 7.5 .*window_first_stage" $(CONSTRAINTS)/bad/rsmp_lane.150.sdc
	$(call expect_failure,constraints_window_literal,$(call constraints_table,lane,150,$(CONSTRAINTS)/bad/rsmp_lane.150.sdc))
	$(PYTHON) scripts/grade_sdc.py constraints/rsmp_top.func.sdc $(CONSTRAINTS)/bad/rsmp_top.150.sdc 6.667
	sed -i 's/^set_max_delay \[expr {\$$ahb_budget + \$$core_period}\] \(.*hresetn.*\)$$/set_max_delay $$core_period \1/' $(CONSTRAINTS)/bad/rsmp_top.150.sdc
	grep -q "^set_max_delay \$$core_period .*hresetn" $(CONSTRAINTS)/bad/rsmp_top.150.sdc
	$(call expect_failure,constraints_hresetn_period,$(call constraints_table,top,150,$(CONSTRAINTS)/bad/rsmp_top.150.sdc))
	$(PYTHON) scripts/grade_sdc.py constraints/rsmp_lane.func.sdc $(CONSTRAINTS)/bad/rsmp_lane.133.sdc 7.5
	$(call constraints_dump,lane,$(CONSTRAINTS)/bad/rsmp_lane.133.sdc,$(CONSTRAINTS)/bad/lane_133.read.sdc)
	$(call expect_failure,constraints_grades_differ,$(PYTHON) scripts/constraints_table.py same $(CONSTRAINTS)/bad/lane_133.read.sdc $(CONSTRAINTS)/bad/lane_150.read.sdc)

# The top's GDS, partitions and SRAMs included, under a stricter copy of the
# kit's antenna deck, which counts a diode at each metal only once the layers
# up to it join the diode
checks: check-antenna-strict
check-faults: check-antenna-strict-faults
.PHONY: check-antenna-strict check-antenna-strict-faults

ANTENNA := $(CHECKS)/antenna
ANTENNA_KIT_DECK = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_GDS ?= $(TOP)/results/6_final.gds
ANTENNA_THREADS ?= 8

# $(call antenna_strict,GDS,TOP_CELL,NAME)
define antenna_strict
( rm -f $(ANTENNA)/$(3).lyrdb; klayout -b -r $(ANTENNA)/strict.drc -rd input=$(abspath $(1)) -rd topcell=$(2) \
    -rd report=$(abspath $(ANTENNA)/$(3).lyrdb) \
    -rd threads=$(ANTENNA_THREADS) > $(ANTENNA)/$(3).log 2>&1 || { tail -5 $(ANTENNA)/$(3).log; exit 1; } ) && \
  $(PYTHON) scripts/antenna_strict.py judge $(ANTENNA)/$(3).lyrdb --log $(ANTENNA)/$(3).log
endef

$(ANTENNA)/strict.drc: $(ANTENNA_KIT_DECK) scripts/antenna_strict.py
	@mkdir -p $(ANTENNA)
	$(PYTHON) scripts/antenna_strict.py deck $< $@

check-antenna-strict: $(ANTENNA)/strict.drc $(ANTENNA_GDS)
	$(call antenna_strict,$(ANTENNA_GDS),rsmp_top,top)

check-antenna-strict-faults: $(ANTENNA)/strict.drc
	@mkdir -p $(CHECKS)/faults
	$(PYTHON_EXE) tests/cases/antenna/make_bad.py $(KIT_CELL_GDS) $(ANTENNA)/bad.gds
	$(call expect_failure,antenna_long_input,$(call antenna_strict,$(ANTENNA)/bad.gds,antenna_bad,bad))
	grep -q "^FAIL antenna: 14 antenna violations" $(CHECKS)/faults/antenna_long_input.log

.PHONY: cases check-grade-133 check-grade-133-faults check-grade-133-benches check-signoff-133 check-signoff-133-faults grade-133-runs
checks: check-grade-133 check-grade-133-benches check-signoff-133
check-faults: check-grade-133-faults check-signoff-133-faults

# Both case roots regenerated from the model, each case checked for its
# decision. Run it again after a change of the model.
cases:
	$(PYTHON) model/cases.py --all
	$(PYTHON) model/cases.py --grade 150 --all

# The 133 MHz grade on the same RTL: every bench run of both levels' design
# descriptions at 7.5 ns on the cases under tests/cases, and the two compared
# cases that neither list runs. Each level builds the bench from its own
# description's files. The other simulator's own plusargs (+verilator+...)
# are left out, so these runs start from unknown values.
GRADE_133 := $(CHECKS)/grade_133
GRADE_133_PERIOD := $(patsubst 133:%,%,$(filter 133:%,$(GRADE_PERIODS)))
GRADE_133_PS = $(call period_ps,$(GRADE_133_PERIOD))
GRADE_133_LEVELS := rsmp_lane rsmp_top
GRADE_133_MORE := settle epoch_minimum
GRADE_133_UNCOMPARED := xcheck crossing

level_json = $(SOURCE_PREFIX)designs/$(1).json
level_files = $(addprefix $(SOURCE_PREFIX),$(shell $(PYTHON) -c "import json; design = json.load(open('$(call level_json,$(1))')); \
  print(' '.join(design['files'] + design['bench']['files']))"))
level_runs = $(shell $(PYTHON) -c "import json; \
  print(' '.join(run.replace(' ', ',') for run in json.load(open('$(call level_json,$(1))'))['bench']['plusargs']))")

# a run's plusargs without case root and simulator options, its name from
# their values (crossing.lock), its test and the case that it reads
run_args = $(filter-out +case_root=% +verilator+%,$(subst $(comma),$(space),$(1)))
run_name = $(subst $(space),.,$(strip $(foreach arg,$(call run_args,$(1)),$(lastword $(subst =,$(space),$(arg))))))
run_test = $(firstword $(subst ., ,$(1)))
run_case = $(if $(wildcard $(SOURCE_PREFIX)$(CASES)/$(call run_test,$(1))/case.json),$(call run_test,$(1)),workload)

grade_133_names = $(foreach run,$(call level_runs,$(1)),$(call run_name,$(run))) $(if $(filter rsmp_top,$(1)),$(GRADE_133_MORE))
grade_133_args = $(call run_args,$(firstword $(foreach run,$(call level_runs,$(1)),$(if $(filter $(2),$(call run_name,$(run))),$(run))) \
  $(if $(filter $(2),$(GRADE_133_MORE)),+test=$(2))))
GRADE_133_LOGS = $(foreach level,$(GRADE_133_LEVELS),$(foreach name,$(call grade_133_names,$(level)),$(GRADE_133)/$(level)/$(name).log))

# $(call grade_133_verdict,LOG,NAME)
grade_133_verdict = $(PYTHON) scripts/bench_verdict.py $(1) --test $(call run_test,$(2)) \
  $(if $(filter $(2),$(GRADE_133_UNCOMPARED)),--uncompared) --line "core period $(GRADE_133_PS) ps as driven" \
  --line "from $(SOURCE_PREFIX)$(CASES)/$(call run_case,$(2))"

# $(call grade_133_level,LEVEL): the level's run list must not be empty
define grade_133_level
@test -n "$(strip $(call level_runs,$(1)))" || { echo "FAIL grade 133: no bench run read from $(call level_json,$(1))"; exit 1; }

endef

# a level whose run list can not be read fails the check
check-grade-133:
	$(foreach level,$(GRADE_133_LEVELS),$(call grade_133_level,$(level)))
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) grade-133-runs
	$(foreach level,$(GRADE_133_LEVELS),$(foreach name,$(call grade_133_names,$(level)),\
	  $(call grade_133_verdict,$(GRADE_133)/$(level)/$(name).log,$(name)) && )) true

grade-133-runs: $(GRADE_133_LOGS)

$(GRADE_133)/%.log: FORCE
	@mkdir -p $(@D)
	$(call simulate,$(call level_files,$(*D)),rsmp_tb,$@,$(call grade_133_args,$(*D),$(*F)) +period_ns=$(GRADE_133_PERIOD) \
	  +case_root=$(SOURCE_PREFIX)$(CASES)/)

# a run of the 150 MHz workload at its own period, and xcheck at 6.667 ns,
# must each fail the verdict of the 133 MHz runs
GRADE_133_BAD := $(GRADE_133)/bad
GRADE_150_PERIOD := $(patsubst 150:%,%,$(filter 150:%,$(GRADE_PERIODS)))

check-grade-133-faults:
	@mkdir -p $(CHECKS)/faults $(GRADE_133_BAD)
	$(call simulate,$(call level_files,rsmp_top),rsmp_tb,$(GRADE_133_BAD)/workload.log,+test=workload +period_ns=$(GRADE_150_PERIOD) \
	  +case_root=$(SOURCE_PREFIX)$(CASES)/grade_150/)
	$(call expect_failure,grade_133_workload_150,$(call grade_133_verdict,$(GRADE_133_BAD)/workload.log,workload))
	grep -q "no line with 'from $(SOURCE_PREFIX)$(CASES)/workload'" $(CHECKS)/faults/grade_133_workload_150.log
	$(call simulate,$(call level_files,rsmp_lane),rsmp_tb,$(GRADE_133_BAD)/xcheck.log,+test=xcheck +period_ns=$(GRADE_150_PERIOD) \
	  +case_root=$(SOURCE_PREFIX)$(CASES)/)
	$(call expect_failure,grade_133_xcheck_150,$(call grade_133_verdict,$(GRADE_133_BAD)/xcheck.log,xcheck))
	grep -q "no line with 'core period $(GRADE_133_PS) ps as driven'" $(CHECKS)/faults/grade_133_xcheck_150.log

# The own bench checks again at the 133 MHz grade, in a folder of their own
GRADE_133_CHECKS := check-reset-crossings check-requests-meet check-sync-jitter check-clock-phases check-lock \
  check-register-writes check-marker-record check-resync-cycle check-slip-latency check-bench-periods check-xcheck \
  check-advance-parity check-num-lags

check-grade-133-benches:
	$(MAKE) --no-print-directory -k GRADE=133 CHECKS=$(CHECKS)/grade_133_checks SIM_THREADS=1 $(GRADE_133_CHECKS)

# The sign-off's design and bench checks of both levels on the 7.5 ns copy
# that make signoff-grade GRADE=133 also writes. Building the bench takes
# most of a level's run, so the levels run side by side. The gate-level,
# coverage and mutant checks of the copy are left to make signoff-grade.
SIGNOFF_133 := $(CHECKS)/signoff_133
SIGNOFF_133_JOBS ?= 2

# $(call signoff_133_copy,DIR): the configuration copies of both levels
signoff_133_copy = $(foreach level,$(SIGNOFF_LEVELS),$(PYTHON) scripts/grade_config.py signoff/$(level).toml --period $(GRADE_133_PERIOD) \
  --case-root $(CASES)/ --out $(1) && ) true

# $(call signoff_133_verdict,REPORT,CONFIG DIR,LEVEL)
signoff_133_verdict = $(PYTHON) scripts/bench_verdict.py --report $(1) --design $(2)/$(3).json --period-ns $(GRADE_133_PERIOD)

check-signoff-133:
	@rm -rf $(SIGNOFF_133) && mkdir -p $(SIGNOFF_133)
	$(call signoff_133_copy,$(SIGNOFF_133)/config)
	$(foreach level,$(SIGNOFF_LEVELS),signoff run $(SIGNOFF_133)/config/$(level).toml --only design,bench -j $(SIGNOFF_133_JOBS) \
	  --out $(SIGNOFF_133)/$(level) > $(SIGNOFF_133)/$(level).log 2>&1 &) wait
	$(foreach level,$(SIGNOFF_LEVELS),tail -n 1 $(SIGNOFF_133)/$(level).log; \
	  $(call signoff_133_verdict,$(SIGNOFF_133)/$(level)/report.json,$(SIGNOFF_133)/config,$(level)) && ) true

# Reports of the design check alone, with a bench check added: the good one
# must pass, and a failed run, a clock at 6.667 ns, a FAIL verdict, a missing
# bench check and the sign-off's own configuration in place of the copy must
# each fail.
SIGNOFF_133_BAD := $(CHECKS)/signoff_133_bad

# $(call signoff_133_plant,REPORT,OUT,RUN STATUS,PERIOD,VERDICT)
define signoff_133_plant
$(PYTHON) -c "import json, sys; report = json.load(open(sys.argv[1])); report['verdict'] = sys.argv[5]; \
  report['checks']['bench'] = {'status': sys.argv[3], 'items': [{'name': 'run/test=workload', 'status': sys.argv[3], 'text': 'BENCH PASS'}, \
  {'name': 'clock/core_clk', 'status': 'pass', 'text': 'period_ns is %s; the runs applied %s ns' % (sys.argv[4], sys.argv[4])}]}; \
  json.dump(report, open(sys.argv[2], 'w'), indent=1)" $(1) $(2) $(3) $(4) $(5)
endef

check-signoff-133-faults:
	@rm -rf $(SIGNOFF_133_BAD) && mkdir -p $(CHECKS)/faults $(SIGNOFF_133_BAD)
	$(call signoff_133_copy,$(SIGNOFF_133_BAD)/config)
	signoff run $(SIGNOFF_133_BAD)/config/rsmp_top.toml --only design --out $(SIGNOFF_133_BAD)/copy > $(SIGNOFF_133_BAD)/copy.log 2>&1
	signoff run signoff/rsmp_top.toml --only design --out $(SIGNOFF_133_BAD)/own > $(SIGNOFF_133_BAD)/own.log 2>&1
	$(call signoff_133_plant,$(SIGNOFF_133_BAD)/copy/report.json,$(SIGNOFF_133_BAD)/good.json,pass,$(GRADE_133_PERIOD),PARTIAL)
	$(call signoff_133_verdict,$(SIGNOFF_133_BAD)/good.json,$(SIGNOFF_133_BAD)/config,rsmp_top)
	$(call signoff_133_plant,$(SIGNOFF_133_BAD)/copy/report.json,$(SIGNOFF_133_BAD)/run_failed.json,fail,$(GRADE_133_PERIOD),PARTIAL)
	$(call signoff_133_plant,$(SIGNOFF_133_BAD)/copy/report.json,$(SIGNOFF_133_BAD)/period_150.json,pass,$(GRADE_150_PERIOD),PARTIAL)
	$(call signoff_133_plant,$(SIGNOFF_133_BAD)/copy/report.json,$(SIGNOFF_133_BAD)/verdict_fail.json,pass,$(GRADE_133_PERIOD),FAIL)
	cp $(SIGNOFF_133_BAD)/copy/report.json $(SIGNOFF_133_BAD)/bench_missing.json
	$(call signoff_133_plant,$(SIGNOFF_133_BAD)/own/report.json,$(SIGNOFF_133_BAD)/own_config.json,pass,$(GRADE_133_PERIOD),PARTIAL)
	$(foreach case,run_failed period_150 verdict_fail bench_missing own_config,$(call signoff_133_fault,$(case)))

# $(call signoff_133_fault,CASE): the verdict must fail on the planted report
define signoff_133_fault
$(call expect_failure,signoff_133_$(1),$(call signoff_133_verdict,$(SIGNOFF_133_BAD)/$(1).json,$(SIGNOFF_133_BAD)/config,rsmp_top))

endef

# Every timed path between the clocks that a level's synchronizers join, at
# the slow corner: core_clk and hclk at the top, flat with the partitions, and
# lane_clk and core_clk in the partition. In mode func each is a bound without
# clock latency with no hold check, so every synchronizer's first stage is in
# the constraints' crossing lists, and a scan data input among them is held
# by scan_en at 0; in mode shift the scan path through the lockup latch is
# timed in full. The planted cases drop the top's func scan data bounds and
# the partition's receive window bound.
CROSSINGS := $(CHECKS)/clock_crossings
CROSSING_NETLISTS ?= $(CLOCK_LANE_NETLIST) $(CLOCK_TOP_NETLIST)
CROSSING_SPEF ?= $(subst {corner},slow,$(CLOCK_TOP_SPEF)) $(subst {corner},slow,$(CLOCK_LANE_SPEF))
CROSSING_LANE_NETLISTS ?= $(CLOCK_LANE_NETLIST)
CROSSING_LANE_SPEF ?= $(subst {corner},slow,$(CLOCK_LANE_SPEF))

# $(call clock_crossings,NAME,MODE,SDC): the top
define clock_crossings
$(call clock_crossings_level,$(1),$(2),$(3),rsmp_top,$(CROSSING_NETLISTS),$(CROSSING_SPEF),core_clk hclk,u_lane0 u_lane1 u_lane2 u_lane3)
endef

# $(call clock_crossings_lane,NAME,MODE,SDC): the partition
define clock_crossings_lane
$(call clock_crossings_level,$(1),$(2),$(3),rsmp_lane,$(CROSSING_LANE_NETLISTS),$(CROSSING_LANE_SPEF),lane_clk core_clk,)
endef

# $(call clock_crossings_level,NAME,MODE,SDC,DESIGN,NETLISTS,SPEF,CLOCKS,PARTITIONS)
define clock_crossings_level
@mkdir -p $(CROSSINGS)
CROSSING_LABEL=$(1) CROSSING_DESIGN=$(4) CROSSING_NETLISTS="$(5)" \
  CROSSING_LIBS="$(call clock_libs,slow)" CROSSING_SPEF="$(6)" CROSSING_SDC=$(3) \
  CROSSING_CLOCKS="$(7)" CROSSING_MODE=$(2) CROSSING_PARTITIONS="$(8)" \
  CROSSING_OUT=$(CROSSINGS)/$(1).txt $(call timing_session,scripts/clock_crossings.tcl,$(CROSSINGS)/$(1).log,$(CLOCK_THREADS))
@grep -q "^PASS clock crossings $(1)$$" $(CROSSINGS)/$(1).log || { echo "FAIL clock crossings $(1): no verdict in $(CROSSINGS)/$(1).log"; exit 1; }
$(PYTHON) scripts/clock_crossings.py $(CROSSINGS)/$(1).txt --mode $(2)
endef

.PHONY: check-clock-crossings check-clock-crossings-faults clock-crossings-unbounded clock-crossings-lane-unbounded
checks: check-clock-crossings
check-faults: check-clock-crossings-faults

check-clock-crossings:
	$(call clock_crossings,func,func,constraints/rsmp_top.func.sdc)
	$(call clock_crossings,shift,shift,constraints/rsmp_top.shift.sdc)
	$(call clock_crossings_lane,lane_func,func,constraints/rsmp_lane.func.sdc)
	$(call clock_crossings_lane,lane_shift,shift,constraints/rsmp_lane.shift.sdc)

clock-crossings-unbounded:
	@mkdir -p $(CROSSINGS)
	sed '/^# scan data between clocks$$/,$$d' constraints/rsmp_top.func.sdc > $(CROSSINGS)/unbounded.sdc
	$(call clock_crossings,unbounded,func,$(CROSSINGS)/unbounded.sdc)

# the partition's constraints without the receive window's first stage
clock-crossings-lane-unbounded:
	@mkdir -p $(CROSSINGS)
	grep -v 'window_first_stage' constraints/rsmp_lane.func.sdc > $(CROSSINGS)/lane_unbounded.sdc
	! cmp -s constraints/rsmp_lane.func.sdc $(CROSSINGS)/lane_unbounded.sdc
	$(call clock_crossings_lane,lane_unbounded,func,$(CROSSINGS)/lane_unbounded.sdc)

check-clock-crossings-faults:
	@mkdir -p $(CHECKS)/faults
	$(call expect_failure,clock_crossings_unbounded,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) clock-crossings-unbounded)
	$(call expect_failure,clock_crossings_lane_unbounded,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) clock-crossings-lane-unbounded)
	grep -q "^FAIL clock crossings func: max synchronous check core_clk to lane_clk: .*u_window_sync.stage1_q" $(CHECKS)/faults/clock_crossings_lane_unbounded.log

# The bench's workload test on the case num_lags_12 with every partition's
# correlator at NUM_LAGS 12 (scripts/num_lags_probe.sv), at the grade's
# period. The top builds its partitions at NUM_LAGS 4 and the sign-off bench
# overrides no parameter, so only this run reaches the other end of the range.
# Two planted copies must fail: the pilot generator that takes the newest
# tap's chip at an epoch index from s(NUM_LAGS - 1 + c) instead of
# s(NUM_LAGS - 1 - c), and the case run on the partitions at their default.
NUM_LAGS_RUN := $(CHECKS)/num_lags
.PHONY: check-num-lags check-num-lags-faults
checks: check-num-lags
check-faults: check-num-lags-faults

# $(call num_lags_run,RTL FILES,LOG)
num_lags_run = $(call simulate,$(SOURCE_PREFIX)scripts/num_lags_probe.sv $(BENCH_FILES) $(1),rsmp_num_lags_probe,$(2),+test=workload +case=num_lags_12 $(BENCH_ARGS))
num_lags_verdict = $(PYTHON) scripts/bench_verdict.py $(1) --test workload --line "from $(SOURCE_PREFIX)$(GRADE_CASES)/num_lags_12"

check-num-lags:
	@mkdir -p $(NUM_LAGS_RUN)
	$(call num_lags_run,$(TOP_RTL_FILES),$(NUM_LAGS_RUN)/run.log)
	$(call num_lags_verdict,$(NUM_LAGS_RUN)/run.log) --line "partition NUM_LAGS 12 12 12 12"

check-num-lags-faults:
	@mkdir -p $(NUM_LAGS_RUN)/newest_chip $(NUM_LAGS_RUN)/default_lags $(CHECKS)/faults
	sed 's/pilot_state(NUM_LAGS - 1 - CENTRE)/pilot_state(NUM_LAGS - 1 + CENTRE)/' $(SOURCE_PREFIX)rtl/lane/lane_pilot.sv \
	  > $(NUM_LAGS_RUN)/newest_chip/lane_pilot.sv
	! cmp -s $(SOURCE_PREFIX)rtl/lane/lane_pilot.sv $(NUM_LAGS_RUN)/newest_chip/lane_pilot.sv
	$(call num_lags_run,$(filter-out %/lane_pilot.sv,$(TOP_RTL_FILES)) $(NUM_LAGS_RUN)/newest_chip/lane_pilot.sv,$(NUM_LAGS_RUN)/newest_chip/run.log)
	$(call expect_failure,num_lags_newest_chip,$(call num_lags_verdict,$(NUM_LAGS_RUN)/newest_chip/run.log))
	grep -q "mismatches" $(CHECKS)/faults/num_lags_newest_chip.log
	$(call simulate,$(BENCH_FILES) $(TOP_RTL_FILES),rsmp_tb,$(NUM_LAGS_RUN)/default_lags/run.log,+test=workload +case=num_lags_12 $(BENCH_ARGS))
	$(call expect_failure,num_lags_default_lags,$(call num_lags_verdict,$(NUM_LAGS_RUN)/default_lags/run.log))
	grep -q "mismatches" $(CHECKS)/faults/num_lags_default_lags.log

# An advance slip from an even and from an odd net on every lane, compared
# at a later epoch (tests/cases/advance_parity): the contention run of the
# bench on that case, at the grade's period. No sign-off run can carry the
# case, so it runs here. The planted copy holds bit 0 of lane 2's advanced
# net at 0, which the sign-off runs at 150 MHz let pass.
ADVANCE := $(CHECKS)/advance_parity
.PHONY: check-advance-parity check-advance-parity-faults
checks: check-advance-parity
check-faults: check-advance-parity-faults

check-advance-parity:
	@mkdir -p $(ADVANCE)
	$(call simulate,$(BENCH_FILES) $(TOP_RTL_FILES),rsmp_tb,$(ADVANCE)/run.log,+test=contention +case=advance_parity $(BENCH_ARGS))
	$(PYTHON) scripts/bench_verdict.py $(ADVANCE)/run.log --test contention --line "from $(SOURCE_PREFIX)$(GRADE_CASES)/advance_parity"

check-advance-parity-faults:
	@mkdir -p $(ADVANCE)/even_lost $(CHECKS)/faults
	sed 's/^\(    assign advanced = \)\(.*\);$$/\1(\2) \& (lane == 2 ? 12'"'"'hffe : 12'"'"'hfff);/' rtl/top/top_count_check.sv > $(ADVANCE)/even_lost/top_count_check.sv
	! cmp -s rtl/top/top_count_check.sv $(ADVANCE)/even_lost/top_count_check.sv
	$(call simulate,$(BENCH_FILES) $(filter-out %/top_count_check.sv,$(TOP_RTL_FILES)) $(ADVANCE)/even_lost/top_count_check.sv,rsmp_tb,$(ADVANCE)/even_lost/run.log,+test=contention +case=advance_parity $(BENCH_ARGS))
	$(call expect_failure,advance_parity_even_lost,$(PYTHON) scripts/bench_verdict.py $(ADVANCE)/even_lost/run.log --test contention)
