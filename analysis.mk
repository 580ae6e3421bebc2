# Power by unit, cell group, register activity, net and repaired cell, at
# one corner, on the final layouts and the dumps of the idle power check

ANALYSIS := $(CHECKS)/power_analysis
ANALYSIS_CORNER ?= slow
# another build's dumps and partition views can stand in, as in
# make power-analysis ANALYSIS_DUMP_DIR=OTHER/checks/idle_power ANALYSIS_LANE_VIEWS=OTHER/rsmp_lane/views
ANALYSIS_DUMP_DIR ?= $(POWER)
ANALYSIS_DUMPS ?= busy=$(ANALYSIS_DUMP_DIR)/final_busy.vcd idle=$(ANALYSIS_DUMP_DIR)/final_idle.vcd
ANALYSIS_LANE_VIEWS ?= $(LANE)/views
ANALYSIS_CELL_LIB = $(KIT_CELL_LIB_$(shell echo $(ANALYSIS_CORNER) | tr a-z A-Z))
ANALYSIS_SRAM_LIB = $(KIT_SRAM_LIB_$(shell echo $(ANALYSIS_CORNER) | tr a-z A-Z))

.PHONY: power-analysis
power-analysis:
	@mkdir -p $(ANALYSIS)
	POWER_LEVEL=lane POWER_CORNER=$(ANALYSIS_CORNER) POWER_DEF=$(POWER_LANE_FINAL).def \
	  POWER_SDC=constraints/rsmp_lane.func.sdc POWER_LEFS="$(POWER_LEFS)" \
	  POWER_LIBS="$(ANALYSIS_CELL_LIB) $(ANALYSIS_SRAM_LIB)" POWER_SPEF=$(POWER_LANE_FINAL).$(ANALYSIS_CORNER).spef \
	  POWER_OUTPUT_LOAD=0 POWER_VCDS="$(ANALYSIS_DUMPS)" POWER_SCOPES="$(POWER_LANE_SCOPES)" \
	  POWER_OUT=$(ANALYSIS)/lane.txt $(call power_analysis,scripts/power_analysis.tcl,$(ANALYSIS)/lane.log)
	POWER_LEVEL=top POWER_CORNER=$(ANALYSIS_CORNER) POWER_DEF=$(POWER_TOP_FINAL).def \
	  POWER_SDC=constraints/rsmp_top.func.sdc POWER_LEFS="$(POWER_LEFS) $(ANALYSIS_LANE_VIEWS)/rsmp_lane.lef" \
	  POWER_LIBS="$(ANALYSIS_CELL_LIB) $(ANALYSIS_SRAM_LIB) $(ANALYSIS_LANE_VIEWS)/rsmp_lane_$(ANALYSIS_CORNER).lib" \
	  POWER_SPEF=$(POWER_TOP_FINAL).$(ANALYSIS_CORNER).spef \
	  POWER_VCDS="$(ANALYSIS_DUMPS)" POWER_SCOPES=$(POWER_SCOPE) \
	  POWER_OUT=$(ANALYSIS)/top.txt $(call power_analysis,scripts/power_analysis.tcl,$(ANALYSIS)/top.log)
	$(PYTHON) scripts/power_analysis.py --out $(ANALYSIS) --liberty $(ANALYSIS_CELL_LIB) $(ANALYSIS_SRAM_LIB) \
	  --level lane $(ANALYSIS)/lane.txt $(POWER_LANE_FINAL).v $(dir $(POWER_LANE_FINAL))1_synth.v \
	    $(POWER_LANE_FINAL).$(ANALYSIS_CORNER).spef "$(POWER_LANE_SCOPES)" \
	  --level top $(ANALYSIS)/top.txt $(POWER_TOP_FINAL).v $(dir $(POWER_TOP_FINAL))1_synth.v \
	    $(POWER_TOP_FINAL).$(ANALYSIS_CORNER).spef $(POWER_SCOPE) \
	  --partition-liberty $(ANALYSIS_LANE_VIEWS)/rsmp_lane_$(ANALYSIS_CORNER).lib \
	  $(foreach dump,$(ANALYSIS_DUMPS),--dump $(subst =, ,$(dump)))
