# Power of one level at one corner

set platform $::env(PLATFORM_DIR)
set level $::env(POWER_LEVEL)
set corner $::env(POWER_CORNER)
set run $::env(POWER_RUN)
set reports $::env(POWER_REPORTS)
set session "$level [string toupper $corner]"
set failures {}

# Print each line and keep it in the session's summary.
file delete $reports/${level}_$corner.tsv
set summary [open $reports/${level}_$corner.txt w]
set verdict "POWER CORNER"
source [file join [file dirname [info script]] session.tcl]

# The activity, port loads and cell groups are those of the level's sign-off run.
set activity_file $run/activity/activity.tcl
set ports_file $run/power/ports.sdc
set groups_file $run/power/clocks.log
set inputs [concat [list $::env(POWER_NETLIST) $::env(POWER_SPEF) $activity_file $ports_file $groups_file] \
    $::env(POWER_LIBS) $::env(POWER_MACRO_LEFS)]
foreach file $inputs {
    if {![file readable $file]} { lappend failures "$file is missing" }
}
if {[llength $failures]} { finish "not measured" }

# Read the voltage and temperature that each Liberty file was characterised at.
proc library_conditions {file} {
    set channel [open $file rb]
    if {[string match *.gz $file]} { zlib push gunzip $channel }
    set header [read $channel 20000]
    close $channel
    if {![regexp {nom_voltage\s*:\s*"?([-0-9.]+)} $header -> volts]
            || ![regexp {nom_temperature\s*:\s*"?([-0-9.]+)} $header -> degrees]} {
        return {}
    }
    return [list [expr {double($volts)}] [expr {double($degrees)}]]
}

# The project's corners, as their cell libraries state them
set corners [dict create ss {0.63 100.0} tt {0.7 25.0} ff {0.77 0.0}]
if {![dict exists $corners $corner]} {
    lappend failures "unknown corner $corner"
    finish "not measured"
}
lassign [dict get $corners $corner] volts degrees
set conditions [dict create]
foreach file $::env(POWER_LIBS) {
    set found [library_conditions $file]
    if {$found eq ""} {
        lappend failures "[file tail $file] states no nom_voltage or nom_temperature"
        continue
    }
    dict set conditions $file $found
}
if {[llength $failures]} { finish "not measured" }
set tally [dict create]
dict for {file found} $conditions {
    dict lappend tally [format "%g V %g C" {*}$found] [file tail $file]
}
dict for {text files} $tally {
    step "$session: [llength $files] Liberty files at $text"
}

# read cells and macros of the corner
foreach lef [concat [list $platform/lef/asap7_tech_1x_201209.lef] \
        [lmap vt {R L SL} { string cat $platform/lef/asap7sc7p5t_28_ ${vt} _1x_220121a.lef }] $::env(POWER_MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}

# link the level's final netlist
step "$session: linking $::env(POWER_NETLIST)"
read_verilog $::env(POWER_NETLIST)
if {[catch { link_design $level } message]} {
    lappend failures "link_design $level: $message"
    finish "not measured"
}
set instances [get_cells *]
step "$session: [llength $instances] instances"

# A standard cell must come from a library of the corner itself. A macro may carry a model of other
# conditions, since the SRAM has one Liberty file for all corners, and its figures are then estimates.
set macro_model [dict create]
set foreign [dict create]
foreach inst $instances {
    set cell [get_property $inst ref_name]
    if {[dict exists $macro_model $cell]} continue
    set library_cell [get_lib_cells -quiet -of_objects $inst]
    if {$library_cell eq ""} {
        lappend failures "$cell of [get_full_name $inst] is in no Liberty file"
        dict set macro_model $cell {}
        continue
    }
    set file [[$library_cell liberty_library] filename]
    set found [dict get $conditions $file]
    set master [[sta::sta_to_db_inst $inst] getMaster]
    if {[$master isBlock]} {
        dict set macro_model $cell $found
        if {[lindex $found 0] != $volts || [lindex $found 1] != $degrees} {
            step [format "%s: macro %s has a model of %g V %g C, so its power here is an estimate" $session $cell {*}$found]
        }
    } else {
        if {[lindex $found 0] != $volts || [lindex $found 1] != $degrees} {
            dict lappend foreign $file $cell
        }
        dict set macro_model $cell {}
    }
}
dict for {file cells} $foreign {
    lappend failures [format "%s is of %g V %g C and gives %d standard cells, among them %s" [file tail $file] \
        {*}[dict get $conditions $file] [llength $cells] [lrange $cells 0 2]]
}
if {[llength $failures]} { finish "not measured" }

# parasitics of the level
step "$session: reading parasitics"
read_spef $::env(POWER_SPEF)

# Every driven net must carry extracted parasitics, or its switching power is that of an ideal wire.
# Outputs that drive no load have no wire to extract and are left out.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} continue
    incr unannotated
}
step "$session: $unannotated unannotated drivers with loads"
if {$unannotated > 0} {
    lappend failures "$unannotated drivers with loads have no parasitics in $::env(POWER_SPEF)"
}

# Take only the ports' drivers and loads, from the file that sign-off wrote out of the mode's constraints.
# No clock is defined, so that every pin keeps its simulated activity, as in sign-off's own session.
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $ports_file

# Read the simulated activity: transitions per second and the share of time high, for each pin by name.
step "$session: reading the activity of $activity_file"
set activity [dict create]
set stream [open $activity_file r]
set line_number 0
while {[gets $stream line] >= 0} {
    incr line_number
    if {![string match {set "::so::activity(*} $line]} continue
    if {![regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]
            || ![string is double -strict $density] || ![string is double -strict $duty]} {
        lappend failures "$activity_file:$line_number: unparsed line"
        continue
    }
    dict set activity [subst -nocommands -novariables $name] [list $density $duty]
}
close $stream
if {[llength $failures]} { finish "not measured" }
if {[dict size $activity] == 0} {
    lappend failures "$activity_file holds no activity"
    finish "not measured"
}

# Give each pin and port its activity. Names use a dot for the hierarchy, as sign-off writes them.
proc activity_key {object} {
    string map {\\ {} / .} [get_full_name $object]
}
proc annotate {object option} {
    global activity annotated missing
    set key [activity_key $object]
    if {![dict exists $activity $key]} {
        lappend missing $key
        return
    }
    lassign [dict get $activity $key] density duty
    set_power_activity $option $object -density [expr {$density * 1e-9}] -duty $duty
    incr annotated
}
set annotated 0
set missing {}
foreach port [get_ports *] {
    if {[get_property $port direction] eq "input"} { annotate $port -input_ports }
}
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_hierarchical]} continue
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    annotate $pin -pins
}
step "$session: activity on $annotated pins and input ports, none on [llength $missing]"
if {[llength $missing]} {
    lappend failures "[llength $missing] connected pins have no simulated activity, among them [lrange $missing 0 2]"
}

# The timer must read the densities back as the simulation gave them, per second.
set clock_port [get_ports clk]
lassign [dict get $activity clk] density duty
set read_back [lindex [get_property $clock_port activity] 0]
if {abs($read_back - $density) > 1e-3 * $density} {
    lappend failures "clk has $read_back transitions per second, the activity file $density"
}
if {[llength $failures]} { finish "not measured" }

# Group the cells as sign-off did: macros, then the cells that drive a clock, then the registers.
# A cell named in both lists takes the later line, which is its clock group.
set group_of [dict create]
set stream [open $groups_file r]
while {[gets $stream line] >= 0} {
    if {[regexp {^GROUP (\w+) (\S+)$} $line -> group name]} {
        dict set group_of $name $group
    }
}
close $stream
if {[dict size $group_of] == 0} {
    lappend failures "$groups_file names no cell group"
    finish "not measured"
}

# Measure every instance and add up by group.
proc value_of {sums args} {
    if {[dict exists $sums {*}$args]} { return [dict get $sums {*}$args] }
    return 0
}
step "$session: power of each instance"
set table [open $reports/${level}_${corner}_instances.tsv w]
puts $table "instance\tcell\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set sums [dict create]
set counts [dict create]
set macros {}
set present [dict create]
foreach inst $instances {
    set name [activity_key $inst]
    dict set present $name 1
    set cell [get_property $inst ref_name]
    if {[llength [dict get $macro_model $cell]]} {
        set group macro
    } elseif {[dict exists $group_of $name]} {
        set group [dict get $group_of $name]
    } else {
        set group combinational
    }
    set power [sta::instance_power $inst [sta::cmd_scene]]
    if {[llength $power] != 4} {
        lappend failures "no power for $name"
        continue
    }
    puts $table [join [list $name $cell $group {*}$power] \t]
    dict incr counts $group
    foreach part {internal switching leakage total} value $power {
        dict set sums $group $part [expr {[value_of $sums $group $part] + $value}]
    }
    if {$group eq "macro"} {
        lappend macros [list $name $cell {*}$power]
    }
}
close $table

# Every register and clock cell that sign-off grouped must be in the netlist.
set absent [llength [lmap name [dict keys $group_of] { if {[dict exists $present $name]} continue; set name }]]
if {$absent > 0} {
    lappend failures "$absent cells that sign-off grouped are not in the netlist, so $run is not the run of this netlist"
}

# summary of the session, in mW
say [format "%-14s %7s %12s %12s %12s %12s" group cells internal_mw switching_mw leakage_mw total_mw]
set all [dict create internal 0.0 switching 0.0 leakage 0.0 total 0.0]
set rows {}
foreach group {clock sequential combinational macro} {
    set values {}
    foreach part {internal switching leakage total} {
        set milliwatts [expr {[value_of $sums $group $part] * 1e3}]
        lappend values $milliwatts
        dict set all $part [expr {[dict get $all $part] + $milliwatts}]
    }
    set count [value_of $counts $group]
    say [format "%-14s %7d %12.4f %12.4f %12.4f %12.4f" $group $count {*}$values]
    lappend rows [list group $group $count {*}$values]
}
say [format "%-14s %7d %12.4f %12.4f %12.4f %12.4f" all [llength $instances] {*}[dict values $all]]
foreach macro $macros {
    lassign $macro name cell internal switching leakage total
    lappend rows [list macro $name $cell [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] \
        [expr {$total * 1e3}] {*}[dict get $macro_model $cell]]
}
if {[dict get $all total] <= 0} {
    lappend failures "no power at all"
}

# The table for the power summary is written only when the session passes.
if {![llength $failures]} {
    set data [open $reports/${level}_$corner.tsv w]
    puts $data "level\t$level"
    puts $data "corner\t[string toupper $corner]\t$volts\t$degrees"
    puts $data "run\t[file normalize $run]"
    puts $data "netlist\t[file normalize $::env(POWER_NETLIST)]"
    puts $data "spef\t[file normalize $::env(POWER_SPEF)]"
    puts $data "activity\t[file normalize $activity_file]\t$annotated\t[llength $missing]"
    dict for {text files} $tally {
        puts $data "libraries\t$text\t[join $files { }]"
    }
    foreach row $rows {
        puts $data [join $row \t]
    }
    close $data
}
finish [format "leakage %.4f mW, total %.4f mW, of %d instances" [dict get $all leakage] [dict get $all total] \
    [llength $instances]]
