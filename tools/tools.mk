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
DESIGN_JSON ?= design.json
SDC_DIR     ?= sdc
RTL_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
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
	RTL_FILES="$(RTL_FILES)" SDC_FILE=$(SDC_DIR)/func.sdc \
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
	LAYOUT_DIR=$(abspath $(2))/layout REPORT_DIR=$(abspath $(2))/reports NETLIST=$(abspath $(3)) SDC_FILE=$(SDC_DIR)/func.sdc \
	$(LAYPNR) -exit flow/$(1).tcl > $(2)/logs/$(1).log 2>&1 || { tail -20 $(2)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(2)/reports/run_times.txt
	grep -h "^\[ERROR\|^Error" $(2)/logs/$(1).log || true
endef

# $(1): mode, $(2): build folder
define run_timing
	LAYOUT_DIR=$(abspath $(2))/layout MODE_SDC=$(SDC_DIR)/$(1).sdc TIMING_REPORT=$(abspath $(2))/reports/timing_$(1).rpt \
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
	        CHECK_DB=$(abspath $(1)) CHECK_CORNER=$$corner MODE_SDC=$(SDC_DIR)/$$mode.sdc \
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
	CHECK_DB=$(abspath $(1)) MODE_SDC=$(SDC_DIR)/func.sdc CRITICAL_REPORT=$(abspath $(2))/reports/critical_paths.rpt \
	$(LAYPNR) -exit flow/report_critical.tcl > $(2)/logs/critical_report.log 2>&1 || { tail -20 $(2)/logs/critical_report.log; exit 1; }
	cat $(2)/reports/critical_paths.rpt
endef

# $(1): stage database, $(2): build folder
define run_sram_read_report
	mkdir -p $(2)/logs $(2)/reports
	CHECK_DB=$(abspath $(1)) MODE_SDC=$(SDC_DIR)/func.sdc SRAM_READ_REPORT=$(abspath $(2))/reports/sram_reads.rpt \
	$(LAYPNR) -exit flow/report_sram_reads.tcl > $(2)/logs/sram_reads.log 2>&1; status=$$?; \
	cat $(2)/reports/sram_reads.rpt 2> /dev/null; grep -h "^Error\|FAILED" $(2)/logs/sram_reads.log; exit $$status
endef

# $(1): GDS or DEF, $(2): build folder
define run_tm2_check
	mkdir -p $(2)/reports
	python3 flow/check_tm2.py $(1) $(foreach lef,$(LAYOUT_LEFS),--lef $(lef)) --map $(PLATFORM)/sg13g2.map \
	    --rules $(KIT_RULES) 2> $(2)/reports/tm2_check.log | tee $(2)/reports/tm2_check.rpt; exit $${PIPESTATUS[0]}
endef

# ============================================================================
# Spare cells
# ============================================================================

# $(1): stage database, $(2): build folder. Only the check's own PASSED line
# passes, so a crash or a log without a verdict fails.
define run_spare_check
	mkdir -p $(2)/logs $(2)/reports
	rm -f $(2)/reports/spare_check.rpt
	CHECK_DB=$(abspath $(1)) SPARE_REPORT=$(abspath $(2))/reports/spare_check.rpt \
	$(LAYPNR) -exit flow/check_spares.tcl > $(2)/logs/spare_check.log 2>&1; status=$$?; \
	cat $(2)/reports/spare_check.rpt 2> /dev/null; \
	grep -q "^SPARE CHECK PASSED" $(2)/logs/spare_check.log || status=1; \
	if [ $$status -ne 0 ]; then \
	    grep -h "^Error\|^\[ERROR\|^SPARE CHECK FAILED" $(2)/logs/spare_check.log \
	        || echo "SPARE CHECK FAILED: no verdict in $(2)/logs/spare_check.log"; \
	fi; \
	exit $$status
endef

# ============================================================================
# Hand-off package
# ============================================================================

HANDOFF_THREADS := 4
HANDOFF_CORNERS := slow fast
HANDOFF_MODES   := func shift
HANDOFF_TIMING  := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(TOP)_$(mode)_$(corner)))
HANDOFF_SMALL   := $(TOP).lef $(foreach view,$(HANDOFF_TIMING),$(view).sdc $(view).lib) $(TOP)_paths.rpt $(TOP)_pins.csv
HANDOFF_VIEWS   := $(TOP).gds $(TOP).v $(foreach corner,$(HANDOFF_CORNERS),$(TOP)_$(corner).spef) $(HANDOFF_SMALL) \
                   $(TOP)_sdc_check.rpt $(TOP)_manifest.txt
SPEF_slow       := slow_1p08V_125C.spef
SPEF_fast       := fast_1p32V_m40C.spef

# $(1): layout folder, $(2): build folder, $(3): the sign-off run's
# parasitics folder, whose SPEF of each corner is handed off and timed.
# The package constraints are written and read back in openroad, because
# laypnr's copy of at_mean_arrival picks other reference registers than
# the sign-off timer does.
define run_handoff
	rm -rf $(2)/handoff $(2)/logs/handoff
	mkdir -p $(2)/handoff $(2)/logs/handoff $(2)/reports
	cp $(1)/final.gds $(2)/handoff/$(TOP).gds
	$(foreach corner,$(HANDOFF_CORNERS),cp $(3)/$(SPEF_$(corner)) $(2)/handoff/$(TOP)_$(corner).spef;)
	THREADS=$(HANDOFF_THREADS) LAYOUT_DIR=$(abspath $(1)) VIEWS_DIR=$(abspath $(2))/handoff \
	$(LAYPNR) -exit flow/write_views.tcl > $(2)/logs/handoff/write_views.log 2>&1 || { tail -20 $(2)/logs/handoff/write_views.log; exit 1; }
	python3 flow/write_pin_table.py $(1)/final.def --csv $(2)/handoff/$(TOP)_pins.csv --rst $(2)/reports/pin_table.rst
	for corner in $(HANDOFF_CORNERS); do \
	    for mode in $(HANDOFF_MODES); do \
	        log=$(2)/logs/handoff/package_sdc_$${mode}_$$corner.log; \
	        THREADS=$(HANDOFF_THREADS) VIEW_CORNER=$$corner MODE_SDC=$(SDC_DIR)/$$mode.sdc \
	        PACKAGE_SDC=$(2)/handoff/$(TOP)_$${mode}_$$corner.sdc VIEW_NETLIST=$(2)/handoff/$(TOP).v \
	        VIEW_SPEF=$(2)/handoff/$(TOP)_$$corner.spef SLACK_FIGURES=$(2)/logs/handoff/original_slack.tsv \
	        $(OPENROAD) -no_init -no_splash -exit flow/write_package_sdc.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    done; \
	done
	status=0; \
	for corner in $(HANDOFF_CORNERS); do \
	    for mode in $(HANDOFF_MODES); do \
	        log=$(2)/logs/handoff/check_sdc_$${mode}_$$corner.log; \
	        THREADS=$(HANDOFF_THREADS) VIEW_CORNER=$$corner VIEW_MODE=$$mode \
	        PACKAGE_SDC=$(2)/handoff/$(TOP)_$${mode}_$$corner.sdc VIEW_NETLIST=$(2)/handoff/$(TOP).v \
	        VIEW_SPEF=$(2)/handoff/$(TOP)_$$corner.spef SLACK_FIGURES=$(2)/logs/handoff/original_slack.tsv \
	        SDC_CHECK_REPORT=$(2)/handoff/$(TOP)_sdc_check.rpt \
	        $(OPENROAD) -no_init -no_splash -exit flow/check_package_sdc.tcl > $$log 2>&1 || { status=1; tail -5 $$log; }; \
	    done; \
	done; \
	cat $(2)/handoff/$(TOP)_sdc_check.rpt 2> /dev/null; \
	if [ $$status -ne 0 ]; then echo "PACKAGE SDC CHECK FAILED"; exit 1; fi
	for corner in $(HANDOFF_CORNERS); do \
	    for mode in $(HANDOFF_MODES); do \
	        log=$(2)/logs/handoff/timing_view_$${mode}_$$corner.log; \
	        THREADS=$(HANDOFF_THREADS) LAYOUT_DIR=$(abspath $(1)) VIEWS_DIR=$(abspath $(2))/handoff \
	        VIEW_CORNER=$$corner VIEW_MODE=$$mode VIEW_SDC=$(abspath $(2))/handoff/$(TOP)_$${mode}_$$corner.sdc \
	        VIEW_SPEF=$(abspath $(2))/handoff/$(TOP)_$$corner.spef VIEW_WORK=$(abspath $(2))/logs/handoff \
	        $(LAYPNR) -exit flow/write_timing_view.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    done; \
	done
	THREADS=$(HANDOFF_THREADS) CHECK_DB=$(1)/final.odb CHECK_PARASITICS=$(3) MODE_SDC=$(SDC_DIR)/func.sdc \
	CRITICAL_REPORT=$(2)/logs/handoff/paths.rpt \
	$(LAYPNR) -exit flow/report_critical.tcl > $(2)/logs/handoff/paths.log 2>&1 || { tail -20 $(2)/logs/handoff/paths.log; exit 1; }
	{ echo "# Generated by make handoff from the routed layout. Do not edit."; cat $(2)/logs/handoff/paths.rpt; } > $(2)/handoff/$(TOP)_paths.rpt
	grep -h "^WARNING\|^\[WARNING\|^\[ERROR\|^Error" $(2)/logs/handoff/*.log || true
	python3 flow/write_manifest.py $(2)/handoff --out $(2)/handoff/$(TOP)_manifest.txt --layout $(1)/final.odb --parasitics $(3)
	missing=""; \
	for view in $(HANDOFF_VIEWS); do test -s $(2)/handoff/$$view || missing="$$missing $$view"; done; \
	ls -l $(2)/handoff; \
	if [ -n "$$missing" ]; then echo "HANDOFF INCOMPLETE:$$missing"; exit 1; fi
endef
