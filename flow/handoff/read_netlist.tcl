# Read-back of a level's netlist, parasitics and constraints

set block $::env(HANDOFF_BLOCK)
set netlist $::env(HANDOFF_NETLIST)

proc fail {text} {
    puts "FAIL: $text"
    exit 1
}

proc log_step {text} {
    puts "\[[clock format [clock seconds] -format %H:%M:%S]\] $text"
}

# Run a command and fail on any warning or error it gives, such as an object that is not found.
proc clean_run {what script} {
    if {[catch {uplevel 1 [list with_output_to_variable ::clean_output $script]} message]} { fail "$what: $message" }
    set warnings [regexp -all -line -inline {^\[(WARNING|ERROR) .*$} $::clean_output]
    if {[llength $warnings]} { fail "$what gives [llength $warnings] warnings: [lindex $warnings 0]" }
}

# link the netlist against the Liberty alone
foreach lib $::env(HANDOFF_LIBS) {
    if {[catch {read_liberty $lib} message]} { fail "[file tail $lib] cannot be read: $message" }
}
if {[catch {read_verilog $netlist} message]} { fail "[file tail $netlist] cannot be read: $message" }
if {![link_design -no_black_boxes $block]} { fail "[file tail $netlist] has cells that no Liberty file gives" }
set supplies [llength [get_ports -quiet {VDD VSS}]]
log_step "linked [file tail $netlist]: [llength [get_cells *]] cells, [llength [get_nets *]] nets, $supplies supply ports"
set expected [expr {[info exists ::env(HANDOFF_SUPPLY_PORTS)] ? $::env(HANDOFF_SUPPLY_PORTS) : 0}]
if {$supplies != $expected} { fail "[file tail $netlist] has $supplies supply ports, not $expected" }

# Read the parasitics. A driver that loads nothing has no wire to extract, so only drivers with loads must be annotated.
if {[info exists ::env(HANDOFF_SPEF)]} {
    set spef $::env(HANDOFF_SPEF)
    clean_run "reading [file tail $spef]" { read_spef $spef }
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} { fail "no annotation report" }
    regexp {Found (\d+) partially unannotated drivers} $text -> partial
    set loaded {}
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set driver [get_pins -quiet $name]
        if {$driver eq ""} { set driver [get_ports -quiet $name] }
        if {$driver eq ""} {
            lappend loaded $name
            continue
        }
        # An output left open has no net at all.
        set net [get_nets -quiet -of_objects $driver]
        if {$net in {"" NULL}} continue
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
            [get_ports -quiet -of_objects $net -filter "direction == output"]]
        if {[llength $loads]} { lappend loaded $name }
    }
    set limit $::env(HANDOFF_UNANNOTATED_LIMIT)
    log_step "read [file tail $spef]: $unannotated drivers without parasitics, [llength $loaded] of them with loads, $partial in part"
    if {[llength $loaded] > $limit || $partial > 0} {
        fail "[llength $loaded] drivers with loads lack parasitics (limit $limit), $partial in part: [lrange $loaded 0 4]"
    }
}

# Read the constraints, then time the slow corner.
if {[info exists ::env(HANDOFF_SDC)]} {
    set sdc $::env(HANDOFF_SDC)
    clean_run "reading [file tail $sdc]" { read_sdc $sdc }
    if {[llength [all_clocks]] == 0} { fail "[file tail $sdc] defines no clock" }
    with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock }
    set unconstrained [regexp -all -line {^\s+\S} $text]
    log_step [format "read %s: clocks %s, %d unconstrained endpoints, worst slack at SS: setup %.1f ps, hold %.1f ps" \
        [file tail $sdc] [get_full_name [all_clocks]] $unconstrained [sta::worst_slack -max] [sta::worst_slack -min]]
}
puts "pass: [file tail $netlist] read back"
