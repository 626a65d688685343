# ============================================================================
# place.mk : scan insertion, slice placement and placement stages
# ============================================================================
# Included by the Makefile, whose stage runner and pdn target it uses.

PLACE_THREADS  ?= 4
PLACE_OPENROAD := FLOW_DIR=$(abspath $(FLOW_DIR)) openroad -exit -no_init -no_splash -threads $(PLACE_THREADS)

.PHONY: scan do-scan slices do-slices place do-place spare-cells
.PHONY: check-floorplan check-floorplan-bad check-slices

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

scan: pdn
	$(call stage,scan,$(FLOW_DIR)/3_pdn.odb flow/scan_swap.tcl flow/common.tcl,,$(FLOW_DIR)/3_1_scan.odb)

do-scan:
	$(PLACE_OPENROAD) flow/scan_swap.tcl 2>&1 | tee $(LOGS)/3_1_scan.log

slices: scan
	$(call stage,slices,$(FLOW_DIR)/3_1_scan.odb flow/slices.tcl flow/common.tcl,,$(FLOW_DIR)/3_2_slices.odb $(FLOW_DIR)/slices.tsv)

do-slices:
	$(PLACE_OPENROAD) flow/slices.tcl 2>&1 | tee $(LOGS)/3_2_slices.log

# The offscreen GUI only serves the layout picture at the end.
place: slices
	$(call stage,place,$(FLOW_DIR)/3_2_slices.odb flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/common.tcl constraints/func.sdc,,$(FLOW_DIR)/4_place.odb $(FLOW_DIR)/scan_chains.txt)

do-place:
	QT_QPA_PLATFORM=offscreen $(PLACE_OPENROAD) -gui flow/place.tcl 2>&1 | tee $(LOGS)/4_place.log

# Table of the spare cells and a picture with them marked, from the placed
# or any later database
SPARE_DB ?= $(FLOW_DIR)/4_place.odb
spare-cells:
	SPARE_DB=$(abspath $(SPARE_DB)) QT_QPA_PLATFORM=offscreen $(PLACE_OPENROAD) -gui scripts/spare_cells.tcl 2>&1 | tee $(LOGS)/spare_cells.log

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-floorplan: place
	$(PLACE_OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# The checks must fail every target that the altered copy of the placed
# design and the altered layer setting miss.
check-floorplan-bad: place
	$(PLACE_OPENROAD) tests/cases/floorplan_bad/make_bad.tcl 2>&1 | tee $(LOGS)/floorplan_bad_make.log
	! CHECK_DB=$(abspath $(FLOW_DIR))/bad/4_place.odb \
	  CHECK_CHAINS=$(abspath $(FLOW_DIR))/bad/scan_chains.txt \
	  CHECK_SETTINGS=tests/cases/floorplan_bad/settings.tcl \
	  $(PLACE_OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/floorplan_bad_check.log
	tests/cases/floorplan_bad/expect.sh $(LOGS)/floorplan_bad_check.log
	! SLICE_CHECK_DB=$(abspath $(FLOW_DIR))/bad/4_place.odb \
	  $(PLACE_OPENROAD) flow/slices.tcl 2>&1 | tee $(LOGS)/floorplan_bad_slices.log
	grep -q "outside its band: pipe.in_depth_q" $(LOGS)/floorplan_bad_slices.log

# Slice registers inside their bands, on this or any later database
SLICE_DB ?= $(FLOW_DIR)/4_place.odb
check-slices:
	SLICE_CHECK_DB=$(abspath $(SLICE_DB)) $(PLACE_OPENROAD) flow/slices.tcl 2>&1 | tee $(LOGS)/check_slices.log
