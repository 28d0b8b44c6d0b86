# ============================================================================
#  config.mk   Partition tse_part
# ============================================================================

# ----------------------------------------------------------------------------
#  Design
# ----------------------------------------------------------------------------
DESIGN_NAME      = tse_part
RESULTS_DIR      = $(CURDIR)/build/tse_part
SYNTH_NETLIST    = $(RESULTS_DIR)/synth.v
SDC_FILE         = $(CURDIR)/constraints/tse_part.func.sdc
FLOW_SDC_FILE    = $(CURDIR)/constraints/tse_part.flow.sdc
VIEW_SDC_FILE    = $(CURDIR)/constraints/tse_part.views.sdc
SYNTH_PARAMETERS = LANES=$(LANES)
SYNTH_BLACKBOXES =

# ----------------------------------------------------------------------------
#  Libraries
# ----------------------------------------------------------------------------
LIB_FILES        = $(call CELL_LIBS,SS)
TYPICAL_LIB_FILES = $(call CELL_LIBS,TT)
FAST_LIB_FILES   = $(call CELL_LIBS,FF)
SYNTH_MACRO_LIBS = $(foreach macro,fakeram_32x46 fakeram7_64x28 fakeram7_256x32,$(CURDIR)/$(call MACRO_LIB,$(macro)))
ADDITIONAL_LIBS  = $(SYNTH_MACRO_LIBS)
FAST_ADDITIONAL_LIBS    = $(ADDITIONAL_LIBS)
TYPICAL_ADDITIONAL_LIBS = $(ADDITIONAL_LIBS)
ADDITIONAL_LEFS  = $(foreach macro,fakeram_32x46 fakeram7_64x28 fakeram7_256x32,$(PLATFORM_DIR)/lef/$(macro).lef)
DONT_USE_CELLS   = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQNx1_ASAP7* \
                   DHLx*_ASAP7* DLLx*_ASAP7*

# ----------------------------------------------------------------------------
#  Floorplan
# ----------------------------------------------------------------------------
# Sized at 62% from the synthesized area with scan flops (runs/outline.rst)
CORE_AREA        = 1.08 1.08 109.944 188.73
DIE_AREA         = 0 0 111.024 189.81
PLACE_SITE       = asap7sc7p5t
TAP_CELL_NAME    = TAPCELL_ASAP7_75t_R
TAP_DISTANCE     = 25
MACRO_HALO       = 2.0
IO_PLACER_H      = M4
IO_PLACER_V      = M5
MIN_ROUTING_LAYER = M2
MIN_CLOCK_LAYER  = M4
MAX_ROUTING_LAYER = M6

# ----------------------------------------------------------------------------
#  Placement
# ----------------------------------------------------------------------------
PLACE_DENSITY    = 0.68

# ----------------------------------------------------------------------------
#  Clock tree, routing and fill
# ----------------------------------------------------------------------------
PORT_CLOCK       = clk
PORT_CLOCK_PORTS = rst_n score_en bcast_* partial_* maint_busy
TEST_CLOCK       = test_clk
PORT_CLOCK_TREE  = 0
HOLD_SLACK_MARGIN = 6
ECO_HOLD_MARGIN   = 6
REMOVE_SPARE_HOLD_BUFFERS    = 0
PORT_HOLD_AFTER_GLOBAL_ROUTE = 0
FILL_CELLS       = $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
BLOCK_GDS        = 
