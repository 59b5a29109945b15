# Lane views for the top

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/mci_lane/setup.tcl
set views $results/views
file mkdir $views

# The constraints are read without driving cells (MCI_VIEW_SDC), which would be counted into every arc.
set ::clock_tree_built 1
load_stage final/$block
read_spef $results/final/$block.spef

# One corner's timing model a session, since a session with several gives every view the slow clock-to-output.
set corner $::env(VIEW_CORNER)
write_timing_model -library_name ${block}_$corner $views/${block}_$corner.lib

# Write the clock insertion from clk to the registers, which the top balances its own registers against.
set late {}
set early {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match fakeram* [get_property [get_property $pin instance] ref_name]]} continue
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
}
proc mean {values} {
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    expr {$sum / [llength $values]}
}
set sorted [lsort -real $late]
set file [open $views/${block}_${corner}_clock.txt w]
puts $file "# clock insertion of $block at $corner, clk to register clock pins, ps, late and early derates"
puts $file [format "registers %d\nmean %.1f\nmin %.1f\nmax %.1f\nearly_mean %.1f" [llength $late] [mean $late] \
    [lindex $sorted 0] [lindex $sorted end] [mean $early]]
close $file

if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/$block.lef
}
log_step "$corner views of $block written from the routed lane"
