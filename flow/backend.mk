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

.PHONY: cts do-cts route do-route finish do-finish eco do-eco eco-fix do-eco_fix do-gds

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

cts: place
	$(call stage,cts,$(FLOW_DIR)/4_place.odb $(FLOW_DIR)/slices.tsv flow/cts.tcl flow/clock_trunk.tcl flow/port_registers.tcl $(BACKEND_SHARED),,$(FLOW_DIR)/5_cts.odb)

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

# The first ECO round works on the filled database and routes every net
# again; the second works on the first round's routes and routes only the
# nets that it changes. The finish script writes the final views from the
# second round's database.
eco: finish
	$(call stage,eco,$(FLOW_DIR)/7_fill.odb flow/eco.tcl flow/eco_lib.tcl flow/eco_swaps.tcl $(BACKEND_SHARED),,$(FLOW_DIR)/8_eco.odb $(FLOW_DIR)/8_eco_after.spef)

# A round's Vt swaps are applied in a session of their own, to the database
# written before its extraction (flow/eco_swaps.tcl).
do-eco:
	$(BACKEND_OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/8_eco.log
	$(BACKEND_OPENROAD) flow/eco_swaps.tcl 2>&1 | tee $(LOGS)/8_eco_swaps.log

# The second round runs twice: the timer keeps the old wire on a net that an
# edit changes, so the second pass judges the first on its own extraction,
# and changes nothing where no figure is over its limit (flow/eco_fix.tcl).
eco-fix: eco
	$(call stage,eco_fix,$(FLOW_DIR)/8_eco.odb $(FLOW_DIR)/8_eco_after.spef flow/eco_fix.tcl flow/port_registers.tcl flow/eco_lib.tcl flow/eco_swaps.tcl flow/finish.tcl $(BACKEND_SHARED),$(STREAM_GDS),$(FLOW_DIR)/9_fix2.odb $(FLOW_DIR)/final.gds)

FIX_DIR := $(abspath $(FLOW_DIR))

do-eco_fix:
	$(BACKEND_OPENROAD) flow/eco_fix.tcl 2>&1 | tee $(LOGS)/9_fix.log
	ECO_SWAPS_DB=$(FIX_DIR)/9_fix.odb ECO_SWAPS_LIST=$(FIX_DIR)/9_fix_swaps.txt \
	  $(BACKEND_OPENROAD) flow/eco_swaps.tcl 2>&1 | tee $(LOGS)/9_fix_swaps.log
	ECO_FIX_DB=$(FIX_DIR)/9_fix.odb ECO_FIX_SPEF=$(FIX_DIR)/9_fix_after.spef ECO_FIX_NAME=9_fix2 \
	  $(BACKEND_OPENROAD) flow/eco_fix.tcl 2>&1 | tee $(LOGS)/9_fix2.log
	ECO_SWAPS_DB=$(FIX_DIR)/9_fix2.odb ECO_SWAPS_LIST=$(FIX_DIR)/9_fix2_swaps.txt \
	  $(BACKEND_OPENROAD) flow/eco_swaps.tcl 2>&1 | tee $(LOGS)/9_fix2_swaps.log
	FINISH_DB=$(FIX_DIR)/9_fix2.odb FINISH_FILL_DB=$(FIX_DIR)/9_fix2_fill.odb \
	  $(BACKEND_GUI) flow/finish.tcl 2>&1 | tee $(LOGS)/9_fix_finish.log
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
