# ============================================================================
#  equiv.mk   eqcheck of each level's routed netlist against the RTL
# ============================================================================

.PHONY: part-equiv top-equiv part-equiv-fault top-sum-equiv top-sum-equiv-fault \
        part-sum-equiv part-sum-equiv-fault eco-equiv eco-equiv-fault

EQUIV_DIR          ?= build/equiv
EQUIV_THREADS      ?= 4
EQUIV_WALL         ?= 1800
EQUIV_RTL          ?= $(RTL_FILES)
EQUIV_CELL_LIBS     = $(call CELL_LIBS,SS)

# ----------------------------------------------------------------------------
#  Levels
# ----------------------------------------------------------------------------
PART_EQUIV_BUILD   ?= part-netlist
PART_EQUIV_NETLIST ?= build/tse_part/final.v
PART_EQUIV_STAGES  ?= build/tse_part/stages
PART_EQUIV_LIBS     = $(EQUIV_CELL_LIBS) \
                      $(foreach macro,fakeram_32x46 fakeram7_64x28 fakeram7_256x32,$(call MACRO_LIB,$(macro)))
PART_EQUIV_CLOCKS   = clk ring_clk test_clk
PART_EQUIV_REF_FLAGS = -G LANES=$(LANES)

TOP_EQUIV_BUILD    ?= top-netlist
TOP_EQUIV_NETLIST  ?= build/tse_top/final.v
TOP_EQUIV_STAGES   ?= build/tse_top/stages
TOP_EQUIV_LIBS      = $(EQUIV_CELL_LIBS) \
                      $(foreach macro,fakeram_256x64 fakeram_256x128,$(call MACRO_LIB,$(macro))) \
                      build/tse_part/tse_part_slow.lib
TOP_EQUIV_CLOCKS    = clk ring_clk test_clk0 test_clk1 test_clk2 test_clk3 test_clk4

# The partitions come in through their Liberty view, as in synthesis, so
# they are boxes compared at their pins and each is proved at its own
# level. Their scan_in pins are tied to 0 in both designs, because the
# stitched chains reach them through lockup latches that the RTL lacks.
# The scan shift simulation covers those paths.
TOP_EQUIV_PREPARE_FLAGS = --tie-zero 'u_part*/scan_in' --tie-cell tse_part

# ----------------------------------------------------------------------------
#  One check
# ----------------------------------------------------------------------------
# $(1) level prefix, $(2) top, $(3) work folder, $(4) further prepare
# flags, $(5) the exit of eqcheck that passes
#
# The reference and the netlist copy both lose scan_out, and the job holds
# scan_en and test_mode at 0, so the functional mode alone is compared.
# eqcheck runs in the real folder behind build/ with its inputs in in/,
# because it refuses symbolic links and inputs beside the job file.
define EQUIV_CHECK
	rm -rf $(3)
	mkdir -p $(3)/in
	gatesyn ref --top $(2) $($(1)_EQUIV_REF_FLAGS) $(addprefix --lib ,$($(1)_EQUIV_LIBS)) \
	    --remove-port scan_out --ignore-assertions --threads $(EQUIV_THREADS) \
	    --findings $(3)/findings.txt -o $(3)/in/ref.v $(or $($(1)_EQUIV_RTL),$(EQUIV_RTL)) \
	    > $(3)/ref.log 2>&1 || (tail -20 $(3)/ref.log; false)
	python3 tools/equiv/prepare.py --work $(3) --top $(2) \
	    --netlist $($(1)_EQUIV_NETLIST) --stages $($(1)_EQUIV_STAGES) \
	    --lib $($(1)_EQUIV_LIBS) --clock $($(1)_EQUIV_CLOCKS) \
	    --zero scan_en test_mode --remove-port scan_out \
	    --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL) $($(1)_EQUIV_PREPARE_FLAGS) $(4)
	cd "$$(realpath $(3))" && { status=0; \
	    /usr/bin/time -f "%e s %M KB" -o runtime.txt eqcheck --config job.yaml > eqcheck.out 2>&1 \
	    || status=$$?; tail -8 eqcheck.out; cat runtime.txt; \
	    echo "equiv $(2): eqcheck exit $$status, $(5) expected"; test $$status -eq $(5); }
endef

part-equiv: macro-views $(PART_EQUIV_BUILD)
	$(call EQUIV_CHECK,PART,tse_part,$(EQUIV_DIR)/tse_part,,0)

top-equiv: macro-views $(TOP_EQUIV_BUILD)
	$(call EQUIV_CHECK,TOP,tse_top,$(EQUIV_DIR)/tse_top,,0)

# ----------------------------------------------------------------------------
#  Planted fault
# ----------------------------------------------------------------------------
# The partition netlist with A1 and B of its first AO21 exchanged must be
# found unequal (exit 1), or the check itself is broken.
part-equiv-fault: macro-views $(PART_EQUIV_BUILD)
	$(call EQUIV_CHECK,PART,tse_part,$(EQUIV_DIR)/tse_part_fault,--swap 'AO21x*:A1:B',1)

# ----------------------------------------------------------------------------
#  Score sum of the top
# ----------------------------------------------------------------------------
# The sign-off comparison with the RTL leaves the next state of u_score.total
# to random cycles, because its adder tree is built differently from the
# RTL's chain of adds, and the level check above compares registers only
# through the outputs. This check cuts the cone of those 40 registers' D pins
# out of the routed netlist, at the partials and bias_word registers, and
# proves it equal to the RTL's sum over every value of those registers.
SUM_CUT_FLAGS = --top tse_top --lib $(EQUIV_CELL_LIBS) --registers 'u_score.total[[]*[]]$$_DFF_P_' \
                --prefix u_score. --output total \
                --rtl rtl/tse_score.sv --rtl-lib rtl/tse_sram_256x64.sv --rtl-top tse_score

SUM_COMMA := ,
SUM_EMPTY :=
SUM_SPACE := $(SUM_EMPTY) $(SUM_EMPTY)
SUM_LIBS   = $(subst $(SUM_SPACE),$(SUM_COMMA)$(SUM_SPACE),$(foreach lib,$(EQUIV_CELL_LIBS),'$(abspath $(lib))'))

# $(1) work folder, $(2) netlist, $(3) cut flags, $(4) module of the cone,
# $(5) the exit of eqcheck that passes
define SUM_CHECK
	rm -rf $(1)
	mkdir -p $(1)/in
	python3 scripts/register_cone.py --netlist $(2) $(3) --module $(4) \
	    --out $(1)/in/net.v --reference $(1)/in/ref.v
	{ echo "input_paths:"; echo "  - ['in/ref.v']"; echo "  - ['in/net.v']"; \
	  echo "verilog_design1_top: '$(4)'"; echo "verilog_design2_top: '$(4)'"; \
	  echo "liberty_files: [$(SUM_LIBS)]"; \
	  echo "coarse_cells: true"; echo "threads: $(EQUIV_THREADS)"; echo "budget_wall_s: $(EQUIV_WALL)"; \
	  echo "report_json: report.json"; echo "log_file: eqcheck.log"; } > $(1)/job.yaml
	cd "$$(realpath $(1))" && { status=0; \
	    /usr/bin/time -f "%e s %M KB" -o runtime.txt eqcheck --config job.yaml > eqcheck.out 2>&1 \
	    || status=$$?; tail -4 eqcheck.out; cat runtime.txt; \
	    echo "equiv $(4): eqcheck exit $$status, $(5) expected"; test $$status -eq $(5); }
endef

top-sum-equiv: $(TOP_EQUIV_BUILD)
	$(call SUM_CHECK,$(EQUIV_DIR)/score_sum,$(TOP_EQUIV_NETLIST),$(SUM_CUT_FLAGS),score_sum,0)

# Bits 0 and 1 of the first partial sum exchanged at the cone's inputs must
# be found unequal (exit 1)
top-sum-equiv-fault: $(TOP_EQUIV_BUILD)
	$(call SUM_CHECK,$(EQUIV_DIR)/score_sum_fault,$(TOP_EQUIV_NETLIST),$(SUM_CUT_FLAGS) \
	    --swap 'partials_n[0]' 'partials_n[1]',score_sum,1)

# ----------------------------------------------------------------------------
#  Partition sum
# ----------------------------------------------------------------------------
# The same gap at the partition: sign-off leaves the next state of
# u_sum.sum_q to random cycles and part-equiv compares no register as such.
# The cone of those 38 registers' D pins is cut at the lane sums, the
# residual and its valid flag, and at sum_q itself, which the enable holds.
# Those registers sit in other modules than sum_q, so each is named as the
# port of tse_part_sum that it feeds, the lanes side by side in lane_sum.
PART_SUM_CUT_FLAGS = --top tse_part --lib $(EQUIV_CELL_LIBS) --registers 'u_sum.sum_q[[]*[]]$$_DFFE_PP_' \
                     --input 'g_lane[*].u_lane.u_sum.lane_sum' lane_sum \
                     --input u_linear.residual residual \
                     --input u_linear.residual_valid residual_valid \
                     --input u_sum.sum_q sum_q.q \
                     --output sum_q --rtl rtl/tse_part_sum.sv --rtl-top tse_part_sum --rtl-param LANES=$(LANES)

part-sum-equiv: $(PART_EQUIV_BUILD)
	$(call SUM_CHECK,$(EQUIV_DIR)/part_sum,$(PART_EQUIV_NETLIST),$(PART_SUM_CUT_FLAGS),part_sum,0)

# Bits 0 and 1 of lane 0's sum exchanged at the cone's inputs must be found
# unequal (exit 1)
part-sum-equiv-fault: $(PART_EQUIV_BUILD)
	$(call SUM_CHECK,$(EQUIV_DIR)/part_sum_fault,$(PART_EQUIV_NETLIST),$(PART_SUM_CUT_FLAGS) \
	    --swap 'lane_sum_n[0]' 'lane_sum_n[1]',part_sum,1)

# ----------------------------------------------------------------------------
#  Halt ECO
# ----------------------------------------------------------------------------
# The ECO top against the patched RTL, with the top's settings. The stages
# of the patched RTL's synthesis guide the search; with release 1.2's the
# run found no relation between the registers (exit 2). Release 1.2's own
# netlist must be found unequal to the patched RTL (exit 1).
ECO_EQUIV_BUILD    ?= eco-netlist eco-synth
ECO_EQUIV_NETLIST  ?= build/tse_top_eco/final.v
ECO_EQUIV_STAGES   ?= build/tse_top_eco/stages
ECO_EQUIV_LIBS      = $(TOP_EQUIV_LIBS)
ECO_EQUIV_CLOCKS    = $(TOP_EQUIV_CLOCKS)
ECO_EQUIV_PREPARE_FLAGS = $(TOP_EQUIV_PREPARE_FLAGS)
ECO_EQUIV_RTL       = $(addprefix build/eco/src/,$(RTL_FILES))

RELEASE_EQUIV_NETLIST = build/tse_top/final.v
RELEASE_EQUIV_STAGES  = $(ECO_EQUIV_STAGES)
RELEASE_EQUIV_LIBS    = $(ECO_EQUIV_LIBS)
RELEASE_EQUIV_CLOCKS  = $(ECO_EQUIV_CLOCKS)
RELEASE_EQUIV_PREPARE_FLAGS = $(ECO_EQUIV_PREPARE_FLAGS)
RELEASE_EQUIV_RTL     = $(ECO_EQUIV_RTL)

eco-equiv: macro-views eco-source $(ECO_EQUIV_BUILD)
	$(call EQUIV_CHECK,ECO,tse_top,$(EQUIV_DIR)/tse_top_eco,,0)

eco-equiv-fault: macro-views eco-synth $(TOP_EQUIV_BUILD)
	$(call EQUIV_CHECK,RELEASE,tse_top,$(EQUIV_DIR)/tse_top_eco_fault,,1)
