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

# Standard-cell power density of the partition per square tile, the mean of
# the four lanes, for a base release and the new layout on one colour scale.
# The base release's layout and analysis are not kept in the repository, so
# both are given, as in make images-power POWER_DENSITY_BASE_DEF=OTHER/rsmp_lane/results/6_final.def
# POWER_DENSITY_BASE_DIR=OTHER/checks/power_analysis. The script fails on a
# tile above POWER_DENSITY_SCALE, so a new peak above 300 mW/mm2 (release
# 3.0 peaks at 189.3, release 4.0 at 260.6) raises the scale and both
# pictures are drawn again.
POWER_DENSITY_SCALE ?= 300
POWER_DENSITY_TILE ?= 20
POWER_DENSITY_WINDOW ?= busy
POWER_DENSITY_BASE_NAME ?= 3.0
POWER_DENSITY_BASE_DEF ?=
POWER_DENSITY_BASE_DIR ?=
POWER_DENSITY_BASE_PICTURE ?= doc/images/rsmp_lane_power_$(subst .,_,$(POWER_DENSITY_BASE_NAME)).png
POWER_DENSITY_NEW_NAME ?= 4.0
POWER_DENSITY_NEW_DEF ?= $(POWER_LANE_FINAL).def
POWER_DENSITY_NEW_DIR ?= $(ANALYSIS)
POWER_DENSITY_NEW_PICTURE ?= $(PICTURES)/power/rsmp_lane_power_$(subst .,_,$(POWER_DENSITY_NEW_NAME)).png

# $(call power_density,DEF,ANALYSIS,RELEASE,PICTURE,TABLE)
power_density = $(PYTHON_EXE) scripts/power_density.py --def $(1) --analysis $(2) --release $(3) --out $(4) --table $(5) \
  --lef $(KIT_CELL_LEF) --lef $(KIT_SRAM_LEF) --corner $(ANALYSIS_CORNER) --window $(POWER_DENSITY_WINDOW) \
  --tile $(POWER_DENSITY_TILE) --scale $(POWER_DENSITY_SCALE)

.PHONY: images-power
images-power:
	$(if $(and $(POWER_DENSITY_BASE_DEF),$(POWER_DENSITY_BASE_DIR)),,$(error images-power needs POWER_DENSITY_BASE_DEF and POWER_DENSITY_BASE_DIR))
	@mkdir -p $(PICTURES)/power $(dir $(POWER_DENSITY_BASE_PICTURE)) $(dir $(POWER_DENSITY_NEW_PICTURE))
	$(call power_density,$(POWER_DENSITY_BASE_DEF),$(POWER_DENSITY_BASE_DIR),$(POWER_DENSITY_BASE_NAME),$(POWER_DENSITY_BASE_PICTURE),\
	  $(PICTURES)/power/rsmp_lane_power_$(subst .,_,$(POWER_DENSITY_BASE_NAME)).txt)
	$(call power_density,$(POWER_DENSITY_NEW_DEF),$(POWER_DENSITY_NEW_DIR),$(POWER_DENSITY_NEW_NAME),$(POWER_DENSITY_NEW_PICTURE),\
	  $(basename $(POWER_DENSITY_NEW_PICTURE)).txt)

# the new layout's picture as it is, then from a missing analysis, with an
# instance renamed in the layout, with tiles larger than the die, with a
# total 1 uW high and on a scale below the peak
POWER_DENSITY_FAULTS := $(PICTURES)/power/faults
power_density_fault = $(call expect_failure,power_density_$(1),$(call power_density,$(2),$(3),$(1),$(POWER_DENSITY_FAULTS)/$(1).png,$(POWER_DENSITY_FAULTS)/$(1).txt) $(4)) && \
  grep -q "$(5)" $(CHECKS)/faults/power_density_$(1).log

.PHONY: images-power-faults
images-power-faults:
	@rm -rf $(POWER_DENSITY_FAULTS) && mkdir -p $(POWER_DENSITY_FAULTS)/analysis $(CHECKS)/faults
	sed '0,/^    - u_/s/^    - u_/    - renamed_u_/' $(POWER_DENSITY_NEW_DEF) > $(POWER_DENSITY_FAULTS)/renamed.def
	ln -s $(abspath $(POWER_DENSITY_NEW_DIR))/lane.* $(POWER_DENSITY_FAULTS)/analysis/
	rm $(POWER_DENSITY_FAULTS)/analysis/lane.total.$(POWER_DENSITY_WINDOW).u_lane0.json
	$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); report["Total"]["total"] += 1e-6; \
	  json.dump(report, open(sys.argv[2], "w"))' $(POWER_DENSITY_NEW_DIR)/lane.total.$(POWER_DENSITY_WINDOW).u_lane0.json \
	  $(POWER_DENSITY_FAULTS)/analysis/lane.total.$(POWER_DENSITY_WINDOW).u_lane0.json
	$(call power_density,$(POWER_DENSITY_NEW_DEF),$(POWER_DENSITY_NEW_DIR),good,$(POWER_DENSITY_FAULTS)/good.png,$(POWER_DENSITY_FAULTS)/good.txt)
	$(call power_density_fault,missing,$(POWER_DENSITY_NEW_DEF),$(POWER_DENSITY_FAULTS)/absent,,cannot read)
	$(call power_density_fault,renamed,$(POWER_DENSITY_FAULTS)/renamed.def,$(POWER_DENSITY_NEW_DIR),,lacks)
	$(call power_density_fault,no_tile,$(POWER_DENSITY_NEW_DEF),$(POWER_DENSITY_NEW_DIR),--tile 5000,no tile)
	$(call power_density_fault,total,$(POWER_DENSITY_NEW_DEF),$(POWER_DENSITY_FAULTS)/analysis,,the report's total)
	$(call power_density_fault,scale,$(POWER_DENSITY_NEW_DEF),$(POWER_DENSITY_NEW_DIR),--scale 100,above the scale)
