# ----------------------------------------------------------------------------
# checks.mk  Simulation and routed equivalence commands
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

# $(1): RTL files, $(2): log. A log without a PASS line fails.
define run_read_latency
	mkdir -p $(dir $(2))
	$(POPPY) sim $(SIM_MODELS) $(1) tests/read_latency/read_latency_tb.sv --top read_latency_tb --timescale 1ns/1ps \
	    --seed 1 --threads $(SIM_THREADS) > $(2) 2>&1; status=$$?; \
	grep -q "^PASS" $(2) || status=1; \
	grep -E "READ LATENCY|FAIL|PASS|FATAL|rror" $(2); exit $$status
endef

# ============================================================================
# Equivalence of the routed netlist
# ============================================================================

EQUIVALENCE_THREADS := 4

# $(1): build folder, $(2): routed netlist. The RTL ties scan_out low and the
# chains drive it, so the port leaves the reference and a copy of the netlist.
# scan_en and test_mode are held low by the job.
define run_equivalence_routed
	mkdir -p $(1)/routed
	$(GATESYN) ref --top $(TOP) -G GROUPS=$(GROUP_COUNT) $(foreach lib,$(LIBERTY),--lib $(lib)) --remove-port scan_out \
	    --threads $(EQUIVALENCE_THREADS) --findings $(1)/routed/reference.findings -o $(1)/routed/reference.v \
	    $(RTL_FILES) > $(1)/routed/reference.log 2>&1 || { tail -20 $(1)/routed/reference.log; exit 1; }
	python3 tools/strip_scan_outputs.py --top $(TOP) --port scan_out $(2) $(1)/routed/$(TOP).v
	sed -e 's|@LIBERTY@|$(foreach lib,$(LIBERTY),'\''$(lib)'\'',)|' -e 's|,\]|]|' -e 's|@THREADS@|$(EQUIVALENCE_THREADS)|' \
	    tools/eqcheck_routed.yaml > $(1)/routed/equivalence.yaml
	cd -P $(1) && $(EQCHECK) --config routed/equivalence.yaml > routed/eqcheck.out 2>&1; status=$$?; tail -1 routed/eqcheck.out; exit $$status
endef
