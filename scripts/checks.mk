# ============================================================================
#  checks.mk   Scan, BIST and four-state simulations of the final netlists
# ============================================================================

export SIMULATOR   ?= $(CURDIR)/tools/simulate
export SIM_THREADS ?= 4
CHECK_DIR          ?= build/checks
CHECK_BUILD        ?= build
CHECK_OPTIONS       = --build $(CHECK_BUILD) --netlists $(CHECK_DIR)/netlists
# The benches and the top's RTL of another top, such as the ECO's
CHECK_TB           ?= tb
CHECK_TOP_DESIGN   ?= designs/tse_top.json

.PHONY: scan-shift bist-netlist four-state checks checks-demo

# ----------------------------------------------------------------------------
#  Checks
# ----------------------------------------------------------------------------
scan-shift:
	scripts/scan_shift $(CHECK_OPTIONS) --work $(CHECK_DIR)/scan_shift

bist-netlist:
	scripts/bist_netlist $(CHECK_OPTIONS) --tb $(CHECK_TB) --work $(CHECK_DIR)/bist_netlist

four-state:
	scripts/four_state $(CHECK_OPTIONS) --top-design $(CHECK_TOP_DESIGN) --work $(CHECK_DIR)/four_state

checks: scan-shift bist-netlist four-state

# ----------------------------------------------------------------------------
#  Failure demonstrations
# ----------------------------------------------------------------------------
# Each run gets a bad input and must fail for that reason alone: a flop
# dropped from a chain list, a chain cut in the netlist, a lockup latch of
# the wrong transparency, an SRAM enabled during shift, an SRAM write data
# bit tied low, and an X forced on a control output.
DEMO_DIR = $(CHECK_DIR)/demo

# demo NAME, COMMAND, message that the failure must print
define demo
	mkdir -p $(DEMO_DIR)
	$(2) $(CHECK_OPTIONS) --work $(DEMO_DIR)/$(1) > $(DEMO_DIR)/$(1).log 2>&1; status=$$?; \
	    tail -4 $(DEMO_DIR)/$(1).log; \
	    [ $$status -ne 0 ] && grep -q "$(3)" $(DEMO_DIR)/$(1).log
endef

checks-demo:
	$(call demo,drop,scripts/scan_shift --inject drop,chain 5: length)
	$(call demo,cut,scripts/scan_shift --inject cut,chain 3: the pattern never comes out)
	$(call demo,latch,scripts/scan_shift --level tse_top --inject latch,chain 0: length)
	$(call demo,enable,scripts/scan_shift --inject enable,SRAM chip enable high during shift)
	$(call demo,stuck,scripts/bist_netlist --inject stuck,BIST fail bits)
	$(call demo,unknown,scripts/four_state --source rtl --inject x,maint_busy unknown)
