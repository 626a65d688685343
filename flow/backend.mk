# ============================================================================
# backend.mk : clock tree, routing, finish, ECO and GDS stages
# ============================================================================
# Included by the Makefile, whose stage runner and place target it uses.

# Back-end stages run at one fixed thread count, so that their results repeat.
BACKEND_THREADS  := 12
BACKEND_OPENROAD := FLOW_DIR=$(abspath $(FLOW_DIR)) openroad -exit -no_init -no_splash -threads $(BACKEND_THREADS)
BACKEND_GUI      := QT_QPA_PLATFORM=offscreen $(BACKEND_OPENROAD) -gui

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
STREAM_LEFS  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                $(PLATFORM_DIR)/lef/fakeram_256x128.lef
STREAM_GDS   := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

BACKEND_SHARED := flow/common.tcl constraints/func.sdc

.PHONY: cts do-cts route do-route finish do-finish eco do-eco eco2 do-eco2 do-gds

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

cts: place
	$(call stage,cts,$(FLOW_DIR)/4_place.odb flow/cts.tcl $(BACKEND_SHARED),,$(FLOW_DIR)/5_cts.odb)

do-cts:
	$(BACKEND_OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/5_cts.log

route: cts
	$(call stage,route,$(FLOW_DIR)/5_cts.odb flow/route.tcl $(BACKEND_SHARED),,$(FLOW_DIR)/6_route.odb)

do-route:
	$(BACKEND_OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/6_route.log

finish: route
	$(call stage,finish,$(FLOW_DIR)/6_route.odb flow/finish.tcl $(BACKEND_SHARED),$(STREAM_GDS),$(FLOW_DIR)/7_fill.odb $(FLOW_DIR)/final.gds)

do-finish:
	$(BACKEND_GUI) flow/finish.tcl 2>&1 | tee $(LOGS)/7_finish.log
	$(MAKE) --no-print-directory do-gds

# The ECO round works on the filled database and hands its result to the
# finish script, which writes the final views from it.
eco: finish
	$(call stage,eco,$(FLOW_DIR)/7_fill.odb flow/eco.tcl flow/eco_swaps.tcl flow/finish.tcl $(BACKEND_SHARED),$(STREAM_GDS),$(FLOW_DIR)/8_eco.odb $(FLOW_DIR)/final.gds)

# The round's Vt swaps are applied in a session of their own, to the
# database written before its extraction (flow/eco_swaps.tcl).
do-eco:
	$(BACKEND_OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/8_eco.log
	$(BACKEND_OPENROAD) flow/eco_swaps.tcl 2>&1 | tee $(LOGS)/8_eco_swaps.log
	FINISH_DB=$(abspath $(FLOW_DIR))/8_eco.odb FINISH_FILL_DB=$(abspath $(FLOW_DIR))/8_eco_fill.odb \
	  $(BACKEND_GUI) flow/finish.tcl 2>&1 | tee $(LOGS)/8_eco_finish.log
	$(MAKE) --no-print-directory do-gds

# The second round works on the first round's database and extraction and
# hands its result to the finish script. It is a trial stage, not part of
# make signoff: its one run (eco_second) left hold at -35.0 ps.
eco2: eco
	$(call stage,eco2,$(FLOW_DIR)/8_eco.odb $(FLOW_DIR)/8_eco_after.spef flow/eco2.tcl flow/finish.tcl flow/slices.tcl $(FLOW_DIR)/slices.tsv $(BACKEND_SHARED),$(STREAM_GDS),$(FLOW_DIR)/9_eco2.odb $(FLOW_DIR)/final.gds)

do-eco2:
	$(BACKEND_OPENROAD) flow/eco2.tcl 2>&1 | tee $(LOGS)/9_eco2.log
	FINISH_DB=$(abspath $(FLOW_DIR))/9_eco2.odb FINISH_FILL_DB=$(abspath $(FLOW_DIR))/9_eco2_fill.odb \
	  $(BACKEND_GUI) flow/finish.tcl 2>&1 | tee $(LOGS)/9_eco2_finish.log
	$(MAKE) --no-print-directory do-gds

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# KLayout reads the LEF paths of its technology file relative to the DEF, so
# the file is written beside final.def. The fakeram macros ship no layout and
# stay empty cells.
do-gds:
	mkdir -p $(FLOW_DIR)/objects
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(FLOW_DIR)/objects/klayout.lyt \
	  --lef-files $(STREAM_LEFS) \
	  --reference-dir $(FLOW_DIR)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
	  -rd design_name=menkar_zc \
	  -rd in_def=$(FLOW_DIR)/final.def \
	  -rd in_files="$(STREAM_GDS)" \
	  -rd seal_file= \
	  -rd out_file=$(FLOW_DIR)/final.gds \
	  -rd tech_file=$(FLOW_DIR)/objects/klayout.lyt \
	  -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/9_gds.log
