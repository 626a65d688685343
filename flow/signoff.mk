# ============================================================================
# signoff.mk : own sign-off checks, their bad inputs and hand-off views
# ============================================================================
# Included by the Makefile, whose FLOW_DIR, CONFIG, SIGNOFF and check-slices
# it uses.

OWN_DB      ?= $(FLOW_DIR)/final.odb
OWN_NETLIST ?= $(FLOW_DIR)/final.v
OWN_CHAINS  ?= $(FLOW_DIR)/scan_chains.txt
OWN_DIR     ?= build/own
VIEWS_DIR   ?= build/views
OWN_RUN      = FLOW_DIR=$(abspath $(FLOW_DIR)) openroad -exit -no_init -no_splash -threads 1
BAD_DIR     := $(OWN_DIR)/bad

SIGNOFF_FULL_OUT ?= build/signoff_full

# The scan simulation takes the final netlist, or the database written out
# when that netlist is missing.
OWN_SCAN_NETLIST = $(if $(wildcard $(OWN_NETLIST)),$(OWN_NETLIST))

OWN_CHECKS := check-scan-shift check-reset-xprop check-utilization report-clocks \
              check-vt-mix check-clock-slew check-slices

.PHONY: own-checks own-checks-bad views signoff-full $(OWN_CHECKS)
.PHONY: check-scan-shift-bad check-reset-xprop-bad check-utilization-bad
.PHONY: report-clocks-bad check-vt-mix-bad check-clock-slew-bad
.PHONY: report-sram-clocks report-sram-clocks-bad

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Every check runs, and the list of those that failed ends the log.
own-checks:
	@failed=""; \
	for target in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$target SLICE_DB=$(OWN_DB); then \
	    echo "own-checks: $$target passed"; \
	  else \
	    echo "own-checks: $$target FAILED"; \
	    failed="$$failed $$target"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: failed:$$failed"; exit 1; fi; \
	echo "own-checks: every check passed"

check-scan-shift:
	@mkdir -p $(OWN_DIR)
	OWN_DB=$(abspath $(OWN_DB)) OWN_NETLIST=$(OWN_SCAN_NETLIST) OWN_CHAINS=$(abspath $(OWN_CHAINS)) \
	  OWN_OUT=$(abspath $(OWN_DIR))/scan scripts/scan_shift.sh 2>&1 | tee $(OWN_DIR)/scan_shift.log

check-reset-xprop:
	@mkdir -p $(OWN_DIR)
	OWN_OUT=$(abspath $(OWN_DIR))/xprop scripts/reset_xprop.sh 2>&1 | tee $(OWN_DIR)/reset_xprop.log

check-utilization:
	@mkdir -p $(OWN_DIR)
	OWN_DB=$(abspath $(OWN_DB)) $(OWN_RUN) scripts/check_utilization.tcl 2>&1 | tee $(OWN_DIR)/utilization.log

check-vt-mix:
	@mkdir -p $(OWN_DIR)
	OWN_DB=$(abspath $(OWN_DB)) $(OWN_RUN) scripts/check_vt_mix.tcl 2>&1 | tee $(OWN_DIR)/vt_mix.log

# Skew at the port registers is judged by sign-off, so these are figures
# only. A database without a tree fails.
report-clocks:
	@mkdir -p $(OWN_DIR)
	@status=0; \
	for corner in slow fast; do \
	  OWN_DB=$(abspath $(OWN_DB)) OWN_CORNER=$$corner OWN_OUT=$(abspath $(OWN_DIR))/clocks \
	    $(OWN_RUN) scripts/report_clocks.tcl > $(OWN_DIR)/clocks_$$corner.log 2>&1 || status=1; \
	  grep -v STA-1212 $(OWN_DIR)/clocks_$$corner.log | sed -n '1,/^Latency/p'; \
	  tail -n 1 $(OWN_DIR)/clocks_$$corner.log; \
	done; \
	exit $$status

check-clock-slew:
	@mkdir -p $(OWN_DIR)
	@status=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    OWN_DB=$(abspath $(OWN_DB)) OWN_CORNER=$$corner OWN_MODE=$$mode OWN_OUT=$(abspath $(OWN_DIR))/clock_slew \
	      $(OWN_RUN) scripts/check_clock_slew.tcl > $(OWN_DIR)/clock_slew_$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -v STA-1212 $(OWN_DIR)/clock_slew_$${mode}_$$corner.log | tail -n 14; \
	  done; \
	done; \
	exit $$status

# SRAM clock pins against the register mean, with the worst setup paths at
# SS and hold paths at FF into and out of each SRAM. These are figures
# only, but a missing input, SRAM or figure fails. The SPEF files are those
# that sign-off extracted.
OWN_SPEF_SLOW ?= $(SIGNOFF_FULL_OUT)/parasitics/SS.spef
OWN_SPEF_FAST ?= $(SIGNOFF_FULL_OUT)/parasitics/FF.spef

report-sram-clocks:
	@mkdir -p $(OWN_DIR)
	@status=0; \
	for run in slow:$(abspath $(OWN_SPEF_SLOW)) fast:$(abspath $(OWN_SPEF_FAST)); do \
	  corner=$${run%%:*}; \
	  OWN_DB=$(abspath $(OWN_DB)) OWN_CORNER=$$corner OWN_SPEF=$${run#*:} OWN_OUT=$(abspath $(OWN_DIR))/sram_clocks \
	    $(OWN_RUN) scripts/report_sram_clocks.tcl > $(OWN_DIR)/sram_clocks_$$corner.log 2>&1 || status=1; \
	  awk '/^SRAM clock pins/ { shown = 1 } shown || /^\[ERROR/' $(OWN_DIR)/sram_clocks_$$corner.log; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Each check must fail on its altered input and print the fault that was
# planted, so that a crash does not count as a catch.

own-checks-bad:
	@failed=""; \
	for target in $(addsuffix -bad,$(filter-out check-slices,$(OWN_CHECKS)) report-sram-clocks); do \
	  if $(MAKE) --no-print-directory $$target; then \
	    echo "own-checks-bad: $$target caught"; \
	  else \
	    echo "own-checks-bad: $$target NOT CAUGHT"; \
	    failed="$$failed $$target"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks-bad: missed:$$failed"; exit 1; fi; \
	echo "own-checks-bad: every bad input caught"

# Chain 7 loses its scan enable at its 100th flop
check-scan-shift-bad:
	@mkdir -p $(BAD_DIR)
	OWN_DB=$(abspath $(OWN_DB)) BAD_DB=$(abspath $(BAD_DIR))/scan_shift.odb OWN_CHAINS=$(abspath $(OWN_CHAINS)) \
	  $(OWN_RUN) tests/cases/scan_shift_bad/make_bad.tcl > $(BAD_DIR)/scan_shift_make.log 2>&1
	! OWN_DB=$(abspath $(BAD_DIR))/scan_shift.odb OWN_NETLIST= OWN_CHAINS=$(abspath $(OWN_CHAINS)) \
	  OWN_OUT=$(abspath $(BAD_DIR))/scan scripts/scan_shift.sh > $(BAD_DIR)/scan_shift.log 2>&1
	grep -E '^ +7 +[0-9]+ +[a-z]+ +[0-9]+ +[1-9]' $(BAD_DIR)/scan_shift.log
	grep '^SCAN FAIL: 1 of 32' $(BAD_DIR)/scan_shift.log

# The write response valid of the register port loses its reset
check-reset-xprop-bad:
	@rm -rf $(BAD_DIR)/xprop_root
	@mkdir -p $(BAD_DIR)/xprop_root
	cp -r design.json rtl $(BAD_DIR)/xprop_root/
	patch -d $(BAD_DIR)/xprop_root -p1 < tests/cases/reset_xprop_bad/lost_bvalid_reset.patch
	! OWN_RTL_ROOT=$(abspath $(BAD_DIR))/xprop_root OWN_OUT=$(abspath $(BAD_DIR))/xprop \
	  scripts/reset_xprop.sh > $(BAD_DIR)/reset_xprop.log 2>&1
	grep -E '^  axi_bvalid +[1-9]' $(BAD_DIR)/reset_xprop.log
	grep -E '^  (out_valid|in_ready|axi_awready|axi_rvalid) +0 ' $(BAD_DIR)/reset_xprop.log | head -n 4

# Ten points of the core added as buffers
check-utilization-bad:
	@mkdir -p $(BAD_DIR)
	OWN_DB=$(abspath $(OWN_DB)) BAD_DB=$(abspath $(BAD_DIR))/utilization.odb \
	  $(OWN_RUN) tests/cases/utilization_bad/make_bad.tcl > $(BAD_DIR)/utilization_make.log 2>&1
	! OWN_DB=$(abspath $(BAD_DIR))/utilization.odb $(OWN_RUN) scripts/check_utilization.tcl > $(BAD_DIR)/utilization.log 2>&1
	grep 'FLW-0513' $(BAD_DIR)/utilization.log

# The tree of clk removed
report-clocks-bad:
	@mkdir -p $(BAD_DIR)
	OWN_DB=$(abspath $(OWN_DB)) BAD_DB=$(abspath $(BAD_DIR))/clock_tree.odb \
	  $(OWN_RUN) tests/cases/clock_tree_bad/make_bad.tcl > $(BAD_DIR)/clock_tree_make.log 2>&1
	! OWN_DB=$(abspath $(BAD_DIR))/clock_tree.odb OWN_CORNER=slow OWN_OUT=$(abspath $(BAD_DIR))/clocks \
	  $(OWN_RUN) scripts/report_clocks.tcl > $(BAD_DIR)/clocks.log 2>&1
	grep 'clk: no clock tree' $(BAD_DIR)/clocks.log

# Every LVT and RVT cell swapped to SLVT
check-vt-mix-bad:
	@mkdir -p $(BAD_DIR)
	OWN_DB=$(abspath $(OWN_DB)) BAD_DB=$(abspath $(BAD_DIR))/vt_mix.odb \
	  $(OWN_RUN) tests/cases/vt_mix_bad/make_bad.tcl > $(BAD_DIR)/vt_mix_make.log 2>&1
	! OWN_DB=$(abspath $(BAD_DIR))/vt_mix.odb $(OWN_RUN) scripts/check_vt_mix.tcl > $(BAD_DIR)/vt_mix.log 2>&1
	grep 'FLW-0524' $(BAD_DIR)/vt_mix.log

# A clock-path slew limit of 10 ps added to the functional SDC
check-clock-slew-bad:
	@mkdir -p $(BAD_DIR)
	! OWN_DB=$(abspath $(OWN_DB)) OWN_CORNER=slow OWN_MODE=func \
	  OWN_SDC=tests/cases/clock_slew_bad/func_limited.sdc OWN_OUT=$(abspath $(BAD_DIR))/clock_slew \
	  $(OWN_RUN) scripts/check_clock_slew.tcl > $(BAD_DIR)/clock_slew.log 2>&1
	grep 'FLW-0546' $(BAD_DIR)/clock_slew.log

# The slow corner's SPEF missing, then the clock pin of tag_ram left off
# the tree
report-sram-clocks-bad:
	@mkdir -p $(BAD_DIR)
	! OWN_DB=$(abspath $(OWN_DB)) OWN_CORNER=slow OWN_SPEF=$(abspath $(BAD_DIR))/missing.spef \
	  OWN_OUT=$(abspath $(BAD_DIR))/sram_clocks $(OWN_RUN) scripts/report_sram_clocks.tcl \
	  > $(BAD_DIR)/sram_clocks_spef.log 2>&1
	grep 'FLW-0572' $(BAD_DIR)/sram_clocks_spef.log
	OWN_DB=$(abspath $(OWN_DB)) BAD_DB=$(abspath $(BAD_DIR))/sram_clocks.odb \
	  $(OWN_RUN) tests/cases/sram_clocks_bad/make_bad.tcl > $(BAD_DIR)/sram_clocks_make.log 2>&1
	! OWN_DB=$(abspath $(BAD_DIR))/sram_clocks.odb OWN_CORNER=slow OWN_SPEF=$(abspath $(OWN_SPEF_SLOW)) \
	  OWN_OUT=$(abspath $(BAD_DIR))/sram_clocks $(OWN_RUN) scripts/report_sram_clocks.tcl \
	  > $(BAD_DIR)/sram_clocks.log 2>&1
	grep 'tag_ram.macro: no propagated clk arrival' $(BAD_DIR)/sram_clocks.log
	grep 'FLW-0575' $(BAD_DIR)/sram_clocks.log

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Each Liberty view and SPEF comes from a session with one corner loaded.
# The SDC sessions read the slow SPEF that the first model session writes.

VIEW_RUN = VIEW_DB=$(abspath $(OWN_DB)) VIEW_DIR=$(abspath $(VIEWS_DIR)) $(OWN_RUN) flow/views.tcl

# Every view is attempted, and the list at the end fails on any that is
# missing.
views:
	@mkdir -p $(VIEWS_DIR)/sdc $(VIEWS_DIR)/logs
	-cp $(FLOW_DIR)/final.gds $(VIEWS_DIR)/menkar_zc.gds
	-cp $(FLOW_DIR)/final.v $(VIEWS_DIR)/menkar_zc.v
	cp constraints/func.sdc $(VIEWS_DIR)/sdc/menkar_zc_func.sdc
	cp constraints/shift.sdc $(VIEWS_DIR)/sdc/menkar_zc_shift.sdc
	cp flow/slices.tcl $(VIEWS_DIR)/slices.tcl
	-VIEW_STEP=model VIEW_CORNER=slow $(VIEW_RUN) > $(VIEWS_DIR)/logs/model_slow.log 2>&1 & slow=$$!; \
	VIEW_STEP=model VIEW_CORNER=fast $(VIEW_RUN) > $(VIEWS_DIR)/logs/model_fast.log 2>&1 & fast=$$!; \
	status=0; wait $$slow || status=1; wait $$fast || status=1; exit $$status
	-VIEW_STEP=func VIEW_CORNER=slow $(VIEW_RUN) > $(VIEWS_DIR)/logs/func.log 2>&1 & func=$$!; \
	VIEW_STEP=shift VIEW_CORNER=slow $(VIEW_RUN) > $(VIEWS_DIR)/logs/shift.log 2>&1 & shift=$$!; \
	status=0; wait $$func || status=1; wait $$shift || status=1; exit $$status
	@missing=0; \
	for view in menkar_zc.gds menkar_zc.v menkar_zc.lef lib/menkar_zc_slow.lib lib/menkar_zc_fast.lib \
	            spef/menkar_zc_slow.spef spef/menkar_zc_fast.spef sdc/menkar_zc_func_routed.sdc \
	            sdc/menkar_zc_shift_routed.sdc; do \
	  if [ -s $(VIEWS_DIR)/$$view ]; then echo "views: $$view"; else echo "views: $$view MISSING"; missing=1; fi; \
	done; \
	exit $$missing

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The command and the own checks both run, whichever fails. RECORD=1 writes
# the run's figures to runs/signoff.csv.
signoff-full:
	@status=0; \
	$(SIGNOFF) --out $(SIGNOFF_FULL_OUT) $(if $(RECORD),--record) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status
