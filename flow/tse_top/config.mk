# ============================================================================
#  config.mk   Top tse_top
# ============================================================================

# ----------------------------------------------------------------------------
#  Design
# ----------------------------------------------------------------------------
DESIGN_NAME      = tse_top
RESULTS_DIR      = $(CURDIR)/build/tse_top
SYNTH_NETLIST    = $(RESULTS_DIR)/synth.v
SDC_FILE         = $(CURDIR)/constraints/tse_top.func.sdc
FLOW_SDC_FILE    = $(CURDIR)/constraints/tse_top.flow.sdc
SYNTH_PARAMETERS =
SYNTH_BLACKBOXES = tse_part
PARTITION_DIR    = $(CURDIR)/build/tse_part

# ----------------------------------------------------------------------------
#  Libraries
# ----------------------------------------------------------------------------
LIB_FILES        = $(call CELL_LIBS,SS)
TYPICAL_LIB_FILES = $(call CELL_LIBS,TT)
FAST_LIB_FILES   = $(call CELL_LIBS,FF)
SYNTH_MACRO_LIBS = $(foreach macro,fakeram_256x64 fakeram_256x128,$(CURDIR)/$(call MACRO_LIB,$(macro))) \
                   $(wildcard $(PARTITION_DIR)/tse_part_slow.lib)
TOP_MACRO_LIBS   = $(foreach macro,fakeram_256x64 fakeram_256x128,$(CURDIR)/$(call MACRO_LIB,$(macro)))
ADDITIONAL_LIBS  = $(TOP_MACRO_LIBS) $(PARTITION_DIR)/tse_part_slow.lib
FAST_ADDITIONAL_LIBS    = $(TOP_MACRO_LIBS) $(PARTITION_DIR)/tse_part_fast.lib
TYPICAL_ADDITIONAL_LIBS = $(TOP_MACRO_LIBS) $(PARTITION_DIR)/tse_part_typical.lib
ADDITIONAL_LEFS  = $(foreach macro,fakeram_256x64 fakeram_256x128,$(PLATFORM_DIR)/lef/$(macro).lef) \
                   $(PARTITION_DIR)/tse_part.lef
DONT_USE_CELLS   = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQNx1_ASAP7* \
                   DHLx*_ASAP7* DLLx*_ASAP7*

# ----------------------------------------------------------------------------
#  Floorplan
# ----------------------------------------------------------------------------
# Four partitions of 111.024 um with 4.32 um channels between them and
# towards the 21.6 um SRAM columns, over a 40.5 um south strip
# (runs/outline.rst)
CORE_AREA        = 1.08 1.08 509.976 231.39
DIE_AREA         = 0 0 511.056 232.47
TOP_COLUMN_WIDTH = 21.6
PARTITION_GAP    = 4.32
PLACE_SITE       = asap7sc7p5t
TAP_CELL_NAME    = TAPCELL_ASAP7_75t_R
TAP_DISTANCE     = 25
MACRO_HALO       = 2.0
IO_PLACER_H      = M4
IO_PLACER_V      = M5
MIN_ROUTING_LAYER = M2
MIN_CLOCK_LAYER  = M4
MAX_ROUTING_LAYER = M7

# ----------------------------------------------------------------------------
#  Placement
# ----------------------------------------------------------------------------
PLACE_DENSITY    = 0.55

# ----------------------------------------------------------------------------
#  Clock tree, routing and fill
# ----------------------------------------------------------------------------
PORT_CLOCK       = clk
PORT_CLOCK_PORTS = ev_* sc_*
TEST_CLOCK       = test_clk0
PORT_CLOCK_TREE  = 1
HOLD_SLACK_MARGIN = 6
# The layout's clock trees extract about 6 ps apart from sign-off's on the
# paths from the port registers into the feature pipeline, whose clock
# reconvergence credit is large, so the routed repair keeps 9 ps.
ECO_HOLD_MARGIN   = 9
# The top's hold buffers are near their limit, so the ECO stage removes
# those that routed hold chains no longer need, and the port inputs get
# theirs behind global routing, on wires near the final ones.
REMOVE_SPARE_HOLD_BUFFERS    = 1
PORT_HOLD_AFTER_GLOBAL_ROUTE = 1
FILL_CELLS       = $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
BLOCK_GDS        = $(PARTITION_DIR)/final.gds
