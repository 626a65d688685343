# ============================================================================
# Makefile : tests, flow stages and checks of menkar_zc
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

FLOW_HOME   ?= /opt/orfs/flow
# The OpenROAD stages read the kit from the environment
export FLOW_HOME
FLOW_DIR    ?= build/flow
STAMPS      := $(FLOW_DIR)/stamps
LOGS        := $(FLOW_DIR)/logs
THREADS     ?= 8
CONFIG      := signoff/menkar_zc.toml
SIGNOFF     := signoff run $(CONFIG) -j $(THREADS)
SIGNOFF_OUT ?=

RTL      := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
OPENROAD := FLOW_DIR=$(abspath $(FLOW_DIR)) openroad -exit -no_init -no_splash -threads $(THREADS)

# The platform sets its own list of cells that synthesis must not use, so the
# full list goes on the ORFS command line. DFFHQx4 is added because it has no
# scan twin, which leaves every flop as DFFHQN for the scan swap.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
        DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
        WORK_HOME=$(abspath $(FLOW_DIR)) \
        DONT_USE_CELLS="$(DONT_USE_CELLS)" \
        NUM_CORES=$(THREADS)

signoff_out = $(if $(SIGNOFF_OUT),--out $(SIGNOFF_OUT)/$(1))

# ----------------------------------------------------------------------------
# Stage runner
# ----------------------------------------------------------------------------

# A stage runs again only when the hash of its inputs and settings differs
# from the one stored after its last good run, or an output is missing.
# $(1) stage, $(2) input files, $(3) settings, $(4) outputs
define stage
	@mkdir -p $(STAMPS) $(LOGS)
	@hash=$$({ cat $(2); echo '$(3)'; } | sha256sum | cut -c1-64); \
	if [ "$$(cat $(STAMPS)/$(1) 2>/dev/null)" = "$$hash" ] && ls $(4) >/dev/null 2>&1; then \
	  echo "$(1): inputs unchanged, kept"; \
	else \
	  rm -f $(STAMPS)/$(1); \
	  $(MAKE) --no-print-directory do-$(1); \
	  echo "$$hash" > $(STAMPS)/$(1); \
	fi
endef

# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

.PHONY: help test prove duty gate-check gate-bad bench-bad register-port register-port-bad clear-forward clear-forward-bad
help:
	@echo "make test | prove | duty | gate-check | gate-bad | bench-bad | register-port | register-port-bad | clear-forward | clear-forward-bad | synth | floorplan | pdn | place | early | check-floorplan | ci | model | signoff"

test:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants $(call signoff_out,test)

# Saturation of the statistics counters and the read path of bits 31:24,
# which no testbench run reaches (SBY, smtbmc with z3), and each child clock
# gate's enable implying its parent's in every state (Yosys SAT)
prove:
	@status=0; \
	tests/statistics/prove.sh || status=1; \
	FLOW_HOME=$(FLOW_HOME) tests/power/implication.sh || status=1; \
	exit $$status

# Enable duty of the clock gates on the workload run
duty:
	tests/power/duty.sh

# Every testbench run with the clock and data gates checked at each edge
gate-check:
	tests/power/gate_check.sh

# The gate checks on copies of the RTL with one gate closed early in each
gate-bad:
	FLOW_HOME=$(FLOW_HOME) tests/cases/bench_bad/run.sh $(notdir $(basename $(wildcard tests/cases/bench_bad/gate_*.patch)))

# Testbench runs and proofs on copies of the RTL with one fault patched in
# each
bench-bad:
	FLOW_HOME=$(FLOW_HOME) tests/cases/bench_bad/run.sh

# Flush writes against a register-file reset, with two writes outstanding
# and at each alignment of a taken write with the reset, and the response
# valids while axi_rst_n is low
register-port:
	tests/register_port/run.sh

# The same bench on patched copies of the RTL, each of which it must fail
register-port-bad:
	tests/register_port/run_bad.sh register_port

# A write 1 to 6 slots behind a clear of its tile, with a CLEAR_VALUE write
# or a register-file reset at each edge between them
clear-forward:
	tests/clear_forward/run.sh

# The same bench on patched copies of the RTL, each of which it must fail
clear-forward-bad:
	tests/register_port/run_bad.sh clear_forward

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

.PHONY: synth do-synth
synth:
	$(call stage,synth,$(RTL) flow/config.mk constraints/func.sdc,$(RTL) $(DONT_USE_CELLS),$(FLOW_DIR)/1_synth.v)

do-synth:
	rm -rf $(FLOW_DIR)/results $(FLOW_DIR)/logs/asap7 $(FLOW_DIR)/reports $(FLOW_DIR)/objects
	TMPDIR=/tmp $(ORFS) synth
	cp $(FLOW_DIR)/results/asap7/menkar_zc/base/1_2_yosys.v $(FLOW_DIR)/1_synth.v
	cp $(FLOW_DIR)/reports/asap7/menkar_zc/base/synth_stat.txt $(FLOW_DIR)/1_synth_stat.txt

# ----------------------------------------------------------------------------
# Floorplan and power grid
# ----------------------------------------------------------------------------

.PHONY: floorplan do-floorplan pdn do-pdn
floorplan: synth
	$(call stage,floorplan,$(FLOW_DIR)/1_synth.v flow/floorplan.tcl flow/common.tcl constraints/func.sdc,,$(FLOW_DIR)/2_floorplan.odb)

do-floorplan:
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log

pdn: floorplan
	$(call stage,pdn,$(FLOW_DIR)/2_floorplan.odb flow/pdn.tcl flow/common.tcl,,$(FLOW_DIR)/3_pdn.odb)

do-pdn:
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/3_pdn.log

# ----------------------------------------------------------------------------
# Scan, placement and the floorplan check
# ----------------------------------------------------------------------------

-include flow/place.mk
-include flow/backend.mk
-include flow/signoff.mk

PLACED_ODB ?= $(FLOW_DIR)/4_place.odb

# ----------------------------------------------------------------------------
# Checks before routing
# ----------------------------------------------------------------------------

# Constraints and taps in every mode and corner, then the macros and the
# supply nets of the same database.
.PHONY: early
early: place
	@status=0; \
	echo "$(SIGNOFF) --early $(PLACED_ODB)"; \
	$(SIGNOFF) --early $(PLACED_ODB) $(call signoff_out,early) || status=1; \
	echo "$(SIGNOFF) --only macros,grid -D database=$(PLACED_ODB)"; \
	$(SIGNOFF) --only macros,grid -D database=$(PLACED_ODB) $(call signoff_out,layout) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Continuous integration and sign-off
# ----------------------------------------------------------------------------

# The test and the checks all run and are reported together. A flow stage
# that fails stops the stages and checks after it.
.PHONY: ci signoff
ci:
	@failed=""; \
	run() { \
	  local start=$$SECONDS; \
	  if $(MAKE) --no-print-directory "$$1"; then \
	    echo "ci: $$1 passed in $$((SECONDS - start)) s"; \
	  else \
	    echo "ci: $$1 FAILED in $$((SECONDS - start)) s"; \
	    failed="$$failed $$1"; \
	    return 1; \
	  fi; \
	}; \
	run test || true; \
	run register-port || true; \
	run register-port-bad || true; \
	run clear-forward || true; \
	run clear-forward-bad || true; \
	run prove || true; \
	run gate-check || true; \
	run synth && run floorplan && run pdn && run place && { run early || true; run check-floorplan || true; }; \
	if [ -n "$$failed" ]; then echo "ci: failed:$$failed"; exit 1; fi; \
	echo "ci: every step passed"

# The README's picture of the final layout, 600 x 800 px, from the one that
# the finish stage writes (ImageMagick)
.PHONY: picture
picture:
	convert $(FLOW_DIR)/reports/final.png -resize 600x800 -strip PNG8:runs/route_small.png
	cp $(FLOW_DIR)/reports/final.png runs/route.png

# The whole sign-off command, then the project's own checks of the final
# layout, on a database rebuilt from this checkout through the ECO rounds
signoff: eco-fix do-gds
	$(MAKE) --no-print-directory signoff-full

-include model/model.mk
