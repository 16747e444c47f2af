# ----------------------------------------------------------------------------
# tools.mk  Tool commands and settings for the make flow
# ----------------------------------------------------------------------------

PDK_ROOT  ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
THREADS   ?= 8

GATESYN  := gatesyn
EQCHECK  := eqcheck
LAYPNR   := laypnr
OPENROAD := openroad

TOP         := sarabande_df
GROUP_COUNT := 4
MACROS      := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
RTL_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
PLATFORM    := $(FLOW_HOME)/platforms/ihp-sg13g2
LIBERTY     := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $(foreach macro,$(MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

FLOW_HOOKS := $(abspath tools/hooks.tcl)

export PDK_ROOT FLOW_HOME THREADS FLOW_HOOKS

# ============================================================================
# Synthesis
# ============================================================================

# $(1): output folder, $(2): 1 for the run that keeps one module a unit
define run_synthesis
	mkdir -p $(1)
	SYNTH_DIR=$(abspath $(1)) SYNTH_UNITS=$(2) TOP=$(TOP) GROUP_COUNT=$(GROUP_COUNT) MACROS="$(MACROS)" \
	RTL_FILES="$(RTL_FILES)" SDC_FILE=sdc/func.sdc \
	$(GATESYN) tools/synth.tcl > $(1)/synth.log 2>&1 || (tail -20 $(1)/synth.log; exit 1)
endef

# eqcheck wants its inputs below its working folder, so it runs in the
# build folder with the job's paths counted from there
define run_equivalence
	sed -e 's|@LIBERTY@|$(foreach lib,$(LIBERTY),'\''$(lib)'\'',)|' -e 's|,\]|]|' tools/eqcheck.yaml > $(1)/synth/equivalence.yaml
	cd $(1) && $(EQCHECK) --config synth/equivalence.yaml > synth/eqcheck.out 2>&1; status=$$?; tail -1 synth/eqcheck.out; exit $$status
endef

# ============================================================================
# Layout
# ============================================================================

# $(1): stage script in flow/, $(2): build folder, $(3): netlist
define run_stage
	mkdir -p $(2)/logs $(2)/reports
	start=$$(date +%s); \
	LAYOUT_DIR=$(abspath $(2))/layout REPORT_DIR=$(abspath $(2))/reports NETLIST=$(abspath $(3)) SDC_FILE=sdc/func.sdc \
	$(LAYPNR) -exit flow/$(1).tcl > $(2)/logs/$(1).log 2>&1 || { tail -20 $(2)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(2)/reports/run_times.txt
	grep -h "^\[ERROR\|^Error" $(2)/logs/$(1).log || true
endef

# $(1): mode, $(2): build folder
define run_timing
	LAYOUT_DIR=$(abspath $(2))/layout MODE_SDC=sdc/$(1).sdc TIMING_REPORT=$(abspath $(2))/reports/timing_$(1).rpt \
	$(LAYPNR) -exit flow/timing.tcl > $(2)/logs/timing_$(1).log 2>&1 || { tail -20 $(2)/logs/timing_$(1).log; exit 1; }
	head -4 $(2)/reports/timing_$(1).rpt
endef

# $(1): DEF, $(2): image, $(3): true to show the supply nets
define run_picture
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_FILE=$(2) PICTURE_GRID=$(3) \
	$(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(2).log 2>&1 || (tail -20 $(2).log; exit 1)
endef

# $(1): placed DEF, $(2): log
define run_floorplan_check
	PLACED_DEF=$(1) FLOORPLAN_REPORT=$(dir $(2))floorplan.rpt $(OPENROAD) -no_init -no_splash -exit flow/check_floorplan.tcl 2>&1 | tee $(2); exit $${PIPESTATUS[0]}
endef

# ============================================================================
# Checks
# ============================================================================

CHECK_CORNERS := slow fast
CHECK_MODES   := func shift
KIT_RULES     := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json
LAYOUT_LEFS   := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
                 $(foreach macro,$(MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)

# $(1): stage database, $(2): build folder. Every corner and mode runs before
# the check fails, so that the table is whole.
define run_clock_check
	mkdir -p $(2)/logs $(2)/reports
	rm -f $(2)/reports/clock_check.rpt
	status=0; \
	for corner in $(CHECK_CORNERS); do \
	    for mode in $(CHECK_MODES); do \
	        log=$(2)/logs/clock_check_$${corner}_$$mode.log; \
	        CHECK_DB=$(abspath $(1)) CHECK_CORNER=$$corner MODE_SDC=sdc/$$mode.sdc \
	        CLOCK_REPORT=$(abspath $(2))/reports/clock_check.rpt \
	        $(LAYPNR) -exit flow/check_clocks.tcl > $$log 2>&1 || { status=1; grep -h "^Error\|^\[ERROR\|no clock tree" $$log; }; \
	    done; \
	done; \
	cat $(2)/reports/clock_check.rpt 2> /dev/null; \
	if [ $$status -ne 0 ]; then echo "CLOCK CHECK FAILED"; exit 1; fi
endef

# $(1): stage database, $(2): build folder
define run_critical_report
	mkdir -p $(2)/logs $(2)/reports
	CHECK_DB=$(abspath $(1)) MODE_SDC=sdc/func.sdc CRITICAL_REPORT=$(abspath $(2))/reports/critical_paths.rpt \
	$(LAYPNR) -exit flow/report_critical.tcl > $(2)/logs/critical_report.log 2>&1 || { tail -20 $(2)/logs/critical_report.log; exit 1; }
	cat $(2)/reports/critical_paths.rpt
endef

# $(1): GDS or DEF, $(2): build folder
define run_tm2_check
	mkdir -p $(2)/reports
	python3 flow/check_tm2.py $(1) $(foreach lef,$(LAYOUT_LEFS),--lef $(lef)) --map $(PLATFORM)/sg13g2.map \
	    --rules $(KIT_RULES) 2> $(2)/reports/tm2_check.log | tee $(2)/reports/tm2_check.rpt; exit $${PIPESTATUS[0]}
endef

# ============================================================================
# Hand-off views
# ============================================================================

HANDOFF_THREADS := 4
HANDOFF_CORNERS := slow fast
HANDOFF_VIEWS   := $(TOP).gds $(TOP).lef $(TOP).v $(foreach corner,$(HANDOFF_CORNERS),$(TOP)_$(corner).spef $(TOP)_$(corner).lib)
SPEF_slow       := slow_1p08V_125C.spef
SPEF_fast       := fast_1p32V_m40C.spef

# $(1): layout folder, $(2): build folder, $(3): the sign-off run's
# parasitics folder, whose SPEF of each corner is handed off and timed
define run_handoff
	mkdir -p $(2)/handoff $(2)/logs
	rm -f $(foreach view,$(HANDOFF_VIEWS),$(2)/handoff/$(view))
	cp $(1)/final.gds $(2)/handoff/$(TOP).gds
	$(foreach corner,$(HANDOFF_CORNERS),cp $(3)/$(SPEF_$(corner)) $(2)/handoff/$(TOP)_$(corner).spef;)
	sed '/^[[:space:]]*set_driving_cell/d' sdc/func.sdc > $(2)/handoff/views.sdc
	if grep -n set_driving_cell $(2)/handoff/views.sdc; then echo "views.sdc still sets a driving cell"; exit 1; fi
	THREADS=$(HANDOFF_THREADS) LAYOUT_DIR=$(abspath $(1)) VIEWS_DIR=$(abspath $(2))/handoff \
	$(LAYPNR) -exit flow/write_views.tcl > $(2)/logs/write_views.log 2>&1 || { tail -20 $(2)/logs/write_views.log; exit 1; }
	for corner in $(HANDOFF_CORNERS); do \
	    log=$(2)/logs/timing_view_$$corner.log; \
	    THREADS=$(HANDOFF_THREADS) LAYOUT_DIR=$(abspath $(1)) VIEWS_DIR=$(abspath $(2))/handoff \
	    VIEW_CORNER=$$corner VIEW_SDC=$(abspath $(2))/handoff/views.sdc VIEW_SPEF=$(abspath $(2))/handoff/$(TOP)_$$corner.spef \
	    $(LAYPNR) -exit flow/write_timing_view.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	done
	grep -h "^WARNING\|^\[ERROR\|^Error" $(2)/logs/write_views.log $(2)/logs/timing_view_*.log || true
	missing=""; \
	for view in $(HANDOFF_VIEWS); do test -s $(2)/handoff/$$view || missing="$$missing $$view"; done; \
	ls -l $(2)/handoff; \
	if [ -n "$$missing" ]; then echo "HANDOFF INCOMPLETE:$$missing"; exit 1; fi
endef
