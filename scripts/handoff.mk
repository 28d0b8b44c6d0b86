# ============================================================================
#  handoff.mk   Views, checks and simulations handed to the chip
# ============================================================================

HANDOFF_BUILD   ?= build
HANDOFF_DIR     ?= build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_CHECKS   = $(HANDOFF_DIR)/checks
HANDOFF_PART_DIR = $(abspath $(HANDOFF_BUILD)/tse_part)
HANDOFF_TOP_DIR  = $(abspath $(HANDOFF_BUILD)/tse_top)
HANDOFF_CORNERS  = slow typical fast
HANDOFF_CLOCK    = $(strip $(shell sed -n 's/^PORT_CLOCK *= *//p' flow/$(1)/config.mk))
HANDOFF_LEVELS   = tse_part tse_top
# Another top, such as the ECO's, comes with its own configuration and benches
HANDOFF_TOP_CONFIG ?= flow/tse_top/config.mk
HANDOFF_TB         ?= tb

HANDOFF_PART = $(MAKE) --no-print-directory DESIGN_CONFIG=flow/tse_part/config.mk \
               RESULTS_DIR=$(HANDOFF_PART_DIR) PNR_THREADS=$(HANDOFF_THREADS)
HANDOFF_TOP  = $(MAKE) --no-print-directory DESIGN_CONFIG=$(HANDOFF_TOP_CONFIG) \
               RESULTS_DIR=$(HANDOFF_TOP_DIR) PARTITION_DIR=$(HANDOFF_PART_DIR) \
               VIEW_SDC_FILE=$(CURDIR)/constraints/tse_top.views.sdc PNR_THREADS=$(HANDOFF_THREADS)

.PHONY: handoff handoff-levels handoff-files handoff-views handoff-pins handoff-simulations \
        handoff-manifest handoff-demo

# A view outside its tolerance fails the hand-off, but only after the
# manifest, so that every file and comparison table is there to be read.
handoff:
	$(MAKE) --no-print-directory handoff-levels
	$(MAKE) --no-print-directory handoff-files
	$(MAKE) --no-print-directory handoff-pins
	$(MAKE) --no-print-directory handoff-simulations
	status=0; $(MAKE) --no-print-directory handoff-views || status=$$?; \
	    $(MAKE) --no-print-directory handoff-manifest && exit $$status

# ----------------------------------------------------------------------------
#  Levels
# ----------------------------------------------------------------------------
# The top's abstract and timing views are written as the partition's are,
# from its own clocks-only constraints.
handoff-levels:
	+$(HANDOFF_PART) gds abstract netlist
	+$(HANDOFF_TOP) gds abstract netlist

# ----------------------------------------------------------------------------
#  Deliverables
# ----------------------------------------------------------------------------
handoff-files:
	rm -rf $(HANDOFF_DIR)/tse_part $(HANDOFF_DIR)/tse_top
	scripts/handoff files --level tse_part --results $(HANDOFF_PART_DIR) --out $(HANDOFF_DIR)/tse_part
	scripts/handoff files --level tse_top --results $(HANDOFF_TOP_DIR) --out $(HANDOFF_DIR)/tse_top
	scripts/handoff merge --top $(HANDOFF_TOP_DIR)/final.gds --part $(HANDOFF_PART_DIR)/final.gds

# ----------------------------------------------------------------------------
#  Views against the routed levels
# ----------------------------------------------------------------------------
HANDOFF_tse_part = $(HANDOFF_PART)
HANDOFF_tse_top  = $(HANDOFF_TOP)
HANDOFF_VIEWS    = $(HANDOFF_CHECKS)/views

# handoff_view LEVEL, CORNER: plan the sample arcs from the level's view,
# time them on the routed level with its SPEF, and compare
define handoff_view
	scripts/view_compare plan --view $(abspath $(HANDOFF_BUILD))/$(1)/$(1)_$(2).lib \
	    --plan $(HANDOFF_VIEWS)/$(1)_$(2).plan --port-clock $(call HANDOFF_CLOCK,$(1))
	+$(HANDOFF_$(1)) run SCRIPT=scripts/view_check.tcl TIMING=CORNERS=$(2) \
	    VIEW_PLAN=$(abspath $(HANDOFF_VIEWS)/$(1)_$(2).plan) \
	    VIEW_RESULTS=$(abspath $(HANDOFF_VIEWS)/$(1)_$(2).results) \
	    > $(HANDOFF_VIEWS)/$(1)_$(2).log 2>&1 || (tail -20 $(HANDOFF_VIEWS)/$(1)_$(2).log; false)
	scripts/view_compare compare --view $(abspath $(HANDOFF_BUILD))/$(1)/$(1)_$(2).lib \
	    --port-clock $(call HANDOFF_CLOCK,$(1)) --results $(HANDOFF_VIEWS)/$(1)_$(2).results \
	    --corner $(2) --out $(HANDOFF_DIR)/$(1)/view_timing_$(2).txt || touch $(HANDOFF_VIEWS)/$(1)_$(2).failed

endef

# Every level and corner is compared before a failure is reported.
# HANDOFF_LEVELS=tse_part compares one level alone.
handoff-views:
	mkdir -p $(HANDOFF_VIEWS) $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_LEVELS))
	rm -f $(HANDOFF_VIEWS)/*.failed
	$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_view,$(level),$(corner))))
	failed="$$(cd $(HANDOFF_VIEWS) && ls *.failed 2>/dev/null | sed 's/\.failed$$//')"; \
	    [ -z "$$failed" ] || { echo "views outside their tolerance:" $$failed; exit 1; }

# ----------------------------------------------------------------------------
#  Pin order
# ----------------------------------------------------------------------------
handoff-pins:
	scripts/pin_order --def $(HANDOFF_TOP_DIR)/final.def --out $(HANDOFF_DIR)/tse_top/tse_top.pins
	scripts/check_pin_order $(HANDOFF_DIR)/tse_top/tse_top.pins

# ----------------------------------------------------------------------------
#  Simulations on the final netlists
# ----------------------------------------------------------------------------
HANDOFF_SIMULATION = $(MAKE) --no-print-directory CHECK_DIR=$(HANDOFF_CHECKS) \
                     CHECK_BUILD=$(HANDOFF_BUILD) CHECK_TB=$(HANDOFF_TB) SIM_THREADS=$(HANDOFF_THREADS)

handoff-simulations:
	mkdir -p $(HANDOFF_CHECKS)
	rm -f $(HANDOFF_CHECKS)/times.txt
	for check in scan-shift bist-netlist; do \
	    start=$$(date +%s); \
	    $(HANDOFF_SIMULATION) $$check > $(HANDOFF_CHECKS)/$$check.log 2>&1 \
	        || { tail -20 $(HANDOFF_CHECKS)/$$check.log; exit 1; }; \
	    echo "$$check $$(( $$(date +%s) - start ))" >> $(HANDOFF_CHECKS)/times.txt; \
	done
	scripts/handoff summary --scan $(HANDOFF_CHECKS)/scan-shift.log --bist $(HANDOFF_CHECKS)/bist-netlist.log \
	    --times $(HANDOFF_CHECKS)/times.txt --out $(HANDOFF_DIR)/simulations.txt

# ----------------------------------------------------------------------------
#  Manifest
# ----------------------------------------------------------------------------
# The checks folder holds work files only, so it stays out of the list.
handoff-manifest:
	scripts/handoff manifest --dir $(HANDOFF_DIR) --out $(HANDOFF_DIR)/manifest.csv --skip checks

# ----------------------------------------------------------------------------
#  Failure demonstrations
# ----------------------------------------------------------------------------
# Each must fail for its own reason: two south-edge pins swapped in a copy
# of the pin file, the partition's own GDS taken for the top's, and the top
# view of the fast corner compared with the routed top at the slow one,
# which must fail on the clock pin latency.
HANDOFF_DEMO = $(HANDOFF_CHECKS)/demo
TOP_CLOCK    = $(call HANDOFF_CLOCK,tse_top)

# handoff_demo NAME, COMMAND, message that the failure must print
define handoff_demo
	$(2) > $(HANDOFF_DEMO)/$(1).log 2>&1; status=$$?; \
	    tail -3 $(HANDOFF_DEMO)/$(1).log; \
	    [ $$status -ne 0 ] && grep -q "$(3)" $(HANDOFF_DEMO)/$(1).log
endef

handoff-demo:
	mkdir -p $(HANDOFF_DEMO)
	sed -e 's/^ev_tag\[3\] /swapped_pin /' -e 's/^ev_tag\[4\] /ev_tag[3] /' -e 's/^swapped_pin /ev_tag[4] /' \
	    $(HANDOFF_DIR)/tse_top/tse_top.pins > $(HANDOFF_DEMO)/swapped.pins
	$(call handoff_demo,pins,scripts/check_pin_order $(HANDOFF_DEMO)/swapped.pins,the document has ev_tag\[3\])
	$(call handoff_demo,merge,scripts/handoff merge --top $(HANDOFF_PART_DIR)/final.gds \
	    --part $(HANDOFF_PART_DIR)/final.gds,tse_part is not placed)
	$(call handoff_demo,views,scripts/view_compare compare --view $(HANDOFF_TOP_DIR)/tse_top_fast.lib \
	    --port-clock $(TOP_CLOCK) --results $(HANDOFF_VIEWS)/tse_top_slow.results --corner fast-against-slow \
	    --out $(HANDOFF_DEMO)/views.txt,min_clock_tree_path $(TOP_CLOCK) $(TOP_CLOCK) rise at)
