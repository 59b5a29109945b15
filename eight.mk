# Eight-lane derivative

# The derivative is built from copies of the released sources: the late change's patches applied, the bench's
# own changes for eight lanes (eight/tb.patch) after them, and the lane count set to eight in the package. The
# released RTL, bench and flow stay as they are.
EIGHT := build/eight
EIGHT_SRC := $(EIGHT)/src

.PHONY: eight-src
eight-src: $(EIGHT_SRC)/patched.stamp

$(EIGHT_SRC)/patched.stamp: eco/rtl.patch eco/tb.patch eight/tb.patch eight.mk $(wildcard rtl/*.sv tb/*.sv tb/*.sh tb/unit/* tb/models/*)
	@echo "eight-lane copies of the RTL and bench"
	@rm -rf $(EIGHT_SRC).part && mkdir -p $(EIGHT_SRC).part
	@cp -r rtl tb $(EIGHT_SRC).part/
	@patch -s -p1 -d $(EIGHT_SRC).part < eco/rtl.patch
	@patch -s -p1 -d $(EIGHT_SRC).part < eco/tb.patch
	@patch -s -p1 -d $(EIGHT_SRC).part < eight/tb.patch
	@sed -i 's/^\( *localparam int LANES = \)6;/\18;/' $(EIGHT_SRC).part/rtl/mci_pkg.sv
	@grep -q "^ *localparam int LANES = 8;" $(EIGHT_SRC).part/rtl/mci_pkg.sv \
	    || (echo "FAIL: the package copy does not set eight lanes"; exit 1)
	@rm -rf $(EIGHT_SRC) && mv $(EIGHT_SRC).part $(EIGHT_SRC)
	@touch $@

# The layout scripts run from a copy of flow/ in which each level's settings end with the derivative's own.
EIGHT_FLOW := $(EIGHT)/flow-scripts
.PHONY: eight-flow-scripts
eight-flow-scripts: $(EIGHT_FLOW)/copied.stamp

$(EIGHT_FLOW)/copied.stamp: $(shell find flow -type f) eight.mk
	@rm -rf $(EIGHT_FLOW) && mkdir -p $(EIGHT_FLOW)
	@cp -r flow/. $(EIGHT_FLOW)/
	@cat flow/eight/mci_top.tcl >> $(EIGHT_FLOW)/mci_top/setup.tcl
	@cat flow/eight/mci_lane.tcl >> $(EIGHT_FLOW)/mci_lane/setup.tcl
	@touch $@

# Stages and checks of the derivative are the six-lane block's rules, run with PRODUCT=eight.
EIGHT_RULES := lane-synth lane-floorplan lane-place lane-cts lane-route lane-final lane-views lane-check lane-equiv \
    lane-equiv-rtl lane-early top-synth top-floorplan top-place top-cts top-route top-eco top-balance top-final \
    top-check top-early
.PHONY: $(addprefix eight-,$(EIGHT_RULES))
$(addprefix eight-,$(EIGHT_RULES)): eight-src eight-flow-scripts
	@$(MAKE) --no-print-directory PRODUCT=eight $(@:eight-%=%)

# bench

# The design files list the twelve runs, and the sign-off configurations of the same names add the extra runs.
# The unit benches of the lane and the top take their file lists from the repository's design files, with each
# file taken from the eight-lane copy.
.PHONY: eight-bench eight-bench-case
eight-bench: $(EIGHT_SRC)/patched.stamp signoff/mci_top8.toml signoff/mci_lane8.toml
	@echo "eight-lane bench on the top"
	@status=0; \
	BENCH_BUILD=$(EIGHT)/bench BENCH_DESIGN=designs/mci_top8.json tb/run_bench.sh || status=1; \
	echo "eight-lane bench on the lane"; \
	BENCH_BUILD=$(EIGHT)/bench_lane BENCH_DESIGN=designs/mci_lane8.json tb/run_bench.sh || status=1; \
	echo "eight-lane unit benches"; \
	UNIT_DESIGNS=$(abspath designs) UNIT_BUILD=$(abspath $(EIGHT)/unit) $(EIGHT_SRC)/tb/unit/run.sh || status=1; \
	grep -H "^FIGURE" $(EIGHT)/bench/logs/test=workload.log || status=1; \
	exit $$status

# Lanes that register all four pass-through groups, as six lanes do, take four cycles per row with eight.
EIGHT_CASE := $(EIGHT)/bench_case
eight-bench-case: $(EIGHT_SRC)/patched.stamp
	@rm -rf $(EIGHT_CASE) && mkdir -p $(EIGHT_CASE)
	@cp -r $(EIGHT_SRC)/rtl $(EIGHT_SRC)/tb $(EIGHT_CASE)/
	@sed -i 's/^\( *localparam int PT_REG_GROUPS = \).*;/\14;/' $(EIGHT_CASE)/rtl/mci_pkg.sv
	@grep -q "^ *localparam int PT_REG_GROUPS = 4;" $(EIGHT_CASE)/rtl/mci_pkg.sv \
	    || (echo "FAIL: the package copy still registers three groups"; exit 1)
	@python3 -c 'import json; text = open("designs/mci_top8.json").read(); \
	    open("$(EIGHT_CASE)/mci_top8.json", "w").write(text.replace("$(EIGHT_SRC)/", "$(EIGHT_CASE)/"))'
	@echo "eight-lane bench with four registered groups per lane, which must fail"
	@if BENCH_BUILD=$(EIGHT_CASE)/bench BENCH_DESIGN=$(EIGHT_CASE)/mci_top8.json tb/run_bench.sh +test=occlusion; then \
	    echo "FAIL: the pass-through check passed four cycles per row"; exit 1; fi
	@grep -q "pt_out\[[0-9]*\] is" $(EIGHT_CASE)/bench/logs/test=occlusion.log \
	    || (echo "FAIL: the run failed, but not at the pass-through check"; exit 1)
	@echo "the pass-through check failed, as it must"

# Sign-off of both levels of the derivative and its own checks. The lane goes first, since the top's levels
# check reads its report; the top then runs alone, on every core that sign-off may take.
EIGHT_LOGS := $(EIGHT)/signoff-logs
.PHONY: eight-signoff eight-checks eight-power-report eight-release eight-handoff eight-clock-insertion
eight-signoff: eight-lane-final eight-top-final
	@mkdir -p $(EIGHT_LOGS)
	@status=0; \
	nice $(SIGNOFF) run signoff/mci_lane8.toml --record -j $(SIGNOFF_JOBS) || status=1; \
	nice $(SIGNOFF) run signoff/mci_top8.toml --record -j $(SIGNOFF_JOBS) > $(EIGHT_LOGS)/mci_top8.log 2>&1 || status=1; \
	grep -h "^SIGNOFF" $(EIGHT_LOGS)/mci_top8.log; \
	$(MAKE) -k --no-print-directory eight-checks || status=1; \
	exit $$status

# four-state reset, scan shift through both netlists, flat timing, the SLVT share, the layout targets with
# the IR drop shares and the power report, all on the derivative's layouts and sign-off runs
eight-checks: eight-src eight-flow-scripts
	@$(MAKE) -k --no-print-directory PRODUCT=eight xcheck lane-scan top-scan flat-timing vt-share targets \
	    power-report-eight

# power of both levels by group, with the leakage at SS, from the sign-off runs
eight-power-report: eight-src eight-flow-scripts
	@$(MAKE) --no-print-directory PRODUCT=eight power-report-eight

ifeq ($(PRODUCT),eight)
.PHONY: power-report-eight
power-report-eight:
	@mkdir -p $(POWER)/eight
	@status=0; \
	$(call power_build,eight,mci_lane8,mci_top8,$(LANE),$(TOP)) \
	test $$status -eq 0
	@python3 scripts/power_summary.py --build eight-lane --lane $(POWER_SIGNOFF)/mci_lane8 --top $(POWER_SIGNOFF)/mci_top8 \
	    $(foreach level,mci_lane mci_top,$(foreach corner,ss tt,--corner $(POWER)/eight/$(level)_$(corner).tsv)) \
	    --out $(POWER)/power.rst
endif

# the top's clock insertion at each corner, for the integration guide
eight-clock-insertion: eight-src eight-flow-scripts
	@$(MAKE) --no-print-directory PRODUCT=eight clock-insertion

# Release runs of both levels under the release bars, after make eight-signoff has written the record.
eight-release:
	@mkdir -p $(RELEASE)
	@status=0; \
	for name in mci_lane8 mci_top8; do \
	    nice $(SIGNOFF) run signoff/$$name.toml --release -j $(SIGNOFF_JOBS) --out $(RELEASE)/$$name \
	        > $(RELEASE)/$$name.log 2>&1 || status=1; \
	    grep -h "^SIGNOFF" $(RELEASE)/$$name.log; \
	    grep -q "^SIGNOFF PASS" $(RELEASE)/$$name.log || status=1; \
	done; \
	exit $$status

# hand-off views of both levels, written and read back in build/eight/handoff
eight-handoff: eight-src eight-flow-scripts
	@$(MAKE) --no-print-directory PRODUCT=eight handoff

# top pin order file from the eight-lane pin tables of the floorplan document
.PHONY: eight-pins eight-pins-check
eight-pins:
	@tclsh scripts/pin_plan.tcl doc/floorplan.rst pins/mci_lane.pins pins/mci_top8.pins "Eight-lane top pin"

eight-pins-check:
	@mkdir -p $(EIGHT)/pins
	@tclsh scripts/pin_plan.tcl doc/floorplan.rst pins/mci_lane.pins $(EIGHT)/pins/mci_top8.pins "Eight-lane top pin" \
	    > $(EIGHT)/pins/plan.log || (cat $(EIGHT)/pins/plan.log; exit 1)
	@diff -q pins/mci_top8.pins $(EIGHT)/pins/mci_top8.pins > /dev/null \
	    || (echo "FAIL: pins/mci_top8.pins differs from the pin plan; run make eight-pins"; exit 1)
	@echo "pass: pins/mci_top8.pins is the pin plan's"
