# Simulator and router command lines of the project's own checks (checks.mk).
# Poppy simulates in four states, with the kit's cell and SRAM models and no
# specify blocks. laypnr runs the timing sessions and the power analysis.

SIM_EXE ?= poppy
SIM_THREADS ?= 4

KIT_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v

# $(call simulate,FILES,TOP,LOG,ARGS): compile and run at once from the
# repository's root. The exit status is kept, but the judgement is left to
# the check that reads the log, so a failed run still leaves its log.
define simulate
$(SIM_EXE) sim $(1) $(KIT_VERILOG) --top $(2) --timescale 1ns/1ps -nospecify \
  --threads $(SIM_THREADS) $(4) > $(3) 2>&1; echo "simulator exit $$?" >> $(3)
endef

# $(call simulate_seeded,FILES,TOP,LOG,SEED,ARGS): as simulate, with the seed
# of the bench's $urandom given to the simulator
define simulate_seeded
$(call simulate,$(1),$(2),$(3),--seed $(4) $(5))
endef

# $(call timing_session,SCRIPT,LOG,THREADS): one timing session of the
# router for a check. The log is kept, the router's own banner and read
# notes are left out of the output, and the session's exit status is kept.
define timing_session
$(PNR_EXE) -exit -no_init -threads $(3) $(1) > $(2) 2>&1; status=$$?; \
  grep -v "^generated-by:\|^read .* generated-by:\|^\[INFO ORD-0030\]\|^\[WARNING LPN-0068\]" $(2); exit $$status
endef

# $(call simulate_random,FILES,TOP,LOG,ARGS,SEED,MODULE): as simulate, with every
# instance of MODULE in two states from random start values drawn from SEED,
# and the bench's own random numbers seeded from SEED too
define simulate_random
$(call simulate,$(1),$(2),$(3),--two-state=random:$(5) --two-state-module $(6) --seed $(5) $(4))
endef

POWER_THREADS ?= 4

# $(call power_analysis,SCRIPT,LOG): one power analysis in the router, with
# its inputs in the environment
define power_analysis
$(PNR_EXE) -exit -threads $(POWER_THREADS) $(1) > $(2) 2>&1 || { grep "^FAIL\|ERROR" $(2) || tail -5 $(2); exit 1; }
endef
