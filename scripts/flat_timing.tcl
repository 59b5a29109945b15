# Flat timing of the assembled top

set platform $::env(PLATFORM_DIR)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
set lanes $::env(FLAT_LANES)
set row_lanes [expr {[llength $lanes] / 2}]
set session "$mode [string toupper $corner]"
set failures {}

# Print each line and keep it in the session's summary.
set summary [open $reports/${mode}_$corner.txt w]
set verdict "FLAT TIMING"
source [file join [file dirname [info script]] session.tcl]

# read cells and macros of one corner
foreach lef [concat [list $platform/lef/asap7_tech_1x_201209.lef] \
        [lmap vt {R L SL} { string cat $platform/lef/asap7sc7p5t_28_ ${vt} _1x_220121a.lef }] $::env(FLAT_MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}

# link the top over the lane's own netlist
step "$session: linking mci_top with the routed lane netlist"
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier mci_top

# Every lane instance must hold the routed lane's cells.
set block [ord::get_db_block]
set counts [dict create]
foreach inst [$block getInsts] {
    set head [lindex [split [$inst getName] /] 0]
    if {$head in $lanes} { dict incr counts $head }
}
set lane_cells {}
foreach lane $lanes {
    set count [expr {[dict exists $counts $lane] ? [dict get $counts $lane] : 0}]
    lappend lane_cells $count
    if {$count == 0} { lappend failures "$lane holds no cell of the routed lane" }
}
if {[llength [lsort -unique $lane_cells]] != 1} {
    lappend failures "lane instances differ in cell count ($lane_cells)"
}
step "$session: [llength [$block getInsts]] cells, lanes of [join [lsort -unique $lane_cells] {, }] cells"
if {[llength $failures]} { finish "not timed" }

# parasitics of the top and of every lane instance
# The platform has one set of extraction rules, so the flow writes one SPEF a level, and the SS and FF sessions
# both read it, as sign-off does.
step "$session: reading parasitics"
read_spef $::env(FLAT_TOP_SPEF)
foreach lane $lanes {
    read_spef -path $lane $::env(FLAT_LANE_SPEF)
}

# Every driven net must carry extracted parasitics, since an unannotated one is timed as an ideal wire.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set annotation_file [open $reports/annotation_${mode}_$corner.rpt w]
puts $annotation_file $annotation
close $annotation_file
# Outputs that drive no load (the unused carry or sum of an adder) have no wire to extract and are left out.
set unannotated 0
set by_level [dict create]
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} continue
    incr unannotated
    set head [lindex [split $name /] 0]
    dict incr by_level [expr {$head in $lanes ? $head : "top"}]
}
if {$unannotated > 0} {
    lappend failures "$unannotated unannotated drivers with loads ([dict get $by_level])"
}
step "$session: $unannotated unannotated drivers with loads"

# constraints of the mode, with the built trees propagated
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# whole design
step "$session: timing"
set setup_wns [sta::worst_slack -max]
set hold_wns [sta::worst_slack -min]
set setup_tns [sta::total_negative_slack -max]
set hold_tns [sta::total_negative_slack -min]
set report $reports/flat_${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report

# Report the mean clock arrival of the top's registers and of each lane's, midway between early and late, and
# how far each lane lies from the top. The port budgets count from the mean over every register of the
# assembled design, which the lanes' registers dominate.
set arrivals [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set head [lindex [split [get_full_name $pin] /] 0]
    set level [expr {$head in $lanes ? $head : "top"}]
    dict lappend arrivals $level [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
}
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }
foreach level [concat top $lanes] {
    if {![dict exists $arrivals $level]} {
        lappend failures "no register of $level has a clock arrival"
        finish "not timed"
    }
}
set top_mean [mean [dict get $arrivals top]]
set lane_values [concat {*}[lmap lane $lanes { dict get $arrivals $lane }]]
step [format "%s: mean clock arrival, top %.1f ps over %d registers, lanes %.1f ps over %d registers" $session \
    $top_mean [llength [dict get $arrivals top]] [mean $lane_values] [llength $lane_values]]
set offsets {}
foreach lane $lanes {
    set lane_mean [mean [dict get $arrivals $lane]]
    lappend offsets [format "%s %.1f (%+.1f)" $lane $lane_mean [expr {$lane_mean - $top_mean}]]
}
step "$session: mean clock arrival by lane in ps, and from the top's: [join $offsets {, }]"

# Paths that cross a lane boundary, by the lane pins they pass through
proc lane_pins {lanes patterns} {
    set pins {}
    foreach lane $lanes {
        foreach pattern $patterns {
            set pins [concat $pins [get_pins -quiet $lane/$pattern]]
        }
    }
    return $pins
}
set groups [list \
    "pass-through, lane to lane" [lane_pins [concat [lrange $lanes 1 $row_lanes-1] [lrange $lanes $row_lanes+1 end]] ptw_in*] \
    "pass-through, pt_in to lane" [lane_pins [list [lindex $lanes 0] [lindex $lanes $row_lanes]] ptw_in*] \
    "pass-through, lane to pt_out" [lane_pins [list [lindex $lanes $row_lanes-1] [lindex $lanes end]] pte_out*] \
    "loader and distributor to lanes" [lane_pins $lanes {ld_valid ld_data* ld_err vin_valid vin_data* lreq_ready rst_n}] \
    "lanes to loader and distributor" [lane_pins $lanes {lreq_valid lreq_addr* ld_ready vin_ready}] \
    "lanes to steering" [lane_pins $lanes {lo_valid lo_data*}] \
    "steering to lanes" [lane_pins $lanes lo_ready] \
]
set paths {}
foreach {name pins} $groups {
    lappend paths $name [llength $pins] [list -through $pins]
}

# The rest of the design for comparison: port paths, which the mean arrival moves, and register to register.
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
lappend paths "top inputs" [llength $inputs] [list -from $inputs] "top outputs" [llength $outputs] [list -to $outputs] \
    "register to register" - [list -from [all_registers -clock_pins] -to [all_registers -data_pins]]
file delete $reports/paths_${mode}_$corner.rpt

set table {}
foreach {name size selection} $paths {
    if {$size == 0} {
        lappend failures "no lane pins for $name"
        continue
    }
    set row [list $name $size]
    foreach side {max min} {
        # One path comes back for each path group, so the worst is the least of them.
        set ends [sta::find_timing_paths -path_delay $side {*}$selection -group_path_count 1 -endpoint_path_count 1]
        if {[llength $ends] == 0} {
            lappend failures "$name has no $side path"
            lappend row - 0
            continue
        }
        set worst [tcl::mathfunc::min {*}[lmap end $ends { sta::time_sta_ui [$end slack] }]]
        set violators [sta::find_timing_paths -path_delay $side {*}$selection -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max 0]
        lappend row [format %.1f $worst] [llength $violators]
        report_checks -path_delay $side {*}$selection -format full_clock_expanded >> $reports/paths_${mode}_$corner.rpt
    }
    lappend table $row
}

# summary of the session
say [format "%-34s %5s %10s %6s %10s %6s" paths pins setup_ps fail hold_ps fail]
foreach row $table {
    say [format "%-34s %5s %10s %6s %10s %6s" {*}$row]
}
if {$setup_wns < 0} { lappend failures [format "setup WNS %.1f ps" $setup_wns] }
if {$hold_wns < 0} { lappend failures [format "hold WNS %.1f ps" $hold_wns] }
finish [format "setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps, %d unannotated" \
    $setup_wns $setup_tns $hold_wns $hold_tns $unannotated]
