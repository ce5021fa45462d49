# ============================================================================
# reset_x.tcl
# Four-state reset simulation of the netlist in Icarus
# ============================================================================

# tclsh scripts/reset_x.tcl
#   NETLIST   final netlist
#   WORK_DIR  scratch folder
#   SEED      seed of the SRAM contents and pixels
#   FAULT     lost_reset: the register behind out_valid loses its reset in the copy

source [file dirname [info script]]/gate_sim.tcl

set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/clew_dms/final.v"}]
set work    [expr {[info exists ::env(WORK_DIR)] ? $::env(WORK_DIR) : "build/own_checks/reset_x"}]
set seed    [expr {[info exists ::env(SEED)] ? $::env(SEED) : 1}]
set fault   [expr {[info exists ::env(FAULT)] ? $::env(FAULT) : ""}]

proc give_up {message} {
    puts "FAIL: $message"
    exit 1
}

if {[catch {prepare_netlist $netlist $work} sources]} {
    give_up $sources
}

# ----------------------------------------------------------------------------
# Planted fault
# ----------------------------------------------------------------------------

# The register is found from the port back through buffers, and its reset pin
# is tied high.
if {$fault eq "lost_reset"} {
    set text [read_text $work/netlist.v]
    set net out_valid
    set register ""
    for {set depth 0} {$depth < 6 && $register eq ""} {incr depth} {
        set pattern [format {\.(?:X|Q)\(%s\s*\)} [string map {\\ \\\\ [ \\[ ] \\] . \\. $ \\$} $net]]
        if {![regexp -indices $pattern $text match]} {
            give_up "fault: no driver of $net"
        }
        set start [expr {[string last ";" $text [lindex $match 0]] + 1}]
        set end [string first ";" $text $start]
        set cell [string range $text $start $end]
        if {[regexp {^\s*delayed_sg13g2_s?dfr} $cell]} {
            set register $cell
        } elseif {[regexp {\.A\(([^()]+)\)} $cell -> net]} {
            set net [string trim $net]
        } else {
            give_up "fault: $net is driven by logic, not a buffer or a register"
        }
    }
    if {$register eq "" || ![regsub {\.RESET_B\([^()]+\)} $register ".RESET_B(1'b1)" changed]} {
        give_up "fault: no register with a reset behind out_valid"
    }
    write_text $work/netlist.v [string replace $text $start $end $changed]
    puts "fault: [lindex $register 1] loses its reset"
} elseif {$fault ne ""} {
    give_up "unknown fault $fault"
}

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

set tb [file dirname [info script]]/reset_x_tb.sv
if {[catch {run_icarus $work reset_x_tb [concat [list $tb] $sources] [list +seed=$seed]} output]} {
    give_up $output
}
foreach line [split $output "\n"] {
    if {[regexp {^(FAIL|summary|reset released)} $line]} {
        puts $line
    }
}
if {![regexp -line {^reset_x_tb: PASS$} $output] || [regexp -line {^FAIL} $output]} {
    give_up "unknown or wrong control outputs after reset ($netlist, seed $seed)"
}
puts "PASS: no control output unknown after reset, short frames of 1 to 3 lines and good frames ($netlist, seed $seed)"
