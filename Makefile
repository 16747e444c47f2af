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

.PHONY: all synth equivalence floorplan place scan-swap pins grid global-place scan-stitch repair \
        clock-tree post-cts global-route route eco gds route-check timing picture check-floorplan clock-check critical-report \
        tm2-check early scan-check reset-check reset-structure equivalence-routed handoff views em-check drc-extra signoff \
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
SHARED := flow/config.tcl flow/stages.tcl sdc/func.sdc tools/hooks.tcl
INPUTS_synth        := design.json $(RTL_FILES) sdc/func.sdc tools/synth.tcl tools/tools.mk
INPUTS_floorplan    := $(SHARED) flow/floorplan.tcl
INPUTS_scan_swap    := $(SHARED) flow/scan_swap.tcl
INPUTS_pins         := $(SHARED) flow/pins.tcl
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

# ============================================================================
# GDS
# ============================================================================

# The routed DEF with the kit's cell and SRAM layouts
LAYOUT_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
              $(foreach macro,$(MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(macro).gds)

# The ECO stage writes the final database and DEF beside its own
$(LAYOUT)/final.def: $(LAYOUT)/eco.odb ;

$(LAYOUT)/final.gds: $(LAYOUT)/final.def $(call stamp,flow/write_gds.py)
	python3 flow/write_gds.py $< $@ $(foreach lef,$(LAYOUT_LEFS),--lef $(lef)) \
	    $(foreach gds,$(LAYOUT_GDS),--cells $(gds)) --map $(PLATFORM)/sg13g2.map

gds: $(LAYOUT)/final.gds

# The router's and the antenna check's reports list violations only, so
# either one with a line in it fails
route-check: $(LAYOUT)/eco.odb
	@for report in $(BUILD)/reports/detail_route_drc.rpt $(BUILD)/reports/antenna.rpt \
	              $(BUILD)/reports/eco_drc.rpt $(BUILD)/reports/eco_antenna.rpt; do \
	    test -f $$report || { echo "ROUTE CHECK FAILED: no $$report"; exit 1; }; \
	    echo "$$report: $$(grep -c 'violation type' $$report) router violations, $$(wc -l < $$report) lines"; \
	    test ! -s $$report || { echo "ROUTE CHECK FAILED: $$report"; exit 1; }; \
	done; echo "ROUTE CHECK PASSED"

# ============================================================================
# Results
# ============================================================================

timing: $(BUILD)/reports/timing_func.rpt $(BUILD)/reports/timing_shift.rpt

$(BUILD)/reports/timing_%.rpt: $(LAYOUT)/detail_place.odb $(call stamp,sdc/%.sdc flow/timing.tcl)
	@echo "=== $* timing"
	@$(call run_timing,$*,$(BUILD))

picture: $(BUILD)/reports/placed.png $(BUILD)/reports/floorplan.png $(BUILD)/reports/routed.png

$(BUILD)/reports/routed.png: $(LAYOUT)/eco.odb $(call stamp,flow/picture.tcl)
	$(call run_picture,$(LAYOUT)/final.def,$@,false)

$(BUILD)/reports/placed.png: $(LAYOUT)/detail_place.odb $(call stamp,flow/picture.tcl)
	$(call run_picture,$(LAYOUT)/detail_place.def,$@,false)

$(BUILD)/reports/floorplan.png: $(LAYOUT)/grid.odb $(call stamp,flow/picture.tcl)
	$(call run_picture,$(LAYOUT)/grid.def,$@,true)

check-floorplan: $(LAYOUT)/detail_place.odb
	$(call run_floorplan_check,$(LAYOUT)/detail_place.def,$(BUILD)/reports/check_floorplan.log)

# Constraints and taps of the placed layout, judged by sign-off
early: $(LAYOUT)/detail_place.odb
	signoff run signoff/sarabande_df.toml --early $(LAYOUT)/detail_place.def --out $(BUILD)/signoff/early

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

tm2-check: $(TM2_LAYOUT)
	$(call run_tm2_check,$(TM2_LAYOUT),$(BUILD))

# ============================================================================
# Equivalence of the routed netlist
# ============================================================================

$(BUILD)/routed/eco.v: $(LAYOUT)/eco.odb $(call stamp,flow/write_netlist.tcl)
	$(call write_netlist,$(BUILD),eco,$@)

equivalence-routed: $(BUILD)/routed/eco.v
	$(call run_equivalence_routed,$(BUILD),$<)

# ============================================================================
# Hand-off
# ============================================================================

# The package reads the sign-off run's extracted parasitics, so it follows it
SIGNOFF_OUT ?= $(BUILD)/signoff/$(TOP)

$(LAYOUT)/final.odb: $(LAYOUT)/eco.odb ;

handoff: $(LAYOUT)/final.odb $(LAYOUT)/final.def $(LAYOUT)/final.gds
	$(call run_handoff,$(LAYOUT),$(BUILD),$(SIGNOFF_OUT)/parasitics)

# Committed copies of the package's small views and of the pin table, which
# sign-off's rebuilt check compares with every new package
views:
	@for view in $(HANDOFF_SMALL) $(TOP)_manifest.txt; do \
	    test -s $(BUILD)/handoff/$$view || { echo "VIEWS FAILED: no $(BUILD)/handoff/$$view, run make handoff"; exit 1; }; \
	done
	@test -s $(BUILD)/reports/pin_table.rst || { echo "VIEWS FAILED: no $(BUILD)/reports/pin_table.rst"; exit 1; }
	mkdir -p views
	rm -f views/*
	cp $(foreach view,$(HANDOFF_SMALL) $(TOP)_manifest.txt,$(BUILD)/handoff/$(view)) views/
	cp $(BUILD)/reports/pin_table.rst doc/pin_table.rst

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
	    signoff/$(TOP).toml > $(BUILD)/drc_extra/$(TOP).toml
	grep -q '^extra_rules = true' $(BUILD)/drc_extra/$(TOP).toml
	grep -q '^patience = 24' $(BUILD)/drc_extra/$(TOP).toml
	signoff run $(BUILD)/drc_extra/$(TOP).toml --only drc --out $(DRC_EXTRA_OUT) -j $(THREADS)

# ============================================================================
# Sign-off
# ============================================================================

# The whole sign-off run on the final layout, then the project's own checks
# of the targets that it does not measure, and the same for each released
# ECO on its own layout. The whole run compares the
# committed views with the package, so the package comes first, on an
# extraction of its own. SIGNOFF_FLAGS passes options to the whole run, for
# example --release --record.
SIGNOFF_FLAGS ?=

signoff: $(LAYOUT)/final.gds
	@failed=""; \
	signoff run signoff/sarabande_df.toml --only parasitics --out $(BUILD)/signoff/extraction || failed="$$failed extraction"; \
	$(MAKE) handoff SIGNOFF_OUT=$(BUILD)/signoff/extraction || failed="$$failed handoff"; \
	signoff run signoff/sarabande_df.toml $(SIGNOFF_FLAGS) || failed="$$failed sign-off"; \
	for check in route-check "clock-check CHECK_STAGE=eco CHECK_PARASITICS=$(SIGNOFF_OUT)/parasitics" \
	             tm2-check "critical-report CHECK_STAGE=eco CHECK_PARASITICS=$(SIGNOFF_OUT)/parasitics" \
	             "scan-check SCAN_STAGE=eco" reset-check reset-structure equivalence-routed em-check; do \
	    $(MAKE) $$check || failed="$$failed $${check%% *}"; \
	done; \
	for patch in $(RELEASE_ECOS); do \
	    $(MAKE) eco-release ECO_PATCH=$$patch || failed="$$failed $$patch"; \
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
ECO_DIR     := $(BUILD)/eco/$(ECO_NAME)
ECO_SOURCE  := $(ECO_DIR)/source
ECO_RTL     := $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
ECO_NETLIST := $(ECO_DIR)/synth/$(TOP).v
ECO_COPIED  := design.json rtl tb tests model
ECO_INPUTS  := design.json $(RTL_FILES) $(wildcard tb/* tests/*.py tests/*/* model/*.py) $(ECO_PATCH)

$(ECO_DIR)/source.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The ECO's design file names the patched copy, for its own sign-off
$(ECO_DIR)/design.json: $(ECO_DIR)/source.sha256
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCE) < $(ECO_PATCH)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); p = sys.argv[2] + "/"; \
	    d["files"] = [p + f for f in d["files"]]; d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
	    d["bench"]["data"] = [p + f for f in d["bench"]["data"]]; d["model"] = p + d["model"]; \
	    json.dump(d, open(sys.argv[3], "w"), indent=2)' \
	    $(ECO_SOURCE)/design.json $(ECO_SOURCE) $@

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

clean:
	rm -rf $(BUILD)/synth $(BUILD)/units $(BUILD)/layout $(BUILD)/reports $(BUILD)/logs $(BUILD)/stamps \
	       $(BUILD)/signoff/early $(BUILD)/signoff/extraction $(BUILD)/scan $(BUILD)/reset $(BUILD)/handoff \
	       $(BUILD)/routed $(BUILD)/eco
