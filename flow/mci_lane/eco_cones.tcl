# Lane ECO: cones of the changed registers

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/mci_lane/setup.tcl

# registers whose next state the late change alters
set eco_registers {u_occlusion.class_weight u_occlusion.background_a}

# Flops, clock gates and macros bound a cone; everything else in it is copied.
set boundary_masters {^(DFF|SDF|ASYNC_DFF|ICG|DHL|DLL|fakeram)}

read_verilog $::env(ECO_NETLIST)
link_design $block
set design [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Walk back from each changed register's D pin to flops, macros and ports.
set targets {}
set cone {}
set sources {}
set pending {}
foreach inst [$design getInsts] {
    foreach name $eco_registers {
        # The database keeps the netlist's escapes, so bit 3 of a register reads name\[3\].
        if {[string first "${name}\\\[" [$inst getName]] == 0} {
            set net [[$inst findITerm D] getNet]
            lappend targets [list [$inst getName] [$net getName]]
            lappend pending $net
        }
    }
}
if {![llength $targets]} { fail "no register matches $eco_registers in the new netlist" }

set seen [dict create]
set copied [dict create]
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        set bterms [$net getBTerms]
        if {![llength $bterms]} { fail "net [$net getName] has no driver" }
        lappend sources [list [$net getName] port [[lindex $bterms 0] getName] {}]
        continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp $boundary_masters $master]} {
        lappend sources [list [$net getName] register [$inst getName] [[$driver getMTerm] getName]]
        continue
    }

    # A cell with two outputs (a full adder) is reached once through each, and copied once.
    if {[dict exists $copied [$inst getName]]} continue
    dict set copied [$inst getName] 1
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        lappend pins [list [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
        if {[$iterm isInputSignal]} { lappend pending [$iterm getNet] }
    }
    lappend cone [list [$inst getName] $master $pins]
}

# Write the cones as Tcl lists for the ECO stage.
set file [open $::env(ECO_CONES) w]
puts $file "set eco_targets [list $targets]"
puts $file "set eco_cells [list $cone]"
puts $file "set eco_sources [list $sources]"
close $file
log_step "[llength $targets] changed registers, [llength $cone] cells in their cones, [llength $sources] source nets"
