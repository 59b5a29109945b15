# Scan insertion on the database

# Swap every rising-edge flop for its scan twin and tie its scan enable to the port.
proc scan_swap {enable_port} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [[$block findBTerm $enable_port] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive vt]} continue
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
        }
        [$scan findITerm SE] connect $enable
        incr swapped
    }
    log_step "swapped $swapped flops for scan flops"
    return $swapped
}

# Stitch chains by location: the flops are cut into vertical strips, one a chain, and each strip
# is walked down its west half and back up its east half, so a chain starts and ends at the north edge.
proc scan_stitch {chains first_port in_port out_port avoid_last buffer} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
    set flops [lsort -integer -index 1 $flops]
    set count [llength $flops]
    if {$count < 2 * $chains} { fail "too few scan flops ($count) for $chains chains" }

    set report [open $::results/reports/scan_chains.rpt w]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $count / $chains}]
        set last [expr {($chain + 1) * $count / $chains - 1}]
        set strip [lrange $flops $first $last]
        set half [expr {[llength $strip] / 2}]
        set down [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
        set up [lsort -integer -index 2 [lrange $strip $half end]]
        set order [concat $down $up]

        # A synchronizer's first stage may not end a chain, so move it one place earlier.
        set tail [lindex $order end 0]
        if {[string match $avoid_last [$tail getName]]} {
            set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
        }

        # connect scan inputs
        set port [expr {$first_port + $chain}]
        set previous [[$block findBTerm "$in_port\[$port\]"] getNet]
        foreach entry $order {
            set inst [lindex $entry 0]
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_net_[$inst getName]"]
                [$inst findITerm QN] connect $previous
            }
        }

        # drive the scan output from the last flop, through the port's own buffer where it has one
        set out_net [[$block findBTerm "$out_port\[$port\]"] getNet]
        set driver ""
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver ne "" && [[$driver findITerm A] getNet] ne "NULL"} {
            set tie_net [[$driver findITerm A] getNet]
            [$driver findITerm A] disconnect
            [$driver findITerm A] connect $previous
            remove_dead_ties $tie_net
        } else {
            if {$driver ne ""} { odb::dbInst_destroy $driver }
            set driver [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] "scan_out_buffer_$chain"]
            [$driver findITerm A] connect $previous
            [$driver findITerm Y] connect $out_net
        }
        lassign [[lindex $order end 0] getLocation] x y
        $driver setLocation $x $y
        $driver setPlacementStatus PLACED

        puts $report "chain $chain: [llength $order] flops, from $in_port\[$port\] to $out_port\[$port\], last [[lindex $order end 0] getName]"
        foreach entry $order { puts $report "  [[lindex $entry 0] getName]" }
    }
    close $report
    log_step "stitched $count flops into $chains chains"
}

# Remove a tie cell whose net has no load left.
proc remove_dead_ties {net} {
    set loads 0
    set ties {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend ties [$iterm getInst] } else { incr loads }
    }
    if {$loads} return
    foreach tie $ties { odb::dbInst_destroy $tie }
    odb::dbNet_destroy $net
}
