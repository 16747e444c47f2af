# ----------------------------------------------------------------------------
# checks.mk  Simulator commands of the scan and reset checks
# ----------------------------------------------------------------------------

POPPY       := poppy
SIM_THREADS := 4

# ============================================================================
# Kit models
# ============================================================================

# FUNCTIONAL takes the SRAM models without their timing checks, which fire
# at every edge in a simulation without delays
KIT_CELLS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT_SRAMS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT_MODELS  := $(KIT_CELLS)/sg13g2_udp.v $(KIT_CELLS)/sg13g2_stdcell.v \
               $(foreach macro,$(MACROS),$(KIT_SRAMS)/$(macro).v) \
               $(KIT_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SIM_MODELS  := +define+FUNCTIONAL $(foreach model,$(KIT_MODELS),-v $(model))

# ============================================================================
# Netlist of a layout stage
# ============================================================================

# $(1): build folder, $(2): stage, $(3): netlist file
define write_netlist
	mkdir -p $(dir $(3))
	LAYOUT_DIR=$(abspath $(1))/layout LAYOUT_STAGE=$(2) NETLIST_FILE=$(abspath $(3)) \
	$(LAYPNR) -exit flow/write_netlist.tcl > $(3).log 2>&1 || { tail -20 $(3).log; exit 1; }
endef

# ============================================================================
# Simulations
# ============================================================================

# $(1): netlist, $(2): chain lengths, $(3): log
define run_scan_shift
	$(POPPY) sim $(SIM_MODELS) $(1) tests/scan/scan_shift_tb.sv --top scan_shift_tb --timescale 1ns/1ps \
	    --seed 1 --threads $(SIM_THREADS) +lengths=$(2) > $(3) 2>&1; status=$$?; \
	grep -E "FAIL|PASS|FATAL|rror" $(3); exit $$status
endef

# $(1): RTL files, $(2): log
define run_reset_x
	mkdir -p $(dir $(2))
	$(POPPY) sim $(SIM_MODELS) $(1) tests/reset/reset_x_tb.sv --top reset_x_tb --timescale 1ns/1ps \
	    --seed 1 --threads $(SIM_THREADS) > $(2) 2>&1; status=$$?; \
	grep -E "FAIL|PASS|FATAL|rror" $(2); exit $$status
endef
