# ============================================================================
#  config.mk   Top tse_top after the halt ECO
# ============================================================================

include $(CURDIR)/flow/tse_top/config.mk

# ----------------------------------------------------------------------------
#  Design
# ----------------------------------------------------------------------------
# The patched copy of the project gives the RTL, and release 1.2's routed
# top is the start of the ECO stage.
ECO_SOURCE    = $(CURDIR)/build/eco/src
RTL_FILES    := $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
RESULTS_DIR   = $(CURDIR)/build/tse_top_eco
SYNTH_NETLIST = $(RESULTS_DIR)/synth.v
ECO_START     = $(CURDIR)/build/tse_top/final.odb
ECO_SCRIPT    = $(CURDIR)/eco/halt.tcl
