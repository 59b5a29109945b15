# Whimbrel-MCI build

include tools/tools.mk

THREADS ?= 8
BUILD := build/flow

# The released six-lane block, or with PRODUCT=eight the eight-lane derivative (eight.mk), whose stages run in
# folders of their own from a generated copy of the layout scripts.
PRODUCT ?= six
ifeq ($(PRODUCT),eight)
PRODUCT_DIR := build/eight
BUILD := build/eight/flow
FLOW_SRC := build/eight/flow-scripts
LANE_DESIGN := mci_lane8
TOP_DESIGN := mci_top8
LANE_INSTANCES := u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 g_eight.u_lane6 g_eight.u_lane7
LANE_FUNC_SDC := constraints/mci_lane8_func.sdc
LANE_SHIFT_SDC := constraints/mci_lane8_shift.sdc
TOP_PINS := pins/mci_top8.pins
else ifeq ($(PRODUCT),six)
PRODUCT_DIR := build
FLOW_SRC := flow
LANE_DESIGN := mci_lane
TOP_DESIGN := mci_top
LANE_INSTANCES := u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5
LANE_FUNC_SDC := constraints/mci_lane_func.sdc
LANE_SHIFT_SDC := constraints/mci_lane_shift.sdc
TOP_PINS := pins/mci_top.pins
else
$(error PRODUCT is six or eight, not $(PRODUCT))
endif
func_sdc = $(if $(filter mci_lane,$(1)),$(LANE_FUNC_SDC),constraints/$(1)_func.sdc)
shift_sdc = $(if $(filter mci_lane,$(1)),$(LANE_SHIFT_SDC),constraints/$(1)_shift.sdc)
pin_file = $(if $(filter mci_top,$(1)),$(TOP_PINS),pins/$(1).pins)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
STAMP := scripts/stamp.sh

# Liberty of one corner (SS, TT or FF) for every threshold voltage, macros last
VTS := RVT LVT SLVT
corner_libs = $(foreach vt,$(VTS), \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
    $(LIB_DIR)/fakeram_256x64.lib
SLOW_LIBS := $(call corner_libs,SS)
TYPICAL_LIBS := $(call corner_libs,TT)
FAST_LIBS := $(call corner_libs,FF)
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef

# No scan twin exists for DFFHQx4 or the negative-edge and set-reset flops, so synthesis may not use them.
# Layout swaps in the scan flops itself and bars the weak cells from repair too.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASRH* DHL* DLL* ICGx*DC*
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRH* DHL* DLL*

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
LANE_RTL := $(call design_files,$(LANE_DESIGN))
TOP_RTL := $(call design_files,$(TOP_DESIGN))

# settings of each stage, by block
synth_env = SYNTH_TOP=$(1) SYNTH_OUT=$(BUILD)/$(1)/synth SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=medium \
    SYNTH_LIBS="$(SLOW_LIBS) $(2)" SYNTH_DONT_USE="$(DONT_USE)" SYNTH_BLACKBOX="$(3)" \
    TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef SYNTH_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" \
    SYNTH_FILES="$(4)" SYNTH_SDC=$(call func_sdc,$(1))
pnr_env = BLOCK=$(1) FLOW_DIR=$(FLOW_SRC) FLOW_RESULTS=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DONT_USE="$(FLOW_DONT_USE)" \
    FLOW_PINS=$(call pin_file,$(1)) \
    FLOW_LIBS="$(or $(4),$(SLOW_LIBS)) $(2)" FLOW_MACRO_LEFS="$(MACRO_LEFS) $(3)" \
    FLOW_SDC=$(call func_sdc,$(1)) FLOW_SHIFT_SDC=$(call shift_sdc,$(1)) FLOW_NETLIST=$(BUILD)/$(1)/synth/$(1).v \
    $(if $(filter mci_top,$(1)),FLOW_RCX="$(RCX_RUN)")
# stages from the clock tree on repair hold at SS and FF together
two_corners = FLOW_FAST_LIBS="$(FAST_LIBS) $(1)"

# GDS of a routed DEF, with the cells' drawn layouts and the blocks' GDS merged in
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
stream_gds = klayout -zz -r scripts/stream_gds.py -rd design=$(1) -rd out=$(2) -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
    -rd lefs="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS) $(3)" \
    -rd layouts="$(CELL_GDS) $(4)" -rd black_boxes="fakeram_*"

FLOW_COMMON := $(FLOW_SRC)/common.tcl $(FLOW_SRC)/scan.tcl $(FLOW_SRC)/extract.tcl

.PHONY: all lane-synth lane-floorplan lane-place lane-cts lane-route lane-final lane-check lane-check-case lane-equiv \
    lane-equiv-rtl lane-early lane-views top-synth top-floorplan top-place top-cts top-route top-eco top-balance top-final top-check top-early \
    pins pictures signoff lane-signoff top-signoff FORCE
all: lane-final top-final

# lane stages
LANE := $(BUILD)/mci_lane
lane-synth: $(LANE)/synth/mci_lane.v
lane-floorplan: $(LANE)/2_floorplan.odb
lane-place: $(LANE)/3_place.odb
lane-cts: $(LANE)/4_cts.odb
lane-route: $(LANE)/5_route.odb
lane-final: $(LANE)/final/mci_lane.gds lane-views

# The synthesis settings that the Makefile passes go into the stamp too, so a changed setting reruns the step.
$(LANE)/synth.stamp: FORCE
	@mkdir -p $(LANE)
	@echo '$(call synth_env,mci_lane,,,$(LANE_RTL))' > $(LANE)/synth.settings
	@$(STAMP) $@ $(LANE_RTL) $(LANE_FUNC_SDC) tools/synth.tcl $(LANE)/synth.settings

$(LANE)/synth/mci_lane.v: $(LANE)/synth.stamp
	@mkdir -p $(LANE)/synth $(LANE)/logs
	@echo "synthesis of $(notdir $(basename $@))"
	@$(call synth_env,mci_lane,,,$(LANE_RTL)) $(call SYNTH_RUN,$(LANE)/synth) > $(LANE)/logs/synth.log 2>&1 \
	    || (tail -20 $(LANE)/logs/synth.log; exit 1)
	@grep -h "FLOW-040" $(LANE)/logs/synth.log || true

$(LANE)/floorplan.stamp: $(LANE)/synth/mci_lane.v FORCE
	@$(STAMP) $@ $< $(FLOW_COMMON) $(FLOW_SRC)/mci_lane/setup.tcl $(FLOW_SRC)/mci_lane/floorplan.tcl $(FLOW_SRC)/mci_lane/pdn.tcl \
	    $(LANE_FUNC_SDC) pins/mci_lane.pins

$(LANE)/2_floorplan.odb: $(LANE)/floorplan.stamp
	@mkdir -p $(LANE)/logs
	@echo "floorplan of mci_lane"
	@$(call pnr_env,mci_lane) $(call PNR_RUN,$(FLOW_SRC)/mci_lane/floorplan.tcl,$(LANE)/logs/floorplan.log) > /dev/null \
	    || (tail -20 $(LANE)/logs/floorplan.log; exit 1)
	@$(PNR_LOG_CHECK) $(LANE)/logs/floorplan.log

$(LANE)/place.stamp: $(LANE)/2_floorplan.odb FORCE
	@$(STAMP) $@ $(LANE)/2_floorplan.def $(FLOW_COMMON) $(FLOW_SRC)/mci_lane/setup.tcl $(FLOW_SRC)/mci_lane/place.tcl \
	    $(LANE_FUNC_SDC)

$(LANE)/3_place.odb: $(LANE)/place.stamp
	@echo "place of mci_lane"
	@$(call pnr_env,mci_lane) $(call PNR_RUN,$(FLOW_SRC)/mci_lane/place.tcl,$(LANE)/logs/place.log) > /dev/null \
	    || (tail -20 $(LANE)/logs/place.log; exit 1)
	@$(PNR_LOG_CHECK) $(LANE)/logs/place.log
	@grep -h "3_place: wns" $(LANE)/logs/place.log

$(LANE)/cts.stamp: $(LANE)/3_place.odb FORCE
	@$(STAMP) $@ $(LANE)/3_place.def $(FLOW_COMMON) $(FLOW_SRC)/mci_lane/setup.tcl $(FLOW_SRC)/mci_lane/cts.tcl \
	    $(LANE_FUNC_SDC) $(LANE_SHIFT_SDC)

$(LANE)/4_cts.odb: $(LANE)/cts.stamp
	@echo "clock tree of mci_lane"
	@$(call pnr_env,mci_lane) $(call two_corners) $(call PNR_RUN,$(FLOW_SRC)/mci_lane/cts.tcl,$(LANE)/logs/cts.log) > /dev/null \
	    || (tail -20 $(LANE)/logs/cts.log; exit 1)
	@$(PNR_LOG_CHECK) $(LANE)/logs/cts.log
	@grep -h "4_cts: wns\|SRAM clock lead" $(LANE)/logs/cts.log

$(LANE)/route.stamp: $(LANE)/4_cts.odb FORCE
	@$(STAMP) $@ $(LANE)/4_cts.def $(FLOW_COMMON) $(FLOW_SRC)/mci_lane/setup.tcl $(FLOW_SRC)/mci_lane/route.tcl \
	    $(LANE_FUNC_SDC) $(LANE_SHIFT_SDC)

$(LANE)/5_route.odb: $(LANE)/route.stamp
	@echo "routing of mci_lane"
	@$(call pnr_env,mci_lane) $(call two_corners) $(call PNR_RUN,$(FLOW_SRC)/mci_lane/route.tcl,$(LANE)/logs/route.log) > /dev/null \
	    || (tail -20 $(LANE)/logs/route.log; exit 1)
	@$(PNR_LOG_CHECK) $(LANE)/logs/route.log
	@grep -h "5_1_grt: wns\|detailed route done" $(LANE)/logs/route.log

$(LANE)/final.stamp: $(LANE)/5_route.odb FORCE
	@$(STAMP) $@ $(LANE)/5_route.def $(FLOW_COMMON) $(FLOW_SRC)/final.tcl $(FLOW_SRC)/mci_lane/setup.tcl $(FLOW_SRC)/mci_lane/final.tcl \
	    scripts/stream_gds.py $(LANE_FUNC_SDC)

$(LANE)/final/mci_lane.gds: $(LANE)/final.stamp
	@echo "final database and GDS of mci_lane"
	@FINAL_FROM=5_route $(call pnr_env,mci_lane) $(call two_corners) \
	    $(call PNR_RUN,$(FLOW_SRC)/mci_lane/final.tcl,$(LANE)/logs/final.log) > /dev/null || (tail -20 $(LANE)/logs/final.log; exit 1)
	@$(PNR_LOG_CHECK) $(LANE)/logs/final.log
	@grep -h "final: wns" $(LANE)/logs/final.log
	@$(call stream_gds,$(LANE)/final/mci_lane.def,$@) > $(LANE)/logs/gds.log 2>&1 || (tail -5 $(LANE)/logs/gds.log; exit 1)
	@tail -1 $(LANE)/logs/gds.log

# top stages, with the lane as a hardened block
TOP := $(BUILD)/mci_top
LANE_VIEWS := $(LANE)/views/mci_lane.lef $(LANE)/views/mci_lane_ss.lib $(LANE)/views/mci_lane_tt.lib \
    $(LANE)/views/mci_lane_ff.lib \
    $(LANE)/views/mci_lane_ss_clock.txt $(LANE)/views/mci_lane_tt_clock.txt $(LANE)/views/mci_lane_ff_clock.txt
top-synth: $(TOP)/synth/mci_top.v
top-floorplan: $(TOP)/2_floorplan.odb
top-place: $(TOP)/3_place.odb
top-cts: $(TOP)/4_cts.odb
top-route: $(TOP)/5_route.odb
top-eco: $(TOP)/6_eco.odb
top-balance: $(TOP)/6_balance.odb
top-final: $(TOP)/final/mci_top.gds

$(TOP)/synth.stamp: $(LANE)/views/mci_lane.lef FORCE
	@mkdir -p $(TOP)
	@echo '$(call synth_env,mci_top,$(LANE)/views/mci_lane_ss.lib,mci_lane,$(TOP_RTL))' > $(TOP)/synth.settings
	@$(STAMP) $@ $(TOP_RTL) constraints/mci_top_func.sdc tools/synth.tcl $(LANE)/views/mci_lane_ss.lib $(TOP)/synth.settings

$(TOP)/synth/mci_top.v: $(TOP)/synth.stamp
	@mkdir -p $(TOP)/synth $(TOP)/logs
	@echo "synthesis of mci_top"
	@$(call synth_env,mci_top,$(LANE)/views/mci_lane_ss.lib,mci_lane,$(TOP_RTL)) $(call SYNTH_RUN,$(TOP)/synth) \
	    > $(TOP)/logs/synth.log 2>&1 || (tail -20 $(TOP)/logs/synth.log; exit 1)
	@grep -h "FLOW-040" $(TOP)/logs/synth.log || true

$(TOP)/floorplan.stamp: $(TOP)/synth/mci_top.v FORCE
	@$(STAMP) $@ $< $(LANE_VIEWS) $(FLOW_COMMON) $(FLOW_SRC)/mci_top/setup.tcl $(FLOW_SRC)/mci_top/floorplan.tcl $(FLOW_SRC)/mci_top/pdn.tcl \
	    constraints/mci_top_func.sdc $(TOP_PINS)

$(TOP)/2_floorplan.odb: $(TOP)/floorplan.stamp
	@echo "floorplan of mci_top"
	@$(call pnr_env,mci_top,$(LANE)/views/mci_lane_ss.lib,$(LANE)/views/mci_lane.lef) \
	    $(call PNR_RUN,$(FLOW_SRC)/mci_top/floorplan.tcl,$(TOP)/logs/floorplan.log) > /dev/null \
	    || (tail -20 $(TOP)/logs/floorplan.log; exit 1)
	@$(PNR_LOG_CHECK) $(TOP)/logs/floorplan.log

$(TOP)/place.stamp: $(TOP)/2_floorplan.odb FORCE
	@$(STAMP) $@ $(TOP)/2_floorplan.def $(FLOW_COMMON) $(FLOW_SRC)/mci_top/setup.tcl $(FLOW_SRC)/mci_top/place.tcl \
	    constraints/mci_top_func.sdc

$(TOP)/3_place.odb: $(TOP)/place.stamp
	@echo "place of mci_top"
	@$(call pnr_env,mci_top,$(LANE)/views/mci_lane_ss.lib,$(LANE)/views/mci_lane.lef) \
	    $(call PNR_RUN,$(FLOW_SRC)/mci_top/place.tcl,$(TOP)/logs/place.log) > /dev/null \
	    || (tail -20 $(TOP)/logs/place.log; exit 1)
	@$(PNR_LOG_CHECK) $(TOP)/logs/place.log
	@grep -h "3_place: wns" $(TOP)/logs/place.log

$(TOP)/cts.stamp: $(TOP)/3_place.odb FORCE
	@$(STAMP) $@ $(TOP)/3_place.def $(LANE_VIEWS) $(FLOW_COMMON) $(FLOW_SRC)/mci_top/setup.tcl $(FLOW_SRC)/mci_top/cts.tcl \
	    constraints/mci_top_func.sdc constraints/mci_top_shift.sdc

$(TOP)/4_cts.odb: $(TOP)/cts.stamp
	@echo "clock tree of mci_top"
	@FLOW_LANE_VIEWS=$(LANE)/views $(call pnr_env,mci_top,$(LANE)/views/mci_lane_ss.lib,$(LANE)/views/mci_lane.lef) \
	    $(call two_corners,$(LANE)/views/mci_lane_ff.lib) $(call PNR_RUN,$(FLOW_SRC)/mci_top/cts.tcl,$(TOP)/logs/cts.log) > /dev/null || (tail -20 $(TOP)/logs/cts.log; exit 1)
	@$(PNR_LOG_CHECK) $(TOP)/logs/cts.log
	@grep -h "4_cts: wns\|lane [a-z_.]*u_lane\|pads in the lane trunk" $(TOP)/logs/cts.log

$(TOP)/route.stamp: $(TOP)/4_cts.odb FORCE
	@$(STAMP) $@ $(TOP)/4_cts.def $(FLOW_COMMON) $(FLOW_SRC)/mci_top/setup.tcl $(FLOW_SRC)/mci_top/route.tcl \
	    constraints/mci_top_func.sdc constraints/mci_top_shift.sdc

$(TOP)/5_route.odb: $(TOP)/route.stamp
	@echo "routing of mci_top"
	@$(call pnr_env,mci_top,$(LANE)/views/mci_lane_ss.lib,$(LANE)/views/mci_lane.lef) $(call two_corners,$(LANE)/views/mci_lane_ff.lib) \
	    $(call PNR_RUN,$(FLOW_SRC)/mci_top/route.tcl,$(TOP)/logs/route.log) > /dev/null || (tail -20 $(TOP)/logs/route.log; exit 1)
	@$(PNR_LOG_CHECK) $(TOP)/logs/route.log
	@grep -h "5_1_grt: wns\|detailed route done" $(TOP)/logs/route.log

# The ECO stage repairs hold, and setup where it must, on the routed database.
$(TOP)/eco.stamp: $(TOP)/5_route.odb FORCE
	@$(STAMP) $@ $(TOP)/5_route.def $(FLOW_COMMON) $(FLOW_SRC)/mci_top/setup.tcl $(FLOW_SRC)/mci_top/eco.tcl \
	    $(FLOW_SRC)/mci_top/straighten.tcl constraints/mci_top_func.sdc constraints/mci_top_shift.sdc

$(TOP)/6_eco.odb: $(TOP)/eco.stamp
	@echo "ECO of mci_top"
	@$(call pnr_env,mci_top,$(LANE)/views/mci_lane_ss.lib,$(LANE)/views/mci_lane.lef) $(call two_corners,$(LANE)/views/mci_lane_ff.lib) \
	    $(call PNR_RUN,$(FLOW_SRC)/mci_top/eco.tcl,$(TOP)/logs/eco.log) > /dev/null || (tail -20 $(TOP)/logs/eco.log; exit 1)
	@$(PNR_LOG_CHECK) $(TOP)/logs/eco.log
	@grep -h "6_eco_before: wns\|6_eco: wns\|eco done" $(TOP)/logs/eco.log

# The clock balance stage measures the routed top with the routed lane flat, one corner a session, and swaps
# the threshold voltage of trunk pads until the lanes' registers meet the top's.
$(TOP)/balance.stamp: $(TOP)/6_eco.odb $(LANE)/final/mci_lane.gds FORCE
	@$(STAMP) $@ $(TOP)/6_eco.def $(TOP)/6_eco.spef $(LANE)/final/mci_lane.v $(LANE)/final/mci_lane.spef $(LANE_VIEWS) \
	    $(FLOW_COMMON) $(FLOW_SRC)/mci_top/setup.tcl $(FLOW_SRC)/mci_top/balance_measure.tcl $(FLOW_SRC)/mci_top/balance.tcl $(FLOW_SRC)/mci_top/hold_trim.tcl \
	    constraints/mci_top_func.sdc

balance_measure = BALANCE_CORNER=$(1) BALANCE_LANES="$(LANE_INSTANCES)" BALANCE_LIBS="$(2)" BALANCE_MACRO_LEFS="$(MACRO_LEFS)" PLATFORM_DIR=$(PLATFORM_DIR) \
    BALANCE_TOP_NETLIST=$(TOP)/6_eco.v BALANCE_TOP_SPEF=$(TOP)/6_eco.spef BALANCE_LANE_NETLIST=$(LANE)/final/mci_lane.v \
    BALANCE_LANE_SPEF=$(LANE)/final/mci_lane.spef BALANCE_SDC=constraints/mci_top_func.sdc \
    BALANCE_OUT=$(TOP)/reports/balance_$(1).txt $(call STA_RUN,$(FLOW_SRC)/mci_top/balance_measure.tcl,$(TOP)/logs/balance_$(1).log) \
    > /dev/null || (tail -5 $(TOP)/logs/balance_$(1).log; exit 1)

$(TOP)/6_balance.odb: $(TOP)/balance.stamp
	@echo "clock balance of mci_top"
	@$(call balance_measure,ss,$(SLOW_LIBS))
	@$(call balance_measure,ff,$(FAST_LIBS))
	@FLOW_LANE_VIEWS=$(LANE)/views BALANCE_SS=$(TOP)/reports/balance_ss.txt BALANCE_FF=$(TOP)/reports/balance_ff.txt \
	    $(call pnr_env,mci_top,$(LANE)/views/mci_lane_ss.lib,$(LANE)/views/mci_lane.lef) \
	    $(call two_corners,$(LANE)/views/mci_lane_ff.lib) $(call PNR_RUN,$(FLOW_SRC)/mci_top/balance.tcl,$(TOP)/logs/balance.log) \
	    > /dev/null || (tail -20 $(TOP)/logs/balance.log; exit 1)
	@$(PNR_LOG_CHECK) $(TOP)/logs/balance.log
	@grep -h "before:\|top.s chain\|top.s pads move\|lane [a-z_.]*u_lane\|pads set to\|6_balance: wns" $(TOP)/logs/balance.log

$(TOP)/final.stamp: $(TOP)/6_balance.odb $(LANE)/final/mci_lane.gds FORCE
	@$(STAMP) $@ $(TOP)/6_balance.def $(LANE)/final/mci_lane.gds $(FLOW_COMMON) $(FLOW_SRC)/final.tcl $(FLOW_SRC)/mci_top/setup.tcl \
	    $(FLOW_SRC)/mci_top/final.tcl scripts/stream_gds.py constraints/mci_top_func.sdc

$(TOP)/final/mci_top.gds: $(TOP)/final.stamp
	@echo "final database and GDS of mci_top"
	@FINAL_FROM=6_balance $(call pnr_env,mci_top,$(LANE)/views/mci_lane_ss.lib,$(LANE)/views/mci_lane.lef) \
	    $(call two_corners,$(LANE)/views/mci_lane_ff.lib) \
	    $(call PNR_RUN,$(FLOW_SRC)/mci_top/final.tcl,$(TOP)/logs/final.log) > /dev/null || (tail -20 $(TOP)/logs/final.log; exit 1)
	@$(PNR_LOG_CHECK) $(TOP)/logs/final.log
	@grep -h "final: wns" $(TOP)/logs/final.log
	@$(call stream_gds,$(TOP)/final/mci_top.def,$@,$(LANE)/views/mci_lane.lef,$(LANE)/final/mci_lane.gds) \
	    > $(TOP)/logs/gds.log 2>&1 || (tail -5 $(TOP)/logs/gds.log; exit 1)
	@tail -1 $(TOP)/logs/gds.log

top-early: $(TOP)/synth/mci_top.v
	$(SIGNOFF) run signoff/$(TOP_DESIGN).toml --early $(TOP)/synth/mci_top.v

top-check: $(TOP)/3_place.odb
	@echo "floorplan and scan check of mci_top"
	@$(call floorplan_check,mci_top,$(TOP)/3_place.def,$(LANE)/views/mci_lane.lef) > $(TOP)/logs/check.log 2>&1 \
	    || (grep -E "^FAIL|CHECK FAIL" $(TOP)/logs/check.log; exit 1)
	@tail -1 $(TOP)/logs/check.log

# The top uses the views of the routed lane, each corner written in a session of its own.
lane-views: $(LANE_VIEWS)

$(LANE_VIEWS) &: $(LANE)/final/mci_lane.gds $(FLOW_SRC)/mci_lane/views.tcl $(LANE_FUNC_SDC)
	@echo "views of mci_lane"
	@MCI_VIEW_SDC=1 VIEW_CORNER=ss $(call pnr_env,mci_lane) \
	    $(call PNR_RUN,$(FLOW_SRC)/mci_lane/views.tcl,$(LANE)/logs/views_ss.log) > /dev/null || (tail -20 $(LANE)/logs/views_ss.log; exit 1)
	@MCI_VIEW_SDC=1 VIEW_CORNER=tt $(call pnr_env,mci_lane,,,$(TYPICAL_LIBS)) \
	    $(call PNR_RUN,$(FLOW_SRC)/mci_lane/views.tcl,$(LANE)/logs/views_tt.log) > /dev/null || (tail -20 $(LANE)/logs/views_tt.log; exit 1)
	@MCI_VIEW_SDC=1 VIEW_CORNER=ff $(call pnr_env,mci_lane,,,$(FAST_LIBS)) \
	    $(call PNR_RUN,$(FLOW_SRC)/mci_lane/views.tcl,$(LANE)/logs/views_ff.log) > /dev/null || (tail -20 $(LANE)/logs/views_ff.log; exit 1)

# checks of the placed lane
floorplan_check = BLOCK=$(1) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(FLOW_SRC) CHECK_MACRO_LEFS="$(MACRO_LEFS) $(3)" CHECK_DEF=$(2) \
    CHECK_PINS=$(or $(4),$(call pin_file,$(1))) \
    openroad -no_splash -exit scripts/check_floorplan.tcl

lane-check: $(LANE)/3_place.odb
	@echo "floorplan and scan check of mci_lane"
	@$(call floorplan_check,mci_lane,$(LANE)/3_place.def) > $(LANE)/logs/check.log 2>&1 \
	    || (grep -E "^FAIL|CHECK FAIL" $(LANE)/logs/check.log; exit 1)
	@tail -1 $(LANE)/logs/check.log

# The check must reject a lane whose frame A bank is turned away from its channel.
lane-check-case: $(LANE)/3_place.odb
	@echo "floorplan check on a turned macro, which it must reject"
	@sed -f tests/cases/check_floorplan/turned_macro.sed $(LANE)/3_place.def > $(LANE)/turned_macro.def
	@if $(call floorplan_check,mci_lane,$(LANE)/turned_macro.def) > $(LANE)/logs/check_case.log 2>&1; then \
	    echo "FAIL: the check passed a turned macro"; exit 1; fi
	@grep -q "^FAIL: .* face their shared channel" $(LANE)/logs/check_case.log \
	    || (echo "FAIL: the check failed for another reason"; tail -3 $(LANE)/logs/check_case.log; exit 1)
	@echo "pass: the turned macro was rejected"

# The pin order check must reject a lane whose clk pin moved one track, and a pin order file without lo_valid.
.PHONY: pins-check-case
pins-check-case: $(LANE)/3_place.odb
	@echo "pin order check on a moved pin and on a file with a pin left out, which it must reject"
	@mkdir -p $(LANE)/cases
	@sed -f tests/cases/pin_order/moved_pin.sed $(LANE)/3_place.def > $(LANE)/cases/moved_pin.def
	@if cmp -s $(LANE)/3_place.def $(LANE)/cases/moved_pin.def; then echo "FAIL: the case moved no pin"; exit 1; fi
	@if $(call floorplan_check,mci_lane,$(LANE)/cases/moved_pin.def) > $(LANE)/logs/moved_pin.log 2>&1; then \
	    echo "FAIL: the check passed a moved pin"; exit 1; fi
	@grep "^FAIL: .* mci_lane.pins puts them clk (north M5 91.212, file north M5 91.164)" $(LANE)/logs/moved_pin.log \
	    || (echo "FAIL: the check failed for another reason"; grep "^FAIL" $(LANE)/logs/moved_pin.log; exit 1)
	@echo "pass: the moved pin was rejected"
	@sed -f tests/cases/pin_order/missing_pin.sed pins/mci_lane.pins > $(LANE)/cases/missing_pin.pins
	@if $(call floorplan_check,mci_lane,$(LANE)/3_place.def,,$(LANE)/cases/missing_pin.pins) > $(LANE)/logs/missing_pin.log 2>&1; then \
	    echo "FAIL: the check passed a pin order file without lo_valid"; exit 1; fi
	@grep "^FAIL: 1 pins that missing_pin.pins leaves out lo_valid" $(LANE)/logs/missing_pin.log \
	    || (echo "FAIL: the check failed for another reason"; grep "^FAIL" $(LANE)/logs/missing_pin.log; exit 1)
	@echo "pass: the pin order file without lo_valid was rejected"

# The placed lane against its synthesized netlist, register by register; sign-off's rtl check holds that netlist to
# the RTL.
lane-equiv: $(LANE)/3_place.odb
	@$(EQUIV_RUN) mci_lane $(LANE)/3_place.v $(LANE)/synth/mci_lane.v $(LANE)/equiv $(THREADS) -- $(SLOW_LIBS)

# the synthesized lane against its RTL
lane-equiv-rtl: $(LANE)/synth/mci_lane.v
	@$(EQUIV_RTL_RUN) mci_lane $(LANE)/synth/mci_lane.v $(LANE)/synth/stages $(LANE)/equiv_rtl $(THREADS) -- $(SLOW_LIBS) -- $(LANE_RTL)

lane-early: $(LANE)/3_place.odb
	$(SIGNOFF) run signoff/$(LANE_DESIGN).toml --early $(LANE)/3_place.def


# The pin order files are inputs of the floorplans. The lane's holds the positions of its signed-off layout;
# the top's is generated from the pin plan in the floorplan document, and make pins writes it again.
PICTURE_WIDTH ?= 600
picture = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(1) PICTURE_FILE=$(2) \
    PICTURE_MACRO_LEFS="$(MACRO_LEFS) $(3)" PICTURE_LAYERS="$(4)" PICTURE_WIDTH=$(PICTURE_WIDTH) \
    openroad -no_splash -exit scripts/layout_picture.tcl

.PHONY: pins pins-plan-check
pins:
	@tclsh scripts/pin_plan.tcl doc/floorplan.rst pins/mci_lane.pins pins/mci_top.pins

# The committed top pin order file must be the one that the plan gives.
pins-plan-check:
	@mkdir -p build/pins
	@tclsh scripts/pin_plan.tcl doc/floorplan.rst pins/mci_lane.pins build/pins/mci_top.pins > build/pins/plan.log \
	    || (cat build/pins/plan.log; exit 1)
	@diff -q pins/mci_top.pins build/pins/mci_top.pins > /dev/null \
	    || (echo "FAIL: pins/mci_top.pins differs from the pin plan; run make pins"; exit 1)
	@echo "pass: pins/mci_top.pins is the pin plan's"

# Moves of the top's pins from release 1.1, whose pin order file make pins wrote from that release's routed
# layout (top-22) and commit 6225f4d holds, to the committed file. Needs the project's git history.
RELEASE_11_PINS := 6225f4d
.PHONY: pin-moves
pin-moves:
	@mkdir -p build/pins
	@git show $(RELEASE_11_PINS):pins/mci_top.pins > build/pins/mci_top_release_1.1.pins
	@python3 scripts/pin_changes.py --old build/pins/mci_top_release_1.1.pins --new pins/mci_top.pins \
	    --plan doc/floorplan.rst --old-name "release 1.1" --new-name "release 1.2" --out doc/pin_moves_release_1.2.csv

PICTURE_PREFIX := $(if $(filter eight,$(PRODUCT)),eight_,)
pictures: $(LANE)/final/mci_lane.gds $(TOP)/final/mci_top.gds
	@mkdir -p doc/layout
	@$(call picture,$(LANE)/final/mci_lane.def,doc/layout/$(PICTURE_PREFIX)mci_lane.png,,M6) 2>&1 | grep "wrote"
	@$(call picture,$(TOP)/final/mci_top.def,doc/layout/$(PICTURE_PREFIX)mci_top.png,$(LANE)/views/mci_lane.lef,M1 V1 M2 M7) 2>&1 | grep "wrote"
	@PICTURE_CLOCK=1 $(call picture,$(TOP)/final/mci_top.def,doc/layout/$(PICTURE_PREFIX)mci_top_clock.png,$(LANE)/views/mci_lane.lef,M2 M3 M4 M5 M6 M7) \
	    2>&1 | grep "wrote"

# pictures of the spare cells: the lane's with those that the late change uses, and the top's
SPARE_PICTURE_LEFS := --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef --lef $(MACRO_LEFS)
.PHONY: spare-pictures
spare-pictures: eco-lane $(TOP)/final/mci_top.gds
	@mkdir -p doc/layout
	@python3 scripts/spare_picture.py --def $(LANE)/final/mci_lane.def --used $(ECO_LANE)/final/mci_lane.def \
	    $(SPARE_PICTURE_LEFS) --out doc/layout/mci_lane_spares.svg
	@python3 scripts/spare_picture.py --def $(TOP)/final/mci_top.def $(SPARE_PICTURE_LEFS) --lef $(LANE)/views/mci_lane.lef \
	    --out doc/layout/mci_top_spares.svg

# Sign-off of every level from the sources, the late-change ECO included: the lane first, since the top
# reads its report. Every check runs, and the target fails at the end if any did.
lane-signoff: lane-final
	$(SIGNOFF) run signoff/mci_lane.toml --record

top-signoff: top-final
	$(SIGNOFF) run signoff/mci_top.toml --record

# Whole sign-off of every level of both builds and the project's own checks, with each run's figures
# written to runs/signoff.csv. The frozen lane goes first, since the other runs read its report or its
# layout; then the frozen top and the ECO lane and top run side by side, each on half the cores, because
# the top's design-rule check takes most of an hour.
SIGNOFF_JOBS ?= 12
SIGNOFF_HALF = $(shell echo $$(( ($(SIGNOFF_JOBS) + 1) / 2 )))
SIGNOFF_LOGS := build/signoff-logs
signoff: lane-final top-final eco-lane eco-top
	@mkdir -p $(SIGNOFF_LOGS)
	@status=0; \
	nice $(SIGNOFF) run signoff/mci_lane.toml --record -j $(SIGNOFF_JOBS) || status=1; \
	nice $(SIGNOFF) run signoff/mci_top.toml --record -j $(SIGNOFF_HALF) > $(SIGNOFF_LOGS)/mci_top.log 2>&1 & \
	top=$$!; \
	( eco=0; \
	  nice $(SIGNOFF) run signoff/mci_lane_eco.toml --record -j $(SIGNOFF_HALF) || eco=1; \
	  nice $(SIGNOFF) run signoff/mci_top_eco.toml --record -j $(SIGNOFF_HALF) || eco=1; \
	  exit $$eco ) > $(SIGNOFF_LOGS)/eco.log 2>&1 & \
	eco=$$!; \
	wait $$top || status=1; \
	wait $$eco || status=1; \
	grep -h "^SIGNOFF" $(SIGNOFF_LOGS)/mci_top.log $(SIGNOFF_LOGS)/eco.log; \
	$(MAKE) -k --no-print-directory xcheck lane-scan top-scan flat-timing vt-share targets || status=1; \
	$(MAKE) -k --no-print-directory eco-lane-scan eco-xcheck eco-flat-timing eco-by-lane eco-checks-cases eco-flop-case \
	    mask-layers mask-layers-case power-report || status=1; \
	exit $$status

FORCE:

# four-state reset check of the top, and scan shift through each level's final netlist
.PHONY: xcheck lane-scan top-scan proofs
xcheck:
	XCHECK_DESIGN=designs/$(TOP_DESIGN).json XCHECK_BUILD=$(abspath $(PRODUCT_DIR)/xcheck) $(XCHECK_RUN)

# Proofs of the mutants that no allowed input shows, each also run at a value where it must fail
proofs:
	tests/cases/prove.sh scale_rounding CUT 3 4
	tests/cases/prove.sh reader_clamp FROM_FIRST 1 0

lane-scan:
	PLATFORM_DIR=$(PLATFORM_DIR) SCAN_FLOW=$(abspath $(BUILD)) SCAN_BUILD=$(abspath $(PRODUCT_DIR)/scan) $(SCAN_RUN) mci_lane

top-scan:
	PLATFORM_DIR=$(PLATFORM_DIR) SCAN_FLOW=$(abspath $(BUILD)) SCAN_BUILD=$(abspath $(PRODUCT_DIR)/scan) $(SCAN_RUN) mci_top

# Continuous integration: unit benches, the function checks of both levels, the top pin plan against its
# file, the lane placed with its floorplan and pin checks, equivalence with the synthesized netlist and with
# the RTL, early checks, the top placed with its floorplan and pin checks, the top's early check, the
# four-state reset check and the proofs. Each sign-off run has a folder of its own, since a run empties
# its folder first.
CI := build/ci
.PHONY: ci
ci:
	@echo "ci: unit benches"
	tb/unit/run.sh
	@echo "ci: function checks of the top"
	$(SIGNOFF) run signoff/mci_top.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(CI)/mci_top
	@echo "ci: function checks of the lane"
	$(SIGNOFF) run signoff/mci_lane.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(CI)/mci_lane
	@echo "ci: lane layout, floorplan and pin checks, equivalence and early sign-off"
	$(MAKE) --no-print-directory pins-plan-check lane-place lane-check lane-check-case pins-check-case lane-equiv \
	    lane-equiv-rtl lane-early
	@echo "ci: top placement with its floorplan and pin checks, early sign-off, four-state reset and proofs"
	$(MAKE) --no-print-directory top-check top-early xcheck proofs
	@echo "ci: eight-lane pin plan, lane placement and its floorplan and pin checks"
	$(MAKE) --no-print-directory eight-pins-check eight-lane-place eight-lane-check
	@echo "ci: PASS"

# Own checks of what sign-off leaves out: flat timing across both levels, the SLVT share and the layout
# targets. They read the final layouts and the sign-off reports and build nothing, so run them after
# make lane-final top-final, and after make signoff for the IR drop shares.
CHECKS := $(PRODUCT_DIR)/checks
SLVT_LIMIT := 0.28
.PHONY: flat-timing vt-share targets checks-cases

# one mode at one corner: MODE CORNER LIBS [LANE_NETLIST [FOLDER]]
flat_folder = $(or $(5),$(CHECKS)/flat)
flat_session = rm -f $(flat_folder)/$(1)_$(2).txt; echo "flat timing: $(1) mode at $(2)"; \
    PLATFORM_DIR=$(PLATFORM_DIR) FLAT_LANES="$(LANE_INSTANCES)" FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$(3)" FLAT_MACRO_LEFS="$(MACRO_LEFS)" \
    FLAT_TOP_NETLIST=$(TOP)/final/mci_top.v FLAT_LANE_NETLIST=$(or $(4),$(LANE)/final/mci_lane.v) \
    FLAT_TOP_SPEF=$(TOP)/final/mci_top.spef FLAT_LANE_SPEF=$(LANE)/final/mci_lane.spef \
    FLAT_SDC=constraints/mci_top_$(1).sdc FLAT_REPORTS=$(flat_folder) \
    $(call STA_RUN,scripts/flat_timing.tcl,$(flat_folder)/$(1)_$(2).log) > /dev/null 2>&1; \
    result=$$?; cat $(flat_folder)/$(1)_$(2).txt 2>/dev/null || tail -3 $(flat_folder)/$(1)_$(2).log; test $$result -eq 0

flat-timing:
	@mkdir -p $(CHECKS)/flat
	@status=0; \
	$(call flat_session,func,ss,$(SLOW_LIBS)) || status=1; \
	$(call flat_session,func,tt,$(TYPICAL_LIBS)) || status=1; \
	$(call flat_session,func,ff,$(FAST_LIBS)) || status=1; \
	$(call flat_session,shift,ss,$(SLOW_LIBS)) || status=1; \
	$(call flat_session,shift,ff,$(FAST_LIBS)) || status=1; \
	grep -h "^FLAT TIMING" $(CHECKS)/flat/func_ss.txt $(CHECKS)/flat/func_tt.txt $(CHECKS)/flat/func_ff.txt \
	    $(CHECKS)/flat/shift_ss.txt $(CHECKS)/flat/shift_ff.txt; \
	grep -h "mean clock arrival" $(CHECKS)/flat/func_ss.txt $(CHECKS)/flat/func_tt.txt $(CHECKS)/flat/func_ff.txt; \
	exit $$status

# The top's clock insertion at each corner, one session a corner, from its final layout and the lane's view and
# clock file of the same corner; the integration guide's clock tables come from it.
.PHONY: clock-insertion
clock_insertion = echo "clock insertion at $(1)"; rm -f $(CHECKS)/clock/$(1).txt; \
    PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$(1) OUT=$(CHECKS)/clock/$(1).txt LANE_CLOCK=$(LANE)/views/mci_lane_$(1)_clock.txt \
    MACRO_LEFS="$(MACRO_LEFS) $(LANE)/views/mci_lane.lef" LIBS="$(2) $(LANE)/views/mci_lane_$(1).lib" \
    ODB=$(TOP)/final/mci_top.odb SDC=constraints/mci_top_func.sdc SPEF=$(TOP)/final/mci_top.spef \
    $(call STA_RUN,scripts/clock_insertion.tcl,$(CHECKS)/clock/$(1).log) > /dev/null 2>&1; \
    result=$$?; grep -h "^CLOCK INSERTION" $(CHECKS)/clock/$(1).txt 2>/dev/null || tail -3 $(CHECKS)/clock/$(1).log; \
    test $$result -eq 0

clock-insertion: $(TOP)/final/mci_top.gds $(LANE_VIEWS)
	@mkdir -p $(CHECKS)/clock
	@status=0; \
	$(call clock_insertion,ss,$(SLOW_LIBS)) || status=1; \
	$(call clock_insertion,tt,$(TYPICAL_LIBS)) || status=1; \
	$(call clock_insertion,ff,$(FAST_LIBS)) || status=1; \
	exit $$status

# The top's worst setup endpoints at SS on the flow's SPEF and on sign-off's, after make signoff
.PHONY: top-correlation
top-correlation:
	@mkdir -p $(CHECKS)/correlation
	@PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(MACRO_LEFS) $(LANE)/views/mci_lane.lef" \
	    LIBS="$(SLOW_LIBS) $(LANE)/views/mci_lane_ss.lib" ODB=$(TOP)/final/mci_top.odb SDC=constraints/mci_top_func.sdc \
	    PATHS=100 SPEF_FLOW=$(TOP)/final/mci_top.spef SPEF_OTHER=build/signoff/mci_top/parasitics/SS.spef \
	    OUT=$(CHECKS)/correlation/top_ss.tsv $(call STA_RUN,scripts/correlate_timing.tcl,$(CHECKS)/correlation/top.log) \
	    > /dev/null || (tail -3 $(CHECKS)/correlation/top.log; exit 1)
	@grep "^CORRELATION" $(CHECKS)/correlation/top.log

vt-share:
	@tclsh scripts/vt_share.tcl $(SLVT_LIMIT) $(LANE)/final/mci_lane.def $(TOP)/final/mci_top.def

targets:
	@PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(MACRO_LEFS)" LANE_DIR=$(LANE) TOP_DIR=$(TOP) \
	    LANE_LEF=$(LANE)/views/mci_lane.lef SIGNOFF_DIR=build/signoff OUT=$(CHECKS)/targets FLOW_DIR=$(FLOW_SRC) \
	    TOP_PINS=$(TOP_PINS) LANE_RUN=$(LANE_DESIGN) TOP_RUN=$(TOP_DESIGN) scripts/check_targets.sh

# Each check must reject a bad input: a lane left as an empty box, a lane of SLVT cells alone, and a top
# signal wire lifted onto M8.
checks-cases:
	@mkdir -p $(CHECKS)/cases
	@if $(call flat_session,func,ss,$(SLOW_LIBS),tests/cases/flat_timing/box_lane.v,$(CHECKS)/cases); then \
	    echo "FAIL: flat timing passed a lane without cells"; exit 1; fi
	@grep -q "^FAIL: u_lane0 holds no cell" $(CHECKS)/cases/func_ss.txt || (echo "FAIL: flat timing failed for another reason"; exit 1)
	@echo "pass: flat timing rejected the empty lane"
	@sed -f tests/cases/vt_share/all_slvt.sed $(LANE)/final/mci_lane.def > $(CHECKS)/cases/all_slvt.def
	@if tclsh scripts/vt_share.tcl $(SLVT_LIMIT) $(CHECKS)/cases/all_slvt.def $(TOP)/final/mci_top.def > $(CHECKS)/cases/all_slvt.log; then \
	    echo "FAIL: the SLVT share passed a lane of SLVT cells"; exit 1; fi
	@grep "^FAIL: mci_lane" $(CHECKS)/cases/all_slvt.log || (echo "FAIL: the SLVT share failed for another reason"; exit 1)
	@echo "pass: the SLVT share rejected the lane of SLVT cells"
	@sed -f tests/cases/check_targets/signal_on_m8.sed $(TOP)/final/mci_top.def > $(CHECKS)/cases/signal_on_m8.def
	@if BLOCK=mci_top PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow TARGET_MACRO_LEFS="$(MACRO_LEFS) $(LANE)/views/mci_lane.lef" \
	    TARGET_DEF=$(CHECKS)/cases/signal_on_m8.def openroad -no_splash -exit scripts/check_targets.tcl \
	    > $(CHECKS)/cases/signal_on_m8.log 2>&1; then echo "FAIL: the targets passed a signal on M8"; exit 1; fi
	@grep "^FAIL: signal routes" $(CHECKS)/cases/signal_on_m8.log || (echo "FAIL: the targets failed for another reason"; exit 1)
	@echo "pass: the targets rejected the signal on M8"

# Late change: the new occlusion rule as an ECO on the signed-off lane, and the top reassembled with it.
# The frozen RTL, bench and layout stay as they are. The patches in eco/ are applied to copies, and the
# ECO stages start from the frozen lane's final database.
ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_LANE := $(ECO)/mci_lane
ECO_TOP := $(ECO)/mci_top
ECO_LANE_VIEWS := $(ECO_LANE)/views/mci_lane.lef $(ECO_LANE)/views/mci_lane_ss.lib $(ECO_LANE)/views/mci_lane_tt.lib \
    $(ECO_LANE)/views/mci_lane_ff.lib

# The frozen final databases are named as files that no rule makes, so the ECO follows a new frozen build
# but never starts one. Build the frozen design first (make lane-final top-final).
FROZEN_LANE_FINAL := $(LANE)/final/mci_lane.odb $(LANE)/final/mci_lane.spef
FROZEN_TOP_FINAL := $(TOP)/final/mci_top.odb

.PHONY: eco-src eco-bench eco-lane-synth eco-patch-synth eco-lane eco-lane-views eco-top eco-signoff eco-lane-signoff eco-top-signoff
eco-src: $(ECO_SRC)/patched.stamp

$(ECO_SRC)/patched.stamp: eco/rtl.patch eco/tb.patch $(wildcard rtl/*.sv tb/*.sv)
	@echo "patching copies of the RTL and bench"
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC)/
	@patch -s -p1 -d $(ECO_SRC) < eco/rtl.patch
	@patch -s -p1 -d $(ECO_SRC) < eco/tb.patch
	@touch $@

# The patched occlusion run must fail on the frozen RTL, and every run and the occlusion unit bench must pass
# on the patched one.
eco-bench: $(ECO_SRC)/patched.stamp
	@python3 -c 'import json; d = json.load(open("designs/mci_top_eco.json")); \
	    d["files"] = [f.replace("$(ECO_SRC)/", "") for f in d["files"]]; \
	    json.dump(d, open("$(ECO)/frozen_rtl_bench.json", "w"), indent=2)'
	@echo "patched bench on the frozen RTL, which must fail"
	@if BENCH_BUILD=$(ECO)/bench_frozen BENCH_DESIGN=$(ECO)/frozen_rtl_bench.json tb/run_bench.sh +test=occlusion; then \
	    echo "FAIL: the patched bench passed the frozen RTL"; exit 1; fi
	@echo "patched bench on the patched RTL, which must pass"
	@BENCH_BUILD=$(ECO)/bench BENCH_DESIGN=designs/mci_top_eco.json tb/run_bench.sh
	@UNIT_BUILD=$(abspath $(ECO)/unit) $(ECO_SRC)/tb/unit/run.sh mci_occlusion

# synthesis of the patched lane, into a folder of its own
ECO_LANE_RTL := $(call design_files,mci_lane_eco)
eco-lane-synth: $(ECO_LANE)/synth/mci_lane.v

$(ECO_LANE)/synth/mci_lane.v: $(ECO_SRC)/patched.stamp constraints/mci_lane_func.sdc tools/synth.tcl
	@mkdir -p $(ECO_LANE)/synth $(ECO_LANE)/logs
	@echo "synthesis of the patched mci_lane"
	@$(call synth_env,mci_lane,,,$(ECO_LANE_RTL)) SYNTH_OUT=$(ECO_LANE)/synth $(call SYNTH_RUN,$(ECO_LANE)/synth) \
	    > $(ECO_LANE)/logs/synth.log 2>&1 || (tail -20 $(ECO_LANE)/logs/synth.log; exit 1)
	@grep -h "FLOW-040" $(ECO_LANE)/logs/synth.log || true

# The late change's own logic on the frozen lane's signals, synthesized onto the spare types alone with
# every other combinational cell barred
SPARE_VT := L
SPARE_TYPES := INVx2 BUFx4 NAND2x1 NOR2x1 AO22x1 AOI22x1 OAI22x1 XNOR2x1 TIELOx1
eco-patch-synth: $(ECO_LANE)/patch/mci_occlusion_patch.v

$(ECO_LANE)/patch.stamp: FORCE
	@mkdir -p $(ECO_LANE)
	@echo '$(SPARE_VT) $(SPARE_TYPES) $(DONT_USE) $(SLOW_LIBS)' > $(ECO_LANE)/patch.settings
	@$(STAMP) $@ eco/occlusion_patch.sv constraints/mci_occlusion_patch_func.sdc tools/synth.tcl scripts/spare_dont_use.py \
	    $(ECO_LANE)/patch.settings

$(ECO_LANE)/patch/mci_occlusion_patch.v: $(ECO_LANE)/patch.stamp
	@mkdir -p $(ECO_LANE)/patch $(ECO_LANE)/logs
	@echo "synthesis of the late change's logic on the spare types"
	@barred="$$(python3 scripts/spare_dont_use.py --keep "$(SPARE_TYPES)" --vt $(SPARE_VT) $(SLOW_LIBS))" || exit 1; \
	$(call synth_env,mci_occlusion_patch,,,eco/occlusion_patch.sv) SYNTH_OUT=$(ECO_LANE)/patch \
	    SYNTH_DONT_USE="$(DONT_USE) $$barred" $(call SYNTH_RUN,$(ECO_LANE)/patch) > $(ECO_LANE)/logs/patch_synth.log 2>&1 \
	    || (tail -20 $(ECO_LANE)/logs/patch_synth.log; exit 1)
	@grep -h "FLOW-040" $(ECO_LANE)/logs/patch_synth.log || true

# The lane ECO: the patch's cells wired from the frozen lane's spares
ECO_LANE_PNR = $(call pnr_env,mci_lane) $(call two_corners) FLOW_RESULTS=$(ECO_LANE) \
    ECO_START=$(LANE)/final/mci_lane.odb ECO_START_SPEF=$(LANE)/final/mci_lane.spef \
    ECO_PATCH_NETLIST=$(ECO_LANE)/patch/mci_occlusion_patch.v ECO_CELLS=$(ECO_LANE)/patch/cells.tcl \
    ECO_PORT_MAP=eco/occlusion_patch.map

$(ECO_LANE)/patch/cells.tcl: $(ECO_LANE)/patch/mci_occlusion_patch.v flow/mci_lane/eco_patch.tcl
	@echo "cells of the late change's patch"
	@$(ECO_LANE_PNR) $(call PNR_RUN,flow/mci_lane/eco_patch.tcl,$(ECO_LANE)/logs/patch.log) > /dev/null \
	    || (tail -20 $(ECO_LANE)/logs/patch.log; exit 1)
	@grep -h "patch: " $(ECO_LANE)/logs/patch.log

$(ECO_LANE)/6_eco.odb: $(ECO_LANE)/patch/cells.tcl eco/occlusion_patch.map $(FROZEN_LANE_FINAL) \
    flow/mci_lane/eco_metal.tcl $(FLOW_COMMON) flow/mci_lane/setup.tcl constraints/mci_lane_func.sdc constraints/mci_lane_shift.sdc
	@echo "ECO of mci_lane"
	@$(ECO_LANE_PNR) $(call PNR_RUN,flow/mci_lane/eco_metal.tcl,$(ECO_LANE)/logs/eco.log) > /dev/null \
	    || (tail -20 $(ECO_LANE)/logs/eco.log; exit 1)
	@$(PNR_LOG_CHECK) $(ECO_LANE)/logs/eco.log
	@grep -h "6_eco_start: wns\|eco: \|6_eco: wns\|eco done" $(ECO_LANE)/logs/eco.log

# final database, netlist, SPEF and GDS of the ECO lane, by the frozen lane's own final stage
# The patched lane's own synthesis is the netlist that sign-off proves the ECO lane against.
eco-lane: $(ECO_LANE)/final/mci_lane.gds eco-lane-views $(ECO_LANE)/synth/mci_lane.v

$(ECO_LANE)/final/mci_lane.gds: $(ECO_LANE)/6_eco.odb flow/final.tcl flow/mci_lane/final.tcl scripts/stream_gds.py
	@echo "final database and GDS of the ECO lane"
	@FINAL_FROM=6_eco $(ECO_LANE_PNR) $(call PNR_RUN,flow/mci_lane/final.tcl,$(ECO_LANE)/logs/final.log) > /dev/null \
	    || (tail -20 $(ECO_LANE)/logs/final.log; exit 1)
	@$(PNR_LOG_CHECK) $(ECO_LANE)/logs/final.log
	@grep -h "final: wns" $(ECO_LANE)/logs/final.log
	@$(call stream_gds,$(ECO_LANE)/final/mci_lane.def,$@) > $(ECO_LANE)/logs/gds.log 2>&1 \
	    || (tail -5 $(ECO_LANE)/logs/gds.log; exit 1)
	@tail -1 $(ECO_LANE)/logs/gds.log

# The views come from the frozen lane's view script, one corner a session. The LEF must not change, since
# the top's layout is kept as it is.
eco-lane-views: $(ECO_LANE_VIEWS)

$(ECO_LANE_VIEWS) &: $(ECO_LANE)/final/mci_lane.gds flow/mci_lane/views.tcl constraints/mci_lane_func.sdc
	@echo "views of the ECO lane"
	@MCI_VIEW_SDC=1 VIEW_CORNER=ss $(call pnr_env,mci_lane) FLOW_RESULTS=$(ECO_LANE) \
	    $(call PNR_RUN,flow/mci_lane/views.tcl,$(ECO_LANE)/logs/views_ss.log) > /dev/null || (tail -20 $(ECO_LANE)/logs/views_ss.log; exit 1)
	@MCI_VIEW_SDC=1 VIEW_CORNER=tt $(call pnr_env,mci_lane,,,$(TYPICAL_LIBS)) FLOW_RESULTS=$(ECO_LANE) \
	    $(call PNR_RUN,flow/mci_lane/views.tcl,$(ECO_LANE)/logs/views_tt.log) > /dev/null || (tail -20 $(ECO_LANE)/logs/views_tt.log; exit 1)
	@MCI_VIEW_SDC=1 VIEW_CORNER=ff $(call pnr_env,mci_lane,,,$(FAST_LIBS)) FLOW_RESULTS=$(ECO_LANE) \
	    $(call PNR_RUN,flow/mci_lane/views.tcl,$(ECO_LANE)/logs/views_ff.log) > /dev/null || (tail -20 $(ECO_LANE)/logs/views_ff.log; exit 1)
	@if diff -q $(LANE)/views/mci_lane.lef $(ECO_LANE)/views/mci_lane.lef > /dev/null; then \
	    echo "the ECO lane's LEF equals the frozen lane's"; \
	else echo "FAIL: the ECO changed the lane's LEF"; diff $(LANE)/views/mci_lane.lef $(ECO_LANE)/views/mci_lane.lef | head; exit 1; fi

# The top reassembled: its frozen layout, timed with the ECO lane's views and merged with its GDS
ECO_TOP_PNR = $(call pnr_env,mci_top,$(ECO_LANE)/views/mci_lane_ss.lib,$(ECO_LANE)/views/mci_lane.lef) \
    $(call two_corners,$(ECO_LANE)/views/mci_lane_ff.lib) FLOW_RESULTS=$(ECO_TOP) ECO_TOP_START=$(TOP)/final/mci_top.odb
eco-top: $(ECO_TOP)/final/mci_top.gds

$(ECO_TOP)/7_eco_late.odb: $(ECO_LANE_VIEWS) $(FROZEN_TOP_FINAL) flow/mci_top/eco_late.tcl $(FLOW_COMMON) \
    flow/mci_top/setup.tcl constraints/mci_top_func.sdc constraints/mci_top_shift.sdc
	@mkdir -p $(ECO_TOP)/logs
	@echo "mci_top with the ECO lane"
	@$(ECO_TOP_PNR) $(call PNR_RUN,flow/mci_top/eco_late.tcl,$(ECO_TOP)/logs/eco.log) > /dev/null \
	    || (tail -20 $(ECO_TOP)/logs/eco.log; exit 1)
	@$(PNR_LOG_CHECK) $(ECO_TOP)/logs/eco.log
	@grep -h "top with the ECO lane" $(ECO_TOP)/logs/eco.log

$(ECO_TOP)/final/mci_top.gds: $(ECO_TOP)/7_eco_late.odb $(ECO_LANE)/final/mci_lane.gds flow/final.tcl \
    flow/mci_top/final.tcl scripts/stream_gds.py
	@echo "final database and GDS of mci_top with the ECO lane"
	@FINAL_FROM=7_eco_late $(ECO_TOP_PNR) $(call PNR_RUN,flow/mci_top/final.tcl,$(ECO_TOP)/logs/final.log) > /dev/null \
	    || (tail -20 $(ECO_TOP)/logs/final.log; exit 1)
	@$(PNR_LOG_CHECK) $(ECO_TOP)/logs/final.log
	@grep -h "final: wns" $(ECO_TOP)/logs/final.log
	@cmp -s $(TOP)/final/mci_top.def $(ECO_TOP)/final/mci_top.def \
	    || (echo "FAIL: the top's own layout differs from the frozen one"; exit 1)
	@echo "the top's own layout equals the frozen one"
	@$(call stream_gds,$(ECO_TOP)/final/mci_top.def,$@,$(ECO_LANE)/views/mci_lane.lef,$(ECO_LANE)/final/mci_lane.gds) \
	    > $(ECO_TOP)/logs/gds.log 2>&1 || (tail -5 $(ECO_TOP)/logs/gds.log; exit 1)
	@tail -1 $(ECO_TOP)/logs/gds.log

# flat timing of the top with the ECO lane, by the frozen build's own script
eco_flat = echo "flat timing of the ECO build: $(1) mode at $(2)"; rm -f $(ECO)/flat/$(1)_$(2).txt; \
    PLATFORM_DIR=$(PLATFORM_DIR) FLAT_LANES="$(LANE_INSTANCES)" FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$(3)" FLAT_MACRO_LEFS="$(MACRO_LEFS)" \
    FLAT_TOP_NETLIST=$(ECO_TOP)/final/mci_top.v FLAT_LANE_NETLIST=$(ECO_LANE)/final/mci_lane.v \
    FLAT_TOP_SPEF=$(ECO_TOP)/final/mci_top.spef FLAT_LANE_SPEF=$(ECO_LANE)/final/mci_lane.spef \
    FLAT_SDC=constraints/mci_top_$(1).sdc FLAT_REPORTS=$(ECO)/flat \
    $(call STA_RUN,scripts/flat_timing.tcl,$(ECO)/flat/$(1)_$(2).log) > /dev/null 2>&1; \
    result=$$?; cat $(ECO)/flat/$(1)_$(2).txt 2>/dev/null || tail -3 $(ECO)/flat/$(1)_$(2).log; test $$result -eq 0

.PHONY: eco-flat-timing
eco-flat-timing: eco-lane eco-top
	@mkdir -p $(ECO)/flat
	@status=0; \
	$(call eco_flat,func,ss,$(SLOW_LIBS)) || status=1; \
	$(call eco_flat,func,ff,$(FAST_LIBS)) || status=1; \
	$(call eco_flat,shift,ss,$(SLOW_LIBS)) || status=1; \
	$(call eco_flat,shift,ff,$(FAST_LIBS)) || status=1; \
	grep -h "^FLAT TIMING" $(ECO)/flat/func_ss.txt $(ECO)/flat/func_ff.txt $(ECO)/flat/shift_ss.txt $(ECO)/flat/shift_ff.txt; \
	exit $$status

# Sign-off of both ECO levels, the lane first, since the top reads its report. One heavy run at a time.
eco-lane-signoff: eco-lane
	nice $(SIGNOFF) run signoff/mci_lane_eco.toml --record -j $(SIGNOFF_JOBS)

eco-top-signoff: eco-top
	nice $(SIGNOFF) run signoff/mci_top_eco.toml --record -j $(SIGNOFF_JOBS)

eco-signoff: eco-lane eco-top
	@status=0; \
	nice $(SIGNOFF) run signoff/mci_lane_eco.toml --record -j $(SIGNOFF_JOBS) || status=1; \
	nice $(SIGNOFF) run signoff/mci_top_eco.toml --record -j $(SIGNOFF_JOBS) || status=1; \
	exit $$status

# Release runs, after make signoff has written the record: each configuration under the release bars,
# which compare its figures with the record, in a folder of its own, the lanes first and then the tops.
RELEASE := build/release
.PHONY: release
release:
	@mkdir -p $(RELEASE)
	@status=0; \
	for pair in "mci_lane mci_lane_eco" "mci_top mci_top_eco"; do \
	    pids=""; \
	    for name in $$pair; do \
	        nice $(SIGNOFF) run signoff/$$name.toml --release -j $(SIGNOFF_HALF) --out $(RELEASE)/$$name \
	            > $(RELEASE)/$$name.log 2>&1 & \
	        pids="$$pids $$!"; \
	    done; \
	    for pid in $$pids; do wait $$pid || status=1; done; \
	done; \
	grep -h "^SIGNOFF" $(RELEASE)/*.log; \
	for name in mci_lane mci_lane_eco mci_top mci_top_eco; do \
	    grep -q "^SIGNOFF PASS" $(RELEASE)/$$name.log || status=1; \
	done; \
	exit $$status

# Scan shift through the ECO lane's netlist, by the frozen lane's chain table, since the ECO adds no flop.
.PHONY: eco-lane-scan
eco-lane-scan: eco-lane
	PLATFORM_DIR=$(PLATFORM_DIR) SCAN_NETLIST=$(ECO_LANE)/final/mci_lane.v SCAN_BUILD=$(abspath $(ECO)/scan) $(SCAN_RUN) mci_lane

# four-state reset check of the top with the patched RTL
.PHONY: eco-xcheck
eco-xcheck: $(ECO_SRC)/patched.stamp
	XCHECK_DESIGN=designs/mci_top_eco.json XCHECK_BUILD=$(abspath $(ECO)/xcheck) $(XCHECK_RUN)

# Lane report of the late change, each lane instance read from its own netlist
# netlists of both builds, one a lane instance; a call with INSTANCE,NETLIST puts NETLIST in place of that
# instance's ECO lane
eco_by_lane_inputs = --frozen-top $(TOP)/final/mci_top.v --eco-top $(ECO_TOP)/final/mci_top.v \
    $(foreach lane,$(LANE_INSTANCES),--frozen-lane $(lane)=$(LANE)/final/mci_lane.v \
    --eco-lane $(lane)=$(if $(filter $(lane),$(1)),$(2),$(ECO_LANE)/final/mci_lane.v))

# netlists of the spare island case in FOLDER; a call with FOLDER,INSTANCE,VARIANT gives that instance the
# variant's ECO lane
spare_case_inputs = --frozen-top $(1)/top/frozen.v --eco-top $(1)/top/eco.v \
    $(foreach lane,$(LANE_INSTANCES),--frozen-lane $(lane)=$(1)/lane/frozen.v \
    --eco-lane $(lane)=$(1)/lane/$(if $(filter $(lane),$(2)),$(3),eco).v)

# one case of the lane report: INPUTS NAME, into the cases folder, failing with the report's last line
lane_report_case = python3 scripts/eco_by_lane.py $(1) --out $(CHECKS)/cases/$(2).rst --list $(CHECKS)/cases/$(2).txt \
    > /dev/null 2> $(CHECKS)/cases/$(2).log || (tail -1 $(CHECKS)/cases/$(2).log; exit 1)

.PHONY: eco-by-lane eco-checks-cases
eco-by-lane: eco-lane eco-top
	@python3 scripts/eco_by_lane.py $(call eco_by_lane_inputs) --out $(ECO)/by_lane.rst --list $(ECO)/by_lane.txt

# The lane report must tell apart a lane with one changed cell, one added cell, another spare in use or the
# same spares wired otherwise, match new nets by their pins, and reject a netlist cut short or missing.
eco-checks-cases: eco-lane eco-top
	@mkdir -p $(CHECKS)/cases
	@sed -f tests/cases/eco_by_lane/inverter_to_buffer.sed $(ECO_LANE)/final/mci_lane.v > $(CHECKS)/cases/inverter_to_buffer.v
	@$(call lane_report_case,$(call eco_by_lane_inputs,u_lane3,$(CHECKS)/cases/inverter_to_buffer.v),inverter_to_buffer)
	@grep "^The changes in u_lane3 differ from those in u_lane0" $(CHECKS)/cases/inverter_to_buffer.rst \
	    || (echo "FAIL: the lane report missed the changed cell of u_lane3"; exit 1)
	@grep "^u_lane3 changed .* INVx1_ASAP7_75t_L -> BUFx2_ASAP7_75t_L$$" $(CHECKS)/cases/inverter_to_buffer.txt \
	    || (echo "FAIL: the lane report listed u_lane3 otherwise"; exit 1)
	@echo "pass: the lane report told u_lane3 with a changed cell apart"
	@sed -f tests/cases/eco_by_lane/added_buffer.sed $(ECO_LANE)/final/mci_lane.v > $(CHECKS)/cases/added_buffer.v
	@$(call lane_report_case,$(call eco_by_lane_inputs,u_lane2,$(CHECKS)/cases/added_buffer.v),added_buffer)
	@grep "^The changes in u_lane2 differ from those in u_lane0" $(CHECKS)/cases/added_buffer.rst \
	    || (echo "FAIL: the lane report missed the added cell of u_lane2"; exit 1)
	@grep "^u_lane2 added eco_case_buffer BUFx2_ASAP7_75t_R$$" $(CHECKS)/cases/added_buffer.txt \
	    || (echo "FAIL: the lane report did not name the added cell of u_lane2"; exit 1)
	@echo "pass: the lane report named the cell added to u_lane2"
	@python3 tests/cases/eco_by_lane/spare_island.py $(LANE)/final/mci_lane.v mci_lane $(CHECKS)/cases/spares/lane
	@python3 tests/cases/eco_by_lane/spare_island.py $(TOP)/final/mci_top.v mci_top $(CHECKS)/cases/spares/top
	@$(call lane_report_case,$(call spare_case_inputs,$(CHECKS)/cases/spares,u_lane4,eco_renamed),spares_renamed)
	@grep "^Every lane instance has exactly the changes of u_lane0" $(CHECKS)/cases/spares_renamed.rst \
	    || (echo "FAIL: the lane report told u_lane4 apart by the names of its new nets"; exit 1)
	@grep "^No instance is added, removed or resized" $(CHECKS)/cases/spares_renamed.rst \
	    || (echo "FAIL: the lane report found more than a change of connections"; exit 1)
	@test $$(grep -c "^u_lane[0-5] spare_used spare_case_INVx2_[12] INVx2_ASAP7_75t_R$$" $(CHECKS)/cases/spares_renamed.txt) = 12 \
	    && test $$(grep -c "^mci_top spare_used spare_case_INVx2_[12] INVx2_ASAP7_75t_R$$" $(CHECKS)/cases/spares_renamed.txt) = 2 \
	    || (echo "FAIL: the lane report did not list the two used spares of each lane and of the top"; exit 1)
	@echo "pass: the lane report listed 14 used spares and matched the new nets of u_lane4 by their pins"
	@$(call lane_report_case,$(call spare_case_inputs,$(CHECKS)/cases/spares,u_lane3,eco_other),spares_other)
	@grep "^The changes in u_lane3 differ from those in u_lane0" $(CHECKS)/cases/spares_other.rst \
	    || (echo "FAIL: the lane report missed the other spare of u_lane3"; exit 1)
	@grep "^u_lane3 spare_used spare_case_BUFx4_1 BUFx4_ASAP7_75t_R$$" $(CHECKS)/cases/spares_other.txt \
	    || (echo "FAIL: the lane report did not list the spare that u_lane3 uses"; exit 1)
	@echo "pass: the lane report told u_lane3 with another spare in use apart"
	@$(call lane_report_case,$(call spare_case_inputs,$(CHECKS)/cases/spares,u_lane5,eco_swapped),spares_swapped)
	@grep "^The changes in u_lane5 differ from those in u_lane0" $(CHECKS)/cases/spares_swapped.rst \
	    || (echo "FAIL: the lane report missed the spares of u_lane5 wired in the other order"; exit 1)
	@grep "^u_lane5 connection spare_case_INVx2_1/A spare_case_tie -> eco_late_case_1 (new net)$$" \
	    $(CHECKS)/cases/spares_swapped.txt || (echo "FAIL: the lane report listed u_lane5 otherwise"; exit 1)
	@echo "pass: the lane report told u_lane5 with the same spares wired otherwise apart"
	@sed -f tests/cases/eco_by_lane/no_endmodule.sed $(ECO_LANE)/final/mci_lane.v > $(CHECKS)/cases/no_endmodule.v
	@if python3 scripts/eco_by_lane.py $(call eco_by_lane_inputs,u_lane5,$(CHECKS)/cases/no_endmodule.v) \
	    --out $(CHECKS)/cases/no_endmodule.rst > /dev/null 2> $(CHECKS)/cases/no_endmodule.log; then \
	    echo "FAIL: the lane report read a netlist cut short"; exit 1; fi
	@grep "^FAIL: .*unexpected end of file" $(CHECKS)/cases/no_endmodule.log \
	    || (echo "FAIL: the lane report failed for another reason"; exit 1)
	@echo "pass: the lane report rejected the netlist cut short"
	@rm -f $(CHECKS)/cases/missing_lane.v
	@if python3 scripts/eco_by_lane.py $(call eco_by_lane_inputs,u_lane2,$(CHECKS)/cases/missing_lane.v) \
	    --out $(CHECKS)/cases/missing_lane.rst > /dev/null 2> $(CHECKS)/cases/missing_lane.log; then \
	    echo "FAIL: the lane report ran without the netlist of u_lane2"; exit 1; fi
	@grep "^FAIL: .*missing_lane.v: No such file" $(CHECKS)/cases/missing_lane.log \
	    || (echo "FAIL: the lane report failed for another reason"; exit 1)
	@echo "pass: the lane report rejected a missing lane netlist"

# The ECO stage must build a patch register from a spare flop: a case patch that holds two bits, wired into the
# frozen lane in a folder of its own, must use two spare SDFHx1 and add no cell.
FLOP_CASE := $(CHECKS)/cases/eco_spare_flop
.PHONY: eco-flop-case
eco-flop-case: $(LANE)/final/mci_lane.odb
	@mkdir -p $(FLOP_CASE)/synth $(FLOP_CASE)/eco
	@echo "spare flop case: synthesis of a patch with two registers on the spare types"
	@barred="$$(python3 scripts/spare_dont_use.py --keep "$(SPARE_TYPES)" --vt $(SPARE_VT) $(SLOW_LIBS))" || exit 1; \
	$(call synth_env,mci_occlusion_patch,,,tests/cases/eco_spare_flop/flop_patch.sv) SYNTH_OUT=$(FLOP_CASE)/synth \
	    SYNTH_SDC=tests/cases/eco_spare_flop/flop_patch_func.sdc SYNTH_DONT_USE="$(DONT_USE) $$barred" \
	    $(call SYNTH_RUN,$(FLOP_CASE)/synth) > $(FLOP_CASE)/synth.log 2>&1 || (tail -5 $(FLOP_CASE)/synth.log; exit 1)
	@$(call pnr_env,mci_lane) FLOW_RESULTS=$(FLOP_CASE)/eco ECO_PATCH_NETLIST=$(FLOP_CASE)/synth/mci_occlusion_patch.v \
	    ECO_CELLS=$(FLOP_CASE)/cells.tcl $(call PNR_RUN,flow/mci_lane/eco_patch.tcl,$(FLOP_CASE)/patch.log) > /dev/null \
	    || (tail -5 $(FLOP_CASE)/patch.log; exit 1)
	@echo "spare flop case: the patch wired into the frozen lane"
	@$(call pnr_env,mci_lane) $(call two_corners) FLOW_RESULTS=$(FLOP_CASE)/eco ECO_START=$(LANE)/final/mci_lane.odb \
	    ECO_START_SPEF=$(LANE)/final/mci_lane.spef ECO_CELLS=$(FLOP_CASE)/cells.tcl \
	    ECO_PORT_MAP=tests/cases/eco_spare_flop/flop_patch.map \
	    $(call PNR_RUN,flow/mci_lane/eco_metal.tcl,$(FLOP_CASE)/eco.log) > /dev/null || (tail -5 $(FLOP_CASE)/eco.log; exit 1)
	@grep -h "spares used by type" $(FLOP_CASE)/eco.log
	@grep -q "spares used by type:.*SDFHx1_ASAP7_75t_$(SPARE_VT) 2" $(FLOP_CASE)/eco.log \
	    || (echo "FAIL: the ECO stage did not take two spare flops for the patch's registers"; exit 1)
	@grep -q "eco done: 0 cells more than the start" $(FLOP_CASE)/eco.log \
	    || (echo "FAIL: the ECO stage added cells for the patch's registers"; exit 1)
	@echo "pass: the ECO stage built the patch's two registers from spare flops and added no cell"

# Mask layers of the ECO at each level against the frozen build. A change on metal and via layers alone passes,
# and a base layer that differs fails.
MASKS := $(ECO)/masks
MASK_CHECK = PLATFORM_DIR=$(PLATFORM_DIR) $(KLAYOUT_PYTHON) scripts/mask_layers.py
mask_layers = echo "mask layers of $(3)"; \
    $(MASK_CHECK) --frozen $(1)/final/$(3).gds --eco $(2)/final/$(3).gds --top $(3) --out $(MASKS)/$(3).rst \
    > $(MASKS)/$(3).log 2>&1; \
    result=$$?; grep -h "^MASKS\|^no masks\|^FAIL" $(MASKS)/$(3).log || tail -3 $(MASKS)/$(3).log; test $$result -eq 0

.PHONY: mask-layers mask-layers-case
mask-layers: eco-lane eco-top
	@mkdir -p $(MASKS)
	@status=0; \
	$(call mask_layers,$(LANE),$(ECO_LANE),mci_lane) || status=1; \
	$(call mask_layers,$(TOP),$(ECO_TOP),mci_top) || status=1; \
	exit $$status

# The mask check must pass the frozen lane against itself, fail the lane with one inverter moved by one
# placement site, on base layers, and refuse a GDS without the top cell that it is given.
MASK_CASES := $(MASKS)/cases
mask-layers-case: $(LANE)/final/mci_lane.gds
	@mkdir -p $(MASK_CASES)
	@echo "mask layers of the frozen lane against itself, which must pass"
	@$(MASK_CHECK) --frozen $< --eco $< --top mci_lane --out $(MASK_CASES)/identical.rst > $(MASK_CASES)/identical.log 2>&1 \
	    || (echo "FAIL: the mask check failed the lane against itself"; tail -3 $(MASK_CASES)/identical.log; exit 1)
	@grep "^MASKS mci_lane: no layer differs$$" $(MASK_CASES)/identical.log \
	    || (echo "FAIL: the mask check found a difference between the lane and itself"; exit 1)
	@echo "pass: no layer of the lane differs from itself"
	@echo "mask layers of the lane with one inverter moved by 0.054 um, which must fail"
	@$(KLAYOUT_PYTHON) tests/cases/mask_layers/move_one_cell.py $< $(MASK_CASES)/moved_cell.gds --top mci_lane \
	    --cell INVx1_ASAP7_75t_R --dx 0.054 > $(MASK_CASES)/moved_cell.log 2>&1 || (tail -3 $(MASK_CASES)/moved_cell.log; exit 1)
	@head -1 $(MASK_CASES)/moved_cell.log
	@$(MASK_CHECK) --frozen $< --eco $(MASK_CASES)/moved_cell.gds --top mci_lane --out $(MASK_CASES)/moved_cell.rst \
	    >> $(MASK_CASES)/moved_cell.log 2>&1; \
	    result=$$?; [ $$result -eq 1 ] || (echo "FAIL: the mask check ended with status $$result on the moved cell"; exit 1)
	@grep "mci_lane: 1 placement only in the frozen build, 1 only in the ECO build" $(MASK_CASES)/moved_cell.log > /dev/null \
	    || (echo "FAIL: the mask check did not find exactly one moved placement"; exit 1)
	@grep "^FAIL: base layers differ: .*Active" $(MASK_CASES)/moved_cell.log \
	    || (echo "FAIL: the mask check failed the moved cell for another reason"; grep "^FAIL" $(MASK_CASES)/moved_cell.log; exit 1)
	@echo "pass: the moved cell was rejected"
	@echo "mask layers of the lane GDS under the name mci_top, which must not run"
	@$(MASK_CHECK) --frozen $< --eco $< --top mci_top --out $(MASK_CASES)/no_top.rst > $(MASK_CASES)/no_top.log 2>&1; \
	    result=$$?; [ $$result -eq 2 ] || (echo "FAIL: the mask check ended with status $$result without its top cell"; exit 1)
	@grep "^FAIL: .* holds no cell mci_top" $(MASK_CASES)/no_top.log \
	    || (echo "FAIL: the mask check stopped for another reason"; tail -1 $(MASK_CASES)/no_top.log; exit 1)
	@test ! -e $(MASK_CASES)/no_top.rst || (echo "FAIL: the mask check wrote a report without its top cell"; exit 1)
	@echo "pass: the check refused to run without its top cell"

# Power of both builds by level and group from their sign-off runs, with the leakage at SS and the static
# timer checked against sign-off at TT. Run it after make signoff, or set POWER_SIGNOFF=build/release.
POWER_SIGNOFF ?= build/signoff
POWER := $(CHECKS)/power
.PHONY: power-report

# one level at one corner: BUILD LEVEL RUN CORNER LEVEL_FOLDER LIBS [LANE_LEF]
power_session = echo "power of $(2) at $(4), $(1) build"; rm -f $(POWER)/$(1)/$(2)_$(4).txt; \
    PLATFORM_DIR=$(PLATFORM_DIR) POWER_LEVEL=$(2) POWER_CORNER=$(4) POWER_RUN=$(POWER_SIGNOFF)/$(3) \
    POWER_NETLIST=$(5)/final/$(2).v POWER_SPEF=$(5)/final/$(2).spef POWER_LIBS="$(6)" \
    POWER_MACRO_LEFS="$(MACRO_LEFS) $(7)" POWER_REPORTS=$(POWER)/$(1) \
    $(call STA_RUN,scripts/leakage_corner.tcl,$(POWER)/$(1)/$(2)_$(4).log) > /dev/null 2>&1; \
    result=$$?; grep -h "^FAIL\|^POWER CORNER" $(POWER)/$(1)/$(2)_$(4).txt 2>/dev/null || tail -3 $(POWER)/$(1)/$(2)_$(4).log; \
    test $$result -eq 0

# both levels of one build at SS and TT: BUILD LANE_NAME TOP_NAME LANE_RESULTS TOP_RESULTS
power_build = $(call power_session,$(1),mci_lane,$(2),ss,$(4),$(SLOW_LIBS)) || status=1; \
    $(call power_session,$(1),mci_lane,$(2),tt,$(4),$(TYPICAL_LIBS)) || status=1; \
    $(call power_session,$(1),mci_top,$(3),ss,$(5),$(SLOW_LIBS) $(4)/views/mci_lane_ss.lib,$(4)/views/mci_lane.lef) || status=1; \
    $(call power_session,$(1),mci_top,$(3),tt,$(5),$(TYPICAL_LIBS) $(4)/views/mci_lane_tt.lib,$(4)/views/mci_lane.lef) || status=1;

power-report:
	@mkdir -p $(POWER)/frozen $(POWER)/eco
	@status=0; \
	$(call power_build,frozen,mci_lane,mci_top,$(LANE),$(TOP)) \
	$(call power_build,eco,mci_lane_eco,mci_top_eco,$(ECO_LANE),$(ECO_TOP)) \
	test $$status -eq 0
	@python3 scripts/power_summary.py --build frozen --lane $(POWER_SIGNOFF)/mci_lane --top $(POWER_SIGNOFF)/mci_top \
	    --build ECO --lane $(POWER_SIGNOFF)/mci_lane_eco --top $(POWER_SIGNOFF)/mci_top_eco \
	    $(foreach build,frozen eco,$(foreach level,mci_lane mci_top,$(foreach corner,ss tt, \
	    --corner $(POWER)/$(build)/$(level)_$(corner).tsv))) --out $(POWER)/power.rst

# views for chip integration
include handoff.mk

# the eight-lane derivative
include eight.mk

# The six-lane block's four final DEFs against release 1.5's, for a release of the derivative
.PHONY: six-defs-check
six-defs-check: lane-final top-final eco-lane eco-top
	@grep -v "^#" runs/release-1.5-defs.md5 | md5sum --check --strict \
	    || (echo "FAIL: a final DEF of the six-lane block differs from release 1.5's"; exit 1)
	@echo "pass: the six-lane block's four final DEFs equal release 1.5's"
