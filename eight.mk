# Eight-lane derivative

# The derivative is built from copies of the released sources: the late change's patches applied, and the lane
# count set to eight in the package. The released RTL, bench and flow stay as they are.
EIGHT := build/eight
EIGHT_SRC := $(EIGHT)/src

.PHONY: eight-src
eight-src: $(EIGHT_SRC)/patched.stamp

$(EIGHT_SRC)/patched.stamp: eco/rtl.patch eco/tb.patch eight.mk $(wildcard rtl/*.sv tb/*.sv tb/*.sh tb/unit/* tb/models/*)
	@echo "eight-lane copies of the RTL and bench"
	@rm -rf $(EIGHT_SRC) && mkdir -p $(EIGHT_SRC)
	@cp -r rtl tb $(EIGHT_SRC)/
	@patch -s -p1 -d $(EIGHT_SRC) < eco/rtl.patch
	@patch -s -p1 -d $(EIGHT_SRC) < eco/tb.patch
	@sed -i 's/^\( *localparam int LANES = \)6;/\18;/' $(EIGHT_SRC)/rtl/mci_pkg.sv
	@grep -q "^ *localparam int LANES = 8;" $(EIGHT_SRC)/rtl/mci_pkg.sv \
	    || (echo "FAIL: the package copy does not set eight lanes"; exit 1)
	@touch $@

# The layout scripts run from a copy of flow/ in which the top's settings end with the derivative's own.
EIGHT_FLOW := $(EIGHT)/flow-scripts
.PHONY: eight-flow-scripts
eight-flow-scripts: $(EIGHT_FLOW)/copied.stamp

$(EIGHT_FLOW)/copied.stamp: $(shell find flow -type f) eight.mk
	@rm -rf $(EIGHT_FLOW) && mkdir -p $(EIGHT_FLOW)
	@cp -r flow/. $(EIGHT_FLOW)/
	@cat flow/eight/mci_top.tcl >> $(EIGHT_FLOW)/mci_top/setup.tcl
	@touch $@

# Stages and checks of the derivative are the six-lane block's rules, run with PRODUCT=eight.
EIGHT_RULES := lane-synth lane-floorplan lane-place lane-cts lane-route lane-final lane-views lane-check lane-equiv \
    lane-equiv-rtl lane-early top-synth top-floorplan top-place top-cts top-route top-eco top-balance top-final \
    top-check top-early
.PHONY: $(addprefix eight-,$(EIGHT_RULES))
$(addprefix eight-,$(EIGHT_RULES)): eight-src eight-flow-scripts
	@$(MAKE) --no-print-directory PRODUCT=eight $(@:eight-%=%)
