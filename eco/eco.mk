# ============================================================================
#  eco.mk   Halt ECO on release 1.2's routed top
# ============================================================================

ECO        = $(MAKE) --no-print-directory DESIGN_CONFIG=flow/tse_top_eco/config.mk
ECO_SRC    = build/eco/src
ECO_PATCH  = eco/halt.patch
ECO_COPY   = rtl tb model tests doc
ECO_LEVELS = build/eco/levels

.PHONY: eco-source eco-synth eco-route eco-gds eco-netlist eco-abstract eco-picture eco-levels eco \
        eco-checks eco-targets eco-targets-timing eco-targets-ir eco-checks-targets eco-ir-budget eco-handoff \
        eco-route-check eco-route-check-demo eco-ir-groups eco-peak-bench bench-run-demo

# ----------------------------------------------------------------------------
#  Patched copy of the project
# ----------------------------------------------------------------------------
# The patch must apply exactly, so a release 1.2 file that has moved under
# it stops the build.
$(ECO_SRC)/.patched: $(ECO_PATCH) $(shell find $(ECO_COPY) -type f)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPY) $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --fuzz=0 --no-backup-if-mismatch --quiet < $(ECO_PATCH)
	touch $@

eco-source: $(ECO_SRC)/.patched

# The peak run of the patched bench on the patched RTL, which the ECO top's
# sign-off run list, at its bar of twelve runs, cannot hold; and the run
# check failing on a run that the bench does not know
eco-peak-bench: eco-source
	scripts/bench_run --design designs/tse_top_eco.json --work build/check/eco_peak_bench +test=peak

bench-run-demo: eco-source
	! scripts/bench_run --design designs/tse_top_eco.json --work build/check/bench_run_demo +test=nosuch \
	    > build/check/bench_run_demo.log 2>&1
	cat build/check/bench_run_demo.log
	grep -q "BENCH FAIL" build/check/bench_run_demo.log

# ----------------------------------------------------------------------------
#  Stages
# ----------------------------------------------------------------------------
# The patched RTL is synthesized in full as the reference of the ECO's
# equivalence. The layout change itself is the script on release 1.2's
# routed top.
eco-synth: eco-source part-abstract
	$(ECO) synth

# The chains and the tree stage's DEF, against which the hold buffers are
# counted, are release 1.2's. They are copied only when they differ, since
# checks may be reading them.
eco-route: part-abstract top-route
	$(ECO) route
	for file in scan_chains.txt 4_1_tree.def; do \
	    cmp -s build/tse_top/$$file build/tse_top_eco/$$file || cp -p build/tse_top/$$file build/tse_top_eco/$$file; \
	done

# The routed ECO top against the ECO stage's own reports: every net routed,
# no overflow or violation left by its incremental routes, slack met or
# pending
ECO_ROUTE_CHECK = python3 flow/scripts/check_route.py tse_top_eco $(1) signoff/pending \
                  --route-log logs/6_eco.log --congestion reports/halt_congestion.rpt

eco-route-check: eco-route
	$(call ECO_ROUTE_CHECK,build/tse_top_eco)

# The check must fail on copies of the ECO top's results with one net that
# the stage routed again left without wires, and with negative hold slack.
ECO_ROUTE_DEMO = build/check/eco_route_demo

eco-route-check-demo: eco-route
	rm -rf $(ECO_ROUTE_DEMO) && mkdir -p $(ECO_ROUTE_DEMO)/open $(ECO_ROUTE_DEMO)/hold
	for demo in open hold; do \
	    cp -r build/tse_top_eco/logs build/tse_top_eco/reports $(ECO_ROUTE_DEMO)/$$demo/ || exit 1; \
	done
	perl -0pe 's/(\n\s*- u_score\.halt_reset \(.*?)\+ ROUTED.*?;/$$1;/s' build/tse_top_eco/final.def \
	    > $(ECO_ROUTE_DEMO)/open/final.def
	! $(call ECO_ROUTE_CHECK,$(ECO_ROUTE_DEMO)/open) > $(ECO_ROUTE_DEMO)/open.log 2>&1
	cat $(ECO_ROUTE_DEMO)/open.log
	grep -q "1 nets have no wires, first u_score.halt_reset$$" $(ECO_ROUTE_DEMO)/open.log
	ln -s $(CURDIR)/build/tse_top_eco/final.def $(ECO_ROUTE_DEMO)/hold/final.def
	sed -E 's/^(worst slack min) .*/\1 -1.00/' build/tse_top_eco/reports/final_wns.txt \
	    > $(ECO_ROUTE_DEMO)/hold/reports/final_wns.txt
	! $(call ECO_ROUTE_CHECK,$(ECO_ROUTE_DEMO)/hold) > $(ECO_ROUTE_DEMO)/hold.log 2>&1
	cat $(ECO_ROUTE_DEMO)/hold.log
	grep -q "hold slack -1.00 ps, not listed as pending" $(ECO_ROUTE_DEMO)/hold.log

eco-gds: eco-route part-gds
	$(ECO) gds

eco-netlist: eco-route
	$(ECO) netlist

eco-abstract: eco-route
	$(ECO) abstract

# The whole routed top, and a close view of the new gates and the nets
# that the stage routed again
eco-picture: eco-route
	$(ECO) $(CURDIR)/build/tse_top_eco/final.png
	QT_QPA_PLATFORM=offscreen RESULTS_DIR=$(CURDIR)/build/tse_top_eco IMAGE=$(CURDIR)/build/tse_top_eco/halt.png \
	    ECO_NETS="$$(sed -n 's/^nets routed again: //p' build/tse_top_eco/reports/halt_changes.txt | tr -d ,)" \
	    $(ECO) run PNR="$(PICTURE_EXE) -no_splash -exit" TIMING= SCRIPT=eco/picture.tcl \
	    > build/tse_top_eco/logs/picture_halt.log 2>&1 || (tail -20 build/tse_top_eco/logs/picture_halt.log; false)

# The project's checks read a folder that holds tse_part/ and tse_top/, so
# the ECO's is one of links to the partition and the ECO top.
eco-levels:
	mkdir -p $(ECO_LEVELS)
	ln -sfn ../../tse_part $(ECO_LEVELS)/tse_part
	ln -sfn ../../tse_top_eco $(ECO_LEVELS)/tse_top

eco: eco-synth eco-gds eco-netlist eco-levels

# ----------------------------------------------------------------------------
#  Project checks on the ECO top
# ----------------------------------------------------------------------------
# The partition's and the ECO top's layouts, the patched benches and RTL,
# and the ECO top's sign-off report for its power
ECO_CHECKS = CHECK_BUILD=$(ECO_LEVELS) CHECK_DIR=build/eco/checks CHECK_TB=$(ECO_SRC)/tb \
             CHECK_TOP_DESIGN=designs/tse_top_eco.json TARGET_OUT=build/eco/targets \
             TARGET_TOP_REPORT=build/signoff/tse_top_eco/report.json

eco-checks: eco
	$(MAKE) --no-print-directory checks $(ECO_CHECKS)

eco-targets: eco-targets-timing eco-targets-ir

eco-targets-timing: eco
	$(MAKE) --no-print-directory slvt-share hold-buffers flat-timing $(ECO_CHECKS)

eco-targets-ir: eco
	$(MAKE) --no-print-directory shift-ir func-ir $(ECO_CHECKS)

# The drops of eco-targets summed with the ECO top's sign-off power, which
# comes after them
eco-ir-budget:
	scripts/ir_budget --build $(ECO_LEVELS) --results build/eco/targets \
	    --top-report build/signoff/tse_top_eco/report.json --top-def build/tse_top_eco/final.def

# The ECO top's power and the partition's drop by current group
eco-ir-groups:
	$(MAKE) --no-print-directory ir-groups $(ECO_CHECKS)

# ----------------------------------------------------------------------------
#  Hand-off of the ECO top
# ----------------------------------------------------------------------------
eco-handoff: eco
	$(MAKE) --no-print-directory handoff HANDOFF_BUILD=$(ECO_LEVELS) HANDOFF_DIR=build/handoff_eco \
	    HANDOFF_TOP_CONFIG=flow/tse_top_eco/config.mk HANDOFF_TB=$(ECO_SRC)/tb

eco-checks-targets: eco-checks eco-targets
