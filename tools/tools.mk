# Tool commands for the Makefile

# synthesis
SYNTH_RUN = gatesyn --run-record $(1)/run-record.json tools/synth.tcl

# place and route; a script runs once and exits, with estimates that follow the extraction rules and the
# tool's own options
PNR_RUN = FLOW_ESTIMATE_HOOK=tools/hooks/estimates.tcl FLOW_OPTIONS_HOOK=tools/hooks/options.tcl laypnr -threads $(THREADS) -no_splash -exit -log $(2) $(1)

# extraction of the top's routed layout for timing, by the extractor that sign-off uses, since the place-and-route
# tool's own read long wires over the lanes differently (runs/top-clock-trunk.rst)
RCX_RUN = openroad -no_splash -no_init -threads 1 -exit

# equivalence of a placed netlist with the synthesized one: TOP NETLIST GOLDEN WORK THREADS -- LIBS
EQUIV_RUN = tools/equiv.sh

# equivalence of a synthesized netlist with its RTL: TOP NETLIST STAGES WORK THREADS -- LIBS -- RTL
EQUIV_RTL_RUN = tools/equiv_rtl.sh

# sign-off command
SIGNOFF = signoff

# simulator
SIM_RUN = poppy sim

# message codes that mean a constraint named nothing or was dropped
PNR_LOG_CHECK = tools/hooks/check_pnr_log.sh

# four-state reset check of the top, and scan shift through a level's netlist
XCHECK_RUN = tools/xcheck_reset.sh
SCAN_RUN = tools/scan_shift.sh

# flat timing of the assembled top, on four threads
STA_RUN = laypnr -threads 4 -no_splash -exit -log $(2) $(1)
