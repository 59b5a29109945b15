# Lane ECO: cells of the late change's patch

source $::env(FLOW_DIR)/common.tcl
read_verilog $::env(ECO_PATCH_NETLIST)
link_design mci_occlusion_patch
set patch [ord::get_db_block]

# Write every cell with its pins' nets, and every port's net, as Tcl lists for the ECO stage.
set cells {}
foreach inst [$patch getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        lappend pins [list [[$iterm getMTerm] getName] [[$iterm getNet] getName] [expr {[$iterm isOutputSignal] ? "out" : "in"}]]
    }
    lappend cells [list [$inst getName] [[$inst getMaster] getName] $pins]
}
set ports {}
foreach bterm [$patch getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} { fail "patch port [$bterm getName] has no net" }
    lappend ports [list [$bterm getName] [$net getName] [string tolower [$bterm getIoType]]]
}
set file [open $::env(ECO_CELLS) w]
puts $file "set patch_cells [list $cells]"
puts $file "set patch_ports [list $ports]"
close $file
log_step "patch: [llength $cells] cells, [llength $ports] port bits"
