# SLVT share of the final layouts
# usage: tclsh scripts/vt_share.tcl LIMIT LANE_DEF TOP_DEF

lassign $argv limit lane_def top_def
set skipped {TAPCELL FILLER DECAP}

# Count the components of a DEF by threshold voltage, from the cell name's suffix. Taps, fill and decaps carry no
# logic and are left out. Macros and lanes are counted apart.
proc count_cells {path} {
    global skipped
    set counts [dict create R 0 L 0 SL 0]
    set blocks [dict create]
    set left_out 0
    set file [open $path]
    set inside 0
    while {[gets $file line] >= 0} {
        if {[string match "COMPONENTS *" $line]} { set inside 1; continue }
        if {[string match "END COMPONENTS*" $line]} break
        if {!$inside || ![regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} continue
        if {[regexp {^([A-Z]+)} $master -> stem] && $stem in $skipped} {
            incr left_out
        } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
            dict incr counts $vt
        } else {
            dict incr blocks $master
        }
    }
    close $file
    if {!$inside} { error "$path has no COMPONENTS section" }
    list $counts $blocks $left_out
}

proc share {counts} {
    set total [tcl::mathop::+ {*}[dict values $counts]]
    expr {$total ? double([dict get $counts SL]) / $total : 0.0}
}

set failures 0
proc report {name counts limit} {
    global failures
    set total [tcl::mathop::+ {*}[dict values $counts]]
    set slvt [share $counts]
    set verdict [expr {$total > 0 && $slvt <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr failures }
    puts [format "%s: %-28s %7d cells, RVT %6d, LVT %6d, SLVT %6d (%.1f%%, at most %.0f%%)" $verdict $name $total \
        [dict get $counts R] [dict get $counts L] [dict get $counts SL] [expr {100 * $slvt}] [expr {100 * $limit}]]
}

puts "vt share: reading $lane_def"
lassign [count_cells $lane_def] lane lane_blocks lane_left_out
puts "vt share: reading $top_def"
lassign [count_cells $top_def] top top_blocks top_left_out
puts "vt share: left out $lane_left_out taps, fill and decaps of the lane and $top_left_out of the top"
puts "vt share: macros of the lane [dict get $lane_blocks], of the top [dict get $top_blocks]"

# The assembled design holds the top's own cells and every lane instance.
if {![dict exists $top_blocks mci_lane]} {
    puts "FAIL: the top places no mci_lane"
    exit 1
}
set lanes [dict get $top_blocks mci_lane]
set assembled [dict map {vt count} $top { expr {$count + $lanes * [dict get $lane $vt]} }]

report mci_lane $lane $limit
report "mci_top, own cells" $top $limit
report "assembled, $lanes lanes and top" $assembled $limit
if {$failures} {
    puts "VT SHARE FAIL"
    exit 1
}
puts "VT SHARE PASS"
