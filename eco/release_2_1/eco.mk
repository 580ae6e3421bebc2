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

# The metal-only change on the routed top of release 2.0: spare cells
# connected by script, only the touched nets routed again in a scratch
# database that holds every other wire, and their routes put into the DEF.
ECO_BASE_STAGE := $(TOP)/results/6_final
ECO_STAGE_ENV = $(ECO_TOP_ENV) ECO_BASE=$(ECO_BASE_STAGE) ECO_BASE_SCAN_REPORT=$(TOP)/reports/scan_chains.rpt
$(ECO_TOP)/7_1_metal.inputs: $(ECO_BASE_STAGE).odb $(TOP)/reports/scan_chains.rpt constraints/rsmp_top.func.sdc \
   $(LAYOUT_COMMON) $(LANE_VIEWS) flow/metal_eco.tcl flow/metal_route.tcl flow/metal_load.tcl scripts/splice_routes.py FORCE
	$(call stamp,$(filter-out FORCE,$^))
$(ECO_TOP)/results/7_1_metal.odb: $(ECO_TOP)/7_1_metal.inputs
	@mkdir -p $(ECO_TOP)/results $(ECO_TOP)/reports $(ECO_TOP)/logs
	$(ECO_STAGE_ENV) ECO_STAGE=7_1_spares $(call place_and_route,flow/metal_eco.tcl,$(ECO_TOP)/logs/7_1_spares.log)
	$(ECO_STAGE_ENV) ECO_STAGE=7_1_spares $(call place_and_route,flow/metal_route.tcl,$(ECO_TOP)/logs/7_1_route.log)
	$(PYTHON) scripts/splice_routes.py $(ECO_TOP)/results/7_1_spares.def $(ECO_TOP)/results/7_1_spares.scratch.def \
	  $(ECO_TOP)/results/7_1_spares.nets $(ECO_TOP)/results/7_1_metal.spliced.def --freed $(ECO_TOP)/results/7_1_spares.blockers
	$(ECO_STAGE_ENV) ECO_STAGE=7_1_metal $(call place_and_route,flow/metal_load.tcl,$(ECO_TOP)/logs/7_1_metal.log)
	@cat $(ECO_TOP)/reports/7_1_spares.txt

# then the final database, GDS and views, with no timing repair, since no cell may change
$(eval $(call late_stages,$(ECO_TOP),$(ECO_TOP_ENV),constraints/rsmp_top,$(LANE)/results/6_final.gds,$(LANE_VIEWS),$(LANE)/views/rsmp_lane.lef,7_1_metal))

ECO_TOP_VIEWS := $(ECO_TOP)/views/rsmp_top.lef $(foreach corner,slow typ fast,$(ECO_TOP)/views/rsmp_top_$(corner).lib)
$(ECO_TOP)/views.inputs: $(ECO_TOP)/results/6_final.odb constraints/rsmp_top.func.sdc $(LAYOUT_COMMON) $(LANE_VIEWS) flow/views.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^))
$(ECO_TOP_VIEWS) &: $(ECO_TOP)/views.inputs
	@mkdir -p $(ECO_TOP)/views
	$(foreach corner,slow typ fast,$(ECO_TOP_ENV) CORNERS=$(corner) VIEWS_DIR=$(ECO_TOP)/views VIEW_STAGE=6_final \
	  $(call place_and_route,flow/views.tcl,$(ECO_TOP)/logs/views_$(corner).log) && ) true

.PHONY: eco-metal eco-finish eco-top handoff-eco-top
eco-metal: $(ECO_TOP)/results/7_1_metal.odb
eco-finish: $(ECO_TOP)/results/6_final.odb $(ECO_TOP)/results/6_final.gds $(ECO_TOP)/reports/6_final.func.tns.txt \
  $(ECO_TOP)/reports/6_final.shift.tns.txt
eco-top: eco-synth eco-finish
handoff-eco-top: eco-top $(ECO_TOP_VIEWS)
	$(call handoff,$(ECO_TOP),rsmp_top,$(ECO_TOP)/handoff)

# The ECO's start is release 2.0's routed top as this checkout rebuilds it,
# and its partition is release 2.0's: both final DEF files must equal the
# release build's, whose digests make eco-start-digests wrote once on it.
ECO_START_DIGESTS := eco/release_2_0.sha256
ECO_START_FILES := $(TOP)/results/6_final.def $(LANE)/results/6_final.def
.PHONY: check-eco check-eco-start check-eco-start-faults eco-start-digests
check-eco: check-eco-start check-lock
check-faults: check-eco-start-faults check-lock-faults
eco-start-digests: $(ECO_START_FILES)
	sha256sum $(ECO_START_FILES) > $(ECO_START_DIGESTS)
check-eco-start: $(ECO_START_FILES)
	sha256sum --check --strict $(ECO_START_DIGESTS)

# a start whose DEF differs in one coordinate must fail
ECO_START_FAULTS := $(BUILD)/eco_faults/start
check-eco-start-faults: $(ECO_START_FILES)
	@rm -rf $(ECO_START_FAULTS) && mkdir -p $(ECO_START_FAULTS)/$(TOP)/results $(ECO_START_FAULTS)/$(LANE)/results
	cp $(LANE)/results/6_final.def $(ECO_START_FAULTS)/$(LANE)/results/
	sed '0,/ PLACED ( \([0-9]*\)0 /s// PLACED ( \15 /' $(TOP)/results/6_final.def > $(ECO_START_FAULTS)/$(TOP)/results/6_final.def
	! cmp -s $(TOP)/results/6_final.def $(ECO_START_FAULTS)/$(TOP)/results/6_final.def
	@if (cd $(ECO_START_FAULTS) && sha256sum --check --strict $(CURDIR)/$(ECO_START_DIGESTS)); then \
	  echo "check-eco-start-faults: the check passed, expected a failure"; exit 1; fi; \
	echo "check-eco-start-faults: failed as expected"

# the spare check on the ECO's layout with a used spare left off its list,
# and with an unused spare listed as used
SPARE_USED_FAULTS := $(BUILD)/eco_faults/spares
.PHONY: check-spare-cells-used-faults
check-faults: check-spare-cells-used-faults
check-spare-cells-used-faults: $(ECO_TOP)/results/6_final.def $(ECO_TOP)/results/7_1_metal.odb
	@mkdir -p $(SPARE_USED_FAULTS) $(CHECKS)/faults
	grep -v "_mux2_0 " $(ECO_TOP)/reports/7_1_spares.txt > $(SPARE_USED_FAULTS)/unlisted.txt
	{ cat $(ECO_TOP)/reports/7_1_spares.txt; echo "spare spare_x0_y3_nor2_0 sg13g2_nor2_1 at 0.00 0.00 um: none"; } \
	  > $(SPARE_USED_FAULTS)/idle.txt
	$(call expect_failure,spare_used_unlisted,$(call spare_cells_top,$(ECO_TOP)/results/6_final.def) --used $(SPARE_USED_FAULTS)/unlisted.txt)
	$(call expect_failure,spare_used_idle,$(call spare_cells_top,$(ECO_TOP)/results/6_final.def) --used $(SPARE_USED_FAULTS)/idle.txt)

# Release 2.1's own checks on the patched copy: the model's self-test, the
# lock run alone and after the crossing run, and the requests-meet bench.
LOCK := $(CHECKS)/lock
eco_list = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(ECO_DESIGN)'))$(1)))")
ECO_BENCH_FILES = $(call eco_list,['bench']['files'])
ECO_RTL_FILES = $(call eco_list,['files'])
ECO_MEET_BENCH = $(filter-out %/tb/rsmp_tb.sv,$(ECO_BENCH_FILES)) $(ECO_SOURCE)/tb/rsmp_meet_tb.sv
ECO_CASE_ROOT := +case_root=$(ECO_SOURCE)/tests/cases/
lock_verdict = $(PYTHON) scripts/bench_verdict.py $(1) --test $(or $(2),lock) --uncompared --line "lock checks done"

.PHONY: check-lock check-lock-faults

check-lock: eco-source
	@mkdir -p $(LOCK)
	$(PYTHON) $(ECO_SOURCE)/tests/model/test_model.py
	$(call simulate,$(ECO_BENCH_FILES) $(ECO_RTL_FILES),rsmp_tb,$(LOCK)/lock.log,+test=lock $(ECO_CASE_ROOT))
	$(call simulate,$(ECO_BENCH_FILES) $(ECO_RTL_FILES),rsmp_tb,$(LOCK)/crossing_lock.log,+test=crossing +then=lock $(ECO_CASE_ROOT))
	$(call lock_verdict,$(LOCK)/lock.log)
	$(call lock_verdict,$(LOCK)/crossing_lock.log,crossing) --line "then test lock"
	$(MAKE) --no-print-directory check-requests-meet SOURCE_PREFIX=$(ECO_SOURCE)/

# Copies of the patched sources with one lock fault each
# (tests/cases/lock/make_bad.py). The lock run must fail on every RTL copy
# with the error named for it, the requests-meet bench on those of
# LOCK_MEET_FAULTS with the case named for it, and the model's self-test on
# every model copy in a lock test.
LOCK_FAULTS := skew_limit_unlocked epoch_len_unlocked epoch_load_unlocked hresetn_clears reset_keeps \
  drops_irq_en drops_resync_arm no_readback zero_write_clears any_write_locks irq_mask_locked ctrl_locked \
  skew_max_locked status_locked
lock_error_skew_limit_unlocked := SKEW_LIMIT written while locked
lock_error_epoch_len_unlocked := EPOCH_LEN written while locked
lock_error_epoch_load_unlocked := EPOCH_LOAD written while locked
lock_error_hresetn_clears := CTRL through hresetn
lock_error_reset_keeps := CTRL after the core reset: 0x004
lock_error_drops_irq_en := CTRL written with LOCK, IRQ_EN and RESYNC_ARM
lock_error_drops_resync_arm := CTRL written with LOCK, IRQ_EN and RESYNC_ARM
lock_error_no_readback := CTRL written with LOCK, IRQ_EN and RESYNC_ARM
lock_error_zero_write_clears := CTRL written with 00000000 while locked
lock_error_any_write_locks := CTRL written with bit 2 at 0 before the lock
lock_error_irq_mask_locked := IRQ_MASK written while locked
lock_error_ctrl_locked := CTRL written with 00000000 while locked
lock_error_skew_max_locked := SKEW_MAX written while locked
lock_error_status_locked := STROBE_MISMATCH cleared while locked

LOCK_MEET_FAULTS := skew_limit_unlocked epoch_len_unlocked epoch_load_unlocked hresetn_clears drops_irq_en \
  drops_resync_arm no_readback
lock_case_skew_limit_unlocked := lock_next_transfer
lock_case_epoch_len_unlocked := lock_next_transfer
lock_case_epoch_load_unlocked := lock_next_transfer
lock_case_hresetn_clears := lock_after_reset
lock_case_drops_irq_en := lock_next_transfer
lock_case_drops_resync_arm := lock_resync_clear
lock_case_no_readback := lock_resync_clear

LOCK_MODEL_FAULTS := model_skew_limit_unlocked model_no_readback model_zero_write_clears model_reset_keeps \
  model_drops_irq_en

# $(call lock_fault,FAULT)
define lock_fault
$(PYTHON) $(CASES)/lock/make_bad.py $(ECO_SOURCE) $(LOCK)/faults/$(1) --fault $(1)
$(call simulate,$(ECO_BENCH_FILES) -f $(LOCK)/faults/$(1)/files.f,rsmp_tb,$(LOCK)/faults/$(1)/lock.log,+test=lock $(ECO_CASE_ROOT))
$(call expect_failure,lock_$(1),$(call lock_verdict,$(LOCK)/faults/$(1)/lock.log))
@grep -q "ERROR $(lock_error_$(1))" $(LOCK)/faults/$(1)/lock.log || { echo "lock_$(1): no error on '$(lock_error_$(1))'"; exit 1; }

endef

# $(call lock_meet_fault,FAULT), after lock_fault has made the copy
define lock_meet_fault
$(call simulate,$(ECO_MEET_BENCH) -f $(LOCK)/faults/$(1)/files.f,rsmp_meet_tb,$(LOCK)/faults/$(1)/meet.log,)
$(call expect_failure,lock_meet_$(1),$(PYTHON) scripts/requests_meet.py $(LOCK)/faults/$(1)/meet.log --cases $(ECO_SOURCE)/tb/rsmp_meet_cases.txt)
@grep -q "CASE $(lock_case_$(1)) fail" $(LOCK)/faults/$(1)/meet.log || { echo "lock_meet_$(1): case $(lock_case_$(1)) did not fail"; exit 1; }

endef

# $(call lock_model_fault,FAULT)
define lock_model_fault
$(PYTHON) $(CASES)/lock/make_bad.py $(ECO_SOURCE) $(LOCK)/faults/$(1) --fault $(1)
$(call expect_failure,lock_$(1),$(PYTHON) $(LOCK)/faults/$(1)/tests/model/test_model.py)
@grep -q "^FAIL test_lock" $(CHECKS)/faults/lock_$(1).log || { echo "lock_$(1): no lock test failed"; exit 1; }

endef

check-lock-faults: eco-source
	@mkdir -p $(CHECKS)/faults $(LOCK)/faults
	$(foreach fault,$(LOCK_FAULTS),$(call lock_fault,$(fault)))
	$(foreach fault,$(LOCK_MEET_FAULTS),$(call lock_meet_fault,$(fault)))
	$(foreach fault,$(LOCK_MODEL_FAULTS),$(call lock_model_fault,$(fault)))
