# Flat timing of the top across its partitions, and the partition's estimates
# and stage slacks against its extraction. Each takes the final build by default.

include tools/correlation.mk

CORRELATION := $(BUILD)/correlation
CORRELATION_CASES := tests/cases

.PHONY: check-correlation check-flat-timing check-rc-correlation check-slack-correlation \
  check-correlation-faults check-flat-timing-faults check-rc-correlation-faults check-slack-correlation-faults

check-correlation: check-flat-timing check-rc-correlation check-slack-correlation
check-correlation-faults: check-flat-timing-faults check-rc-correlation-faults check-slack-correlation-faults

# $(call correlation_fault,NAME,COMMAND): the check must fail on its bad input
define correlation_fault
@mkdir -p $(CORRELATION)/faults
@if $(2) > $(CORRELATION)/faults/$(1).log 2>&1; then \
  cat $(CORRELATION)/faults/$(1).log; echo "$(1): the check passed, expected a failure"; exit 1; fi; \
grep "^FAIL" $(CORRELATION)/faults/$(1).log; echo "$(1): failed as expected"
endef

# flat timing, one session a mode and corner
FLAT := $(CORRELATION)/flat
FLAT_TOP_NETLIST ?= $(TOP)/results/6_final.v
FLAT_LANE_NETLIST ?= $(LANE)/results/6_final.v
FLAT_TOP_SPEF ?= $(TOP)/results/6_final.{corner}.spef
FLAT_LANE_SPEF ?= $(LANE)/results/6_final.{corner}.spef
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
FLAT_LIBS = $(foreach lib,$(KIT_CELL_LIB_SLOW) $(KIT_SRAM_LIB_SLOW),--lib slow=$(lib)) \
  $(foreach lib,$(KIT_CELL_LIB_FAST) $(KIT_SRAM_LIB_FAST),--lib fast=$(lib))

# $(call flat_timing,OUT,TOP SPEF,LANE SPEF,MODES,CORNERS[,SDC FOLDER])
define flat_timing
$(PYTHON) scripts/flat_timing.py --instances u_lane0 u_lane1 u_lane2 u_lane3 \
  --top-netlist $(FLAT_TOP_NETLIST) --partition-netlist $(FLAT_LANE_NETLIST) \
  --top-spef $(2) --partition-spef $(3) \
  --sdc '$(or $(6),constraints)/rsmp_top.{mode}.sdc' --partition-sdc '$(or $(6),constraints)/rsmp_lane.{mode}.sdc' \
  $(FLAT_LIBS) --modes $(4) --corners $(5) --out $(1) --timer $(FLAT_TIMER) --jobs $(CORRELATION_THREADS)
endef

check-flat-timing:
	$(call flat_timing,$(FLAT),'$(FLAT_TOP_SPEF)','$(FLAT_LANE_SPEF)',$(FLAT_MODES),$(FLAT_CORNERS))

# the same layouts in mode func at the 133 MHz grade's period, from copies
# of the functional constraints at 7.5 ns
FLAT_133 := $(CORRELATION)/flat_133
FLAT_133_PERIOD := $(patsubst 133:%,%,$(filter 133:%,$(GRADE_PERIODS)))
.PHONY: check-flat-timing-133
check-correlation: check-flat-timing-133
check-flat-timing-133:
	@mkdir -p $(FLAT_133)/constraints
	$(foreach level,lane top,$(PYTHON) scripts/grade_sdc.py constraints/rsmp_$(level).func.sdc \
	  $(FLAT_133)/constraints/rsmp_$(level).func.sdc $(FLAT_133_PERIOD) && ) true
	$(call flat_timing,$(FLAT_133),'$(FLAT_TOP_SPEF)','$(FLAT_LANE_SPEF)',func,$(FLAT_CORNERS),$(FLAT_133)/constraints)

# the worst functional path at the slow corner is stretched in the top's
# parasitics, and a partition's parasitics go missing
FLAT_FAULTS := $(CORRELATION)/flat_faults
$(FLAT_FAULTS)/base/func_slow.setup.paths.txt: $(FLAT_TOP_NETLIST) $(FLAT_LANE_NETLIST) $(TOP)/results/6_final.slow.spef \
   $(LANE)/results/6_final.slow.spef constraints/rsmp_top.func.sdc constraints/rsmp_lane.func.sdc scripts/flat_timing.tcl
	-$(call flat_timing,$(FLAT_FAULTS)/base,$(TOP)/results/6_final.slow.spef,$(LANE)/results/6_final.slow.spef,func,slow)
	test -s $@

check-flat-timing-faults: $(FLAT_FAULTS)/base/func_slow.setup.paths.txt
	$(PYTHON) $(CORRELATION_CASES)/flat_timing/make_cases.py $< $(TOP)/results/6_final.slow.spef $(FLAT_FAULTS)/stretched.slow.spef
	$(call correlation_fault,flat_timing_stretched,$(call flat_timing,$(FLAT_FAULTS)/stretched,$(FLAT_FAULTS)/stretched.slow.spef,$(LANE)/results/6_final.slow.spef,func,slow))
	@rm -f $(FLAT_FAULTS)/absent.slow.spef
	$(call correlation_fault,flat_timing_missing,$(call flat_timing,$(FLAT_FAULTS)/missing,$(TOP)/results/6_final.slow.spef,$(FLAT_FAULTS)/absent.slow.spef,func,slow))

# the partition's estimated wire capacitance against extraction, at the slow
# corner, in a session with the flow's corners
RC := $(CORRELATION)/rc
RC_ESTIMATE ?= global_routing
RC_DEF ?= $(LANE)/results/6_final.def
RC_SPEF ?= $(LANE)/results/6_final.slow.spef
RC_ENV = KIT_DIR=$(KIT) FLOW_DIR=flow DESIGN_NAME=rsmp_lane LEVEL=lane RESULTS_DIR=$(RC) REPORTS_DIR=$(RC) \
  BLOCKS= BLOCK_VIEWS= CORNERS= NUM_CORES=$(CORRELATION_THREADS) SDC_FILE=constraints/rsmp_lane.func.sdc

$(RC)/estimate.$(RC_ESTIMATE).spef: $(RC_DEF) constraints/rsmp_lane.func.sdc scripts/rc_correlation.tcl $(LAYOUT_COMMON)
	@mkdir -p $(RC)
	$(RC_ENV) RC_DEF=$(RC_DEF) RC_ESTIMATE=$(RC_ESTIMATE) RC_SPEF=$@ RC_LENGTHS=$(RC)/lengths.$(RC_ESTIMATE).txt \
	  $(call correlation_session,scripts/rc_correlation.tcl,$(RC)/estimate.$(RC_ESTIMATE).log) \
	  || { tail -20 $(RC)/estimate.$(RC_ESTIMATE).log; exit 1; }

# the per-net table gives each net's routed and global-route lengths by layer
# The tree builder's own rule, on a few upper clock nets, has no values of
# its own and is priced at the layer values, as in releases 1.0 to 2.1.
RC_LAYER_VALUED_RULES := CTS_NDR_0
check-rc-correlation: $(RC)/estimate.$(RC_ESTIMATE).spef $(KIT)/rc_rules.txt
	$(PYTHON) scripts/rc_correlation.py --def $(RC_DEF) --estimate $< --extracted $(RC_SPEF) --table $(RC)/nets.txt \
	  $(if $(filter global_routing,$(RC_ESTIMATE)),--global-lengths $(RC)/lengths.$(RC_ESTIMATE).txt --rule-values $(KIT)/rc_rules.txt \
	  $(foreach rule,$(RC_LAYER_VALUED_RULES),--layer-valued-rule $(rule)))

# extraction against copies of itself, 5% high (within) and 15% high (beyond),
# and ruled nets of a rule that has no values
check-rc-correlation-faults: $(RC)/estimate.$(RC_ESTIMATE).spef $(KIT)/rc_rules.txt
	@mkdir -p $(RC)/cases
	$(PYTHON) $(CORRELATION_CASES)/rc_correlation/make_cases.py $(RC_SPEF) $(RC)/cases/near.spef --capacitance 1.05
	$(PYTHON) $(CORRELATION_CASES)/rc_correlation/make_cases.py $(RC_SPEF) $(RC)/cases/scaled.spef --capacitance 1.15
	$(PYTHON) scripts/rc_correlation.py --def $(RC_DEF) --estimate $(RC)/cases/near.spef --extracted $(RC_SPEF)
	$(call correlation_fault,rc_correlation,$(PYTHON) scripts/rc_correlation.py --def $(RC_DEF) --estimate $(RC)/cases/scaled.spef --extracted $(RC_SPEF))
	$(call correlation_fault,rc_correlation_rule_values,$(PYTHON) scripts/rc_correlation.py --def $(RC_DEF) \
	  --estimate $(RC)/estimate.$(RC_ESTIMATE).spef --extracted $(RC_SPEF) --global-lengths $(RC)/lengths.$(RC_ESTIMATE).txt \
	  --rule-values $(KIT)/rc_rules.txt)
	grep -q "which has no values" $(CORRELATION)/faults/rc_correlation_rule_values.log

# the partition's setup slack at placement, after the clock tree and routed,
# at the slow corner in the functional mode
SLACK := $(CORRELATION)/slack
SLACK_ENV = KIT_DIR=$(KIT) FLOW_DIR=flow DESIGN_NAME=rsmp_lane RESULTS_DIR=$(SLACK) REPORTS_DIR=$(SLACK) \
  BLOCKS= BLOCK_VIEWS= CORNERS=slow NUM_CORES=$(CORRELATION_THREADS) SDC_FILE=constraints/rsmp_lane.func.sdc
SLACK_INPUTS = constraints/rsmp_lane.func.sdc scripts/slack_correlation.tcl $(LAYOUT_COMMON)

# $(call stage_slack,STAGE,DEF,SPEF,TABLE)
define stage_slack
@mkdir -p $(SLACK)
$(SLACK_ENV) SLACK_STAGE=$(1) SLACK_DEF=$(2) SLACK_SPEF=$(3) SLACK_OUT=$(4) \
  $(call correlation_session,scripts/slack_correlation.tcl,$(4:.txt=.log)) || { tail -20 $(4:.txt=.log); exit 1; }
@tail -1 $(4:.txt=.log)
endef

$(SLACK)/place.txt: $(LANE)/results/3_place.def $(SLACK_INPUTS)
	$(call stage_slack,place,$<,,$@)
$(SLACK)/cts.txt: $(LANE)/results/4_cts.def $(SLACK_INPUTS)
	$(call stage_slack,cts,$<,,$@)
$(SLACK)/route.txt: $(LANE)/results/6_final.def $(LANE)/results/6_final.slow.spef $(SLACK_INPUTS)
	$(call stage_slack,route,$<,$(LANE)/results/6_final.slow.spef,$@)

check-slack-correlation: $(SLACK)/place.txt $(SLACK)/cts.txt $(SLACK)/route.txt
	$(PYTHON) scripts/slack_correlation.py --routed $(SLACK)/route.txt --stage place=$(SLACK)/place.txt \
	  --stage cts=$(SLACK)/cts.txt --settings flow/settings.tcl

# The endpoints that lose most after placement and after the tree, traced
# through every saved stage of the partition. Each entry is the trace's name,
# the saved stage and its parasitics: placement estimates, a new global route
# (on 4_cts, the routes before their repair), extraction, or a SPEF file.
TRACE := $(CORRELATION)/trace
TRACE_COUNT ?= 4
TRACE_RESULTS ?= $(LANE)/results
TRACE_ENV = KIT_DIR=$(KIT) FLOW_DIR=flow DESIGN_NAME=rsmp_lane RESULTS_DIR=$(TRACE) REPORTS_DIR=$(TRACE) \
  BLOCKS= BLOCK_VIEWS= CORNERS=slow NUM_CORES=$(CORRELATION_THREADS) SDC_FILE=constraints/rsmp_lane.func.sdc
TRACE_STAGES := 3_place:3_place:placement 4_1_cts:4_1_cts:placement 4_cts:4_cts:placement \
  5_1_grt_unrepaired:4_cts:global_route 5_1_grt:5_1_grt:global_route 5_2_route:5_2_route:extract \
  5_3_fill:5_3_fill:extract 5_4_clock:5_4_clock:extract 5_5_eco:5_5_eco:extract \
  6_final:6_final:$(TRACE_RESULTS)/6_final.slow.spef
TRACE_ROUTED := 5_2_route 5_4_clock 5_5_eco 6_final
TRACE_SAVED := 4_1_cts 4_cts 5_1_grt 5_2_route 5_3_fill 5_4_clock 5_5_eco 6_final
TRACE_NAMES := $(foreach item,$(TRACE_STAGES),$(firstword $(subst :, ,$(item))))

.PHONY: slack-trace
slack-trace: $(SLACK)/place.txt $(SLACK)/cts.txt $(SLACK)/route.txt
	@mkdir -p $(TRACE)
	$(PYTHON) scripts/slack_trace.py pick --routed $(SLACK)/route.txt --stage place=$(SLACK)/place.txt \
	  --stage cts=$(SLACK)/cts.txt --count $(TRACE_COUNT) > $(TRACE)/endpoints.txt
	@for item in $(TRACE_STAGES); do \
	  name=$${item%%:*}; rest=$${item#*:}; stage=$${rest%%:*}; parasitics=$${rest#*:}; \
	  $(TRACE_ENV) TRACE_STAGE=$$name TRACE_DB=$(TRACE_RESULTS)/$$stage.odb TRACE_PARASITICS=$$parasitics \
	    TRACE_ENDPOINTS="$$(cat $(TRACE)/endpoints.txt)" TRACE_OUT=$(TRACE)/$$name.txt \
	    $(call correlation_session,scripts/slack_trace.tcl,$(TRACE)/$$name.log) || { tail -20 $(TRACE)/$$name.log; exit 1; }; \
	  tail -1 $(TRACE)/$$name.log; \
	done
	$(PYTHON) scripts/slack_trace.py table --period $(shell sed -n 's/^set core_period //p' constraints/rsmp_lane.func.sdc) \
	  $(foreach name,$(TRACE_NAMES),--stage $(name)=$(TRACE)/$(name).txt) \
	  $(foreach name,$(TRACE_ROUTED),--layers $(name)=$(TRACE_RESULTS)/$(name).def) > $(TRACE)/summary.txt
	@grep -A$(words $(TRACE_NAMES)) "^stage" $(TRACE)/summary.txt
	@set -e; previous=3_place; for stage in $(TRACE_SAVED); do \
	  $(PYTHON) scripts/slack_trace.py moves --name $$stage --before $(TRACE_RESULTS)/$$previous.def \
	    --after $(TRACE_RESULTS)/$$stage.def; previous=$$stage; \
	done | tee $(TRACE)/moves.txt

# the routed table against itself, then a routing whose parasitics are three
# times the extraction against the clock tree stage
check-slack-correlation-faults: $(SLACK)/cts.txt $(SLACK)/route.txt
	@mkdir -p $(SLACK)/cases
	$(PYTHON) scripts/slack_correlation.py --routed $(SLACK)/route.txt --stage same=$(SLACK)/route.txt --settings flow/settings.tcl
	$(PYTHON) $(CORRELATION_CASES)/slack_correlation/make_cases.py $(LANE)/results/6_final.slow.spef $(SLACK)/cases/heavy.spef
	$(call stage_slack,route,$(LANE)/results/6_final.def,$(SLACK)/cases/heavy.spef,$(SLACK)/cases/heavy.txt)
	$(call correlation_fault,slack_correlation,$(PYTHON) scripts/slack_correlation.py --routed $(SLACK)/cases/heavy.txt \
	  --stage cts=$(SLACK)/cts.txt --settings flow/settings.tcl)

# Flat timing of both placed levels with ideal clocks and placement's wire
# estimates, at the slow corner, with the worst path of each class of the
# speed trial (runs/speed_trial.rst). Run it at a grade in a build of its own:
# make speed-trial GRADE=150 BUILD=DIR GRADE_SDC_EXTRA_rsmp_top.func=runs/speed_trial.lockups.sdc
TRIAL := $(BUILD)/speed_trial
.PHONY: speed-trial
speed-trial: $(LANE)/results/3_place.odb $(TOP)/results/3_place.odb $(SDC_DIR)/rsmp_top.func.sdc $(SDC_DIR)/rsmp_lane.func.sdc
	@mkdir -p $(TRIAL)
	$(LANE_ENV) CORNERS=slow PLACED_SPEF=$(TRIAL)/rsmp_lane.slow.spef $(call place_and_route,flow/placed_spef.tcl,$(TRIAL)/lane_spef.log)
	$(TOP_ENV) CORNERS=slow PLACED_SPEF=$(TRIAL)/rsmp_top.slow.spef $(call place_and_route,flow/placed_spef.tcl,$(TRIAL)/top_spef.log)
	-FLAT_IDEAL=1 FLAT_REPORTS=scripts/speed_trial_reports.tcl $(PYTHON) scripts/flat_timing.py --instances u_lane0 u_lane1 u_lane2 u_lane3 \
	  --top-netlist $(TOP)/results/3_place.v --partition-netlist $(LANE)/results/3_place.v \
	  --top-spef $(TRIAL)/rsmp_top.slow.spef --partition-spef $(TRIAL)/rsmp_lane.slow.spef \
	  --sdc $(SDC_DIR)/rsmp_top.func.sdc --partition-sdc $(SDC_DIR)/rsmp_lane.func.sdc \
	  $(FLAT_LIBS) --modes func --corners slow --out $(TRIAL) --timer $(FLAT_TIMER) --jobs 1
	@grep "^trial class\|setup: worst\|hold: worst" $(TRIAL)/func_slow.log

# The top's gate before its clock tree: its placement timed flat with the
# routed partition's netlist, extraction and exceptions, ideal clocks and
# the classes of the speed trial.
TOP_GATE := $(BUILD)/top_gate
.PHONY: top-placed-gate
top-placed-gate: $(LANE)/results/6_final.v $(TOP)/results/3_place.odb $(SDC_DIR)/rsmp_top.func.sdc $(SDC_DIR)/rsmp_lane.func.sdc
	@mkdir -p $(TOP_GATE)
	$(TOP_ENV) CORNERS=slow PLACED_SPEF=$(TOP_GATE)/rsmp_top.slow.spef $(call place_and_route,flow/placed_spef.tcl,$(TOP_GATE)/top_spef.log)
	FLAT_IDEAL=1 FLAT_REPORTS=scripts/speed_trial_reports.tcl $(PYTHON) scripts/flat_timing.py --instances u_lane0 u_lane1 u_lane2 u_lane3 \
	  --top-netlist $(TOP)/results/3_place.v --partition-netlist $(LANE)/results/6_final.v \
	  --top-spef $(TOP_GATE)/rsmp_top.slow.spef --partition-spef $(LANE)/results/6_final.slow.spef \
	  --sdc $(SDC_DIR)/rsmp_top.func.sdc --partition-sdc $(SDC_DIR)/rsmp_lane.func.sdc \
	  $(FLAT_LIBS) --modes func --corners slow --out $(TOP_GATE) --timer $(FLAT_TIMER) --jobs 1 || true
	@grep "^trial class\|setup: worst\|hold: worst" $(TOP_GATE)/func_slow.log

# The classes of the speed trial on the final layouts, timed flat with
# extraction and the clock trees as built, for the release record
CLASSES := $(BUILD)/classes_final
.PHONY: classes-final
classes-final: $(SDC_DIR)/rsmp_top.func.sdc $(SDC_DIR)/rsmp_lane.func.sdc
	@mkdir -p $(CLASSES)
	FLAT_REPORTS=scripts/speed_trial_reports.tcl $(PYTHON) scripts/flat_timing.py --instances u_lane0 u_lane1 u_lane2 u_lane3 \
	  --top-netlist $(TOP)/results/6_final.v --partition-netlist $(LANE)/results/6_final.v \
	  --top-spef $(TOP)/results/6_final.slow.spef --partition-spef $(LANE)/results/6_final.slow.spef \
	  --sdc $(SDC_DIR)/rsmp_top.func.sdc --partition-sdc $(SDC_DIR)/rsmp_lane.func.sdc \
	  $(FLAT_LIBS) --modes func --corners slow --out $(CLASSES) --timer $(FLAT_TIMER) --jobs 1
	@grep "^trial class" $(CLASSES)/func_slow.log
