# Flow against sign-off extraction

# Times the worst setup endpoints at SS on the flow's own SPEF and on a second SPEF of the same layout,
# so that a gap between the flow's and sign-off's slack can be laid at the parasitics or elsewhere.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set count $::env(PATHS)

# worst endpoints on the flow's SPEF
read_spef $::env(SPEF_FLOW)
set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
set rows {}
foreach path $paths {
    set pin [get_full_name [get_property $path endpoint]]
    lappend rows [list $pin [get_property $path slack]]
}
puts "read [llength $rows] endpoints on the flow's SPEF"

# the same endpoints on the second SPEF
read_spef $::env(SPEF_OTHER)
set out [open $::env(OUT) w]
puts $out "endpoint\tflow_ps\tother_ps\tdelta_ps"
set deltas {}
foreach row $rows {
    lassign $row pin flow_slack
    set other [get_property [lindex [find_timing_paths -to $pin -path_delay max] 0] slack]
    set delta [expr {$other - $flow_slack}]
    lappend deltas $delta
    puts $out [format "%s\t%.1f\t%.1f\t%.1f" $pin $flow_slack $other $delta]
}
close $out
if {![llength $deltas]} { puts "CORRELATION FAIL: no paths"; exit 1 }
set sorted [lsort -real $deltas]
set sum 0.0
foreach delta $deltas { set sum [expr {$sum + $delta}] }
puts [format "CORRELATION %d endpoints: other minus flow, mean %.1f ps, min %.1f ps, max %.1f ps" \
    [llength $deltas] [expr {$sum / [llength $deltas]}] [lindex $sorted 0] [lindex $sorted end]]
