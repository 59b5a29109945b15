# Hand-off of both levels, frozen and ECO builds

# This file uses the Makefile's own names of the build folders, so include it after the ECO rules.
ifndef ECO_TOP
$(error include handoff.mk at the end of the Makefile)
endif

HANDOFF ?= $(PRODUCT_DIR)/handoff
HANDOFF_LOGS = $(HANDOFF)/logs
HANDOFF_RECORDS = $(HANDOFF)/readback
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# The sessions are short, so four threads serve.
HANDOFF_THREADS ?= 4
$(HANDOFF)/%: THREADS = $(HANDOFF_THREADS)

# Drivers with loads that may lack parasitics in a SPEF. Outputs that load nothing have no wire and are not counted.
HANDOFF_UNANNOTATED_LIMIT := 0

# The hand-off names the final files by their full paths, which no rule makes, so it follows a new build of
# either level but never starts one. Build the design first (make lane-final top-final eco-lane eco-top).
final_file = $(CURDIR)/$(1)/final/$(2)
final_copies = $(1).gds $(1).v $(1)_power.v $(1).spef $(1)_func.sdc
view_files = $(1).lef $(1)_ss.lib $(1)_tt.lib $(1)_ff.lib
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(2)/,$(call final_copies,$(2)) $(call view_files,$(2)) $(2)_shift.sdc $(2).pins)
corner_libs_of = $(if $(filter ss,$(1)),$(SLOW_LIBS),$(if $(filter tt,$(1)),$(TYPICAL_LIBS),$(FAST_LIBS)))

# The top's timing models are written from its functional constraints without the driving cell.
$(HANDOFF_LOGS)/mci_top_view.sdc: constraints/mci_top_func.sdc
	@mkdir -p $(@D)
	@sed '/set_driving_cell/d' $< > $@

# one corner's views of the top: BUILD TOP_RESULTS LANE_VIEWS CORNER
top_view_session = MCI_VIEW_SDC=1 VIEW_CORNER=$(4) HANDOFF_VIEWS=$(HANDOFF)/$(1)/mci_top \
    $(call pnr_env,mci_top,$(3)/mci_lane_$(4).lib,$(3)/mci_lane.lef,$(call corner_libs_of,$(4))) \
    FLOW_RESULTS=$(2) FLOW_SDC=$(HANDOFF_LOGS)/mci_top_view.sdc \
    $(call PNR_RUN,flow/handoff/views.tcl,$(HANDOFF_LOGS)/$(1)_mci_top_views_$(4).log) > /dev/null \
    || (tail -20 $(HANDOFF_LOGS)/$(1)_mci_top_views_$(4).log; exit 1); \
    $(PNR_LOG_CHECK) $(HANDOFF_LOGS)/$(1)_mci_top_views_$(4).log

# Run a read-back, whose output goes to LOG, and keep its progress lines as the RECORD only if it passed:
# RECORD LOG COMMAND. The templates below call it from their recipes.
readback = rm -f $(2); $(3); status=$$?; \
    grep -E '^(pass|FAIL): ' $(2) 2>/dev/null || tail -5 $(2) 2>/dev/null; \
    if [ $$status -ne 0 ] || ! grep -q '^pass: ' $(2); then echo "FAIL: read-back $(notdir $(1)), see $(2)"; exit 1; fi; \
    sed -n -E 's/^\[[0-9:]+\] //p; /^pass: /p' $(2) > $(1)

# Files of one level in one build: BUILD LEVEL RESULTS
define handoff_level
# copies of the final files
$(addprefix $(HANDOFF)/$(1)/$(2)/,$(call final_copies,$(2))): $(HANDOFF)/$(1)/$(2)/%: $(call final_file,$(3),%)
	@mkdir -p $$(@D)
	cp $$< $$@

# the pin order file that placed the level's pins
$(HANDOFF)/$(1)/$(2)/$(2).pins: $(call pin_file,$(2))
	@mkdir -p $$(@D)
	cp $$< $$@

# Shift-mode constraints, written on the final database as the final stage writes the functional ones.
# The top reads the lane's hand-off views.
$(HANDOFF)/$(1)/$(2)/$(2)_shift.sdc: $(call final_file,$(3),$(2).odb) $(call final_file,$(3),$(2).spef) \
    $(if $(filter mci_top,$(2)),$(addprefix $(HANDOFF)/$(1)/mci_lane/,$(call view_files,mci_lane))) \
    $(call shift_sdc,$(2)) flow/handoff/sdc.tcl
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	@echo "shift constraints of $(2), $(1) build"
	@HANDOFF_SDC=$$@.part $(if $(filter mci_top,$(2)), \
	    $(call pnr_env,mci_top,$(HANDOFF)/$(1)/mci_lane/mci_lane_ss.lib,$(HANDOFF)/$(1)/mci_lane/mci_lane.lef) \
	    $(call two_corners,$(HANDOFF)/$(1)/mci_lane/mci_lane_ff.lib), $(call pnr_env,mci_lane) $(call two_corners)) \
	    FLOW_RESULTS=$(3) FLOW_SDC=$(call shift_sdc,$(2)) \
	    $$(call PNR_RUN,flow/handoff/sdc.tcl,$(HANDOFF_LOGS)/$(1)_$(2)_shift_sdc.log) > /dev/null \
	    || (tail -20 $(HANDOFF_LOGS)/$(1)_$(2)_shift_sdc.log; exit 1)
	@$(PNR_LOG_CHECK) $(HANDOFF_LOGS)/$(1)_$(2)_shift_sdc.log
	@mv $$@.part $$@

# read-back of the GDS by KLayout, against the level's LEF and those of the blocks it places
$(HANDOFF_RECORDS)/$(1)_$(2)_gds.txt: $(HANDOFF)/$(1)/$(2)/$(2).gds $(HANDOFF)/$(1)/$(2)/$(2).lef \
    $(if $(filter mci_top,$(2)),$(HANDOFF)/$(1)/mci_lane/mci_lane.lef) scripts/check_gds.py
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	@echo "read-back of $(2).gds, $(1) build"
	@$$(call readback,$$@,$(HANDOFF_LOGS)/$(1)_$(2)_gds.log,$(KLAYOUT_PYTHON) scripts/check_gds.py \
	    $(HANDOFF)/$(1)/$(2)/$(2).gds $(HANDOFF)/$(1)/$(2)/$(2).lef \
	    $(if $(filter mci_top,$(2)),$(HANDOFF)/$(1)/mci_lane/mci_lane.lef) --black-boxes "fakeram_*" \
	    > $(HANDOFF_LOGS)/$(1)_$(2)_gds.log 2>&1)

# read-back of the LEF and the Liberty of every corner in a placed and timed wrapper
$(HANDOFF_RECORDS)/$(1)_$(2)_views.txt: $(addprefix $(HANDOFF)/$(1)/$(2)/,$(call view_files,$(2))) \
    flow/handoff/read_views.tcl
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	@echo "read-back of $(2).lef and its Liberty, $(1) build"
	@$$(call readback,$$@,$(HANDOFF_LOGS)/$(1)_$(2)_views.log,HANDOFF_BLOCK=$(2) HANDOFF_VIEWS=$(HANDOFF)/$(1)/$(2) \
	    HANDOFF_WORK=$(HANDOFF_LOGS)/$(1)_$(2)_wrapper PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(call STA_RUN,flow/handoff/read_views.tcl,$(HANDOFF_LOGS)/$(1)_$(2)_views.log) > /dev/null 2>&1)

# Read-back of the netlists, linked against the Liberty alone: the one without supply pins with the SPEF and
# each mode's SDC, the one with supply pins on its own. The top links against the lane's hand-off model.
$(1)_$(2)_LINK := HANDOFF_BLOCK=$(2) HANDOFF_LIBS="$(SLOW_LIBS) $(if $(filter mci_top,$(2)),$(HANDOFF)/$(1)/mci_lane/mci_lane_ss.lib)"

$(HANDOFF_RECORDS)/$(1)_$(2)_func.txt $(HANDOFF_RECORDS)/$(1)_$(2)_shift.txt: $(HANDOFF_RECORDS)/$(1)_$(2)_%.txt: \
    $(HANDOFF)/$(1)/$(2)/$(2).v $(HANDOFF)/$(1)/$(2)/$(2).spef $(HANDOFF)/$(1)/$(2)/$(2)_%.sdc \
    $(HANDOFF)/$(1)/mci_lane/mci_lane_ss.lib flow/handoff/read_netlist.tcl
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	@echo "read-back of $(2).v, $(2).spef and $(2)_$$*.sdc, $(1) build"
	@$$(call readback,$$@,$(HANDOFF_LOGS)/$(1)_$(2)_$$*.log,$$($(1)_$(2)_LINK) HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(2)/$(2).v \
	    HANDOFF_SPEF=$(HANDOFF)/$(1)/$(2)/$(2).spef HANDOFF_UNANNOTATED_LIMIT=$(HANDOFF_UNANNOTATED_LIMIT) \
	    HANDOFF_SDC=$(HANDOFF)/$(1)/$(2)/$(2)_$$*.sdc \
	    $(call STA_RUN,flow/handoff/read_netlist.tcl,$(HANDOFF_LOGS)/$(1)_$(2)_$$*.log) > /dev/null 2>&1)

$(HANDOFF_RECORDS)/$(1)_$(2)_power.txt: $(HANDOFF)/$(1)/$(2)/$(2)_power.v $(HANDOFF)/$(1)/mci_lane/mci_lane_ss.lib \
    flow/handoff/read_netlist.tcl
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	@echo "read-back of $(2)_power.v, $(1) build"
	@$$(call readback,$$@,$(HANDOFF_LOGS)/$(1)_$(2)_power.log,$$($(1)_$(2)_LINK) \
	    HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(2)/$(2)_power.v HANDOFF_SUPPLY_PORTS=2 \
	    $(call STA_RUN,flow/handoff/read_netlist.tcl,$(HANDOFF_LOGS)/$(1)_$(2)_power.log) > /dev/null 2>&1)
endef

# The lane's views are copies of those the top was built with; the top's are written here, each corner in
# a session of its own with the lane's views of that corner: BUILD TOP_RESULTS LANE_RESULTS
define handoff_views
$(addprefix $(HANDOFF)/$(1)/mci_lane/,$(call view_files,mci_lane)): $(HANDOFF)/$(1)/mci_lane/%: $(CURDIR)/$(3)/views/%
	@mkdir -p $$(@D)
	cp $$< $$@

$(addprefix $(HANDOFF)/$(1)/mci_top/,$(call view_files,mci_top)) &: $(call final_file,$(2),mci_top.odb) \
    $(call final_file,$(2),mci_top.spef) $(addprefix $(HANDOFF)/$(1)/mci_lane/,$(call view_files,mci_lane)) \
    $(HANDOFF_LOGS)/mci_top_view.sdc flow/handoff/views.tcl
	@mkdir -p $(HANDOFF)/$(1)/mci_top
	@echo "views of mci_top, $(1) build"
	@rm -f $(addprefix $(HANDOFF)/$(1)/mci_top/,$(call view_files,mci_top))
	@$$(call top_view_session,$(1),$(2),$(HANDOFF)/$(1)/mci_lane,ss)
	@$$(call top_view_session,$(1),$(2),$(HANDOFF)/$(1)/mci_lane,tt)
	@$$(call top_view_session,$(1),$(2),$(HANDOFF)/$(1)/mci_lane,ff)
endef

ifeq ($(PRODUCT),eight)
$(eval $(call handoff_level,eight,mci_lane,$(LANE)))
$(eval $(call handoff_level,eight,mci_top,$(TOP)))
$(eval $(call handoff_views,eight,$(TOP),$(LANE)))
HANDOFF_BUILDS := eight
else
$(eval $(call handoff_level,frozen,mci_lane,$(LANE)))
$(eval $(call handoff_level,frozen,mci_top,$(TOP)))
$(eval $(call handoff_views,frozen,$(TOP),$(LANE)))
$(eval $(call handoff_level,eco,mci_lane,$(ECO_LANE)))
$(eval $(call handoff_level,eco,mci_top,$(ECO_TOP)))
$(eval $(call handoff_views,eco,$(ECO_TOP),$(ECO_LANE)))
HANDOFF_BUILDS := frozen eco
endif
HANDOFF_LEVELS := mci_lane mci_top
HANDOFF_CHECKS := gds views func shift power
HANDOFF_DELIVERED := $(foreach build,$(HANDOFF_BUILDS),$(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(build),$(level))))
HANDOFF_READBACKS := $(foreach build,$(HANDOFF_BUILDS),$(foreach level,$(HANDOFF_LEVELS),\
    $(foreach check,$(HANDOFF_CHECKS),$(HANDOFF_RECORDS)/$(build)_$(level)_$(check).txt)))

# Each copy must still equal its source when the manifest is written, and each level's final stage must have
# ended: the stage writes the GDS after the database, and the lane's views after its GDS. The ECO keeps the
# lane's LEF and the top's own layout, so the two builds must also agree on those, as the ECO rules require.
copy_pairs = $(foreach file,$(call final_copies,$(3)),$(call final_file,$(2),$(file))=$(HANDOFF)/$(1)/$(3)/$(file))
view_pairs = $(foreach file,$(call view_files,mci_lane),$(CURDIR)/$(2)/views/$(file)=$(HANDOFF)/$(1)/mci_lane/$(file)) \
    $(foreach level,mci_lane mci_top,$(CURDIR)/$(call pin_file,$(level))=$(HANDOFF)/$(1)/$(level)/$(level).pins)
ifeq ($(PRODUCT),eight)
HANDOFF_COPIES := $(call copy_pairs,eight,$(LANE),mci_lane) $(call view_pairs,eight,$(LANE)) $(call copy_pairs,eight,$(TOP),mci_top)
HANDOFF_STAGES := $(foreach results,$(LANE) $(TOP),\
    $(call final_file,$(results),$(notdir $(results)).odb)=$(call final_file,$(results),$(notdir $(results)).gds)) \
    $(call final_file,$(LANE),mci_lane.gds)=$(CURDIR)/$(LANE)/views/mci_lane.lef
HANDOFF_KEPT :=
else
HANDOFF_COPIES := $(call copy_pairs,frozen,$(LANE),mci_lane) $(call view_pairs,frozen,$(LANE)) $(call copy_pairs,frozen,$(TOP),mci_top) \
    $(call copy_pairs,eco,$(ECO_LANE),mci_lane) $(call view_pairs,eco,$(ECO_LANE)) $(call copy_pairs,eco,$(ECO_TOP),mci_top)
HANDOFF_STAGES := $(foreach results,$(LANE) $(TOP) $(ECO_LANE) $(ECO_TOP),\
    $(call final_file,$(results),$(notdir $(results)).odb)=$(call final_file,$(results),$(notdir $(results)).gds)) \
    $(foreach results,$(LANE) $(ECO_LANE),$(call final_file,$(results),mci_lane.gds)=$(CURDIR)/$(results)/views/mci_lane.lef)
HANDOFF_KEPT := $(call final_file,$(TOP),mci_top.def)=$(call final_file,$(ECO_TOP),mci_top.def) \
    $(CURDIR)/$(LANE)/views/mci_lane.lef=$(CURDIR)/$(ECO_LANE)/views/mci_lane.lef
endif
check_sources = for pair in $(HANDOFF_COPIES); do cmp -s $${pair%%=*} $${pair\#*=} \
        || { echo "FAIL: $${pair\#*=} differs from $${pair%%=*}; delete it and run make handoff again"; exit 1; }; done; \
    for pair in $(HANDOFF_STAGES); do [ ! $${pair%%=*} -nt $${pair\#*=} ] \
        || { echo "FAIL: $${pair\#*=} is older than $${pair%%=*}, so that level's build has not ended"; exit 1; }; done; \
    for pair in $(HANDOFF_KEPT); do cmp -s $${pair%%=*} $${pair\#*=} \
        || { echo "FAIL: $${pair\#*=} differs from $${pair%%=*}, so the ECO build is older than the frozen one; run make eco-lane eco-top"; exit 1; }; done

# the record of every read-back, the guide and the manifest
$(HANDOFF)/readback.txt: $(HANDOFF_READBACKS)
	@for record in $^; do echo "$$(basename $$record .txt)"; sed 's/^/    /' $$record; done > $@

$(HANDOFF)/README.rst: doc/handoff.rst
	cp $< $@

$(HANDOFF)/manifest.tsv: $(HANDOFF_DELIVERED) $(HANDOFF)/readback.txt $(HANDOFF)/README.rst scripts/handoff_manifest.sh FORCE
	@rm -f $@
	@$(check_sources)
	@scripts/handoff_manifest.sh $(HANDOFF) $(HANDOFF)/README.rst $(HANDOFF)/readback.txt $(HANDOFF_DELIVERED) > $@.part
	@mv $@.part $@
	@echo "hand-off of $(words $(HANDOFF_DELIVERED)) files in $(HANDOFF), tree $$(sed -n 's/^# tree\t//p' $@) at $$(sed -n 's/^# commit\t//p' $@ | cut -c1-7)"

.PHONY: handoff handoff-cases
handoff: $(HANDOFF)/manifest.tsv

# Each read-back must reject a bad copy of one of the frozen lane's files: a truncated Liberty, the slow model
# passed off as the fast one, a LEF outline that the GDS does not fill, a cell that no Liberty file holds, a
# SPEF without a thousand of its nets and an SDC that names a missing port.
HANDOFF_CASES = $(CHECKS)/handoff-cases
case_lane = $(HANDOFF)/frozen/mci_lane

# The case passes when the read-back fails with the given message: NAME LOG MESSAGE COMMAND
handoff_case = echo "read-back of $(1), which it must reject"; rm -f $(2); \
    if $(4); then echo "FAIL: the read-back passed $(1)"; exit 1; fi; \
    grep -q "$(3)" $(2) || (echo "FAIL: the read-back failed on $(1) for another reason"; tail -3 $(2); exit 1); \
    echo "pass: $(1) rejected: $$(sed -n 's/^FAIL: //p' $(2) | head -1 | cut -c1-160)"

case_views = HANDOFF_BLOCK=mci_lane HANDOFF_VIEWS=$(1) HANDOFF_WORK=$(1)/wrapper PLATFORM_DIR=$(PLATFORM_DIR) \
    $(call STA_RUN,flow/handoff/read_views.tcl,$(1)/read_views.log) > /dev/null 2>&1
case_netlist = HANDOFF_BLOCK=mci_lane HANDOFF_LIBS="$(SLOW_LIBS)" HANDOFF_NETLIST=$(2) $(3) \
    $(call STA_RUN,flow/handoff/read_netlist.tcl,$(HANDOFF_CASES)/$(1).log) > /dev/null 2>&1

handoff-cases: $(call handoff_files,frozen,mci_lane)
	@rm -rf $(HANDOFF_CASES)
	@mkdir -p $(HANDOFF_CASES)/truncated $(HANDOFF_CASES)/slow_as_fast
	@cp $(addprefix $(case_lane)/,$(call view_files,mci_lane)) $(HANDOFF_CASES)/truncated/
	@head -c 1000000 $(case_lane)/mci_lane_ss.lib > $(HANDOFF_CASES)/truncated/mci_lane_ss.lib
	@$(call handoff_case,a truncated Liberty,$(HANDOFF_CASES)/truncated/read_views.log,mci_lane_ss.lib cannot be read,\
	    $(call case_views,$(HANDOFF_CASES)/truncated))
	@cp $(addprefix $(case_lane)/,$(call view_files,mci_lane)) $(HANDOFF_CASES)/slow_as_fast/
	@sed -f tests/cases/handoff/slow_as_fast.sed $(case_lane)/mci_lane_ss.lib > $(HANDOFF_CASES)/slow_as_fast/mci_lane_ff.lib
	@$(call handoff_case,the slow model as the fast one,$(HANDOFF_CASES)/slow_as_fast/read_views.log,do not fall from SS to FF,\
	    $(call case_views,$(HANDOFF_CASES)/slow_as_fast))
	@sed -f tests/cases/handoff/wide_outline.sed $(case_lane)/mci_lane.lef > $(HANDOFF_CASES)/wide_outline.lef
	@$(call handoff_case,a LEF outline wider than the GDS,$(HANDOFF_CASES)/wide_outline.log,the LEF outline is,\
	    $(KLAYOUT_PYTHON) scripts/check_gds.py $(case_lane)/mci_lane.gds $(HANDOFF_CASES)/wide_outline.lef \
	    --black-boxes "fakeram_*" > $(HANDOFF_CASES)/wide_outline.log 2>&1)
	@sed -f tests/cases/handoff/unknown_cell.sed $(case_lane)/mci_lane.v > $(HANDOFF_CASES)/unknown_cell.v
	@$(call handoff_case,a netlist with an unknown cell,$(HANDOFF_CASES)/unknown_cell.log,has cells that no Liberty file gives,\
	    $(call case_netlist,unknown_cell,$(HANDOFF_CASES)/unknown_cell.v))
	@sed -f tests/cases/handoff/missing_nets.sed $(case_lane)/mci_lane.spef > $(HANDOFF_CASES)/missing_nets.spef
	@$(call handoff_case,a SPEF without a thousand nets,$(HANDOFF_CASES)/missing_nets.log,drivers with loads lack parasitics,\
	    $(call case_netlist,missing_nets,$(case_lane)/mci_lane.v,HANDOFF_SPEF=$(HANDOFF_CASES)/missing_nets.spef \
	    HANDOFF_UNANNOTATED_LIMIT=$(HANDOFF_UNANNOTATED_LIMIT)))
	@sed -f tests/cases/handoff/unknown_port.sed $(case_lane)/mci_lane_func.sdc > $(HANDOFF_CASES)/unknown_port.sdc
	@$(call handoff_case,an SDC that names a missing port,$(HANDOFF_CASES)/unknown_port.log,unknown_port.sdc gives,\
	    $(call case_netlist,unknown_port,$(case_lane)/mci_lane.v,HANDOFF_SDC=$(HANDOFF_CASES)/unknown_port.sdc))
