# Clock balance of the routed top with the lanes, flat

# One corner a session: the mean clock arrival of the top's registers and of each lane's, late at SS and
# early at FF, with both levels' extracted parasitics, as flat timing reads them.
set platform $::env(PLATFORM_DIR)
set corner $::env(BALANCE_CORNER)
set lanes {}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach lef $::env(BALANCE_MACRO_LEFS) { read_lef $lef }
foreach lib $::env(BALANCE_LIBS) { read_liberty $lib }
read_verilog $::env(BALANCE_LANE_NETLIST)
read_verilog $::env(BALANCE_TOP_NETLIST)
link_design -hier mci_top

foreach inst [[ord::get_db_block] getInsts] {
    set head [lindex [split [$inst getName] /] 0]
    if {$head in $::env(BALANCE_LANES) && $head ni $lanes} { lappend lanes $head }
}
set lanes [lsort -dictionary $lanes]
if {[llength $lanes] != [llength $::env(BALANCE_LANES)]} {
    puts "FAIL: found [llength $lanes] of the lane instances $::env(BALANCE_LANES) with cells"
    exit 1
}

read_spef $::env(BALANCE_TOP_SPEF)
foreach lane $lanes { read_spef -path $lane $::env(BALANCE_LANE_SPEF) }
set ::clock_tree_built 1
read_sdc $::env(BALANCE_SDC)
set_propagated_clock [all_clocks]

# mean arrival of each level's registers
set property [expr {$corner eq "ss" ? "arrival_max_rise" : "arrival_min_rise"}]
set sums [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set head [lindex [split [get_full_name $pin] /] 0]
    set level [expr {$head in $lanes ? $head : "top"}]
    dict lappend sums $level [get_property $pin $property]
}
set out [open $::env(BALANCE_OUT) w]
puts $out "# mean register clock arrival in ps at $corner, [expr {$corner eq "ss" ? "late" : "early"}], flat"
foreach level [concat top $lanes] {
    set values [dict get $sums $level]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    puts $out [format "%s %.2f %d" $level $mean [llength $values]]
    puts [format "%s: %.1f ps over %d registers" $level $mean [llength $values]]
}
close $out
