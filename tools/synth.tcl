# Synthesis script

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# read libraries, cells first and macros last
read_liberty -dont_use $::env(SYNTH_DONT_USE) $::env(SYNTH_LIBS)
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(SYNTH_LEFS)

# Keep every register of the source, so the register-level checks pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# read sources
set options {}
foreach box $::env(SYNTH_BLACKBOX) { lappend options -blackbox $box }
read_rtl -top $top {*}$options {*}$::env(SYNTH_FILES)

# read constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# build
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# write netlist and reports
write_netlist $out/$top.v
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 -group_path_count 5 > $out/paths.rpt
report_wns > $out/wns.rpt
report_tns > $out/tns.rpt
