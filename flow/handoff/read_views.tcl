# Read-back of a level's abstract and timing models

set block $::env(HANDOFF_BLOCK)
set views $::env(HANDOFF_VIEWS)
set work $::env(HANDOFF_WORK)
set platform $::env(PLATFORM_DIR)
set corners {ss tt ff}
file mkdir $work

proc fail {text} {
    puts "FAIL: $text"
    exit 1
}

proc log_step {text} {
    puts "\[[clock format [clock seconds] -format %H:%M:%S]\] $text"
}

# read the technology and the level's abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
if {[catch {read_lef $views/$block.lef} message]} { fail "$block.lef cannot be read: $message" }
set master [[ord::get_db] findMaster $block]
if {$master eq "NULL"} { fail "$block.lef holds no macro $block" }
if {![$master isBlock]} { fail "$block in $block.lef is not a block" }
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($micron)}]
set height [expr {[$master getHeight] / double($micron)}]

# Sort the abstract's signal pins into buses and single ports.
set buses {}
set directions {}
set supplies 0
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        incr supplies
        continue
    }
    set name [$mterm getName]
    if {![regexp {^(.+)\[([0-9]+)\]$} $name -> base index]} {
        set base $name
        set index ""
    }
    dict lappend buses $base $index
    dict set directions $base [string tolower [$mterm getIoType]]
}
set signal_pins [tcl::mathop::+ {*}[lmap {base indices} $buses { llength $indices }]]
log_step "read $block.lef: $width x $height um, $signal_pins signal pins, $supplies supply pins"

# read every corner's model
define_corners {*}$corners
foreach corner $corners {
    set file $views/${block}_$corner.lib
    if {[catch {read_liberty -corner $corner $file} message]} { fail "[file tail $file] cannot be read: $message" }
    set cell [get_lib_cells -quiet ${block}_$corner/$block]
    if {[llength $cell] != 1} { fail "[file tail $file] holds no cell $block in library ${block}_$corner" }
    set model_pins [llength [get_lib_pins -quiet ${block}_$corner/$block/*]]
    if {$model_pins != $signal_pins} { fail "[file tail $file] has $model_pins pins, $block.lef has $signal_pins signal pins" }
    log_step "read [file tail $file]: $model_pins pins, as in the LEF"
}

# Write a wrapper that instantiates the level once, with a port for each of its signal pins.
set declarations {}
set connections {}
dict for {base indices} $buses {
    set direction [dict get $directions $base]
    if {[lindex $indices 0] eq ""} {
        lappend declarations "  $direction $base;"
    } else {
        set indices [lsort -integer $indices]
        if {[lindex $indices end] - [lindex $indices 0] + 1 != [llength $indices]} { fail "bus $base has gaps in $block.lef" }
        lappend declarations "  $direction \[[lindex $indices end]:[lindex $indices 0]\] $base;"
    }
    lappend connections "    .$base\($base\)"
}
set wrapper ${block}_wrapper
set file [open $work/$wrapper.v w]
puts $file "module $wrapper ([join [dict keys $buses] {, }]);"
puts $file [join $declarations \n]
puts $file "  $block u_$block (\n[join $connections ,\n]\n  );"
puts $file "endmodule"
close $file
read_verilog $work/$wrapper.v
if {[catch {link_design $wrapper} message]} { fail "the wrapper does not link against $block: $message" }

# Place the level in a die with a margin on each side, on the site grid, and the wrapper's ports on the die's edge.
set margin 10.8
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 1.08 1.08 [expr {$die_width - 1.08}] [expr {$die_height - 1.08}]]
source $platform/openRoad/make_tracks.tcl
place_macro -macro_name u_$block -location [list $margin $margin] -orientation R0 -exact
set inst [[ord::get_db_block] findInst u_$block]
$inst setPlacementStatus FIRM
place_pins -hor_layers M4 -ver_layers M5
set unplaced [llength [lmap bterm [[ord::get_db_block] getBTerms] { if {[$bterm getFirstPinPlacementStatus] ne "NONE"} continue; set bterm }]]
if {$unplaced} { fail "$unplaced wrapper ports were not placed" }
set box [$inst getBBox]
log_step "placed u_$block at [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}], and $signal_pins ports on the die's edge"

# Time the wrapper's ports through the model's arcs, with wires from the placement.
source $platform/setRC.tcl
estimate_parasitics -placement
create_clock -name clk -period 841.75 [get_ports clk]
set_propagated_clock [get_clocks clk]
set inputs [all_inputs -no_clocks]
set_input_delay -clock clk 0 $inputs
set_output_delay -clock clk 0 [all_outputs]
set_load 4 [all_outputs]
set model_inputs [get_pins -of_objects [get_cells u_$block] -filter "direction == input"]

# Take the first figure of a report line that ends in the given words, and the path's endpoint.
proc report_figure {words args} {
    with_output_to_variable text { report_checks {*}$args -format full -digits 2 }
    if {![regexp "(-?\[0-9.\]+)\\s+$words" $text -> value]} { return "" }
    regexp {Endpoint: (\S+)} $text -> endpoint
    return [list $value $endpoint]
}

set arrivals {}
foreach corner $corners {
    lassign [report_figure {data arrival time} -path_delay max -scene $corner -to [all_outputs]] arrival output
    lassign [report_figure slack -path_delay max -scene $corner -to $model_inputs] setup
    lassign [report_figure slack -path_delay min -scene $corner -to $model_inputs] hold
    if {$arrival eq "" || $setup eq "" || $hold eq ""} { fail "no path through the $corner model: output '$arrival', setup '$setup', hold '$hold'" }
    lappend arrivals $arrival
    log_step [format "%s: latest output %.1f ps (%s); at the inputs, with no external delay, setup slack %.1f ps, hold slack %.1f ps" \
        $corner $arrival $output $setup $hold]
}

# The slow model must be the slowest and the fast one the fastest, or a corner was written with another's delays.
lassign $arrivals slow typical fast
if {!($slow > $typical && $typical > $fast)} { fail "latest outputs do not fall from SS to FF: $slow, $typical, $fast ps" }

# Outputs that the model gives no arc are listed, such as ports tied to a constant.
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set untimed [lmap line [split $text \n] { if {![regexp {^\s+(\S+)} $line -> name]} continue; set name }]
log_step "[llength $untimed] wrapper ports untimed[expr {[llength $untimed] ? ": [join $untimed { }]" : ""}]"
puts "pass: $block.lef placed and ${block}_{ss,tt,ff}.lib timed in a wrapper"
