# ============================================================================
# miter.tcl
# Miter of the RTL and one mutated copy
# ============================================================================

# yosys -c tests/proofs/miter.tcl
#   GOLD_FILES  RTL files of the design
#   GATE_DIR    folder holding the mutated copy of GOLD_FILES
#   EXCLUDE     selection of the registers left out of the comparison, or
#               empty to compare every register
#   INVARIANT   implications of the proof, whose wires are brought out
#   MITER       RTLIL output

yosys -import

set gold_files $::env(GOLD_FILES)
set gate_files [lmap file $gold_files {file join $::env(GATE_DIR) $file}]
set exclude    $::env(EXCLUDE)
set cell_model [file join [file dirname [info script]] clock_gate_cell.v]
set sram       RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_lib   $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/${sram}_slow_1p08V_125C.lib

# ----------------------------------------------------------------------------
# Both copies
# ----------------------------------------------------------------------------

# The SRAM pins become outputs and the read data inputs, which the miter
# shares between the copies. Every register and latch output other than the
# excluded ones becomes an output as well, so that the miter compares it.
proc read_copy {name files} {
    global cell_model sram sram_lib exclude
    read_liberty -lib $sram_lib
    read_verilog $cell_model
    read_slang --top clew_dms -j 1 --single-unit --ignore-timing --ignore-assertions --unroll-limit 100000 {*}$files
    hierarchy -top clew_dms
    yosys proc
    flatten
    expose -evert t:$sram
    select -assert-none t:$sram
    opt_clean
    setundef -zero
    if {[llength $exclude] > 0} {
        select -set excluded {*}$exclude
        select -assert-min 1 @excluded
        select -list @excluded
        expose -dff -sep __reg_ w:* @excluded %d
    } else {
        expose -dff -sep __reg_ w:*
    }
    yosys rename clew_dms $name
    design -stash $name
}

read_copy gold $gold_files
read_copy gate $gate_files

# ----------------------------------------------------------------------------
# Miter
# ----------------------------------------------------------------------------

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
setundef -zero

# Wires named by the invariant, from both copies
set file [open $::env(INVARIANT)]
set invariant [read $file]
close $file
set wires {}
foreach {match name} [regexp -all -inline {[GM]\{([^\}]+)\}} $invariant] {
    if {"w:gold.$name" ni $wires} {
        lappend wires w:gold.$name w:gate.$name
    }
}
expose -sep __x_ {*}$wires

stat
write_rtlil $::env(MITER)
