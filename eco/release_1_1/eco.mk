# Release 1.1 adds IRQ_MASK as a functional ECO on the routed top of release
# 1.0. The frozen RTL, benches and layout scripts stay as they are, so that
# the stages above rebuild release 1.0 from this checkout. The change is the
# patch series in eco/irq_mask/, applied to a copy, and the partition of
# release 1.0 is used unchanged.

ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_COPIED := rtl tb model designs tests scripts
ECO_DESIGN := $(ECO)/rsmp_top.json
ECO_TOP_RTL := $(TOP_RTL:%=$(ECO_SOURCE)/%)
ECO_TOP_ENV := $(subst $(TOP)/,$(ECO_TOP)/,$(TOP_ENV))
RELEASE_BASE := a816878

.PHONY: eco-source eco-synth eco-function eco-timing eco-finish eco-top handoff-eco-top check-release-base

# the copy with every patch applied, made again when a patch or a copied file changes
# The partition's design description points at the copy too: its RTL is
# unchanged, and its bench holds the top's RTL and the patched bench.
eco-source: $(ECO_DESIGN)
$(ECO)/source.inputs: $(ECO_PATCHES) $(shell git ls-files $(ECO_COPIED) 2>/dev/null) FORCE
	$(call stamp,$(filter-out FORCE,$^))
$(ECO_DESIGN): $(ECO)/source.inputs scripts/eco_design.py eco.mk
	@rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	$(foreach patch,$(ECO_PATCHES),patch -p1 --forward --no-backup-if-mismatch -d $(ECO_SOURCE) < $(patch) &&) true
	$(PYTHON) scripts/eco_design.py $(ECO_SOURCE)/designs/rsmp_lane.json $(ECO_SOURCE) $(ECO)/rsmp_lane.json
	$(PYTHON) scripts/eco_design.py $(ECO_SOURCE)/designs/rsmp_top.json $(ECO_SOURCE) $@

# the changed RTL synthesized as the top was, the reference of the ECO's equivalence
eco-synth: $(ECO_TOP)/results/1_synth.v
$(ECO_TOP)/synth.inputs: $(ECO_DESIGN) constraints/rsmp_top.func.sdc tools/synth.tcl $(KIT_FILES) $(KIT_SOURCES) FORCE
	$(call stamp,$(filter-out FORCE,$^) $(ECO_TOP_RTL))
$(ECO_TOP)/results/1_synth.v: export DESIGN_NAME := rsmp_top
$(ECO_TOP)/results/1_synth.v: export VERILOG_FILES := $(ECO_TOP_RTL)
$(ECO_TOP)/results/1_synth.v: export SYNTH_BLACKBOXES := rsmp_lane
$(ECO_TOP)/results/1_synth.v: export SDC_FILE := constraints/rsmp_top.func.sdc
$(ECO_TOP)/results/1_synth.v: export RESULTS_DIR := $(ECO_TOP)/results
$(ECO_TOP)/results/1_synth.v: export REPORTS_DIR := $(ECO_TOP)/reports
$(ECO_TOP)/results/1_synth.v: $(ECO_TOP)/synth.inputs
	@mkdir -p $(ECO_TOP)/results $(ECO_TOP)/reports $(ECO_TOP)/logs
	$(call synthesize,$(ECO_TOP)/logs/1_synth.log)

# The functional change on the routed top of release 1.0: new cells in free
# sites, the new flops on the core_clk tree and in the top's scan chains, and
# only the touched nets routed again
ECO_BASE_STAGE := $(TOP)/results/6_final
$(ECO_TOP)/7_1_function.inputs: $(ECO_BASE_STAGE).odb $(TOP)/reports/scan_chains.rpt constraints/rsmp_top.func.sdc \
   $(LAYOUT_COMMON) $(LANE_VIEWS) flow/function_eco.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^))
$(ECO_TOP)/results/7_1_function.odb: $(ECO_TOP)/7_1_function.inputs
	@mkdir -p $(ECO_TOP)/results $(ECO_TOP)/reports $(ECO_TOP)/logs
	$(ECO_TOP_ENV) ECO_BASE=$(ECO_BASE_STAGE) ECO_BASE_SCAN_REPORT=$(TOP)/reports/scan_chains.rpt ECO_STAGE=7_1_function \
	  $(call place_and_route,flow/function_eco.tcl,$(ECO_TOP)/logs/7_1_function.log)
	@cat $(ECO_TOP)/reports/7_1_function.txt

# then the timing ECO of the routed flow, and the final database, GDS and views
$(eval $(call eco_stage,$(ECO_TOP),$(ECO_TOP_ENV),constraints/rsmp_top,7_1_function,7_2_eco,flow/eco.tcl,$(LANE_VIEWS)))
$(eval $(call late_stages,$(ECO_TOP),$(ECO_TOP_ENV),constraints/rsmp_top,$(LANE)/results/6_final.gds,$(LANE_VIEWS),$(LANE)/views/rsmp_lane.lef,7_2_eco))

ECO_TOP_VIEWS := $(ECO_TOP)/views/rsmp_top.lef $(foreach corner,slow typ fast,$(ECO_TOP)/views/rsmp_top_$(corner).lib)
$(ECO_TOP)/views.inputs: $(ECO_TOP)/results/6_final.odb constraints/rsmp_top.func.sdc $(LAYOUT_COMMON) $(LANE_VIEWS) flow/views.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^))
$(ECO_TOP_VIEWS) &: $(ECO_TOP)/views.inputs
	@mkdir -p $(ECO_TOP)/views
	$(foreach corner,slow typ fast,$(ECO_TOP_ENV) CORNERS=$(corner) VIEWS_DIR=$(ECO_TOP)/views VIEW_STAGE=6_final \
	  $(call place_and_route,flow/views.tcl,$(ECO_TOP)/logs/views_$(corner).log) && ) true

eco-function: $(ECO_TOP)/results/7_1_function.odb
eco-timing: $(ECO_TOP)/results/7_2_eco.odb
eco-finish: $(ECO_TOP)/results/6_final.odb $(ECO_TOP)/results/6_final.gds $(ECO_TOP)/reports/6_final.func.tns.txt \
  $(ECO_TOP)/reports/6_final.shift.tns.txt
eco-top: eco-synth eco-finish
handoff-eco-top: eco-top $(ECO_TOP_VIEWS)
	$(call handoff,$(ECO_TOP),rsmp_top,$(ECO_TOP)/handoff)

# Release 1.0 rebuilt from this checkout equals its release build, and
# release 1.1 keeps the partition's hand-off and the top's pins and
# obstructions. The top's LEF may differ in the antenna values of a pin
# whose wiring the router moved.
RELEASE_MANIFEST := eco/release_1_0.manifest
MANIFEST_CHECK = $(PYTHON) scripts/handoff_manifest.py check $(RELEASE_MANIFEST)
.PHONY: handoff-release check-release check-release-partition check-release-faults

check-release: check-release-base check-release-partition
check-release-base: handoff-lane handoff-top
	$(MANIFEST_CHECK) $(LANE_HANDOFF) $(TOP)/handoff --same '*'
check-release-partition: handoff-lane handoff-top handoff-eco-top
	$(MANIFEST_CHECK) $(LANE_HANDOFF) $(ECO_TOP)/handoff --same 'rsmp_lane*' \
	  --same-geometry rsmp_top.lef $(TOP)/handoff/rsmp_top.lef

# the hand-off of release 1.1 with its checks
handoff-release: handoff-eco-top check-release-partition
	$(MAKE) --no-print-directory check-handoff $(FINAL_FILES)

# a partition LEF with one changed byte and a top LEF with one moved pin
# rectangle must fail, and a GDS stamped with other dates must pass
RELEASE_FAULTS := $(BUILD)/release_faults
check-release-faults: handoff-lane handoff-top
	@rm -rf $(RELEASE_FAULTS) && mkdir -p $(RELEASE_FAULTS)/dated $(RELEASE_FAULTS)/changed $(RELEASE_FAULTS)/moved $(CHECKS)/faults
	$(PYTHON) tests/cases/release/make_cases.py $(LANE_HANDOFF) $(RELEASE_FAULTS)/dated $(RELEASE_FAULTS)/changed \
	  $(TOP)/handoff/rsmp_top.lef $(RELEASE_FAULTS)/moved
	$(MANIFEST_CHECK) $(RELEASE_FAULTS)/dated --same 'rsmp_lane*'
	$(call expect_failure,release_partition,$(MANIFEST_CHECK) $(RELEASE_FAULTS)/changed --same 'rsmp_lane*')
	$(call expect_failure,release_top_pins,$(MANIFEST_CHECK) $(RELEASE_FAULTS)/moved --same 'rsmp_lane*' \
	  --same-geometry rsmp_top.lef $(TOP)/handoff/rsmp_top.lef)
