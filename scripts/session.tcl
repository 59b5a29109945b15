# Output of a check session

# Print each line and keep it in the session's summary.
proc say {text} {
    puts $text
    puts $::summary $text
    flush $::summary
}

proc step {text} {
    say "\[[clock format [clock seconds] -format %H:%M:%S]\] $text"
}

# Print the failures and the verdict, and end the session.
proc finish {text} {
    global failures session verdict
    foreach failure $failures {
        say "FAIL: $failure"
    }
    say "$verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]: $session, $text"
    exit [expr {[llength $failures] ? 1 : 0}]
}
