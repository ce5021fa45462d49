# ============================================================================
# patch_logic.tcl
# ECO patch logic mapped onto spare-cell kinds
# ============================================================================

yosys -import

foreach name {RTL_FILES POINTS NETLIST LIBERTY OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        log "FAIL: patch logic input $name is not set"
        exit 1
    }
}

set top      clew_dms
set out      $::env(OUT)
set work     $out/work
set liberty  $::env(LIBERTY)
set sram_lib [file join [file dirname $liberty] RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib]
set cone_script [file join [file dirname [file normalize [info script]]] patch_cone.py]
set python   python3
set log      $work/yosys.log

file mkdir $work
file delete -force $log $out/patch.v $out/patch.json

# A failed run leaves no patch behind, so that a stale one is never placed.
proc fail {message} {
    global out
    file delete -force $out/patch.v $out/patch.json
    log "FAIL: patch logic $message"
    exit 1
}

proc cone_step {args} {
    global python cone_script
    set status [catch {exec $python $cone_script {*}$args 2>@1} result]
    set lines [lsearch -all -inline -not -exact [split [string trim $result] "\n"] "child process exited abnormally"]
    if {$status} {
        foreach line [lrange $lines 0 end-1] {
            log $line
        }
        set verdict [lindex $lines end]
        if {[string match "FAIL: patch logic *" $verdict]} {
            fail [string range $verdict [string length "FAIL: patch logic "] end]
        }
        fail "cone step [lindex $args 0] ended without a verdict"
    }
    foreach line $lines {
        log $line
    }
}

# Yosys steps log to the run folder and end the run on an error.
proc run {args} {
    global log
    if {[catch {tee -q -a $log {*}$args}]} {
        fail "yosys step [lindex $args 0] failed (see $log)"
    }
}

foreach path [list {*}$::env(RTL_FILES) $::env(POINTS) $::env(NETLIST) $liberty $sram_lib] {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}

# ----------------------------------------------------------------------------
# Changed RTL
# ----------------------------------------------------------------------------

run read_liberty -lib -overwrite $liberty
run read_liberty -lib -overwrite $sram_lib
run read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $top {*}$::env(RTL_FILES)
run setattr -unset init
run hierarchy -check -top $top
run proc
run opt -nodffe -nosdff
run memory
run opt_clean -purge

# Registers are named as in the flow's synthesis (split nets, then each flop
# after the wire it drives), so that a name up to its "$" is the netlist's.
# Enables stay muxes in front of plain flops, because the released flops have
# none and the patch drives their D pins.
run simplemap t:\$dff t:\$adff t:\$dffe t:\$adffe t:\$sdff t:\$aldff t:\$dlatch t:\$adlatch
run splitnets
run rename -wire t:*DFF*
run flatten
run opt_clean
run write_json $work/flat.json

# ----------------------------------------------------------------------------
# Cones of the points
# ----------------------------------------------------------------------------

cone_step cut $work/flat.json $::env(POINTS) $work/cone.json $work/meta.json
cone_step liberty $liberty $work/spare_kinds.lib

# ----------------------------------------------------------------------------
# Spare-kind mapping
# ----------------------------------------------------------------------------

design -reset
run read_liberty -lib -overwrite $liberty
run read_json $work/cone.json
run hierarchy -top clew_dms_eco_patch
run opt
run techmap
run opt -fast

# Unit-area kinds and an area script make ABC minimize the cell count. No
# buffer or tie kind is offered, so constants stay on the gate pins for the
# cluster ties.
run abc -liberty $work/spare_kinds.lib \
    -script "+strash;ifraig;dc2;dch,-f;map,-a;topo"
run opt_clean -purge
run rename -enumerate -pattern patch_gate_% c:\$*
run rename -enumerate -pattern patch_net_% w:\$*
run stat
run tee -q -o $work/check.txt check
set handle [open $work/check.txt r]
set check_report [read $handle]
close $handle
if {![string match "*Found and reported 0 problems.*" $check_report]} {
    fail "mapped patch has netlist problems (see $work/check.txt)"
}
run write_verilog -noattr -noexpr -nohex -nodec $out/patch.v
run write_json $work/mapped.json

# ----------------------------------------------------------------------------
# Patch against the RTL cones
# ----------------------------------------------------------------------------

design -reset
run read_liberty -overwrite -ignore_miss_func $liberty
run read_json $work/cone.json
run rename clew_dms_eco_patch gold
run read_verilog $out/patch.v
run rename clew_dms_eco_patch gate
run setattr -mod -unset top gold
run proc
run flatten
run async2sync
run opt_clean
run equiv_make gold gate equiv
run hierarchy -top equiv
run equiv_simple -seq 2
run equiv_induct
# Yosys exits at once on a failed -assert, so the verdicts are read back.
run tee -q -o $work/equiv_status.txt equiv_status
set handle [open $work/equiv_status.txt r]
set equiv_report [read $handle]
close $handle
if {![string match "*Equivalence successfully proven!*" $equiv_report]} {
    fail "patch.v differs from the changed RTL cones (see $work/equiv_status.txt)"
}

# ----------------------------------------------------------------------------
# Netlist check and patch record
# ----------------------------------------------------------------------------

cone_step report $work/mapped.json $work/meta.json $::env(NETLIST) $out/patch.json
exit 0
