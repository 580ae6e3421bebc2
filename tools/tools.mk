# Tools of the flow: gatesyn synthesizes, laypnr places and routes, eqcheck
# proves equivalence. tools/README.rst gives their versions.

SYNTH_EXE ?= gatesyn
PNR_EXE ?= laypnr
EQUIV_EXE ?= eqcheck
EQUIV_BUDGET_S ?= 1500

# laypnr's options that OpenROAD's commands lack, read by flow/common.tcl
export LAYOUT_TOOL_OPTIONS := $(CURDIR)/tools/layout_options.tcl
LAYOUT_TOOL_FILES := tools/layout_options.tcl

TOOL_VERSIONS := $(shell $(SYNTH_EXE) --version 2>&1 | head -1); $(shell $(PNR_EXE) -version 2>&1 | head -1); $(shell $(EQUIV_EXE) --version 2>&1 | head -1)

# $(call synthesize,LOG): synthesis by tools/synth.tcl, from the variables of the calling rule
define synthesize
$(SYNTH_EXE) tools/synth.tcl > $(1) 2>&1 || { tail -30 $(1); exit 1; }
endef

# $(call place_and_route,SCRIPT,LOG): one stage in the layout tool
define place_and_route
$(PNR_EXE) -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# $(call equivalence,DESIGN,NETLIST,CLOCKS,RESETS,RTL,STAGES): prove NETLIST
# equal to the RTL, with scan_en held at 0 and the scan outputs taken off
# both sides. The checker refuses inputs behind a symbolic link or in its own
# folder, so it runs in the real build folder with its inputs one below.
define equivalence
set -e; \
work=$$(realpath -m $(BUILD)/$(1)/eqcheck); rm -rf $$work; mkdir -p $$work/in; \
$(SYNTH_EXE) ref --top $(1) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
  --findings $$work/in/ref.findings -o $$work/in/ref.v $(5) > $$work/ref.log 2>&1 || { tail -20 $$work/ref.log; exit 1; }; \
cp -r $(6) $$work/in/stages; \
$(PYTHON) tools/eqcheck_prepare.py $(2) $$work/in/net.v tools/eqcheck.yml.in $$work/job.yml \
  TOP=$(1) "LIBS=$(EQUIV_LIBS)" "CLOCKS=$(3)" "RESETS=$(4)" \
  THREADS=$(NUM_CORES) BUDGET=$(EQUIV_BUDGET_S) -- scan_out; \
cd $$work && $(EQUIV_EXE) --config job.yml > run.log 2>&1; status=$$?; tail -3 run.log; \
if [ $$status -ne 0 ]; then echo "equivalence of $(1): exit $$status, not proved"; exit 1; fi
endef

EQUIV_LIBS = $(KIT_CELL_LIB_SLOW) $(KIT_SRAM_LIB_SLOW)

# $(call released_rules,LOG,LIST): the nets whose non-default rule the global
# router gave up, one a line, from its log. The list must hold as many nets
# as the router's own count says.
define released_rules
sed -n 's/^\[WARNING GRT-0273\] Disabled NDR (to reduce congestion) for net: //p' $(1) > $(2)
@count=$$(sed -n 's/^\[INFO GRT-9039\] \([0-9]*\) nets give up their rules\.$$/\1/p' $(1) | awk '{sum += $$1} END {print sum + 0}'); \
listed=$$(wc -l < $(2)); \
if [ "$$count" -ne "$$listed" ]; then echo "FAIL: $(1) counts $$count nets that gave up their rules and names $$listed"; exit 1; fi
endef
