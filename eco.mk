# Release 2.1 adds LOCK to CTRL as a metal-only ECO on the routed top of
# release 2.0. The frozen RTL, benches and layout scripts stay as they are,
# so that the stages above rebuild release 2.0 from this checkout. The change
# is the patch series in eco/lock/, applied to a copy, and the partition of
# release 2.0 is used unchanged.

ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_COPIED := rtl tb model designs tests scripts
ECO_DESIGN := $(ECO)/rsmp_top.json
ECO_TOP_RTL := $(TOP_RTL:%=$(ECO_SOURCE)/%)
ECO_TOP_ENV := $(subst $(TOP)/,$(ECO_TOP)/,$(TOP_ENV))

.PHONY: eco-source eco-synth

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
