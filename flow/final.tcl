# Final stage shared by both levels

set ::clock_tree_built 1
load_stage $::env(FINAL_FROM)
set final $results/final
file mkdir $final

# Write the database and DEF before extraction, which drops the router's patches.
# The netlists leave out taps, fill and decaps.
set physical_only_cells {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical_only_cells [$master getName] }
    }
}
write_db $final/$block.odb
write_def $final/$block.def
write_verilog -remove_cells $physical_only_cells $final/$block.v
write_verilog -include_pwr_gnd -remove_cells $physical_only_cells $final/${block}_power.v

# extracted timing at both corners
# Time from the written SPEF, since the session's own annotation after extraction reads far faster clocks.
extract_for_timing $final/$block.spef

# A product may read its constraints again once extracted (time_from_extraction), so that the port budgets
# count from the extracted clock arrivals, as sign-off's do.
if {[info exists time_from_extraction]} { read_sdc $::env(FLOW_SDC) }
write_sdc $final/${block}_func.sdc
report_stage final
foreach corner {ss ff} {
    set file $results/reports/final_$corner.rpt
    report_checks -path_delay max -scene $corner -group_path_count 5 -format full_clock_expanded > $file
    report_checks -path_delay min -scene $corner -group_path_count 5 -format full_clock_expanded >> $file
}
report_clock_skew > $results/reports/final_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/final_electrical.rpt

# placement, wiring and antenna checks
check_placement -verbose
set antennas [check_antennas -report_file $results/reports/final_antenna.rpt]
check_macros
check_supplies
log_step "final: wns [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps, $antennas antenna violations"
