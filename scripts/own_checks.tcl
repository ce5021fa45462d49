# ============================================================================
# own_checks.tcl
# Runs the project's own checks and counts their verdicts
# ============================================================================

# tclsh scripts/own_checks.tcl LOG_DIR CHECK...
#   each CHECK is the make target own-check-CHECK

set log_dir [lindex $argv 0]
set checks  [lrange $argv 1 end]
file mkdir $log_dir

set passed 0
set failed 0
foreach check $checks {
    set log $log_dir/$check.log
    set status [catch {exec make --no-print-directory own-check-$check > $log 2>@1}]
    set handle [open $log r]
    set lines [split [read $handle] "\n"]
    close $handle

    # The verdict is the last PASS or FAIL line, and the exit status must agree
    set verdict ""
    foreach line $lines {
        if {[regexp {^(PASS|FAIL): } $line]} {
            set verdict $line
        }
    }
    if {$status == 0 && [string match PASS:* $verdict]} {
        incr passed
        puts [format "%-24s %s" own-check-$check $verdict]
    } else {
        incr failed
        if {$verdict eq "" || [string match PASS:* $verdict]} {
            set verdict "FAIL: no verdict line, exit status $status, see $log"
        }
        puts [format "%-24s %s" own-check-$check $verdict]
    }
}
puts "own-checks: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
