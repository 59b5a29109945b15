# Clock insertion of the top

set platform $::env(PLATFORM_DIR)
set corner [string toupper $::env(CORNER)]
set lane_master mci_lane
set out [open $::env(OUT) w]

# Print each line and keep it in the report.
proc say {text} {
    puts $text
    puts $::out $text
    flush $::out
}

proc fail {text} {
    say "CLOCK INSERTION FAIL: $::corner, $text"
    exit 1
}

proc mean {values} {
    if {![llength $values]} { return 0.0 }
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Read the lane's insertion from clk to its registers, late and early, as its view session wrote it.
set file [open $::env(LANE_CLOCK)]
set text [read $file]
close $file
foreach key {mean early_mean registers} {
    if {![regexp "\n$key (\[0-9.\]+)" $text -> value]} { fail "no $key in $::env(LANE_CLOCK)" }
    set lane_view($key) $value
}
set lane_view(mid) [expr {($lane_view(mean) + $lane_view(early_mean)) / 2.0}]

# Read one corner's cells, the SRAM and the lane's view of that corner.
say "$corner: reading the top's final database and its parasitics"
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Take every register clock pin, late, early and midway, the lanes' clk pins apart.
say "$corner: timing the clock"
set top_late {}
set top_early {}
set top_mid {}
set top_pins {}
set lane_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set instance [get_property $pin instance]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} { fail "[get_full_name $pin] has no clock arrival" }
    if {[get_property $instance ref_name] eq $lane_master} {
        dict set lane_pins [get_full_name $instance] [list $late $early]
        continue
    }
    lappend top_late $late
    lappend top_early $early
    lappend top_mid [expr {($late + $early) / 2.0}]
    lappend top_pins [get_full_name $pin]
}
if {![llength $top_pins]} { fail "no register of the top is clocked" }
if {![dict size $lane_pins]} { fail "no lane instance is clocked" }

# The port budgets count from the mean arrival midway between early and late, so name the register nearest it.
set top_mean [mean $top_mid]
set nearest ""
set gap ""
foreach pin $top_pins mid $top_mid {
    if {$gap eq "" || abs($mid - $top_mean) < $gap} {
        set gap [expr {abs($mid - $top_mean)}]
        set nearest [list $pin $mid]
    }
}

# first cells behind the clk port, where the port's driving cell shows
set port_loads [get_pins -of_objects [get_nets clk] -filter "direction == input"]
set port_late [mean [lmap pin $port_loads { get_property $pin arrival_max_rise }]]

say [format "%s: clk port to its first cells %.1f ps late" $corner $port_late]
say [format "%s: top registers %d, mean %.1f ps midway (%.1f late, %.1f early), late from %.1f to %.1f ps" \
    $corner [llength $top_pins] $top_mean [mean $top_late] [mean $top_early] \
    [tcl::mathfunc::min {*}$top_late] [tcl::mathfunc::max {*}$top_late]]
say [format "%s: register nearest the mean %s at %.1f ps" $corner {*}$nearest]
say [format "%s: lane view, clk to %d registers, mean %.1f ps midway (%.1f late, %.1f early)" \
    $corner $lane_view(registers) $lane_view(mid) $lane_view(mean) $lane_view(early_mean)]
say "lane      pin_late  pin_early  pin_mid  registers_late  registers_early  registers_mid  from_top_mid"
set lane_mids {}
foreach name [lsort -dictionary [dict keys $lane_pins]] {
    lassign [dict get $lane_pins $name] late early
    set registers_late [expr {$late + $lane_view(mean)}]
    set registers_early [expr {$early + $lane_view(early_mean)}]
    set registers_mid [expr {($registers_late + $registers_early) / 2.0}]
    lappend lane_mids $registers_mid
    set pin_mid [expr {($late + $early) / 2.0}]
    say [format "%-8s  %8.1f  %9.1f  %7.1f  %14.1f  %15.1f  %13.1f  %+12.1f" $name $late $early $pin_mid \
        $registers_late $registers_early $registers_mid [expr {$registers_mid - $top_mean}]]
}
set lane_count [expr {[dict size $lane_pins] * $lane_view(registers)}]
set all_mean [expr {([mean $lane_mids] * $lane_count + $top_mean * [llength $top_pins]) \
    / ($lane_count + [llength $top_pins])}]
say [format "CLOCK INSERTION %s: top registers %.1f ps, lanes' registers %.1f to %.1f ps, all %d registers %.1f ps" \
    $corner $top_mean [tcl::mathfunc::min {*}$lane_mids] [tcl::mathfunc::max {*}$lane_mids] \
    [expr {$lane_count + [llength $top_pins]}] $all_mean]
close $out
