# Router sessions of the correlation checks and of flat timing
# (correlation.mk). Each reads its inputs as DEF, SPEF and Verilog, since
# these checks also take files that other tools wrote.

CORRELATION_THREADS ?= $(NUM_CORES)

# $(call correlation_session,SCRIPT,LOG): one script in the router, its exit
# status kept
define correlation_session
$(PNR_EXE) -exit -no_init -threads $(CORRELATION_THREADS) $(1) > $(2) 2>&1
endef

# flat_timing.py starts one session a mode and corner with this command
FLAT_TIMER ?= $(PNR_EXE)
