# The RTL against release 3.0's, both in one two-state simulation on random
# cases, compared on every output port of the top and of the partition
# in every cycle, and on the registers behind the clock gates of release 4.0.

COMPARE := $(CHECKS)/release_compare
COMPARE_COMMIT := 4de7c86
COMPARE_SEEDS ?= 1 2 3 4 5 6 7 8
COMPARE_CYCLES ?= 25000
COMPARE_THREADS ?= 3
COMPARE_TIMEOUT_S ?= 300
COMPARE_BENCH := tb/rsmp_tb_pkg.sv tb/rsmp_ahb_master.sv tb/rsmp_clock.sv tb/rsmp_lane_source.sv \
  tests/compare/release_compare_tb.sv
COMPARE_FAULTS := prefetch_open read_enable_low
COMPARE_FAULT_SEEDS := 1 2

.PHONY: check-release-compare check-release-compare-faults compare-release-copy
checks: check-release-compare
check-faults: check-release-compare-faults

compare-release-copy:
	@rm -rf $(COMPARE)/release && mkdir -p $(COMPARE)
	$(PYTHON) scripts/release_compare.py release --commit $(COMPARE_COMMIT) --out $(COMPARE)/release
	$(PYTHON) scripts/release_compare.py cases --seeds $(sort $(COMPARE_SEEDS) $(COMPARE_FAULT_SEEDS)) --cycles $(COMPARE_CYCLES) --out $(COMPARE)/cases

# $(call release_compare,NAME,FILE LIST): build the harness on the RTL of the
# list and release 3.0's, run every seed and judge the logs
define release_compare
@rm -rf $(COMPARE)/$(1)/obj $(COMPARE)/$(1)/runs && mkdir -p $(COMPARE)/$(1)/runs
$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --x-initial unique --x-assign unique --top-module release_compare_tb --Mdir $(COMPARE)/$(1)/obj -o compare \
  -j $(COMPARE_THREADS) --output-split 20000 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
  $(PHASES_MODELS) -f $(2) -f $(COMPARE)/release/files.f $(COMPARE_BENCH) > $(COMPARE)/$(1)/build.log 2>&1 || \
  { tail -20 $(COMPARE)/$(1)/build.log; echo "FAIL release compare: the harness did not build, see $(COMPARE)/$(1)/build.log"; exit 1; }
for seed in $(COMPARE_SEEDS); do \
  timeout $(COMPARE_TIMEOUT_S) $(COMPARE)/$(1)/obj/compare +case=$(COMPARE)/cases/s$$seed \
    +verilator+rand+reset+2 +verilator+seed+$$seed > $(COMPARE)/$(1)/runs/s$$seed.log 2>&1; \
  echo "simulator exit $$?" >> $(COMPARE)/$(1)/runs/s$$seed.log; done
$(PYTHON) scripts/release_compare.py judge $(foreach seed,$(COMPARE_SEEDS),$(COMPARE)/$(1)/runs/s$(seed).log)
endef

check-release-compare: compare-release-copy
	$(PYTHON) scripts/release_compare.py current --out $(COMPARE)/current
	$(call release_compare,current,$(COMPARE)/current/files.f)

# Each planted fault must fail the comparison on the first two seeds: the
# prefetch gate held open at the registers behind it, since it changes no
# output, and the even bank's read enable low in one step of 512 at the
# outputs of both levels. A commit missing from the clone must fail too.
compare_fault_level_prefetch_open := registers
compare_fault_level_read_enable_low := top partition

check-release-compare-faults: compare-release-copy
	@mkdir -p $(CHECKS)/faults
	$(foreach fault,$(COMPARE_FAULTS),$(call compare_fault,$(fault)))
	$(call expect_failure,release_compare_missing_commit,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
	  compare-release-copy COMPARE=$(COMPARE)/missing_commit COMPARE_COMMIT=0000000)

.PHONY: check-release-compare-fault
check-release-compare-fault:
	$(call release_compare,$(COMPARE_FAULT),$(COMPARE)/$(COMPARE_FAULT)/files.f)

define compare_fault
$(PYTHON) scripts/release_compare.py current --fault $(1) --out $(COMPARE)/$(1)
$(call expect_failure,release_compare_$(1),$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
  check-release-compare-fault COMPARE_FAULT=$(1) COMPARE_SEEDS="$(COMPARE_FAULT_SEEDS)")
@for level in $(compare_fault_level_$(1)); do \
  grep -q "^FAIL .*: $$level differs in" $(CHECKS)/faults/release_compare_$(1).log || \
    { echo "release_compare_$(1): no $$level difference"; exit 1; }; done

endef

# Both levels' functional constraints as the timer reads them, the 133 MHz
# grade's copy against release 4.1's, whose files git history holds. The
# placed netlists have the scan flops, so the scan data bounds between clocks
# (Q-1) are read too. Sorted, every clock, port delay, driver, load and
# exception must be equal, apart from those bounds and the top's bound into
# the first stage of the slave's core-alive synchronizer, which release 5.2
# added, each named here once.
CONSTRAINTS_RELEASE := 4d43980
CONSTRAINTS_RELEASE_LANE_NETLIST ?= $(LANE)/results/3_place.v
CONSTRAINTS_RELEASE_TOP_NETLIST ?= $(TOP)/results/3_place.v
CONSTRAINTS_RELEASE_PERIOD := $(patsubst 133:%,%,$(filter 133:%,$(GRADE_PERIODS)))
# each allowed statement is written with + for its spaces
q1_allowed = set_max_delay+-ignore_clock_latency+$(CONSTRAINTS_RELEASE_PERIOD)+-from+$(1)+-to+SCD set_false_path+-hold+-from+$(1)+-to+SCD
CONSTRAINTS_ALLOWED_lane := $(call q1_allowed,lane_clk) $(call q1_allowed,core_clk)
CONSTRAINTS_ALLOWED_top := $(call q1_allowed,core_clk) $(call q1_allowed,hclk) \
  set_max_delay+-ignore_clock_latency+$(CONSTRAINTS_RELEASE_PERIOD)+-from+core_clk+-to+u_ahb_slave.u_alive_sync.stage1_q*/D \
  set_false_path+-hold+-from+core_clk+-to+u_ahb_slave.u_alive_sync.stage1_q*/D
.PHONY: check-constraints-release check-constraints-release-faults constraints-release-copies
checks: check-constraints-release
check-faults: check-constraints-release-faults

# $(call constraints_release,LEVEL,SDC,NAME): read SDC on the level's placed netlist, compare with release 4.1's
define constraints_release
DUMP_LIBS="$(CONSTRAINTS_LIBS)" DUMP_NETLIST=$(CONSTRAINTS_RELEASE_$(call uppercase,$(1))_NETLIST) DUMP_TOP=rsmp_$(1) DUMP_SDC=$(2) \
  DUMP_OUT=$(CONSTRAINTS)/release/$(3).read.sdc $(call place_and_route,scripts/constraints_dump.tcl,$(CONSTRAINTS)/release/$(3).log) && \
  $(PYTHON) scripts/constraints_table.py same $(CONSTRAINTS)/release/$(1)_release.read.sdc $(CONSTRAINTS)/release/$(3).read.sdc \
    $(foreach allowed,$(CONSTRAINTS_ALLOWED_$(1)),--allow '$(allowed)')
endef
uppercase = $(if $(filter lane,$(1)),LANE,TOP)

constraints-release-copies: $(CONSTRAINTS_RELEASE_LANE_NETLIST) $(CONSTRAINTS_RELEASE_TOP_NETLIST)
	@mkdir -p $(CONSTRAINTS)/release
	$(foreach level,lane top,git show $(CONSTRAINTS_RELEASE):constraints/rsmp_$(level).func.sdc > $(CONSTRAINTS)/release/rsmp_$(level).release.sdc && \
	  DUMP_LIBS="$(CONSTRAINTS_LIBS)" DUMP_NETLIST=$(CONSTRAINTS_RELEASE_$(call uppercase,$(level))_NETLIST) DUMP_TOP=rsmp_$(level) \
	    DUMP_SDC=$(CONSTRAINTS)/release/rsmp_$(level).release.sdc DUMP_OUT=$(CONSTRAINTS)/release/$(level)_release.read.sdc \
	    $(call place_and_route,scripts/constraints_dump.tcl,$(CONSTRAINTS)/release/$(level)_release.log) && \
	  $(PYTHON) scripts/grade_sdc.py constraints/rsmp_$(level).func.sdc $(CONSTRAINTS)/release/rsmp_$(level).133.sdc $(CONSTRAINTS_RELEASE_PERIOD) && ) true

check-constraints-release: constraints-release-copies
	$(foreach level,lane top,$(call constraints_release,$(level),$(CONSTRAINTS)/release/rsmp_$(level).133.sdc,$(level)_133) && ) true

# an exception beyond the named ones must fail, at each level
check-constraints-release-faults: constraints-release-copies
	@mkdir -p $(CHECKS)/faults
	$(foreach level,lane top,{ cat $(CONSTRAINTS)/release/rsmp_$(level).133.sdc; \
	  echo "set_false_path -setup -from [get_clocks core_clk] -to [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter {lib_pin_name == SCD}]"; } \
	  > $(CONSTRAINTS)/release/rsmp_$(level).extra.sdc && ) true
	$(call expect_failure,constraints_release_extra_lane,$(call constraints_release,lane,$(CONSTRAINTS)/release/rsmp_lane.extra.sdc,lane_extra))
	$(call expect_failure,constraints_release_extra_top,$(call constraints_release,top,$(CONSTRAINTS)/release/rsmp_top.extra.sdc,top_extra))
