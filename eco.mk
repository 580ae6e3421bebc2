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

# Release 2.1's own checks on the patched copy: the model's self-test, the
# lock run alone and after the crossing run, and the requests-meet bench.
LOCK := $(CHECKS)/lock
eco_list = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(ECO_DESIGN)'))$(1)))")
ECO_BENCH_FILES = $(call eco_list,['bench']['files'])
ECO_RTL_FILES = $(call eco_list,['files'])
ECO_MEET_BENCH = $(filter-out %/tb/rsmp_tb.sv,$(ECO_BENCH_FILES)) $(ECO_SOURCE)/tb/rsmp_meet_tb.sv
ECO_CASE_ROOT := +case_root=$(ECO_SOURCE)/tests/cases/
lock_verdict = $(PYTHON) scripts/bench_verdict.py $(1) --line "lock checks done"

.PHONY: check-lock check-lock-faults

check-lock: eco-source
	@mkdir -p $(LOCK)
	$(PYTHON) $(ECO_SOURCE)/tests/model/test_model.py
	$(call simulate,$(ECO_BENCH_FILES) $(ECO_RTL_FILES),rsmp_tb,$(LOCK)/lock.log,+test=lock $(ECO_CASE_ROOT))
	$(call simulate,$(ECO_BENCH_FILES) $(ECO_RTL_FILES),rsmp_tb,$(LOCK)/crossing_lock.log,+test=crossing +then=lock $(ECO_CASE_ROOT))
	$(call lock_verdict,$(LOCK)/lock.log $(LOCK)/crossing_lock.log)
	$(MAKE) --no-print-directory check-requests-meet SOURCE_PREFIX=$(ECO_SOURCE)/

# Copies of the patched sources with one lock fault each
# (tests/cases/lock/make_bad.py). The lock run must fail on every RTL copy
# with the error named for it, the requests-meet bench on those of
# LOCK_MEET_FAULTS with the case named for it, and the model's self-test on
# every model copy in a lock test.
LOCK_FAULTS := skew_limit_unlocked epoch_len_unlocked epoch_load_unlocked hresetn_clears reset_keeps \
  drops_irq_en drops_resync_arm no_readback zero_write_clears irq_mask_locked ctrl_locked skew_max_locked \
  status_locked
lock_error_skew_limit_unlocked := SKEW_LIMIT written while locked
lock_error_epoch_len_unlocked := EPOCH_LEN written while locked
lock_error_epoch_load_unlocked := EPOCH_LOAD written while locked
lock_error_hresetn_clears := CTRL through hresetn
lock_error_reset_keeps := CTRL after the core reset: 0x004
lock_error_drops_irq_en := CTRL written with LOCK, IRQ_EN and RESYNC_ARM
lock_error_drops_resync_arm := CTRL written with LOCK, IRQ_EN and RESYNC_ARM
lock_error_no_readback := CTRL written with LOCK, IRQ_EN and RESYNC_ARM
lock_error_zero_write_clears := CTRL written with 00000000 while locked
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
