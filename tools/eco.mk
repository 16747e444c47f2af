# ----------------------------------------------------------------------------
# eco.mk  Equivalence commands of the functional ECO
# ----------------------------------------------------------------------------

# ============================================================================
# Points that differ
# ============================================================================

# Job of the points that differ, and the log of a proof, for the Makefile
ECO_POINTS_JOB := tools/eqcheck_points.yaml
ECO_PROOF_LOG  := eqcheck.out

# $(1): ECO folder, $(2): frozen netlist, $(3): new netlist. The checker
# ends with 2 when points differ, which the comparison reads from the report;
# any other end but 0 fails.
define run_eco_points
	mkdir -p $(1)/points
	cp $(2) $(1)/points/frozen.v
	cp $(3) $(1)/points/new.v
	sed -e 's|@LIBERTY@|$(foreach lib,$(LIBERTY),'\''$(lib)'\'',)|' -e 's|,\]|]|' -e 's|@THREADS@|$(EQUIVALENCE_THREADS)|' \
	    tools/eqcheck_points.yaml > $(1)/points/points.yaml
	cd -P $(1) && $(EQCHECK) --config points/points.yaml > points/eqcheck.out 2>&1; status=$$?; \
	tail -1 points/eqcheck.out; test $$status -eq 0 -o $$status -eq 2
endef

# ============================================================================
# ECO netlist
# ============================================================================

# $(1): script in flow/, $(2): log. The script reads its files from the
# environment, as a layout stage does.
define run_eco_netlist
	$(LAYPNR) -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef
