ROOT := ../../..
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK := python3 $(ROOT)/scripts/check_floorplan.py
FLAGS := --lef $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef \
         --lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
         --lef $(KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
         --max-utilization 52 --keepout 5 --scan-report scan_chains.rpt

# each bad case and the check that must fail on it
BAD := bad_utilization.def:utilization bad_keepout.def:keep-outs bad_pin_side.def:pin_sides \
       bad_orientation.def:macro_orientation bad_balance.def:scan_chains bad_lockup.def:scan_chains \
       bad_sync_end.def:scan_chains
CASES := good.def $(foreach case,$(BAD),$(firstword $(subst :, ,$(case)))) \
         good_settings.tcl bad_settings.tcl scan_chains.rpt

.PHONY: check
check: $(CASES)
	$(CHECK) good.def $(FLAGS) --settings good_settings.tcl
	@log=$$(mktemp); for case in $(BAD) bad_settings.tcl:routing_layers; do \
	  file=$${case%%:*}; name=$$(echo $${case#*:} | tr _ " "); \
	  if [ $$file = bad_settings.tcl ]; then input="good.def --settings $$file"; \
	  else input="$$file --settings good_settings.tcl"; fi; \
	  if $(CHECK) $$input $(FLAGS) > $$log; then \
	    echo "$$file: the check passed, expected a failure"; exit 1; fi; \
	  if ! grep -q "^FAIL $$name:" $$log; then \
	    cat $$log; echo "$$file: expected \"$$name\" to fail"; exit 1; fi; \
	  echo "$$file: failed as expected"; grep "^FAIL $$name:" $$log; \
	done; rm -f $$log

$(CASES) &: make_cases.py
	python3 make_cases.py
