# ----------------------------------------------------------------------------
# Makefile  Synthesis, placement and global routing of sarabande_df
# ----------------------------------------------------------------------------

SHELL := /bin/bash
BUILD ?= build

include tools/tools.mk
include tools/checks.mk
include tools/eco.mk

LAYOUT := $(BUILD)/layout
STAMPS := $(BUILD)/stamps
NETLIST := $(BUILD)/synth/$(TOP).v

# A speed grade's build (make grade-TARGET) sets these for its own design
# file, SDC, flow settings, sign-off configuration and views
SIGNOFF_CONFIG ?= signoff/$(TOP).toml
EXTRA_CHECKS   ?=
SIGNOFF_VARS   ?=
GRADE_SETTINGS ?=
PIN_TABLE      ?=
VIEWS_DIR      ?= views
export GRADE_SETTINGS

.PHONY: all synth equivalence floorplan place scan-swap pins grid global-place scan-stitch repair \
        clock-tree post-cts global-route route eco gds route-check timing picture check-floorplan clock-check critical-report \
        tm2-check early scan-check reset-check reset-structure read-latency sram-read-report equivalence-routed handoff views em-check drc-extra signoff \
        eco-functional eco-functional-unchanged eco-signoff eco-handoff eco-views eco-checks eco-release \
        eco-clock-check eco-critical-report eco-tm2-check eco-scan-check eco-reset-check eco-reset-structure \
        eco-em-check eco-picture eco-drc-extra eco-netlist clean FORCE
.DELETE_ON_ERROR:

all: place

# ============================================================================
# Content stamps
# ============================================================================

# A stamp is rewritten only when the content of its inputs changes, so a
# stage reruns for an edit and not for a new file date, as after a checkout
SHARED := flow/config.tcl flow/stages.tcl $(SDC_DIR)/func.sdc tools/hooks.tcl $(GRADE_SETTINGS)
INPUTS_synth        := $(DESIGN_JSON) $(RTL_FILES) $(SDC_DIR)/func.sdc tools/synth.tcl tools/tools.mk
INPUTS_floorplan    := $(SHARED) flow/floorplan.tcl
INPUTS_scan_swap    := $(SHARED) flow/scan_swap.tcl
INPUTS_pins         := $(SHARED) flow/pins.tcl $(PIN_TABLE)
INPUTS_grid         := $(SHARED) flow/grid.tcl
INPUTS_global_place := $(SHARED) flow/global_place.tcl
INPUTS_scan_stitch  := $(SHARED) flow/scan_stitch.tcl
INPUTS_repair       := $(SHARED) flow/repair.tcl
INPUTS_detail_place := $(SHARED) flow/detail_place.tcl
INPUTS_clock_tree   := $(SHARED) flow/clock_tree.tcl
INPUTS_post_cts     := $(SHARED) flow/post_cts.tcl
INPUTS_global_route := $(SHARED) flow/global_route.tcl
INPUTS_detail_route := $(SHARED) flow/detail_route.tcl
INPUTS_eco          := $(SHARED) flow/eco.tcl flow/corners.tcl
INPUTS_eco_extracted := $(INPUTS_eco) flow/eco_extracted.tcl

$(STAMPS)/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Rules that read a script or constraint file directly depend on its own stamp
stamp = $(patsubst %,$(STAMPS)/source/%.sha256,$(1))

$(STAMPS)/source/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ============================================================================
# Synthesis
# ============================================================================

synth: $(NETLIST) $(BUILD)/units/units.rpt

$(NETLIST): $(STAMPS)/synth.sha256
	$(call run_synthesis,$(BUILD)/synth,0)

$(BUILD)/units/units.rpt: $(STAMPS)/synth.sha256 $(call stamp,tools/unit_counts.py)
	$(call run_synthesis,$(BUILD)/units,1)
	python3 tools/unit_counts.py $(BUILD)/units/cells_by_module.rpt > $@
	cat $@

equivalence: $(NETLIST)
	$(call run_equivalence,$(BUILD))

# ============================================================================
# Layout stages
# ============================================================================

$(LAYOUT)/floorplan.odb:    $(STAMPS)/floorplan.sha256 $(NETLIST)
$(LAYOUT)/scan_swap.odb:    $(STAMPS)/scan_swap.sha256 $(LAYOUT)/floorplan.odb
$(LAYOUT)/pins.odb:         $(STAMPS)/pins.sha256 $(LAYOUT)/scan_swap.odb
$(LAYOUT)/grid.odb:         $(STAMPS)/grid.sha256 $(LAYOUT)/pins.odb
$(LAYOUT)/global_place.odb: $(STAMPS)/global_place.sha256 $(LAYOUT)/grid.odb
$(LAYOUT)/scan_stitch.odb:  $(STAMPS)/scan_stitch.sha256 $(LAYOUT)/global_place.odb
$(LAYOUT)/repair.odb:       $(STAMPS)/repair.sha256 $(LAYOUT)/scan_stitch.odb
$(LAYOUT)/detail_place.odb: $(STAMPS)/detail_place.sha256 $(LAYOUT)/repair.odb
$(LAYOUT)/clock_tree.odb:   $(STAMPS)/clock_tree.sha256 $(LAYOUT)/detail_place.odb
$(LAYOUT)/post_cts.odb:     $(STAMPS)/post_cts.sha256 $(LAYOUT)/clock_tree.odb
$(LAYOUT)/global_route.odb: $(STAMPS)/global_route.sha256 $(LAYOUT)/post_cts.odb
$(LAYOUT)/detail_route.odb: $(STAMPS)/detail_route.sha256 $(LAYOUT)/global_route.odb
$(LAYOUT)/eco.odb:          $(STAMPS)/eco.sha256 $(LAYOUT)/detail_route.odb

# A speed grade can end with timing ECO rounds on the sign-off command's
# extraction of the round before, whose long wires the router's own
# extraction reads up to 0.45 ns faster at 7.142 ns. Each round reads the
# extraction of the DEF of the stage before.
FINAL_STAGE ?= eco

# $(1): round, $(2): stage before
define extracted_round
$(BUILD)/signoff/$(1)/parasitics/slow_1p08V_125C.spef: $(LAYOUT)/$(2).odb
	signoff run $$(SIGNOFF_CONFIG) $$(SIGNOFF_VARS) -D layout=$(2) --only parasitics --out $(BUILD)/signoff/$(1)

$(LAYOUT)/$(1).odb: private export ECO_STAGE = $(2) $(1)
$(LAYOUT)/$(1).odb: private export ECO_PARASITICS = $(abspath $(BUILD)/signoff/$(1)/parasitics)
$(LAYOUT)/$(1).odb: $(STAMPS)/eco_extracted.sha256 $(LAYOUT)/$(2).odb $(BUILD)/signoff/$(1)/parasitics/slow_1p08V_125C.spef
	@echo "=== $(1)"
	@$$(call run_stage,eco_extracted,$(BUILD),$(NETLIST))
endef

$(eval $(call extracted_round,eco_extracted,eco))
$(eval $(call extracted_round,eco_extracted_2,eco_extracted))

$(LAYOUT)/%.odb:
	@echo "=== $*"
	@$(call run_stage,$*,$(BUILD),$(NETLIST))

floorplan:    $(LAYOUT)/floorplan.odb
scan-swap:    $(LAYOUT)/scan_swap.odb
pins:         $(LAYOUT)/pins.odb
grid:         $(LAYOUT)/grid.odb
global-place: $(LAYOUT)/global_place.odb
scan-stitch:  $(LAYOUT)/scan_stitch.odb
repair:       $(LAYOUT)/repair.odb
place:        $(LAYOUT)/detail_place.odb
clock-tree:   $(LAYOUT)/clock_tree.odb
post-cts:     $(LAYOUT)/post_cts.odb
global-route: $(LAYOUT)/global_route.odb
route:        $(LAYOUT)/detail_route.odb
eco:          $(LAYOUT)/eco.odb
final:        $(LAYOUT)/$(FINAL_STAGE).odb

# ============================================================================
# GDS
# ============================================================================

# The routed DEF with the kit's cell and SRAM layouts
LAYOUT_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
              $(foreach macro,$(MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(macro).gds)

# The last ECO stage writes the final database and DEF beside its own
$(LAYOUT)/final.def: $(LAYOUT)/$(FINAL_STAGE).odb ;

$(LAYOUT)/final.gds: $(LAYOUT)/final.def $(call stamp,flow/write_gds.py)
	python3 flow/write_gds.py $< $@ $(foreach lef,$(LAYOUT_LEFS),--lef $(lef)) \
	    $(foreach gds,$(LAYOUT_GDS),--cells $(gds)) --map $(PLATFORM)/sg13g2.map

gds: $(LAYOUT)/final.gds

# The router's and the antenna check's reports list violations only, so
# either one with a line in it fails
route-check: $(LAYOUT)/$(FINAL_STAGE).odb
	@for report in $(BUILD)/reports/detail_route_drc.rpt $(BUILD)/reports/antenna.rpt \
	              $(sort $(foreach stage,eco $(FINAL_STAGE),$(BUILD)/reports/$(stage)_drc.rpt $(BUILD)/reports/$(stage)_antenna.rpt)); do \
	    test -f $$report || { echo "ROUTE CHECK FAILED: no $$report"; exit 1; }; \
	    echo "$$report: $$(grep -c 'violation type' $$report) router violations, $$(wc -l < $$report) lines"; \
	    test ! -s $$report || { echo "ROUTE CHECK FAILED: $$report"; exit 1; }; \
	done; echo "ROUTE CHECK PASSED"

# ============================================================================
# Results
# ============================================================================

timing: $(BUILD)/reports/timing_func.rpt $(BUILD)/reports/timing_shift.rpt

$(BUILD)/reports/timing_%.rpt: $(LAYOUT)/detail_place.odb $(call stamp,$(SDC_DIR)/%.sdc flow/timing.tcl)
	@echo "=== $* timing"
	@$(call run_timing,$*,$(BUILD))

picture: $(BUILD)/reports/placed.png $(BUILD)/reports/floorplan.png $(BUILD)/reports/routed.png

$(BUILD)/reports/routed.png: $(LAYOUT)/$(FINAL_STAGE).odb $(call stamp,flow/picture.tcl)
	$(call run_picture,$(LAYOUT)/final.def,$@,false)

$(BUILD)/reports/placed.png: $(LAYOUT)/detail_place.odb $(call stamp,flow/picture.tcl)
	$(call run_picture,$(LAYOUT)/detail_place.def,$@,false)

$(BUILD)/reports/floorplan.png: $(LAYOUT)/grid.odb $(call stamp,flow/picture.tcl)
	$(call run_picture,$(LAYOUT)/grid.def,$@,true)

check-floorplan: $(LAYOUT)/detail_place.odb
	$(call run_floorplan_check,$(LAYOUT)/detail_place.def,$(BUILD)/reports/check_floorplan.log)

# Constraints and taps of the placed layout, judged by sign-off
early: $(LAYOUT)/detail_place.odb
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_VARS) --early $(LAYOUT)/detail_place.def --out $(BUILD)/signoff/early

# ============================================================================
# Scan and reset checks
# ============================================================================

# The shift runs on the newest layout stage unless SCAN_NETLIST names another
# netlist, and the reset check on the RTL unless RESET_RTL names other files
SCAN_STAGE   ?= detail_place
SCAN_NETLIST ?= $(BUILD)/scan/$(SCAN_STAGE).v
RESET_RTL    ?= $(RTL_FILES)

$(BUILD)/scan/$(SCAN_STAGE).v: $(LAYOUT)/$(SCAN_STAGE).odb $(call stamp,flow/write_netlist.tcl)
	$(call write_netlist,$(BUILD),$(SCAN_STAGE),$@)

$(BUILD)/scan/chain_lengths.hex: $(LAYOUT)/scan_stitch.odb
	@mkdir -p $(@D)
	awk '$$1 ~ /^[0-9]+$$/ { printf "@%x %x\n", $$1, $$3 }' $(BUILD)/reports/scan_chains.rpt > $@

scan-check: $(SCAN_NETLIST) $(BUILD)/scan/chain_lengths.hex
	$(call run_scan_shift,$(SCAN_NETLIST),$(BUILD)/scan/chain_lengths.hex,$(BUILD)/scan/scan_shift.log)

reset-check:
	$(call run_reset_x,$(RESET_RTL),$(BUILD)/reset/reset_x.log)

# Snapshot read, from the address at the SRAM to the lane accumulators, on
# the RTL: at most 9 cycles
read-latency:
	$(call run_read_latency,$(RTL_FILES),$(BUILD)/read_latency/read_latency.log)

# With test_mode low, the reset ports may drive only synchroniser inputs
reset-structure:
	@mkdir -p $(BUILD)/reset
	python3 tests/reset/reset_structure.py --hold test_mode=0 $(foreach lib,$(LIBERTY),--liberty $(lib)) \
	    --out $(BUILD)/reset $(RESET_RTL) 2>&1 | tee $(BUILD)/reset/reset_structure.log; exit $${PIPESTATUS[0]}

# ============================================================================
# Checks
# ============================================================================

# The checks read one stage, the placed one unless named, for example
# make clock-check CHECK_STAGE=clock_tree. The TopMetal2 check reads the
# final GDS once it exists and the stage's DEF before.
CHECK_STAGE ?= detail_place
CHECK_DB    ?= $(LAYOUT)/$(CHECK_STAGE).odb
TM2_LAYOUT  ?= $(or $(wildcard $(LAYOUT)/final.gds),$(LAYOUT)/$(CHECK_STAGE).def)

# A stage writes its DEF together with its database
$(LAYOUT)/%.def: $(LAYOUT)/%.odb ;

clock-check: $(CHECK_DB)
	$(call run_clock_check,$(CHECK_DB),$(BUILD))

critical-report: $(CHECK_DB)
	$(call run_critical_report,$(CHECK_DB),$(BUILD))

# Each SRAM's clock advance over its capture registers and its read slack
sram-read-report: $(CHECK_DB)
	$(call run_sram_read_report,$(CHECK_DB),$(BUILD))

tm2-check: $(TM2_LAYOUT)
	$(call run_tm2_check,$(TM2_LAYOUT),$(BUILD))

# ============================================================================
# Spare cells
# ============================================================================

# The spare check reads the final stage unless CHECK_DB or CHECK_STAGE names
# another. Global placement sources the spare script, so it takes a stamp.
SPARE_DB = $(if $(filter-out file,$(origin CHECK_DB) $(origin CHECK_STAGE)),$(CHECK_DB),$(LAYOUT)/$(FINAL_STAGE).odb)
INPUTS_global_place += flow/spares.tcl

.PHONY: spare-check spare-picture
spare-check: $(SPARE_DB)
	$(call run_spare_check,$(SPARE_DB),$(BUILD))

# The spare cells (red) over the routed layout, and below it the lanes band
# between the first two columns
$(BUILD)/reports/spares.png: $(LAYOUT)/$(FINAL_STAGE).odb $(call stamp,flow/eco_picture.py)
	python3 flow/eco_picture.py --after $(LAYOUT)/final.def --marked 'spare_*' --zoom 600 560 1400 1160 \
	    $(foreach lef,$(filter-out %tech.lef,$(LAYOUT_LEFS)),--lef $(lef)) $@

spare-picture: $(BUILD)/reports/spares.png

# ============================================================================
# Equivalence of the routed netlist
# ============================================================================

$(BUILD)/routed/$(FINAL_STAGE).v: $(LAYOUT)/$(FINAL_STAGE).odb $(call stamp,flow/write_netlist.tcl)
	$(call write_netlist,$(BUILD),$(FINAL_STAGE),$@)

equivalence-routed: $(BUILD)/routed/$(FINAL_STAGE).v
	$(call run_equivalence_routed,$(BUILD),$<)

# ============================================================================
# Hand-off
# ============================================================================

# The package reads the sign-off run's extracted parasitics, so it follows it
SIGNOFF_OUT ?= $(BUILD)/signoff/$(TOP)

$(LAYOUT)/final.odb: $(LAYOUT)/$(FINAL_STAGE).odb ;

handoff: $(LAYOUT)/final.odb $(LAYOUT)/final.def $(LAYOUT)/final.gds
	$(call run_handoff,$(LAYOUT),$(BUILD),$(SIGNOFF_OUT)/parasitics)

# Committed copies of the package's small views and of the pin table, which
# sign-off's rebuilt check compares with every new package
# A speed grade keeps the pins, so its pin table is compared with the one
# in doc/ instead.
views:
	@for view in $(HANDOFF_SMALL) $(TOP)_manifest.txt; do \
	    test -s $(BUILD)/handoff/$$view || { echo "VIEWS FAILED: no $(BUILD)/handoff/$$view, run make handoff"; exit 1; }; \
	done
	@test -s $(BUILD)/reports/pin_table.rst || { echo "VIEWS FAILED: no $(BUILD)/reports/pin_table.rst"; exit 1; }
	mkdir -p $(VIEWS_DIR)
	find $(VIEWS_DIR) -maxdepth 1 -type f -delete
	cp $(foreach view,$(HANDOFF_SMALL) $(TOP)_manifest.txt,$(BUILD)/handoff/$(view)) $(VIEWS_DIR)/
	$(if $(filter views,$(VIEWS_DIR)),cp,cmp) $(BUILD)/reports/pin_table.rst doc/pin_table.rst

# ============================================================================
# Electromigration
# ============================================================================

# The power grid against the technology LEF's DC limits, with the currents
# of the sign-off run's IR analysis on the layout that the run read

# Largest pitch (um) of the chip's TopMetal2 straps of each net, which feed
# the TopMetal1 straps where they cross them
EM_FEED_PITCH ?= 150

# $(1): sign-off run folder, $(2): report
define run_em_check
	@test -n "$(wildcard $(1)/ir/*.current.csv)" || { echo "EM CHECK FAILED: no current files in $(1)/ir"; exit 1; }
	@mkdir -p $(dir $(2))
	python3 flow/check_em.py --def $(1)/layout/final.def --tech-lef $(PLATFORM)/lef/sg13g2_tech.lef \
	    --lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
	    $(foreach macro,$(MACROS),--lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef) \
	    $(foreach file,$(wildcard $(1)/ir/*.current.csv),--current $(file)) --strap-layer TopMetal1 --feed-pitch $(EM_FEED_PITCH) \
	    --report $(2)
endef

em-check:
	$(call run_em_check,$(SIGNOFF_OUT),$(BUILD)/reports/em_check.rpt)

# ============================================================================
# DRC with the kit's extra rules
# ============================================================================

# The whole sign-off leaves the extra rules out, as its release run does at
# this size. This runs them alone on the final GDS, from a copy of the
# configuration with the rules on and longer time-outs.
DRC_EXTRA_OUT ?= $(BUILD)/signoff/drc_extra

drc-extra: $(LAYOUT)/final.gds
	@mkdir -p $(BUILD)/drc_extra
	sed -e 's/^extra_rules = false/extra_rules = true/' -e 's/^patience = 4$$/patience = 24/' \
	    $(SIGNOFF_CONFIG) > $(BUILD)/drc_extra/$(notdir $(SIGNOFF_CONFIG))
	grep -q '^extra_rules = true' $(BUILD)/drc_extra/$(notdir $(SIGNOFF_CONFIG))
	grep -q '^patience = 24' $(BUILD)/drc_extra/$(notdir $(SIGNOFF_CONFIG))
	signoff run $(BUILD)/drc_extra/$(notdir $(SIGNOFF_CONFIG)) $(SIGNOFF_VARS) --only drc --out $(DRC_EXTRA_OUT) -j $(THREADS)

# ============================================================================
# Sign-off
# ============================================================================

# The whole sign-off run on the final layout, then the project's own checks
# of the targets that it does not measure, and the same for each released
# ECO on its own layout, then each released speed grade in its own build.
# The whole run compares the committed views with the package, so the
# package comes first, on an extraction of its own. SIGNOFF_FLAGS passes
# options to the whole run, for example --release --record. A run that ends
# in SIGNOFF OPEN exits 0 with the items of signoff/pending still failing,
# so only a report whose verdict is PASS counts as signed off.
SIGNOFF_FLAGS ?=

# $(1): folder of a whole run
signed_off = python3 -c "import json, sys; sys.exit(json.load(open('$(1)/report.json')).get('verdict') != 'PASS')"

signoff: $(LAYOUT)/final.gds
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_VARS) --only parasitics --out $(BUILD)/signoff/extraction || failed="$$failed extraction"; \
	$(MAKE) handoff SIGNOFF_OUT=$(BUILD)/signoff/extraction || failed="$$failed handoff"; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_VARS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || failed="$$failed sign-off"; \
	$(call signed_off,$(SIGNOFF_OUT)) || failed="$$failed not-signed-off"; \
	for check in route-check "clock-check CHECK_STAGE=$(FINAL_STAGE) CHECK_PARASITICS=$(SIGNOFF_OUT)/parasitics" \
	             tm2-check "critical-report CHECK_STAGE=$(FINAL_STAGE) CHECK_PARASITICS=$(SIGNOFF_OUT)/parasitics" \
	             "sram-read-report CHECK_STAGE=$(FINAL_STAGE) CHECK_PARASITICS=$(SIGNOFF_OUT)/parasitics" \
	             "scan-check SCAN_STAGE=$(FINAL_STAGE)" reset-check reset-structure read-latency equivalence-routed em-check \
	             $(EXTRA_CHECKS); do \
	    $(MAKE) $$check || failed="$$failed $${check%% *}"; \
	done; \
	for patch in $(RELEASE_ECOS); do \
	    $(MAKE) eco-release ECO_PATCH=$$patch || failed="$$failed $$patch"; \
	done; \
	for grade in $(RELEASE_GRADES); do \
	    $(MAKE) grade-signoff GRADE=$$grade || failed="$$failed grade $$grade"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAILED:$$failed"; exit 1; fi

# ============================================================================
# Functional ECO
# ============================================================================

# make eco-functional ECO_PATCH=eco/NAME.patch applies the patch to a copy of
# the sources, synthesises the copy and carries the difference between the
# two netlists into a copy of the routed database in $(BUILD)/eco/NAME. The
# default patch is empty.
ECO_PATCH   ?= eco/unchanged.patch
ECO_NAME    := $(basename $(notdir $(ECO_PATCH)))

# Later patches that make applies after an ECO's own, by ECO name. The stall
# assertions' reset mend changes no netlist, so release 1.1 keeps its layout.
ECO_FOLLOW_filled := eco/stall_reset.patch
ECO_PATCHES := $(ECO_PATCH) $(ECO_FOLLOW_$(ECO_NAME))
ECO_DIR     := $(BUILD)/eco/$(ECO_NAME)
ECO_SOURCE  := $(ECO_DIR)/source
ECO_RTL     := $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
ECO_NETLIST := $(ECO_DIR)/synth/$(TOP).v
ECO_COPIED  := design.json rtl tb tests model
ECO_INPUTS  := design.json $(RTL_FILES) $(wildcard tb/* tests/*.py tests/*/* model/*.py) $(ECO_PATCHES)

$(ECO_DIR)/source.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# $(1): folder of the copy, $(2): patches in the order of application
define copy_patched
	rm -rf $(1)
	mkdir -p $(1)
	cp -r $(ECO_COPIED) $(1)/
	$(foreach patch,$(2),patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(1) < $(patch) &&) true
endef

# The ECO's design file names the patched copy, for its own sign-off
$(ECO_DIR)/design.json: $(ECO_DIR)/source.sha256 $(call stamp,flow/patched_design.py)
	$(call copy_patched,$(ECO_SOURCE),$(ECO_PATCHES))
	python3 flow/patched_design.py $(ECO_SOURCE)/design.json $(ECO_SOURCE) $@

$(ECO_NETLIST): private RTL_FILES := $(ECO_RTL)
$(ECO_NETLIST): $(ECO_DIR)/design.json $(call stamp,sdc/func.sdc tools/synth.tcl)
	$(call run_synthesis,$(ECO_DIR)/synth,0)

# The routed netlist lets the comparison find the nets that repair and the
# clock trees split and the gates that repair took apart
$(BUILD)/routed/final.v: $(LAYOUT)/final.odb $(call stamp,flow/write_netlist.tcl)
	$(call write_netlist,$(BUILD),final,$@)

# The comparison walks sets of names, so its hash seed is fixed to make the
# edits, and with them the layout, repeat from run to run.
#
# Synthesis decides each clock gate by its cost, so a small change of the
# text can leave a set of registers behind an enable multiplexer that the
# frozen netlist gates, and it numbers the gates anew. The gates are paired
# by the registers that they drive, and a frozen gate without a partner is
# turned into multiplexers in a copy of the frozen netlist, so that only the
# change itself differs. The layout keeps its gates.
$(ECO_DIR)/gates/new.v: $(NETLIST) $(ECO_NETLIST) $(call stamp,flow/eco_gates.py)
	@mkdir -p $(@D)
	python3 flow/eco_gates.py --frozen $(NETLIST) --new $(ECO_NETLIST) --frozen-out $(@D)/frozen.v \
	    --points-out $(@D)/frozen_points.v --new-out $@ --report $(@D)/gates.rpt

$(ECO_DIR)/gates/frozen.v $(ECO_DIR)/gates/frozen_points.v: $(ECO_DIR)/gates/new.v ;

$(ECO_DIR)/points/report.json: $(ECO_DIR)/gates/frozen_points.v $(ECO_DIR)/gates/new.v $(call stamp,$(ECO_POINTS_JOB))
	$(call run_eco_points,$(ECO_DIR),$(ECO_DIR)/gates/frozen_points.v,$(ECO_DIR)/gates/new.v)

$(ECO_DIR)/changes.txt: $(ECO_DIR)/points/report.json $(BUILD)/routed/final.v $(call stamp,flow/eco_compare.py)
	PYTHONHASHSEED=0 python3 flow/eco_compare.py --frozen $(ECO_DIR)/gates/frozen.v --new $(ECO_DIR)/gates/new.v --routed $(BUILD)/routed/final.v \
	    --points $< $(foreach lef,$(LAYOUT_LEFS),--lef $(lef)) $(foreach lib,$(LIBERTY),--liberty $(lib)) --scan-port scan_out \
	    --changes $@ --summary $(ECO_DIR)/changes.rpt

# The repairs of the ECO aim at margins below the frozen layout's worst
# slack with the router's extraction (setup +0.512 ns, hold +0.094 ns), so
# that only paths that the change made worse are repaired, and the hold
# margin stays above the 0.035 ns by which that extraction reads hold better
# than the sign-off one.
ECO_LEVEL_SETUP_MARGIN ?= 0.45
ECO_LEVEL_HOLD_MARGIN  ?= 0.08
ECO_LEVEL_WIRE_ALLOWANCE ?= 0.7

$(ECO_DIR)/layout/detail_route.odb: private export ECO_START = $(abspath $(LAYOUT)/final.odb)
$(ECO_DIR)/layout/detail_route.odb: private export ECO_CHANGES = $(abspath $(ECO_DIR)/changes.txt)
$(ECO_DIR)/layout/detail_route.odb: private export ECO_SETUP_MARGIN = $(ECO_LEVEL_SETUP_MARGIN)
$(ECO_DIR)/layout/detail_route.odb: private export ECO_WIRE_ALLOWANCE = $(ECO_LEVEL_WIRE_ALLOWANCE)
$(ECO_DIR)/layout/detail_route.odb: $(LAYOUT)/final.odb $(ECO_DIR)/changes.txt $(call stamp,$(SHARED) flow/functional_eco.tcl flow/eco_edits.tcl)
	@echo "=== functional ECO $(ECO_NAME)"
	@$(call run_stage,functional_eco,$(ECO_DIR),$(ECO_NETLIST))

# The flow's timing ECO then mends what the change missed.
$(ECO_DIR)/layout/final.odb: private export ECO_SETUP_MARGIN = $(ECO_LEVEL_SETUP_MARGIN)
$(ECO_DIR)/layout/final.odb: private export ECO_HOLD_MARGIN = $(ECO_LEVEL_HOLD_MARGIN)
$(ECO_DIR)/layout/final.odb: $(ECO_DIR)/layout/detail_route.odb $(call stamp,flow/eco.tcl flow/corners.tcl)
	@echo "=== timing ECO $(ECO_NAME)"
	@$(call run_stage,eco,$(ECO_DIR),$(ECO_NETLIST))

$(ECO_DIR)/layout/final.def: $(ECO_DIR)/layout/final.odb ;

$(ECO_DIR)/layout/final.gds: $(ECO_DIR)/layout/final.def $(call stamp,flow/write_gds.py)
	python3 flow/write_gds.py $< $@ $(foreach lef,$(LAYOUT_LEFS),--lef $(lef)) \
	    $(foreach gds,$(LAYOUT_GDS),--cells $(gds)) --map $(PLATFORM)/sg13g2.map

$(ECO_DIR)/netlist/final.v: $(ECO_DIR)/layout/final.odb $(call stamp,flow/write_netlist.tcl)
	$(call write_netlist,$(ECO_DIR),final,$@)

$(ECO_DIR)/routed/$(ECO_PROOF_LOG): private RTL_FILES := $(ECO_RTL)
$(ECO_DIR)/routed/$(ECO_PROOF_LOG): $(ECO_DIR)/netlist/final.v
	$(call run_equivalence_routed,$(ECO_DIR),$<)

$(ECO_DIR)/record.rpt: $(ECO_DIR)/changes.txt $(LAYOUT)/final.def $(ECO_DIR)/layout/final.def $(call stamp,flow/eco_record.py)
	python3 flow/eco_record.py --changes $(ECO_DIR)/changes.rpt --nets $(ECO_DIR)/reports/eco_nets.txt \
	    --before $(LAYOUT)/final.def --after $(ECO_DIR)/layout/final.def > $@

# The ECO netlist: the frozen synthesis netlist with the same comparison's
# edits, proved equal to the patched RTL. The ECO's sign-off compares the
# layout with it, because the resynthesised netlist can build unchanged
# operators anew (the FILLED change rebuilt a multiplier whose registers the
# sign-off's equivalence check could not decide against the layout).
$(ECO_DIR)/eco_netlist/changes.txt: $(ECO_DIR)/points/report.json $(NETLIST) $(call stamp,flow/eco_compare.py)
	@mkdir -p $(@D)
	PYTHONHASHSEED=0 python3 flow/eco_compare.py --frozen $(ECO_DIR)/gates/frozen.v --new $(ECO_DIR)/gates/new.v --routed $(NETLIST) \
	    --points $< $(foreach lef,$(LAYOUT_LEFS),--lef $(lef)) $(foreach lib,$(LIBERTY),--liberty $(lib)) --scan-port scan_out \
	    --changes $@ --summary $(@D)/changes.rpt

$(ECO_DIR)/eco_netlist/$(TOP).v: private export ECO_BASE_NETLIST = $(abspath $(NETLIST))
$(ECO_DIR)/eco_netlist/$(TOP).v: private export ECO_CHANGES = $(abspath $(ECO_DIR)/eco_netlist/changes.txt)
$(ECO_DIR)/eco_netlist/$(TOP).v: private export ECO_NETLIST_FILE = $(abspath $@)
$(ECO_DIR)/eco_netlist/$(TOP).v: $(ECO_DIR)/eco_netlist/changes.txt $(call stamp,flow/eco_netlist.tcl flow/eco_edits.tcl)
	$(call run_eco_netlist,flow/eco_netlist.tcl,$(@D)/eco_netlist.log)

$(ECO_DIR)/eco_netlist/routed/$(ECO_PROOF_LOG): private RTL_FILES := $(ECO_RTL)
$(ECO_DIR)/eco_netlist/routed/$(ECO_PROOF_LOG): $(ECO_DIR)/eco_netlist/$(TOP).v
	$(call run_equivalence_routed,$(ECO_DIR)/eco_netlist,$<)

eco-netlist: $(ECO_DIR)/eco_netlist/routed/$(ECO_PROOF_LOG)
	@echo "ECO netlist: $$(tail -1 $<)"

# The cells that the ECO added (red) and removed (blue) over the layout, and
# below them the part of the die that holds most of them
$(ECO_DIR)/reports/eco.png: $(LAYOUT)/final.def $(ECO_DIR)/layout/final.def $(call stamp,flow/eco_picture.py)
	python3 flow/eco_picture.py --before $(LAYOUT)/final.def --after $(ECO_DIR)/layout/final.def \
	    $(foreach lef,$(filter-out %tech.lef,$(LAYOUT_LEFS)),--lef $(lef)) $@

eco-picture: $(ECO_DIR)/reports/eco.png

# The router and the antenna check run only where there are edits, and their
# reports list violations alone
eco-functional: $(ECO_DIR)/record.rpt $(ECO_DIR)/layout/final.gds $(ECO_DIR)/routed/$(ECO_PROOF_LOG) \
                $(ECO_DIR)/eco_netlist/routed/$(ECO_PROOF_LOG)
	@cat $(ECO_DIR)/record.rpt
	@echo "equivalence: $$(tail -1 $(ECO_DIR)/routed/$(ECO_PROOF_LOG))"
	@echo "ECO netlist: $$(tail -1 $(ECO_DIR)/eco_netlist/routed/$(ECO_PROOF_LOG))"
	@if [ $$(grep -cv '^#' $(ECO_DIR)/changes.txt) -eq 0 ]; then echo "route: no edits, not rerouted"; exit 0; fi; \
	for report in $(ECO_DIR)/reports/functional_route_drc.rpt $(ECO_DIR)/reports/functional_antenna.rpt \
	              $(ECO_DIR)/reports/eco_drc.rpt $(ECO_DIR)/reports/eco_antenna.rpt; do \
	    test -f $$report || { echo "ECO FAILED: no $$report"; exit 1; }; \
	    echo "$$report: $$(wc -l < $$report) lines"; \
	    test ! -s $$report || { echo "ECO FAILED: $$report"; exit 1; }; \
	done

# The ECO's own sign-off, on the layout of one ECO. An ECO with a
# configuration of its own (signoff/sarabande_df_NAME.toml) is judged by it,
# others by the template. ECO_SIGNOFF_ONLY names groups or checks for a
# partial run, each into its own folder.
ECO_CONFIG       := $(or $(wildcard signoff/$(TOP)_$(ECO_NAME).toml),signoff/$(TOP)_eco.toml)
ECO_SIGNOFF_ONLY ?=
ECO_SIGNOFF_OUT  := $(ECO_DIR)/signoff/$(or $(ECO_SIGNOFF_ONLY),all)
ECO_EXTRACTION   := $(ECO_DIR)/signoff/extraction
ECO_SIGNOFF      = signoff run $(ECO_CONFIG) -D build=$(BUILD) -D eco=$(ECO_NAME)

eco-signoff: $(ECO_DIR)/layout/final.gds $(ECO_DIR)/design.json $(ECO_DIR)/eco_netlist/routed/$(ECO_PROOF_LOG)
	$(ECO_SIGNOFF) $(if $(ECO_SIGNOFF_ONLY),--only $(ECO_SIGNOFF_ONLY)) --out $(ECO_SIGNOFF_OUT) -j $(THREADS)

# The ECO's package, on an extraction of its own, and the committed copies of
# its small views in views/NAME/
eco-handoff: $(ECO_DIR)/layout/final.gds $(ECO_DIR)/design.json
	$(ECO_SIGNOFF) --only parasitics --out $(ECO_EXTRACTION)
	$(call run_handoff,$(ECO_DIR)/layout,$(ECO_DIR),$(ECO_EXTRACTION)/parasitics)

eco-views:
	@for view in $(HANDOFF_SMALL) $(TOP)_manifest.txt; do \
	    test -s $(ECO_DIR)/handoff/$$view || { echo "VIEWS FAILED: no $(ECO_DIR)/handoff/$$view, run make eco-handoff"; exit 1; }; \
	done
	mkdir -p views/$(ECO_NAME)
	rm -f views/$(ECO_NAME)/*
	cp $(foreach view,$(HANDOFF_SMALL) $(TOP)_manifest.txt,$(ECO_DIR)/handoff/$(view)) views/$(ECO_NAME)/
	cmp $(ECO_DIR)/reports/pin_table.rst doc/pin_table.rst

# The kit's extra DRC rules on the ECO's GDS, as drc-extra runs them on the
# frozen one
eco-drc-extra: $(ECO_DIR)/layout/final.gds
	@mkdir -p $(ECO_DIR)/drc_extra
	sed -e 's/^extra_rules = false/extra_rules = true/' -e 's/^patience = 4$$/patience = 24/' \
	    $(ECO_CONFIG) > $(ECO_DIR)/drc_extra/$(notdir $(ECO_CONFIG))
	grep -q '^extra_rules = true' $(ECO_DIR)/drc_extra/$(notdir $(ECO_CONFIG))
	grep -q '^patience = 24' $(ECO_DIR)/drc_extra/$(notdir $(ECO_CONFIG))
	signoff run $(ECO_DIR)/drc_extra/$(notdir $(ECO_CONFIG)) -D build=$(BUILD) -D eco=$(ECO_NAME) --only drc \
	    --out $(ECO_DIR)/signoff/drc_extra -j $(THREADS)

# The project's checks on the ECO's layout, as make signoff runs them on the
# frozen one: clocks and the critical paths on the whole run's extraction,
# TopMetal2, scan shift through the chains that the ECO stitched, the reset
# checks on the patched RTL and electromigration. The router's and the
# antenna reports and the routed equivalence are those of eco-functional.
ECO_WHOLE_OUT := $(ECO_DIR)/signoff/all

$(ECO_DIR)/scan/chain_lengths.hex: $(ECO_DIR)/layout/final.odb
	@mkdir -p $(@D)
	awk '$$1 ~ /^[0-9]+$$/ { printf "@%x %x\n", $$1, $$3 }' $(ECO_DIR)/reports/scan_chains.rpt > $@

$(ECO_DIR)/scan/eco.v: $(ECO_DIR)/layout/final.odb $(call stamp,flow/write_netlist.tcl)
	$(call write_netlist,$(ECO_DIR),eco,$@)

ECO_CHECKS := eco-clock-check eco-critical-report eco-tm2-check eco-scan-check eco-reset-check \
              eco-reset-structure eco-em-check

eco-checks: eco-functional
	@failed=""; \
	for check in $(ECO_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $${check#eco-}"; \
	done; \
	if [ -n "$$failed" ]; then echo "ECO CHECKS FAILED:$$failed"; exit 1; fi; echo "ECO CHECKS PASSED"

eco-clock-check: private export CHECK_PARASITICS = $(ECO_WHOLE_OUT)/parasitics
eco-clock-check:
	$(call run_clock_check,$(ECO_DIR)/layout/eco.odb,$(ECO_DIR))

eco-critical-report: private export CHECK_PARASITICS = $(ECO_WHOLE_OUT)/parasitics
eco-critical-report:
	$(call run_critical_report,$(ECO_DIR)/layout/eco.odb,$(ECO_DIR))

eco-tm2-check: $(ECO_DIR)/layout/final.gds
	$(call run_tm2_check,$<,$(ECO_DIR))

eco-scan-check: $(ECO_DIR)/scan/eco.v $(ECO_DIR)/scan/chain_lengths.hex
	$(call run_scan_shift,$<,$(ECO_DIR)/scan/chain_lengths.hex,$(ECO_DIR)/scan/scan_shift.log)

eco-reset-check: $(ECO_DIR)/design.json
	$(call run_reset_x,$(ECO_RTL),$(ECO_DIR)/reset/reset_x.log)

eco-reset-structure: $(ECO_DIR)/design.json
	@mkdir -p $(ECO_DIR)/reset
	python3 tests/reset/reset_structure.py --hold test_mode=0 $(foreach lib,$(LIBERTY),--liberty $(lib)) \
	    --out $(ECO_DIR)/reset $(ECO_RTL) 2>&1 | tee $(ECO_DIR)/reset/reset_structure.log; exit $${PIPESTATUS[0]}

eco-em-check:
	$(call run_em_check,$(ECO_WHOLE_OUT),$(ECO_DIR)/reports/em_check.rpt)

# The released ECOs, which make signoff rebuilds and signs off after the
# frozen layout
RELEASE_ECOS := eco/filled.patch

eco-release: $(ECO_DIR)/layout/final.gds $(ECO_DIR)/eco_netlist/routed/$(ECO_PROOF_LOG)
	@failed=""; \
	$(MAKE) --no-print-directory eco-handoff || failed="$$failed handoff"; \
	$(ECO_SIGNOFF) $(SIGNOFF_FLAGS) --out $(ECO_WHOLE_OUT) || failed="$$failed sign-off"; \
	$(call signed_off,$(ECO_WHOLE_OUT)) || failed="$$failed not-signed-off"; \
	$(MAKE) --no-print-directory eco-checks || failed="$$failed checks"; \
	if [ -n "$$failed" ]; then echo "ECO $(ECO_NAME) FAILED:$$failed"; exit 1; fi

# With the RTL unchanged the ECO must change nothing: no edit, the same DEF
# but for comments, the same GDS but for its dates, and a proved netlist
eco-functional-unchanged: eco-functional $(LAYOUT)/final.gds flow/compare_gds.py
	@failed=""; \
	edits=$$(grep -cv '^#' $(ECO_DIR)/changes.txt); \
	echo "edits: $$edits"; \
	test "$$edits" -eq 0 || failed="$$failed edits"; \
	diff -I '^#' $(LAYOUT)/final.def $(ECO_DIR)/layout/final.def > $(ECO_DIR)/def.diff; status=$$?; \
	echo "DEF: $$(grep -c '^[<>]' $(ECO_DIR)/def.diff) lines differ (diff exit $$status)"; \
	test $$status -eq 0 || failed="$$failed DEF"; \
	python3 flow/compare_gds.py $(LAYOUT)/final.gds $(ECO_DIR)/layout/final.gds || failed="$$failed GDS"; \
	if [ -n "$$failed" ]; then echo "ECO UNCHANGED FAILED:$$failed"; exit 1; fi; \
	echo "ECO UNCHANGED PASSED"

# ============================================================================
# Speed grades
# ============================================================================

# make grade-TARGET makes TARGET for a speed grade in $(BUILD)/grade_NAME:
# release 1.1's function (the sources with release 1.1's patches) built anew at
# the periods of flow/grade_NAME.tcl, which its design file, SDC and flow
# settings take from there. For example make grade-route, make grade-signoff.
GRADE          ?= 140
GRADE_FILE     := flow/grade_$(GRADE).tcl
GRADE_DIR      := $(BUILD)/grade_$(GRADE)
GRADE_SOURCE   := $(GRADE_DIR)/source
RELEASE_GRADES := 140 lp

# The low-power derivative carries its own RTL changes on top of
# eco/filled.patch, without the stall assertions' reset mend, ends with the
# first of the grade's timing ECO rounds on the sign-off extraction (the
# second took setup from +0.219 to -1.635 ns in run L18), and has spare cells
# to check
GRADE_PATCHES_140 := eco/filled.patch eco/stall_reset.patch
GRADE_PATCHES_lp  := eco/filled.patch eco/lowpower.patch
GRADE_FINAL_140   := eco_extracted_2
GRADE_FINAL_lp    := eco_extracted
GRADE_CHECKS_lp   := spare-check

# The derivative's layout is pinned to 7 threads, so that CI can run it beside
# the 8 of another layout on the machine's 15 cores. Each layout repeats
# exactly at its own count.
GRADE_THREADS_140 := 8
GRADE_THREADS_lp  := 7

GRADE_PATCHES  := $(GRADE_PATCHES_$(GRADE))
GRADE_INPUTS   := $(filter-out $(ECO_PATCHES),$(ECO_INPUTS)) $(GRADE_PATCHES) $(GRADE_FILE)

grade_setting = $(shell echo 'source $(GRADE_FILE); puts $$$(1)' | tclsh)

# The grade keeps its content stamps in its own folder, which its own make
# writes too, so that a grade's build can run beside the others
grade_stamp = $(patsubst %,$(GRADE_DIR)/stamps/source/%.sha256,$(1))

$(GRADE_DIR)/stamps/source/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(GRADE_DIR)/source.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(GRADE_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(GRADE_DIR)/design.json: $(GRADE_DIR)/source.sha256 $(call grade_stamp,flow/patched_design.py)
	$(call copy_patched,$(GRADE_SOURCE),$(GRADE_PATCHES))
	python3 flow/patched_design.py $(GRADE_SOURCE)/design.json $(GRADE_SOURCE) $@ \
	    --period clk_core=$(call grade_setting,core_period) --period clk_cfg=$(call grade_setting,cfg_period)

# The grade's SDC is the 127.5 MHz one with the grade's periods
$(GRADE_DIR)/sdc/func.sdc: $(call grade_stamp,sdc/func.sdc $(GRADE_FILE) flow/grade_sdc.py)
	@mkdir -p $(@D)
	python3 flow/grade_sdc.py sdc/func.sdc $@.new --source $(GRADE_FILE) \
	    --period clk_core=$(call grade_setting,core_period) --period clk_cfg=$(call grade_setting,cfg_period)
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(GRADE_DIR)/sdc/shift.sdc: $(call grade_stamp,sdc/shift.sdc)
	@mkdir -p $(@D)
	cp sdc/shift.sdc $@

GRADE_MAKE = $(MAKE) --no-print-directory THREADS=$(GRADE_THREADS_$(GRADE)) BUILD=$(GRADE_DIR) DESIGN_JSON=$(GRADE_DIR)/design.json SDC_DIR=$(GRADE_DIR)/sdc \
             GRADE_SETTINGS=$(GRADE_FILE) FINAL_STAGE=$(GRADE_FINAL_$(GRADE)) EXTRA_CHECKS="$(GRADE_CHECKS_$(GRADE))" PIN_TABLE=$(call grade_setting,pin_table) SIGNOFF_CONFIG=signoff/$(TOP)_$(GRADE).toml SIGNOFF_VARS="-D grade=$(GRADE_DIR)" \
             VIEWS_DIR=views/grade_$(GRADE) RELEASE_ECOS= RELEASE_GRADES=

grade-%: $(GRADE_DIR)/design.json $(GRADE_DIR)/sdc/func.sdc $(GRADE_DIR)/sdc/shift.sdc
	+$(GRADE_MAKE) $*

clean:
	rm -rf $(BUILD)/synth $(BUILD)/units $(BUILD)/layout $(BUILD)/reports $(BUILD)/logs $(BUILD)/stamps \
	       $(BUILD)/signoff/early $(BUILD)/signoff/extraction $(BUILD)/scan $(BUILD)/reset $(BUILD)/handoff \
	       $(BUILD)/routed $(BUILD)/eco
