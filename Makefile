# ============================================================================
#  Makefile   Synthesis and layout of the partition and the top
# ============================================================================

export FLOW_HOME    ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export SCRIPTS_DIR  := $(CURDIR)/flow/scripts
PICTURE_EXE         ?= openroad

LANES     ?= 7
RTL_FILES := rtl/tse_pkg.sv $(filter-out rtl/tse_pkg.sv,$(wildcard rtl/*.sv))
MACROS    := fakeram_32x46 fakeram7_64x28 fakeram7_256x32 fakeram_256x64 fakeram_256x128
MACRO_LIB  = build/macros/$(1)_typical.lib

# Cell Liberty of one corner (SS, TT or FF) in the three threshold flavors
CELL_LIBS  = $(foreach vt,LVT RVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
               AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
               OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
               SEQ_$(vt)_$(1)_nldm_220123.lib))

.PHONY: flow part-synth part-floorplan part-place part-cts part-route part-gds part-abstract part-netlist \
        top-synth top-floorplan top-place top-cts top-route top-gds top-netlist pictures macro-views \
        check-floorplan route-check-demo

# A recipe that fails takes its target with it, so that a stage which wrote
# its database before it failed is run again, not carried on. The final
# stages also remove the DEF that they wrote, which the checks read.
.DELETE_ON_ERROR:

# ----------------------------------------------------------------------------
#  Levels
# ----------------------------------------------------------------------------
PART = $(MAKE) --no-print-directory DESIGN_CONFIG=flow/tse_part/config.mk
TOP  = $(MAKE) --no-print-directory DESIGN_CONFIG=flow/tse_top/config.mk

flow:
	$(MAKE) -k part-gds part-abstract top-gds pictures

part-synth:     ; $(PART) synth
part-floorplan: ; $(PART) floorplan
part-place:     ; $(PART) place
part-cts:       ; $(PART) cts
part-route:     ; $(PART) route
part-gds:       ; $(PART) gds
part-abstract:  ; $(PART) abstract
part-netlist:   ; $(PART) netlist
top-synth:      part-abstract ; $(TOP) synth
top-floorplan:  part-abstract ; $(TOP) floorplan
top-place:      part-abstract ; $(TOP) place
top-cts:        part-abstract ; $(TOP) cts
top-route:      part-abstract ; $(TOP) route
top-gds:        part-gds part-abstract ; $(TOP) gds
top-netlist:    part-abstract ; $(TOP) netlist

pictures:
	-$(PART) picture
	-$(TOP) picture

check-floorplan:
	$(PART) check
	$(TOP) check

# The route check must fail on a copy of the partition's route log whose
# last congestion table shows overflow.
ROUTE_DEMO = build/check/route_demo

route-check-demo:
	rm -rf $(ROUTE_DEMO) && mkdir -p $(ROUTE_DEMO)/logs $(ROUTE_DEMO)/reports
	ln -s $(CURDIR)/build/tse_part/final.def $(ROUTE_DEMO)/final.def
	cp build/tse_part/logs/6_eco.log $(ROUTE_DEMO)/logs/
	cp build/tse_part/reports/final_wns.txt $(ROUTE_DEMO)/reports/
	sed -E 's#^(Total .*%[[:space:]]+)0 / +0 / +0$$#\13 /  0 /  3#' build/tse_part/logs/5_route.log \
	    > $(ROUTE_DEMO)/logs/5_route.log
	! python3 flow/scripts/check_route.py tse_part $(ROUTE_DEMO) signoff/pending > $(ROUTE_DEMO).log 2>&1
	cat $(ROUTE_DEMO).log
	grep -q "global route overflow 3, not listed as pending" $(ROUTE_DEMO).log

# ----------------------------------------------------------------------------
#  SRAM views
# ----------------------------------------------------------------------------
# Typical-only Liberty copies without power groups, for every macro.
macro-views: $(foreach macro,$(MACROS),$(call MACRO_LIB,$(macro)))

build/macros/%_typical.lib: flow/scripts/macro_views.py
	python3 flow/scripts/macro_views.py --out build/macros

# The level configurations name the views by absolute path
$(CURDIR)/build/macros/%_typical.lib: flow/scripts/macro_views.py
	python3 flow/scripts/macro_views.py --out build/macros

# ----------------------------------------------------------------------------
#  Sign-off and landing checks
# ----------------------------------------------------------------------------
# The partition is built first. Its sign-off runs beside the build of
# release 1.2's top and the ECO, the simulations of the ECO top and its flat
# timing, and the two tops' sign-offs, which need the partition's run, side
# by side after it with the ECO top's hand-off and IR runs. The IR budget of
# the ECO top reads the power of its sign-off.
ifeq ($(DESIGN_CONFIG),)
SIGNOFF_JOBS ?= 6
# SIGNOFF_OPTIONS=--release runs every level against the release bars
SIGNOFF_OPTIONS ?=
SIGNOFF = signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS) --out build/signoff/$(1) \
          > build/signoff/$(1).log 2>&1; status=$$?; tail -3 build/signoff/$(1).log; exit $$status

.PHONY: signoff check signoff-part signoff-top signoff-top-eco signoff-builds signoff-eco-late

signoff:
	$(MAKE) part-gds part-abstract part-netlist
	mkdir -p build/signoff
	$(MAKE) -j 2 signoff-part signoff-builds
	$(MAKE) -j 3 signoff-top signoff-top-eco signoff-eco-late
	$(MAKE) eco-ir-budget

# Each one after the other, in the job beside the sign-offs
signoff-builds:
	$(MAKE) top-gds top-netlist
	$(MAKE) eco
	$(MAKE) eco-checks
	$(MAKE) eco-targets-timing

signoff-eco-late:
	$(MAKE) eco-handoff
	$(MAKE) eco-targets-ir

signoff-part:
	$(call SIGNOFF,tse_part)

signoff-top:
	$(call SIGNOFF,tse_top)

signoff-top-eco:
	$(call SIGNOFF,tse_top_eco)

check:
	bash scripts/check.sh

include scripts/checks.mk
include scripts/targets.mk
include scripts/handoff.mk
include eco/eco.mk
-include tools/equiv.mk
endif

# ----------------------------------------------------------------------------
#  Stages of one level
# ----------------------------------------------------------------------------
ifneq ($(DESIGN_CONFIG),)
include $(DESIGN_CONFIG)

export DESIGN_NAME RESULTS_DIR SYNTH_NETLIST SDC_FILE FLOW_SDC_FILE VIEW_SDC_FILE PARTITION_DIR
export DIE_AREA CORE_AREA PLACE_SITE PLACE_DENSITY
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER IO_PLACER_H IO_PLACER_V
export TAP_CELL_NAME TAP_DISTANCE MACRO_HALO DONT_USE_CELLS TOP_COLUMN_WIDTH PARTITION_GAP
export LIB_FILES ADDITIONAL_LIBS ADDITIONAL_LEFS FAST_LIB_FILES FAST_ADDITIONAL_LIBS
export TYPICAL_LIB_FILES TYPICAL_ADDITIONAL_LIBS

STAGE_SCRIPTS := $(addprefix flow/scripts/,read.tcl floorplan.tcl macros.tcl pins.tcl pdn.tcl scan_swap.tcl)
CELL_LEFS     := $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
CELL_GDS      := $(foreach flavor,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
TIMING        := CORNERS="slow fast" HOLD_SLACK_MARGIN=$(HOLD_SLACK_MARGIN)
MODE_TIMING   := $(TIMING) TIMING_MODES="func shift capture"
MODE_SDC_FILES = $(foreach mode,func shift capture,$(subst .func.,.$(mode).,$(SDC_FILE)))

export FILL_CELLS MIN_CLOCK_LAYER PORT_CLOCK PORT_CLOCK_PORTS PORT_CLOCK_TREE TEST_CLOCK REMOVE_SPARE_HOLD_BUFFERS \
       PORT_HOLD_AFTER_GLOBAL_ROUTE ECO_HOLD_MARGIN ECO_START

.PHONY: synth floorplan place cts route gds abstract netlist picture check run

synth: $(SYNTH_NETLIST)

# ----------------------------------------------------------------------------
#  Floorplan and placement
# ----------------------------------------------------------------------------
floorplan: $(RESULTS_DIR)/2_floorplan.odb

$(RESULTS_DIR)/2_floorplan.odb: $(SYNTH_NETLIST) $(STAGE_SCRIPTS) $(DESIGN_CONFIG) $(ADDITIONAL_LEFS) $(ADDITIONAL_LIBS)
	mkdir -p $(RESULTS_DIR)/logs
	$(PNR) $(SCRIPTS_DIR)/floorplan.tcl > $(RESULTS_DIR)/logs/2_floorplan.log 2>&1 \
	    || (tail -30 $(RESULTS_DIR)/logs/2_floorplan.log; false)

place: $(RESULTS_DIR)/3_place.odb

$(RESULTS_DIR)/3_place.odb: $(RESULTS_DIR)/2_floorplan.odb flow/scripts/place.tcl flow/scripts/scan_stitch.tcl $(FLOW_SDC_FILE)
	$(PNR) $(SCRIPTS_DIR)/place.tcl > $(RESULTS_DIR)/logs/3_place.log 2>&1 \
	    || (tail -30 $(RESULTS_DIR)/logs/3_place.log; false)
	cat $(RESULTS_DIR)/reports/place_wns.txt $(RESULTS_DIR)/reports/place_tns.txt

# ----------------------------------------------------------------------------
#  Clock tree and routing
# ----------------------------------------------------------------------------
cts: $(RESULTS_DIR)/4_cts.odb

# The trees are built on the layout constraints, and repaired in a session
# of their own on the sign-off modes.
$(RESULTS_DIR)/4_1_tree.odb: $(RESULTS_DIR)/3_place.odb flow/scripts/cts.tcl flow/scripts/clock_reports.tcl
	$(TIMING) $(PNR) $(SCRIPTS_DIR)/cts.tcl > $(RESULTS_DIR)/logs/4_1_tree.log 2>&1 \
	    || (tail -30 $(RESULTS_DIR)/logs/4_1_tree.log; false)

$(RESULTS_DIR)/4_cts.odb: $(RESULTS_DIR)/4_1_tree.odb flow/scripts/cts_repair.tcl $(MODE_SDC_FILES)
	$(MODE_TIMING) $(PNR) $(SCRIPTS_DIR)/cts_repair.tcl > $(RESULTS_DIR)/logs/4_cts.log 2>&1 \
	    || (tail -30 $(RESULTS_DIR)/logs/4_cts.log; false)
	cat $(RESULTS_DIR)/reports/cts_wns.txt

route: $(RESULTS_DIR)/final.odb

$(RESULTS_DIR)/5_3_fill.odb: $(RESULTS_DIR)/4_cts.odb flow/scripts/route.tcl flow/scripts/clock_reports.tcl \
                              flow/scripts/test_clocks.tcl $(MODE_SDC_FILES)
	$(MODE_TIMING) $(PNR) $(SCRIPTS_DIR)/route.tcl > $(RESULTS_DIR)/logs/5_route.log 2>&1 \
	    || (tail -30 $(RESULTS_DIR)/logs/5_route.log; false)

# The last slew and capacitance repairs, on the routed and filled database
ifeq ($(ECO_START),)
$(RESULTS_DIR)/final.odb: $(RESULTS_DIR)/5_3_fill.odb flow/scripts/eco.tcl flow/scripts/test_clocks.tcl $(MODE_SDC_FILES)
	$(MODE_TIMING) $(PNR) $(SCRIPTS_DIR)/eco.tcl > $(RESULTS_DIR)/logs/6_eco.log 2>&1 \
	    || (rm -f $(RESULTS_DIR)/final.def; tail -30 $(RESULTS_DIR)/logs/6_eco.log; false)
	cat $(RESULTS_DIR)/reports/final_wns.txt

# A functional ECO starts from another level's routed database instead
else
$(RESULTS_DIR)/final.odb: $(ECO_START) $(ECO_SCRIPT) $(MODE_SDC_FILES)
	mkdir -p $(RESULTS_DIR)/logs
	$(MODE_TIMING) $(PNR) $(ECO_SCRIPT) > $(RESULTS_DIR)/logs/6_eco.log 2>&1 \
	    || (rm -f $(RESULTS_DIR)/final.def; tail -30 $(RESULTS_DIR)/logs/6_eco.log; false)
	cat $(RESULTS_DIR)/reports/final_wns.txt
endif

# ----------------------------------------------------------------------------
#  GDS, abstract and timing views
# ----------------------------------------------------------------------------
# The cells' layouts and the LEF views are named to KLayout by absolute
# path, so the merge does not depend on where the DEF lies.
gds: $(RESULTS_DIR)/final.gds

$(RESULTS_DIR)/final.gds: $(RESULTS_DIR)/final.odb flow/scripts/gds.py
	klayout -zz -r flow/scripts/gds.py \
	    -rd def=$(RESULTS_DIR)/final.def -rd out=$@ \
	    -rd lefs="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(ADDITIONAL_LEFS)" \
	    -rd gds="$(CELL_GDS) $(BLOCK_GDS)" \
	    > $(RESULTS_DIR)/logs/6_gds.log 2>&1 || (tail -20 $(RESULTS_DIR)/logs/6_gds.log; false)

VIEWS := $(foreach corner,slow typical fast,$(RESULTS_DIR)/$(DESIGN_NAME)_$(corner).lib)
SPEFS := $(foreach corner,slow typical fast,$(RESULTS_DIR)/final_$(corner).spef)

# Netlist and parasitics of the routed level, for the hand-off and for
# timing and simulation across the levels
netlist: $(RESULTS_DIR)/final.v

$(RESULTS_DIR)/final.v $(SPEFS) &: $(RESULTS_DIR)/final.odb flow/scripts/netlist.tcl
	$(PNR) $(SCRIPTS_DIR)/netlist.tcl > $(RESULTS_DIR)/logs/netlist.log 2>&1 \
	    || (tail -30 $(RESULTS_DIR)/logs/netlist.log; false)

abstract: $(RESULTS_DIR)/$(DESIGN_NAME).lef $(VIEWS)

$(RESULTS_DIR)/$(DESIGN_NAME).lef: $(RESULTS_DIR)/final.odb flow/scripts/abstract.tcl
	$(PNR) $(SCRIPTS_DIR)/abstract.tcl > $(RESULTS_DIR)/logs/abstract.log 2>&1 \
	    || (tail -30 $(RESULTS_DIR)/logs/abstract.log; false)

# One corner a session, because with several loaded every view takes the
# slow corner's clock-to-output.
$(RESULTS_DIR)/$(DESIGN_NAME)_%.lib: $(RESULTS_DIR)/final.odb flow/scripts/view.tcl flow/scripts/clock_reports.tcl $(VIEW_SDC_FILE)
	CORNERS=$* $(PNR) $(SCRIPTS_DIR)/view.tcl > $(RESULTS_DIR)/logs/view_$*.log 2>&1 \
	    || (tail -30 $(RESULTS_DIR)/logs/view_$*.log; false)

# ----------------------------------------------------------------------------
#  Pictures and checks
# ----------------------------------------------------------------------------
picture: $(RESULTS_DIR)/3_place.png $(RESULTS_DIR)/final.png

$(RESULTS_DIR)/%.png: $(RESULTS_DIR)/%.odb flow/scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen STAGE=$* $(PICTURE_EXE) -no_splash -exit flow/scripts/picture.tcl \
	    > $(RESULTS_DIR)/logs/picture_$*.log 2>&1 || (tail -20 $(RESULTS_DIR)/logs/picture_$*.log; false)

# An ad hoc script on a saved stage, with both timing corners
run:
	$(TIMING) $(PNR) $(SCRIPT)

check: $(RESULTS_DIR)/3_place.odb
	python3 scripts/check_floorplan.py $(DESIGN_CONFIG) $(RESULTS_DIR)/3_place.def \
	    $(RESULTS_DIR)/scan_chains.txt $(CELL_LEFS) $(ADDITIONAL_LEFS)

include tools/flow.mk
endif
