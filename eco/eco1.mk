# ============================================================================
# eco1.mk : ECO 1, compression statistics, on the 1.0 layout
# ============================================================================
# Included by the Makefile, whose stage runner, FLOW_DIR and ORFS settings
# it uses.

ECO1_DIR    := build/eco1
ECO1_SRC    := $(ECO1_DIR)/src
ECO1_CONFIG := signoff/menkar_zc_eco1.toml
ECO1_SIGNOFF = signoff run $(ECO1_CONFIG) -j $(THREADS)

.PHONY: eco1-src eco1-test eco1-ci eco1-prove eco1-bench-bad

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

# The 1.0 design, RTL and testbench with the ECO's patches, in a folder of
# their own, and a design file beside it whose paths lead into the copy
eco1-src:
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r design.json rtl tb $(ECO1_SRC)/
	patch -s -d $(ECO1_SRC) -p1 < eco/eco1/rtl.patch
	if [ -f eco/eco1/tb.patch ]; then patch -s -d $(ECO1_SRC) -p1 < eco/eco1/tb.patch; fi
	python3 eco/eco1/design_paths.py $(ECO1_SRC) $(ECO1_DIR)/design.json

# ----------------------------------------------------------------------------
# Tests of the patched copy
# ----------------------------------------------------------------------------

eco1-test: eco1-src
	$(ECO1_SIGNOFF) --only lock,design,bench,coverage,mutants $(call signoff_out,eco1_test)

eco1-ci: eco1-src
	$(ECO1_SIGNOFF) --only lock,design,bench $(call signoff_out,eco1_ci)

# Saturation and the read path of bits 31:24, which no testbench run reaches,
# proved on the patched copy (SBY, smtbmc with z3)
eco1-prove: eco1-src
	eco/eco1/prove.sh $(ECO1_SRC)

# The testbench and the proofs on patched copies, each with one fault of the
# counters, which they must fail
eco1-bench-bad:
	tests/cases/eco1_bad/run.sh

# ----------------------------------------------------------------------------
# Syntheses
# ----------------------------------------------------------------------------

ECO1_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DONT_USE_CELLS="$(DONT_USE_CELLS)" NUM_CORES=$(THREADS)
ECO1_RTL  = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_DIR)/design.json"))["files"]))' 2>/dev/null)
ECO1_LIBS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)VT_SS_nldm_*.lib*)

.PHONY: eco1-synth do-eco1_synth eco1-logic do-eco1_logic

# The patched RTL, whole, as the reference of the ECO's equivalence proof
eco1-synth: eco1-src
	$(call stage,eco1_synth,$(ECO1_RTL) eco/eco1/synth.mk flow/config.mk constraints/func.sdc,$(DONT_USE_CELLS),$(ECO1_DIR)/synth/1_synth.v)

do-eco1_synth:
	rm -rf $(ECO1_DIR)/synth
	TMPDIR=/tmp $(ECO1_ORFS) DESIGN_CONFIG=$(CURDIR)/eco/eco1/synth.mk WORK_HOME=$(abspath $(ECO1_DIR))/synth synth
	cp $(ECO1_DIR)/synth/results/asap7/menkar_zc/base/1_2_yosys.v $(ECO1_DIR)/synth/1_synth.v

# The new logic alone, as the cells that the ECO stage adds
eco1-logic: eco1-src
	$(call stage,eco1_logic,$(ECO1_SRC)/rtl/statistics.sv eco/eco1/registers.sv eco/eco1/logic.sv eco/eco1/logic.mk eco/eco1/logic.sdc eco/eco1/netlist_cells.py flow/config.mk,$(DONT_USE_CELLS),$(ECO1_DIR)/logic/cells.txt)

do-eco1_logic:
	rm -rf $(ECO1_DIR)/logic
	TMPDIR=/tmp $(ECO1_ORFS) DESIGN_CONFIG=$(CURDIR)/eco/eco1/logic.mk WORK_HOME=$(abspath $(ECO1_DIR))/logic synth
	cp $(ECO1_DIR)/logic/results/asap7/eco1_logic/base/1_2_yosys.v $(ECO1_DIR)/logic/logic.v
	cp $(ECO1_DIR)/logic/reports/asap7/eco1_logic/base/synth_stat.txt $(ECO1_DIR)/logic/logic_stat.txt
	yosys -q -p "$(foreach lib,$(ECO1_LIBS),read_liberty -lib $(lib);) read_verilog $(ECO1_DIR)/logic/logic.v; hierarchy -top eco1_logic; write_json $(ECO1_DIR)/logic/logic.json"
	python3 eco/eco1/netlist_cells.py $(ECO1_DIR)/logic/logic.json eco1_logic $(ECO1_DIR)/logic/cells.txt

# ----------------------------------------------------------------------------
# ECO stage
# ----------------------------------------------------------------------------

# The stage runs at a fixed thread count of its own, so that its result
# repeats; eight threads keep detailed routing's memory beside a sign-off.
ECO1_THREADS  := 8
ECO1_OPENROAD := ECO1_DIR=$(abspath $(ECO1_DIR)) FLOW_DIR=$(abspath $(FLOW_DIR)) \
                 openroad -exit -no_init -no_splash -threads $(ECO1_THREADS)
ECO1_FINISH   := FLOW_DIR=$(abspath $(ECO1_DIR)) FINISH_DB=$(abspath $(ECO1_DIR))/eco1_route.odb \
                 FINISH_FILL_DB=$(abspath $(ECO1_DIR))/eco1_fill.odb QT_QPA_PLATFORM=offscreen \
                 openroad -exit -no_init -no_splash -threads $(ECO1_THREADS) -gui

.PHONY: eco1 do-eco1

eco1: eco-fix eco1-logic
	$(call stage,eco1,$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.spef $(FLOW_DIR)/scan_chains.txt $(ECO1_DIR)/logic/cells.txt eco/eco1.tcl flow/finish.tcl flow/eco_lib.tcl $(BACKEND_SHARED),$(STREAM_GDS),$(ECO1_DIR)/final.odb $(ECO1_DIR)/final.gds)

do-eco1:
	mkdir -p $(ECO1_DIR)/logs
	$(ECO1_OPENROAD) eco/eco1.tcl 2>&1 | tee $(ECO1_DIR)/logs/eco1.log
	$(ECO1_FINISH) flow/finish.tcl 2>&1 | tee $(ECO1_DIR)/logs/eco1_finish.log
	$(MAKE) --no-print-directory do-gds FLOW_DIR=$(ECO1_DIR)

# Last violations of the ECO layout on its routed database: Vt swaps of the
# clock leaves' drivers, then fill, views and GDS again (eco/eco1_fix.tcl).
# The stage reads the extraction that the ECO stage's finish wrote, which a
# Vt swap leaves valid, since no wire changes.
.PHONY: eco1-fix do-eco1_fix

eco1-fix: eco1
	$(call stage,eco1_fix,$(ECO1_DIR)/eco1_route.odb eco/eco1_fix.tcl flow/finish.tcl flow/eco_lib.tcl $(BACKEND_SHARED),$(STREAM_GDS),$(ECO1_DIR)/eco1_fix.odb $(ECO1_DIR)/final.gds)

do-eco1_fix:
	$(ECO1_OPENROAD) eco/eco1_fix.tcl 2>&1 | tee $(ECO1_DIR)/logs/eco1_fix.log
	FLOW_DIR=$(abspath $(ECO1_DIR)) FINISH_DB=$(abspath $(ECO1_DIR))/eco1_fix.odb \
	  FINISH_FILL_DB=$(abspath $(ECO1_DIR))/eco1_fix_fill.odb QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash -threads $(ECO1_THREADS) -gui flow/finish.tcl 2>&1 | tee $(ECO1_DIR)/logs/eco1_fix_finish.log
	$(MAKE) --no-print-directory do-gds FLOW_DIR=$(ECO1_DIR)

# ----------------------------------------------------------------------------
# Sign-off, own checks and views of the ECO layout
# ----------------------------------------------------------------------------

ECO1_SIGNOFF_OUT ?= $(ECO1_DIR)/signoff_full
ECO1_OWN := OWN_DB=$(ECO1_DIR)/final.odb OWN_NETLIST=$(ECO1_DIR)/final.v OWN_CHAINS=$(ECO1_DIR)/scan_chains.txt \
            OWN_DIR=$(ECO1_DIR)/own LOGS=$(ECO1_DIR)/logs SIGNOFF_FULL_OUT=$(ECO1_SIGNOFF_OUT)

.PHONY: eco1-signoff-full eco1-own-checks eco1-views

# The four-state reset check runs on the patched RTL.
eco1-own-checks:
	OWN_RTL_ROOT=$(abspath $(ECO1_SRC)) $(MAKE) --no-print-directory own-checks $(ECO1_OWN)

eco1-signoff-full: eco1-synth
	@status=0; \
	$(ECO1_SIGNOFF) --out $(ECO1_SIGNOFF_OUT) $(if $(RECORD),--record) || status=1; \
	$(MAKE) --no-print-directory eco1-own-checks || status=1; \
	exit $$status

eco1-views:
	$(MAKE) --no-print-directory views OWN_DB=$(ECO1_DIR)/final.odb FLOW_DIR=$(ECO1_DIR) VIEWS_DIR=$(ECO1_DIR)/views

# The ECO's picture with its cells marked, 600 x 800 px (ImageMagick)
.PHONY: eco1-picture
eco1-picture:
	ECO1_DIR=$(abspath $(ECO1_DIR)) QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -gui eco/eco1_picture.tcl
	convert $(ECO1_DIR)/reports/eco1_layout.png -draw "$$(cat $(ECO1_DIR)/reports/eco1_cells.mvg)" $(ECO1_DIR)/reports/eco1_cells.png
	convert $(ECO1_DIR)/reports/eco1_cells.png -resize 600x800 -strip PNG8:runs/eco1_cells.png
