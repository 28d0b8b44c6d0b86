# ============================================================================
#  targets.mk   Checks of the targets that sign-off does not measure
# ============================================================================

TARGET_THREADS ?= 4
export TARGET_THREADS

# TARGET_OUT and CHECK_BUILD point the checks at another top, such as the
# ECO's, with the sign-off report that gives its power.
TARGET_OUT        ?= build/targets
TARGET_TOP_REPORT ?= build/signoff/tse_top/report.json
TARGET_OPTIONS     = --build $(CHECK_BUILD) --out $(TARGET_OUT)
LEVEL_DEFS        := $(CHECK_BUILD)/tse_part/final.def $(CHECK_BUILD)/tse_top/final.def
SHIFT_ACTIVITY    := $(CHECK_DIR)/scan_shift/tse_top/shift_activity.saif
WORKLOAD_ACTIVITY := $(TARGET_OUT)/workload/tse_top/workload_activity.saif

.PHONY: targets flat-timing slvt-share hold-buffers shift-ir func-ir ir-budget ir-groups targets-demo

targets: slvt-share hold-buffers flat-timing shift-ir func-ir ir-budget

# ----------------------------------------------------------------------------
#  Checks
# ----------------------------------------------------------------------------
flat-timing: $(LEVEL_DEFS)
	scripts/flat_timing $(TARGET_OPTIONS)

slvt-share: $(LEVEL_DEFS)
	scripts/slvt_share $(TARGET_OPTIONS)

hold-buffers: $(LEVEL_DEFS)
	scripts/hold_buffers $(TARGET_OPTIONS)

shift-ir: $(LEVEL_DEFS) $(SHIFT_ACTIVITY)
	scripts/shift_ir $(TARGET_OPTIONS) --activity $(SHIFT_ACTIVITY)

func-ir: $(LEVEL_DEFS) $(WORKLOAD_ACTIVITY)
	scripts/shift_ir $(TARGET_OPTIONS) --mode func --activity $(WORKLOAD_ACTIVITY)

ir-budget: shift-ir func-ir
	scripts/ir_budget --build $(CHECK_BUILD) --results $(TARGET_OUT) --top-report $(TARGET_TOP_REPORT)

# Power and the partition's drop by current group, at the peak and at the
# sign-off's workload power; it reads func-ir's results and both levels'
# sign-off reports, and is not one of the targets' checks
ir-groups:
	scripts/ir_groups --build $(CHECK_BUILD) --results $(TARGET_OUT) --top-report $(TARGET_TOP_REPORT) \
	    --out $(TARGET_OUT)/ir_groups

# ----------------------------------------------------------------------------
#  Activity
# ----------------------------------------------------------------------------
# The scan shift check writes the shift activity beside its own results. A
# failed run leaves no file behind, so a later make runs it again.
$(SHIFT_ACTIVITY): $(LEVEL_DEFS)
	scripts/scan_shift --level tse_top $(CHECK_OPTIONS) --work $(CHECK_DIR)/scan_shift || { rm -f $@; exit 1; }

$(WORKLOAD_ACTIVITY): $(LEVEL_DEFS)
	scripts/workload_activity --build $(CHECK_BUILD) --netlists $(CHECK_DIR)/netlists \
	    --design $(CHECK_TOP_DESIGN) --work $(TARGET_OUT)/workload || { rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
#  Failure demonstrations
# ----------------------------------------------------------------------------
# Each run gets a bad input or a tighter limit and must fail: every RVT cell
# turned SLVT, a hold limit below the measured share, a partition instance
# read without its parasitics, a missing partition SPEF, IR limits at a
# tenth of their values, a missing activity file, a demand that every pin
# be annotated (the partition's four unconnected adder outputs never are),
# the summed IR limit at half its value, and peak drops at half their
# values, below the sign-off's at the workload's power. The last four must
# fail for that reason alone, and the budget's two need the results of make
# targets.
DEMO_OUT = build/targets/demo

# demo NAME, COMMAND, message that the failure must print
define target_demo
	mkdir -p $(DEMO_OUT)
	$(2) > $(DEMO_OUT)/$(1).log 2>&1; status=$$?; tail -3 $(DEMO_OUT)/$(1).log; \
	    [ $$status -ne 0 ] && grep -q "$(3)" $(DEMO_OUT)/$(1).log
endef

targets-demo: $(LEVEL_DEFS) $(SHIFT_ACTIVITY)
	! scripts/slvt_share --extra-slvt
	! scripts/hold_buffers --limit 1
	! scripts/flat_timing --modes func --corners SS --drop-instance u_part2
	! scripts/flat_timing --modes func --part-spef build/targets/missing.spef
	! scripts/shift_ir --limit-scale 0.1 --activity $(SHIFT_ACTIVITY) --out $(DEMO_OUT)
	$(call target_demo,missing,scripts/shift_ir --activity $(DEMO_OUT)/missing.saif --out $(DEMO_OUT),is missing)
	$(call target_demo,annotated,scripts/shift_ir --levels tse_part --min-annotated 100 --activity $(SHIFT_ACTIVITY) --out $(DEMO_OUT),fewer than 100)
	$(call target_demo,budget,scripts/ir_budget --limit-scale 0.5,MISSED)
	$(call target_demo,workload,scripts/ir_budget --peak-scale 0.5,at the workload's power)
