# ============================================================================
# eco1.mk : ECO 1, compression statistics, on the 1.0 layout
# ============================================================================
# Included by the Makefile, whose stage runner, FLOW_DIR and ORFS settings
# it uses.

ECO1_DIR    := build/eco1
ECO1_SRC    := $(ECO1_DIR)/src
ECO1_CONFIG := signoff/menkar_zc_eco1.toml
ECO1_SIGNOFF = signoff run $(ECO1_CONFIG) -j $(THREADS)
ECO1_INPUTS := design.json $(RTL) $(wildcard tb/*.sv tb/models/*.sv) $(wildcard eco/eco1/*.patch)

.PHONY: eco1-src eco1-test eco1-ci

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

# The 1.0 design, RTL and testbench with the ECO's patches, in a folder of
# their own. The design file's paths are made to point into the copy.
eco1-src:
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r design.json rtl tb $(ECO1_SRC)/
	patch -s -d $(ECO1_SRC) -p1 < eco/eco1/rtl.patch
	if [ -f eco/eco1/tb.patch ]; then patch -s -d $(ECO1_SRC) -p1 < eco/eco1/tb.patch; fi
	python3 eco/eco1/design_paths.py $(ECO1_SRC)

# ----------------------------------------------------------------------------
# Tests of the patched copy
# ----------------------------------------------------------------------------

eco1-test: eco1-src
	$(ECO1_SIGNOFF) --only lock,design,bench,coverage,mutants $(call signoff_out,eco1_test)

eco1-ci: eco1-src
	$(ECO1_SIGNOFF) --only lock,design,bench $(call signoff_out,eco1_ci)
