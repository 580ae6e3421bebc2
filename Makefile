SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

NUM_CORES := 8
PYTHON ?= python3
BUILD := build
KIT := $(BUILD)/kit
LANE := $(BUILD)/rsmp_lane
TOP := $(BUILD)/rsmp_top
OUTLINE := $(BUILD)/outline

comma := ,
empty :=
space := $(empty) $(empty)

# Speed grades, each with its core and lane clock period in ns. The
# constraints are the 150 MHz grade's, and another grade lays out from a copy
# with its own periods.
GRADE ?= 150
GRADE_PERIODS := 133:7.5 150:6.667
GRADE_PERIOD = $(patsubst $(GRADE):%,%,$(filter $(GRADE):%,$(GRADE_PERIODS)))
SDC_DIR := $(if $(filter 150,$(GRADE)),constraints,$(BUILD)/grade_$(GRADE)/constraints)
ifneq ($(SDC_DIR),constraints)
ifeq ($(GRADE_PERIOD),)
$(error no period for speed grade $(GRADE); the grades are $(GRADE_PERIODS))
endif
# GRADE_SDC_EXTRA_<file stem> appends a trial's lines to that file's copy.
# The copy is rewritten only when its content changes.
$(SDC_DIR)/%.sdc: constraints/%.sdc scripts/grade_sdc.py FORCE
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/grade_sdc.py $< $@ $(GRADE_PERIOD) $(addprefix --append ,$(GRADE_SDC_EXTRA_$*))
endif

include tools/tools.mk
-include $(KIT)/kit.mk

export KIT_DIR := $(KIT)
export FLOW_DIR := flow
export NUM_CORES
export OUTLINE_FILE := $(OUTLINE)/outline.tcl

# packages ahead of the modules that import them
rtl_files = $(filter %_pkg.sv,$(sort $(wildcard $(1)/*.sv))) $(filter-out %_pkg.sv,$(sort $(wildcard $(1)/*.sv)))
COMMON_RTL := $(call rtl_files,rtl/common)
LANE_RTL := $(COMMON_RTL) $(call rtl_files,rtl/lane)
TOP_RTL := $(LANE_RTL) $(call rtl_files,rtl/top)
KIT_FILES := $(KIT)/kit.tcl $(KIT)/rc.tcl $(KIT)/tracks.tcl
KIT_SOURCES := $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_SRAM_LEF) \
  $(KIT_CELL_LIB_SLOW) $(KIT_SRAM_LIB_SLOW) $(KIT_CELL_LIB_TYP) $(KIT_SRAM_LIB_TYP) \
  $(KIT_CELL_LIB_FAST) $(KIT_SRAM_LIB_FAST)
LAYOUT_COMMON := flow/common.tcl flow/settings.tcl $(LAYOUT_TOOL_FILES) $(KIT_FILES) $(KIT_SOURCES)

.PHONY: all kit wire-rules wire-rules-route synth floorplan place views ci ci-flow check-floorplan-lane check-floorplan-top images clean FORCE \
  synth-lane floorplan-lane place-lane views-lane cts-lane route-lane finish-lane \
  synth-top floorplan-top place-top cts-top route-top finish-top clock-eco-lane clock-eco-top eco-lane eco-top eco-trial-lane eco-faults handoff-faults \
  check-handoff check-handoff-lane check-handoff-top check-handoff-partition signoff-verdict-faults \
  handoff handoff-lane handoff-top equivalence-lane outline signoff excerpts

all: handoff images

# short excerpts of the last sign-off reports, committed with the results
excerpts:
	@mkdir -p signoff/excerpts
	for level in $(SIGNOFF_LEVELS); do \
	  $(PYTHON) scripts/signoff_excerpt.py $(BUILD)/signoff/$$level/report.json signoff/excerpts/$$level.txt; done

# The whole sign-off, the partition first and then the top, followed by
# every own check on those layouts. Each runs whatever the others gave, and the verdict is
# judged at the end: each level must give SIGNOFF PASS, or SIGNOFF OPEN with
# only items of signoff/pending, and each own check must pass or be listed
# there under its target's name without check- (check-rc-correlation as
# rc_correlation). SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
SIGNOFF_LEVELS := rsmp_lane rsmp_top
OWN_GROUPS := checks check-correlation check-handoff
OWN_STATUS := $(BUILD)/signoff/own_checks.status
RELEASE_TOP = $(TOP)
FINAL_FILES = LANE_NETLIST=$(LANE)/results/6_final.v TOP_NETLIST=$(RELEASE_TOP)/results/6_final.v \
  LANE_DEF=$(LANE)/results/6_final.def TOP_DEF=$(RELEASE_TOP)/results/6_final.def \
  TOP_SCAN_REPORT=$(RELEASE_TOP)/reports/scan_chains.rpt POWER_TOP_FINAL=$(RELEASE_TOP)/results/6_final \
  CLOCK_TOP_NETLIST=$(RELEASE_TOP)/results/6_final.v CLOCK_TOP_SPEF='$(RELEASE_TOP)/results/6_final.{corner}.spef' \
  FLAT_TOP_NETLIST=$(RELEASE_TOP)/results/6_final.v FLAT_TOP_SPEF='$(RELEASE_TOP)/results/6_final.{corner}.spef' \
  SPARE_TOP_DEF=$(RELEASE_TOP)/results/6_final.def PINS_TOP_LEF=$(RELEASE_TOP)/views/rsmp_top.lef \
  CHECKED_TOP_HANDOFF=$(RELEASE_TOP)/handoff HANDOFF_PARENT=$(RELEASE_TOP)
signoff: handoff-lane handoff-top
	@mkdir -p $(BUILD)/signoff && rm -f $(OWN_STATUS)
	$(foreach level,$(SIGNOFF_LEVELS),rm -f $(BUILD)/signoff/$(level)/report.json; signoff run signoff/$(level).toml $(SIGNOFF_FLAGS);) true
	@for group in $(OWN_GROUPS); do \
	  targets=$$($(MAKE) -pq --no-print-directory $$group 2>/dev/null | sed -n "s/^$$group: *//p"); \
	  [ -n "$$targets" ] || targets=$$group; \
	  for target in $$targets; do \
	    echo "== $$target"; $(MAKE) --no-print-directory $$target $(FINAL_FILES); echo "$$target $$?" >> $(OWN_STATUS); \
	  done; \
	done
	-$(MAKE) --no-print-directory excerpts
	$(call signoff_verdict,signoff/pending,$(foreach level,$(SIGNOFF_LEVELS),$(level)=$(BUILD)/signoff/$(level)/report.json),$(OWN_STATUS))

# The function checks of sign-off at another speed grade, from a
# configuration outside signoff/ with the grade's clock periods and case
# root and the release's netlists: make signoff-grade GRADE=133
GRADE_CONFIG := $(BUILD)/grade_$(GRADE)/signoff
GRADE_SIGNOFF_FLAGS ?=
.PHONY: signoff-grade
signoff-grade:
	@test "$(GRADE)" != 150 || { echo "signoff-grade: GRADE=150 is the sign-off's own grade, run make signoff"; exit 1; }
	$(foreach level,$(SIGNOFF_LEVELS),$(PYTHON) scripts/grade_config.py signoff/$(level).toml --period $(GRADE_PERIOD) \
	  --case-root $(GRADE_CASES)/ --out $(GRADE_CONFIG) && ) true
	status=0; for level in $(SIGNOFF_LEVELS); do \
	  signoff run $(GRADE_CONFIG)/$$level.toml --only design,bench,gatesim,coverage,mutants \
	    $(GRADE_SIGNOFF_FLAGS) --out $(BUILD)/signoff_grade_$(GRADE)/$$level || status=1; done; exit $$status

# $(call signoff_verdict,PENDING,NAME=REPORT ...,OWN_STATUS)
signoff_verdict = $(PYTHON) scripts/signoff_verdict.py --pending $(1) $(foreach report,$(2),--report $(report)) --own $(3)

# the verdict on small reports: listed items pass, and an unlisted open item,
# a failing or partial level, a missing report, a failing own check and a
# listed own check that passes each fail it
VERDICT_CASES := $(BUILD)/signoff_verdict
signoff-verdict-faults:
	$(PYTHON) tests/cases/signoff_verdict/make_cases.py $(VERDICT_CASES)
	$(call signoff_verdict,$(VERDICT_CASES)/pending,rsmp_lane=$(VERDICT_CASES)/lane_pass.json rsmp_top=$(VERDICT_CASES)/top_open_listed.json,$(VERDICT_CASES)/own_good.status)
	$(foreach case,top_open_unlisted:own_good top_fail:own_good top_partial:own_good missing:own_good \
	  top_open_listed:own_failing top_open_listed:own_listed_passing,$(call verdict_fault,$(firstword $(subst :, ,$(case))),$(lastword $(subst :, ,$(case)))))

# $(call verdict_fault,TOP_REPORT,OWN_STATUS): the verdict must fail
define verdict_fault
@if $(call signoff_verdict,$(VERDICT_CASES)/pending,rsmp_lane=$(VERDICT_CASES)/lane_pass.json rsmp_top=$(VERDICT_CASES)/$(1).json,$(VERDICT_CASES)/$(2).status) \
  > $(VERDICT_CASES)/$(1).$(2).log; then cat $(VERDICT_CASES)/$(1).$(2).log; echo "signoff-verdict-faults $(1) $(2): passed, expected a failure"; exit 1; fi; \
grep "^FAIL" $(VERDICT_CASES)/$(1).$(2).log; echo "signoff-verdict-faults $(1) $(2): failed as expected"

endef

# $(call stamp,FILES): the content of the files and the tools' versions,
# rewritten only when it changes. Each stage depends on its stamp, so it runs
# again when an input's content changes, whatever the input's date.
define stamp
@mkdir -p $(dir $@)
@{ echo "$(TOOL_VERSIONS)"; sha256sum $(sort $(1)); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

# kit set-up, generated afresh and kept where its content is unchanged. every
# make run remakes it, so each generates into a folder named after its own
# process, to avoid removing the files of a run beside it
KIT_NEW := $(KIT).new.$(shell echo $$PPID)
kit: $(KIT)/kit.mk
$(KIT)/kit.mk: FORCE
	@rm -rf $(KIT_NEW) && mkdir -p $(KIT_NEW) $(KIT)
	@$(PYTHON) flow/kit.py $(KIT_NEW)
	@KIT_DIR=$(KIT_NEW) $(call place_and_route,flow/kit_rc.tcl,$(KIT_NEW)/kit_rc.log)
	@for file in $(KIT_NEW)/*; do cmp -s $$file $(KIT)/$$(basename $$file) || cp $$file $(KIT)/; done
	@rm -rf $(KIT_NEW)
$(KIT_FILES): $(KIT)/kit.mk

# Per-layer values of the flow's routing rules: a long wire under every
# candidate rule, extracted with the kit's rules among the crossing
# densities of release 2.0's routed partition. The capacitance check prices
# ruled nets with them.
RULES_DENSITY := flow/wires/rsmp_lane.release_2_0.density.txt
$(KIT)/rc_rules.txt: $(KIT)/kit.mk $(RULES_DENSITY) flow/kit_rules.py flow/kit_rules.tcl flow/settings.tcl
	$(PYTHON) flow/kit_rules.py pattern --out $(KIT) --lef $(KIT_TECH_LEF) --tracks $(KIT)/tracks.tcl --density $(RULES_DENSITY)
	KIT_DIR=$(KIT) RULES_DIR=$(KIT) $(call place_and_route,flow/kit_rules.tcl,$(KIT)/kit_rules.log)
	$(PYTHON) flow/kit_rules.py report --out $(KIT) --spef $(KIT)/rules_pattern.spef
	$(PYTHON) flow/kit_rules.py values --out $(KIT) --settings flow/settings.tcl

# the same study on another routed partition, with its measured nets
# (RULES_DENSITY is the file that scripts/wire_density.py writes from it)
RULES_STUDY := $(BUILD)/wire_rules
RULES_DEF ?= $(LANE)/results/6_final.def
RULES_TABLE ?= $(CORRELATION)/rc/nets.txt
RULES_LENGTHS ?= $(CORRELATION)/rc/lengths.global_routing.txt
wire-rules: $(KIT)/kit.mk
	@mkdir -p $(RULES_STUDY)
	$(PYTHON) scripts/wire_density.py $(RULES_DEF) --lef $(KIT_TECH_LEF) --tracks $(KIT)/tracks.tcl --out $(RULES_STUDY)/density.txt
	$(PYTHON) flow/kit_rules.py pattern --out $(RULES_STUDY) --lef $(KIT_TECH_LEF) --tracks $(KIT)/tracks.tcl --density $(RULES_STUDY)/density.txt
	KIT_DIR=$(KIT) RULES_DIR=$(RULES_STUDY) $(call place_and_route,flow/kit_rules.tcl,$(RULES_STUDY)/kit_rules.log)
	$(PYTHON) flow/kit_rules.py report --out $(RULES_STUDY) --spef $(RULES_STUDY)/rules_pattern.spef
	$(PYTHON) flow/kit_rules.py nets --out $(RULES_STUDY) --table $(RULES_TABLE) --lengths $(RULES_LENGTHS)

# the partition's global routes with a rule on the clock nets and on every
# net whose global route is longer than RULES_THRESHOLD um
RULES := $(BUILD)/rules
RULES_SPACING ?= *6
RULES_WIDTH ?= *1
RULES_THRESHOLD ?= 100
wire-rules-route: $(KIT)/kit.mk
	@rm -rf $(RULES) && mkdir -p $(RULES)
	awk -v limit=$(RULES_THRESHOLD) '$$2 != "net" && $$3 > limit { gsub(/\\/, "", $$2); print $$2 }' $(RULES_LENGTHS) > $(RULES)/nets.txt
	$(LANE_ENV) RESULTS_DIR=$(RULES) REPORTS_DIR=$(RULES) RULES_DIR=$(RULES) RULES_DEF=$(RULES_DEF) RULES_NETS=$(RULES)/nets.txt \
	  RULES_SPACING='$(RULES_SPACING)' RULES_WIDTH='$(RULES_WIDTH)' $(call place_and_route,flow/rules_route.tcl,$(RULES)/rules_route.log)
	$(PYTHON) scripts/rules_route.py $(RULES) > $(RULES)/summary.txt
	@cat $(RULES)/summary.txt

# synthesis
synth: synth-lane synth-top
synth-lane: $(LANE)/results/1_synth.v
synth-top: $(TOP)/results/1_synth.v

$(LANE)/synth.inputs: $(LANE_RTL) $(SDC_DIR)/rsmp_lane.func.sdc tools/synth.tcl $(KIT_FILES) $(KIT_SOURCES) FORCE
	$(call stamp,$(filter-out FORCE,$^))
$(LANE)/results/1_synth.v: export DESIGN_NAME := rsmp_lane
$(LANE)/results/1_synth.v: export VERILOG_FILES := $(LANE_RTL)
$(LANE)/results/1_synth.v: export SYNTH_BLACKBOXES :=
$(LANE)/results/1_synth.v: export SDC_FILE := $(SDC_DIR)/rsmp_lane.func.sdc
$(LANE)/results/1_synth.v: export RESULTS_DIR := $(LANE)/results
$(LANE)/results/1_synth.v: export REPORTS_DIR := $(LANE)/reports
$(LANE)/results/1_synth.v: $(LANE)/synth.inputs
	@mkdir -p $(LANE)/results $(LANE)/reports $(LANE)/logs
	$(call synthesize,$(LANE)/logs/1_synth.log)

$(TOP)/synth.inputs: $(TOP_RTL) $(SDC_DIR)/rsmp_top.func.sdc tools/synth.tcl $(KIT_FILES) $(KIT_SOURCES) FORCE
	$(call stamp,$(filter-out FORCE,$^))
$(TOP)/results/1_synth.v: export DESIGN_NAME := rsmp_top
$(TOP)/results/1_synth.v: export VERILOG_FILES := $(TOP_RTL)
$(TOP)/results/1_synth.v: export SYNTH_BLACKBOXES := rsmp_lane
$(TOP)/results/1_synth.v: export SDC_FILE := $(SDC_DIR)/rsmp_top.func.sdc
$(TOP)/results/1_synth.v: export RESULTS_DIR := $(TOP)/results
$(TOP)/results/1_synth.v: export REPORTS_DIR := $(TOP)/reports
$(TOP)/results/1_synth.v: $(TOP)/synth.inputs
	@mkdir -p $(TOP)/results $(TOP)/reports $(TOP)/logs
	$(call synthesize,$(TOP)/logs/1_synth.log)

# outlines of both levels, from both synthesized netlists
outline: $(OUTLINE)/outline.tcl
$(OUTLINE)/outline.inputs: flow/outline.py $(LANE)/results/1_synth.v $(TOP)/results/1_synth.v $(KIT_CELL_LEF) $(KIT_SRAM_LEF) FORCE
	$(call stamp,$(filter-out FORCE,$^))
$(OUTLINE)/outline.tcl: $(OUTLINE)/outline.inputs
	$(PYTHON) flow/outline.py $(KIT_CELL_LEF) $(KIT_SRAM_LEF) $(LANE)/results/1_synth.v \
	  $(TOP)/results/1_synth.v $@ $(OUTLINE)/outline.txt
	@cat $(OUTLINE)/outline.txt

# layout stages of each level
LANE_ENV := DESIGN_NAME=rsmp_lane LEVEL=lane RESULTS_DIR=$(LANE)/results REPORTS_DIR=$(LANE)/reports \
  SDC_FILE=$(SDC_DIR)/rsmp_lane.func.sdc OUTLINE=$(OUTLINE_FILE) BLOCKS= BLOCK_VIEWS=
TOP_ENV := DESIGN_NAME=rsmp_top LEVEL=top RESULTS_DIR=$(TOP)/results REPORTS_DIR=$(TOP)/reports \
  SDC_FILE=$(SDC_DIR)/rsmp_top.func.sdc OUTLINE=$(OUTLINE_FILE) BLOCKS=rsmp_lane BLOCK_VIEWS=$(LANE)/views
LANE_VIEWS := $(LANE)/views/rsmp_lane.lef $(foreach corner,slow typ fast,$(LANE)/views/rsmp_lane_$(corner).lib)
TOP_VIEWS := $(TOP)/views/rsmp_top.lef $(foreach corner,slow typ fast,$(TOP)/views/rsmp_top_$(corner).lib)

floorplan: floorplan-lane floorplan-top
place: place-lane place-top
views: views-lane
floorplan-lane: $(LANE)/results/2_floorplan.odb
place-lane: $(LANE)/results/3_place.odb $(LANE)/reports/3_place.shift.tns.txt
views-lane: $(LANE_VIEWS)
floorplan-top: $(TOP)/results/2_floorplan.odb
place-top: $(TOP)/results/3_place.odb $(TOP)/reports/3_place.shift.tns.txt

$(LANE)/floorplan.inputs: $(LANE)/results/1_synth.v $(OUTLINE_FILE) $(SDC_DIR)/rsmp_lane.func.sdc $(LAYOUT_COMMON) \
   flow/floorplan.tcl flow/lane_floorplan.tcl flow/lane_grid.tcl flow/scan_replace.tcl flow/pins/rsmp_lane.release_1_1.pins FORCE
	$(call stamp,$(filter-out FORCE,$^))
$(LANE)/results/2_floorplan.odb: $(LANE)/floorplan.inputs
	$(LANE_ENV) $(call place_and_route,flow/floorplan.tcl,$(LANE)/logs/2_floorplan.log)

$(LANE)/place.inputs: $(LANE)/results/2_floorplan.odb $(SDC_DIR)/rsmp_lane.func.sdc $(LAYOUT_COMMON) \
   flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl $(OUTLINE_FILE) FORCE
	$(call stamp,$(filter-out FORCE,$^))
$(LANE)/results/3_place.odb: $(LANE)/place.inputs
	$(LANE_ENV) $(call place_and_route,flow/place.tcl,$(LANE)/logs/3_place.log)
	@cat $(LANE)/reports/3_place.tns.txt

# the placed design in scan shift
$(LANE)/shift.inputs: $(LANE)/results/3_place.odb $(SDC_DIR)/rsmp_lane.shift.sdc $(LAYOUT_COMMON) flow/mode.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^))
$(LANE)/reports/3_place.shift.tns.txt: $(LANE)/shift.inputs
	$(LANE_ENV) MODE=shift MODE_SDC=$(SDC_DIR)/rsmp_lane.shift.sdc MODE_STAGE=3_place \
	  $(call place_and_route,flow/mode.tcl,$(LANE)/logs/3_place.shift.log)
	@cat $@

# the routed partition's abstract and timing views for the top, one corner a
# session, so that each view has its own corner's delays
$(LANE)/views.inputs: $(LANE)/results/6_final.odb $(SDC_DIR)/rsmp_lane.func.sdc $(LAYOUT_COMMON) flow/views.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^))
$(LANE_VIEWS) &: $(LANE)/views.inputs
	@mkdir -p $(LANE)/views
	$(foreach corner,slow typ fast,$(LANE_ENV) CORNERS=$(corner) VIEWS_DIR=$(LANE)/views VIEW_STAGE=6_final \
	  $(call place_and_route,flow/views.tcl,$(LANE)/logs/views_$(corner).log) && ) true

# the top's own views for chip integration, made the same way
$(TOP)/views.inputs: $(TOP)/results/6_final.odb $(SDC_DIR)/rsmp_top.func.sdc $(LAYOUT_COMMON) $(LANE_VIEWS) flow/views.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^))
$(TOP_VIEWS) &: $(TOP)/views.inputs
	@mkdir -p $(TOP)/views
	$(foreach corner,slow typ fast,$(TOP_ENV) CORNERS=$(corner) VIEWS_DIR=$(TOP)/views VIEW_STAGE=6_final \
	  $(call place_and_route,flow/views.tcl,$(TOP)/logs/views_$(corner).log) && ) true

$(TOP)/floorplan.inputs: $(TOP)/results/1_synth.v $(OUTLINE_FILE) $(SDC_DIR)/rsmp_top.func.sdc $(LAYOUT_COMMON) $(LANE_VIEWS) \
   flow/floorplan.tcl flow/top_floorplan.tcl flow/top_grid.tcl flow/scan_replace.tcl flow/pins/rsmp_top.release_1_1.pins FORCE
	$(call stamp,$(filter-out FORCE,$^))
$(TOP)/results/2_floorplan.odb: $(TOP)/floorplan.inputs
	@mkdir -p $(TOP)/logs
	$(TOP_ENV) $(call place_and_route,flow/floorplan.tcl,$(TOP)/logs/2_floorplan.log)

$(TOP)/place.inputs: $(TOP)/results/2_floorplan.odb $(SDC_DIR)/rsmp_top.func.sdc $(LAYOUT_COMMON) $(LANE_VIEWS) \
   flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl $(OUTLINE_FILE) FORCE
	$(call stamp,$(filter-out FORCE,$^))
$(TOP)/results/3_place.odb: $(TOP)/place.inputs
	$(TOP_ENV) $(call place_and_route,flow/place.tcl,$(TOP)/logs/3_place.log)
	@cat $(TOP)/reports/3_place.tns.txt

$(TOP)/shift.inputs: $(TOP)/results/3_place.odb $(SDC_DIR)/rsmp_top.shift.sdc $(LAYOUT_COMMON) $(LANE_VIEWS) flow/mode.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^))
$(TOP)/reports/3_place.shift.tns.txt: $(TOP)/shift.inputs
	$(TOP_ENV) MODE=shift MODE_SDC=$(SDC_DIR)/rsmp_top.shift.sdc MODE_STAGE=3_place \
	  $(call place_and_route,flow/mode.tcl,$(TOP)/logs/3_place.shift.log)
	@cat $@

# clock tree, routing, final database and GDS of a level:
# $(call late_stages,DIR,ENV,MODE_SDC_STEM,GDS_FILES,EXTRA_INPUTS,GDS_LEFS,FINISH_FROM)
define late_stages
$(1)/cts.inputs: $(1)/results/3_place.odb $(3).func.sdc $(3).shift.sdc $$(LAYOUT_COMMON) flow/cts.tcl flow/shift_hold.tcl $(5) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^))
$(1)/results/4_cts.odb: $(1)/cts.inputs
	$(2) $$(call place_and_route,flow/cts.tcl,$(1)/logs/4_1_cts.log)
	@cat $(1)/reports/4_1_cts.tns.txt
	$(2) SHIFT_SDC_FILE=$(3).shift.sdc $$(call place_and_route,flow/shift_hold.tcl,$(1)/logs/4_cts.log)
	@cat $(1)/reports/4_cts.shift.tns.txt

$(1)/route.inputs: $(1)/results/4_cts.odb $(3).func.sdc $$(LAYOUT_COMMON) flow/route.tcl flow/top_antennas.tcl $(5) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^))
$(1)/results/5_3_fill.odb: $(1)/route.inputs
	$(2) $$(call place_and_route,flow/route.tcl,$(1)/logs/5_route.log)
	@cat $(1)/reports/5_1_grt.tns.txt

$(1)/finish.inputs: $(1)/results/$(or $(7),$$(FINISH_FROM)).odb $(3).func.sdc $$(LAYOUT_COMMON) flow/finish.tcl flow/extract.tcl $(5) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^))
$(1)/results/6_final.odb: $(1)/finish.inputs
	$(2) FINISH_FROM=$(or $(7),$$(FINISH_FROM)) $$(call place_and_route,flow/finish.tcl,$(1)/logs/6_final.log)
	@cat $(1)/reports/6_final.tns.txt

$(1)/reports/6_final.%.tns.txt: $(1)/results/6_final.odb $(3).%.sdc
	$(2) MODE=$$* MODE_SDC=$(3).$$*.sdc MODE_STAGE=6_final \
	  $$(call place_and_route,flow/mode.tcl,$(1)/logs/6_final.$$*.log)
	@cat $$@

$(1)/results/6_final.gds: $(1)/results/6_final.odb flow/gds.py $(4)
	$$(PYTHON_EXE) flow/gds.py $(1)/results/6_final.def $$(KIT_LAYER_MAP) $$@ \
	  $$(foreach lef,$$(KIT_TECH_LEF) $$(KIT_CELL_LEF) $$(KIT_SRAM_LEF) $(6),--lef $$(lef)) \
	  $$(foreach gds,$$(KIT_CELL_GDS) $$(KIT_SRAM_GDS) $(4),--gds $$(gds))
endef

# ECO stages on a routed database: each times both modes at the slow and fast
# corners on extracted parasitics, changes what its script finds and reroutes
# the touched nets.
# $(call eco_stage,DIR,ENV,MODE_SDC_STEM,FROM,STAGE,SCRIPT,EXTRA_INPUTS)
# A stage that finds nothing to do must leave the layout as it was.
define eco_stage
$(1)/$(5).inputs: $(1)/results/$(4).odb $(3).func.sdc $(3).shift.sdc $$(LAYOUT_COMMON) $(6) flow/extract.tcl $(7) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^))
$(1)/results/$(5).odb: $(1)/$(5).inputs
	$(2) ECO_FROM=$(4) ECO_STAGE=$(5) ECO_SDC_STEM=$(3) $$(call place_and_route,$(6),$(1)/logs/$(5).log)
	@cat $(1)/reports/$(5).txt
	@if grep -q "^result: nothing to" $(1)/reports/$(5).txt; then \
	  $$(PYTHON) scripts/same_layout.py $(1)/results/$(4).def $(1)/results/$(5).def; fi
endef

# The clock balance on extracted parasitics comes first, so that the timing
# ECO after it repairs whatever the balance costs.
FINISH_FROM := 5_5_eco

PYTHON_EXE ?= $(PYTHON)
$(eval $(call late_stages,$(LANE),$(LANE_ENV),$(SDC_DIR)/rsmp_lane,,))
$(eval $(call late_stages,$(TOP),$(TOP_ENV),$(SDC_DIR)/rsmp_top,$(LANE)/results/6_final.gds,$(LANE_VIEWS),$(LANE)/views/rsmp_lane.lef))
$(eval $(call eco_stage,$(LANE),$(LANE_ENV),$(SDC_DIR)/rsmp_lane,5_3_fill,5_4_clock,flow/clock_eco.tcl,))
$(eval $(call eco_stage,$(TOP),$(TOP_ENV),$(SDC_DIR)/rsmp_top,5_3_fill,5_4_clock,flow/clock_eco.tcl,$(LANE_VIEWS)))
$(eval $(call eco_stage,$(LANE),$(LANE_ENV),$(SDC_DIR)/rsmp_lane,5_4_clock,5_5_eco,flow/eco.tcl,))
$(eval $(call eco_stage,$(TOP),$(TOP_ENV),$(SDC_DIR)/rsmp_top,5_4_clock,5_5_eco,flow/eco.tcl,$(LANE_VIEWS)))

# the ECO on the routed partition under tightened constraints, so that its
# repair and reroute run, and the unchanged-layout check on a moved cell
ECO_TRIAL := $(BUILD)/eco_trial/rsmp_lane
eco-trial-lane: $(LANE)/results/5_3_fill.odb
	@rm -rf $(ECO_TRIAL) && mkdir -p $(ECO_TRIAL)/results $(ECO_TRIAL)/reports $(ECO_TRIAL)/logs
	cp $(LANE)/results/5_3_fill.odb $(ECO_TRIAL)/results/
	$(LANE_ENV) RESULTS_DIR=$(ECO_TRIAL)/results REPORTS_DIR=$(ECO_TRIAL)/reports ECO_FROM=5_3_fill ECO_STAGE=5_4_eco \
	  ECO_SDC_STEM=tests/cases/eco/rsmp_lane $(call place_and_route,flow/eco.tcl,$(ECO_TRIAL)/logs/5_4_eco.log)
	@cat $(ECO_TRIAL)/reports/5_4_eco.txt
	grep -q "^result: repaired" $(ECO_TRIAL)/reports/5_4_eco.txt

eco-faults: $(LANE)/results/5_5_eco.odb
	@mkdir -p $(BUILD)/eco_faults
	$(PYTHON) tests/cases/eco/make_bad.py $(LANE)/results/5_5_eco.def $(BUILD)/eco_faults/moved.def
	@if $(PYTHON) scripts/same_layout.py $(LANE)/results/5_5_eco.def $(BUILD)/eco_faults/moved.def > $(BUILD)/eco_faults/moved.log; then \
	  cat $(BUILD)/eco_faults/moved.log; echo "eco-faults: the check passed, expected a failure"; exit 1; fi; \
	grep "^FAIL" $(BUILD)/eco_faults/moved.log; echo "eco-faults: failed as expected"

cts-lane: $(LANE)/results/4_cts.odb
route-lane: $(LANE)/results/5_3_fill.odb
clock-eco-lane: $(LANE)/results/5_4_clock.odb
eco-lane: $(LANE)/results/5_5_eco.odb
finish-lane: $(LANE)/results/6_final.odb $(LANE)/results/6_final.gds $(LANE)/reports/6_final.func.tns.txt $(LANE)/reports/6_final.shift.tns.txt
cts-top: $(TOP)/results/4_cts.odb
route-top: $(TOP)/results/5_3_fill.odb
clock-eco-top: $(TOP)/results/5_4_clock.odb
eco-top: $(TOP)/results/5_5_eco.odb
finish-top: $(TOP)/results/6_final.odb $(TOP)/results/6_final.gds $(TOP)/reports/6_final.func.tns.txt $(TOP)/reports/6_final.shift.tns.txt

# hand-off views of both levels, each checked against its netlists, and the
# partition's views against the top that reads them
LANE_HANDOFF := $(LANE)/handoff
TOP_HANDOFF := $(TOP)/handoff
CHECKED_TOP_HANDOFF ?= $(TOP_HANDOFF)
HANDOFF_TOP_RULE ?= handoff-top
HANDOFF_PARENT ?= $(TOP)
HANDOFF_PARENT_LOG := $(TOP)/logs/2_floorplan.log
HANDOFF_CHECK = $(PYTHON) scripts/handoff_check.py
view_libs = $(foreach corner,slow typ fast,--lib $(corner)=$(1)_$(corner).lib)

# $(call handoff,DIR,DESIGN,HANDOFF)
define handoff
@rm -rf $(3) && mkdir -p $(3)
cp $(1)/results/6_final.gds $(3)/$(2).gds
cp $(1)/results/6_final.logical.v $(3)/$(2).v
cp $(1)/results/6_final.physical.v $(3)/$(2).physical.v
cp $(1)/views/$(2).lef $(foreach corner,slow typ fast,$(1)/views/$(2)_$(corner).lib) $(3)/
$(foreach corner,slow typ fast,cp $(1)/results/6_final.$(corner).spef $(3)/$(2)_$(corner).spef &&) true
$(foreach mode,func shift,cp $(1)/results/6_final.$(mode).sdc $(3)/$(2).$(mode).sdc &&) true
@ls $(3)
endef

handoff: check-handoff
handoff-lane: finish-lane $(LANE_VIEWS)
	$(call handoff,$(LANE),rsmp_lane,$(LANE_HANDOFF))
handoff-top: finish-top $(TOP_VIEWS)
	$(call handoff,$(TOP),rsmp_top,$(TOP_HANDOFF))

check-handoff: check-handoff-lane check-handoff-top check-handoff-partition
check-handoff-lane: handoff-lane
	$(HANDOFF_CHECK) pins --design rsmp_lane --netlist $(LANE_HANDOFF)/rsmp_lane.v \
	  --physical-netlist $(LANE_HANDOFF)/rsmp_lane.physical.v --lef $(LANE_HANDOFF)/rsmp_lane.lef $(call view_libs,$(LANE_HANDOFF)/rsmp_lane)
check-handoff-top: $(HANDOFF_TOP_RULE)
	$(HANDOFF_CHECK) pins --design rsmp_top --netlist $(CHECKED_TOP_HANDOFF)/rsmp_top.v \
	  --physical-netlist $(CHECKED_TOP_HANDOFF)/rsmp_top.physical.v --lef $(CHECKED_TOP_HANDOFF)/rsmp_top.lef \
	  $(call view_libs,$(CHECKED_TOP_HANDOFF)/rsmp_top)
# the partition's views as the top's flow reads them, whose floorplan log
# shows them read at both corners
check-handoff-partition: handoff-lane $(HANDOFF_TOP_RULE)
	$(HANDOFF_CHECK) use --design rsmp_lane --lef $(LANE)/views/rsmp_lane.lef $(call view_libs,$(LANE)/views/rsmp_lane) \
	  --parent-netlist $(HANDOFF_PARENT)/results/6_final.logical.v --log $(HANDOFF_PARENT_LOG) --log-corners slow,fast

# the checks on partition views with a dropped pin, a turned pin and a short
# bus, and the log check alone on the top's floorplan stage run with them
HANDOFF_FAULTS := $(BUILD)/handoff_faults
handoff-faults: handoff-lane handoff-top
	@rm -rf $(HANDOFF_FAULTS) && mkdir -p $(HANDOFF_FAULTS)/results $(HANDOFF_FAULTS)/reports
	$(PYTHON) tests/cases/handoff/make_bad.py $(LANE)/views $(HANDOFF_FAULTS)/views
	cp $(TOP)/results/1_synth.v $(HANDOFF_FAULTS)/results/
	-$(TOP_ENV) RESULTS_DIR=$(HANDOFF_FAULTS)/results REPORTS_DIR=$(HANDOFF_FAULTS)/reports BLOCK_VIEWS=$(HANDOFF_FAULTS)/views \
	  $(call place_and_route,flow/floorplan.tcl,$(HANDOFF_FAULTS)/2_floorplan.log)
	$(call handoff_fault,lef,pins --design rsmp_lane --netlist $(LANE_HANDOFF)/rsmp_lane.v \
	  --lef $(HANDOFF_FAULTS)/views/rsmp_lane.lef $(call view_libs,$(LANE_HANDOFF)/rsmp_lane))
	$(call handoff_fault,liberty,pins --design rsmp_lane --netlist $(LANE_HANDOFF)/rsmp_lane.v \
	  --lef $(LANE_HANDOFF)/rsmp_lane.lef $(call view_libs,$(HANDOFF_FAULTS)/views/rsmp_lane))
	$(call handoff_fault,log,use --design rsmp_lane --lef $(HANDOFF_FAULTS)/views/rsmp_lane.lef \
	  $(call view_libs,$(HANDOFF_FAULTS)/views/rsmp_lane) --log $(HANDOFF_FAULTS)/2_floorplan.log --log-corners slow,fast)

# $(call handoff_fault,NAME,ARGUMENTS): the check must fail
define handoff_fault
@if $(HANDOFF_CHECK) $(2) > $(HANDOFF_FAULTS)/$(1).log 2>&1; then \
  cat $(HANDOFF_FAULTS)/$(1).log; echo "handoff-faults $(1): the check passed, expected a failure"; exit 1; fi; \
grep "^FAIL" $(HANDOFF_FAULTS)/$(1).log | head -8; echo "handoff-faults $(1): failed as expected"
endef

# CI: the partition through global placement, then its proof against the RTL
ci-flow: place-lane equivalence-lane

# every check of a landing
ci:
	scripts/ci.sh

# the placed design and the flow's settings against the floorplan and scan plan;
# scan flops, port buffers and repair take the 52% of synthesis up to about 58
# (partition) and 67% (top column)
FLOORPLAN_CHECK = $(PYTHON) scripts/check_floorplan.py --lef $(KIT_TECH_LEF) --lef $(KIT_CELL_LEF) --lef $(KIT_SRAM_LEF) \
  --settings flow/settings.tcl --settings $(OUTLINE_FILE) --keepout $(shell sed -n "s/^set macro_halo //p" flow/settings.tcl) --min-utilization 50 --max-utilization 70
check-floorplan-lane: $(LANE)/results/3_place.odb
	$(FLOORPLAN_CHECK) $(LANE)/results/3_place.def --scan-report $(LANE)/reports/scan_chains.rpt
check-floorplan-top: $(TOP)/results/3_place.odb
	$(FLOORPLAN_CHECK) --lef $(LANE)/views/rsmp_lane.lef $(TOP)/results/3_place.def \
	  --scan-report $(TOP)/reports/scan_chains.rpt --partition-report $(LANE)/reports/scan_chains.rpt

equivalence-lane: $(LANE)/results/3_place.odb
	$(call equivalence,rsmp_lane,$(LANE)/results/3_place.v,core_clk lane_clk,core_rst_n lane_rst_n,$(LANE_RTL),$(LANE)/results/1_stages)

# layout pictures for the documents
images: doc/images/rsmp_lane.png doc/images/rsmp_top.png doc/images/rsmp_lane_congestion.png
doc/images/rsmp_lane.png: $(LANE)/results/6_final.odb flow/picture.tcl
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen BLOCKS= PICTURE_DEF=$(LANE)/results/6_final.def PICTURE_FILE=$@ \
	  PICTURE_RESOLUTION=3 openroad -exit flow/picture.tcl > $(LANE)/logs/picture.log 2>&1 || { tail -20 $(LANE)/logs/picture.log; exit 1; }
doc/images/rsmp_top.png: $(RELEASE_TOP)/results/6_final.odb flow/picture.tcl $(LANE_VIEWS)
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen BLOCKS=rsmp_lane BLOCK_VIEWS=$(LANE)/views PICTURE_DEF=$(RELEASE_TOP)/results/6_final.def \
	  PICTURE_FILE=$@ PICTURE_RESOLUTION=3 openroad -exit flow/picture.tcl > $(RELEASE_TOP)/logs/picture.log 2>&1 || { tail -20 $(RELEASE_TOP)/logs/picture.log; exit 1; }

# The partition's nets under non-default rules, long_rule in dark green and
# clock_rule in red, from a partition routed with the rules of the fourth
# capacitance attempt (flow/settings.tcl names lane-rules-3's settings),
# given as RULES_PICTURE_DEF. make images-rules draws it and that layout's
# congestion; make all does not, since release 3.0 takes no rule.
# Highlighting needs the GUI, which exits 0 whatever happens, so the picture
# is removed first and must be written afresh.
PICTURES := $(BUILD)/pictures
PICTURE_LANE_DEF ?= $(LANE)/results/6_final.def
RULES_PICTURE_DEF ?= $(LANE)/results/6_final.def
.PHONY: images-rules
images-rules: doc/images/rsmp_lane_rules.png doc/images/rsmp_lane_rules_congestion.png
doc/images/rsmp_lane_rules.png: $(RULES_PICTURE_DEF) flow/picture.tcl scripts/rule_nets.py scripts/png_palette.py $(KIT)/kit.tcl
	@mkdir -p $(PICTURES)/rules doc/images
	$(PYTHON) scripts/rule_nets.py $< --rule long_rule --rule clock_rule --out $(PICTURES)/rules
	rm -f $(PICTURES)/rules/picture.png
	QT_QPA_PLATFORM=offscreen BLOCKS= PICTURE_DEF=$< PICTURE_NETS="$(PICTURES)/rules/long_rule.txt $(PICTURES)/rules/clock_rule.txt" \
	  PICTURE_NET_GROUPS="5 4" PICTURE_FILE=$(abspath $(PICTURES)/rules/picture.png) PICTURE_RESOLUTION=1.2 \
	  timeout 600 openroad -gui flow/picture.tcl > $(PICTURES)/rules/picture.log 2>&1 || { tail -20 $(PICTURES)/rules/picture.log; exit 1; }
	@test -s $(PICTURES)/rules/picture.png || { tail -20 $(PICTURES)/rules/picture.log; echo "no picture written"; exit 1; }
	$(PYTHON_EXE) scripts/png_palette.py --colours 128 $(PICTURES)/rules/picture.png $@

# A partition's congestion in the router's own global route of its final
# placement, with the flow's layer adjustments, from the guides it writes.
# $(call congestion_picture,PICTURE,FOLDER,DEF)
define congestion_picture
$(2)/guides.txt: $(3) scripts/congestion.tcl $$(LAYOUT_COMMON)
	@mkdir -p $(2)
	KIT_DIR=$$(KIT) FLOW_DIR=flow DESIGN_NAME=rsmp_lane LEVEL=lane RESULTS_DIR=$(2) REPORTS_DIR=$(2) \
	  BLOCKS= BLOCK_VIEWS= CORNERS=slow CONGESTION_DEF=$(3) CONGESTION_GUIDES=$$@ \
	  $$(call place_and_route,scripts/congestion.tcl,$(2)/global_route.log)
	$$(call released_rules,$(2)/global_route.log,$(2)/released.txt)
$(1): $(2)/guides.txt scripts/congestion_map.py scripts/png_palette.py flow/settings.tcl $$(KIT)/tracks.tcl
	@mkdir -p doc/images
	$$(PYTHON_EXE) scripts/congestion_map.py --guides $(2)/guides.txt --def $(3) --lef $$(KIT_TECH_LEF) --lef $$(KIT_SRAM_LEF) \
	  --tracks $$(KIT)/tracks.tcl --settings flow/settings.tcl --level lane --released $(2)/released.txt \
	  --out $$@ --table $(2)/usage.txt
endef
$(eval $(call congestion_picture,doc/images/rsmp_lane_congestion.png,$(PICTURES)/congestion,$(PICTURE_LANE_DEF)))
$(eval $(call congestion_picture,doc/images/rsmp_lane_rules_congestion.png,$(PICTURES)/rules_congestion,$(RULES_PICTURE_DEF)))

clean:
	rm -rf $(KIT) $(LANE) $(TOP) $(OUTLINE) $(ECO_TRIAL) $(BUILD)/eco_faults $(HANDOFF_FAULTS) $(VERDICT_CASES)
include checks.mk
include correlation.mk
include analysis.mk
include compare.mk
