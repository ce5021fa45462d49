# ============================================================================
# scan.tcl
# Scan chains stitched by placement
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

read_db $build/3_place.odb
read_constraints
set_layer_parasitics

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

set chains      16
set chain_limit 400
set band_height 30.24
set scan_cell   sg13g2_sdfrbpq_1
set port_buffer [$db findMaster sg13g2_buf_4]

# ----------------------------------------------------------------------------
# Registers in serpentine order
# ----------------------------------------------------------------------------

# Bands of eight rows are read west to east and east to west in turn. Each
# step from one band to the next stays within a channel or the spine, since
# the SRAMs block Metal1 to Metal4 and Metal5 runs east to west only.
set registers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_cell} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set band [expr {int($y / ($band_height * $dbu))}]
    set key  [expr {$band % 2 ? -$x : $x}]
    lappend registers [list $band $key [$inst getName] $inst]
}
set registers [lsort -integer -index 1 $registers]
set registers [lsort -integer -index 0 $registers]

set count [llength $registers]
if {$count > $chains * $chain_limit} {
    error "scan: $count registers exceed $chains chains of $chain_limit"
}

# ----------------------------------------------------------------------------
# Balanced chains
# ----------------------------------------------------------------------------

set order {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set end [expr {($chain + 1) * $count / $chains}]
    set members {}
    foreach entry [lrange $registers $start [expr {$end - 1}]] {
        lappend members [lindex $entry 3]
    }
    lappend order $members
    set start $end
}

# The crossing check fails a chain that ends on a synchronizer stage, so
# both reset_sync flops are kept off the end of a chain. The SRAM capture
# registers are clocked apart by design (Clew-DMS demosaic engine, section
# 12.3), and at a chain's end or start they would be port registers of
# scan_out or scan_in, which sign-off holds within 0.5 ns of the register
# mean (run r041). Each chain therefore starts and ends on another register.
proc chain_end_allowed {inst} {
    set name [$inst getName]
    return [expr {![string match {u_reset_sync.*} $name] && ![regexp {^u_(raw|green|cdiff)[0-9]\.rdata} $name]}]
}

set shuffled {}
foreach members $order {
    set last ""
    for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
        if {[chain_end_allowed [lindex $members $index]]} {
            set last $index
            break
        }
    }
    if {$last eq ""} {
        error "scan: a chain holds no register that may end it"
    }
    set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]
    set first ""
    for {set index 0} {$index < [llength $members] - 1} {incr index} {
        if {[chain_end_allowed [lindex $members $index]]} {
            set first $index
            break
        }
    }
    if {$first eq ""} {
        error "scan: a chain holds no register that may start it"
    }
    set members [concat [list [lindex $members $first]] [lreplace $members $first $first]]
    lappend shuffled $members
}
set order $shuffled

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Place a buffer at a port pin and return it
proc port_buffer_at {port name} {
    global block port_buffer
    set bterm [$block findBTerm $port]
    set box   [[lindex [$bterm getBPins] 0] getBBox]
    set inst  [odb::dbInst_create $block $port_buffer $name]
    $inst setLocation [$box xMin] [expr {[$box yMax] + 10000}]
    $inst setPlacementStatus PLACED
    return $inst
}

# The RTL ties every scan_out to 0. Each tie cell is removed once the port
# is the only other pin on its net, so no constant load goes with it.
proc free_scan_output {port} {
    global block
    set net [[$block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne "sg13g2_tielo" || [llength [$net getITerms]] != 1} {
            error "scan: $port shares net [$net getName] with [$inst getName]"
        }
        odb::dbInst_destroy $inst
    }
    return $net
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set chain_file [open $build/reports/scan_chains.txt w]
puts $chain_file [format "%-6s %-9s %s" chain position instance]
for {set chain 0} {$chain < $chains} {incr chain} {
    set input_buffer [port_buffer_at "scan_in\[$chain\]" "scan_in_buffer_$chain"]
    [$input_buffer findITerm A] connect [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set scan_net [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$input_buffer findITerm X] connect $scan_net

    set position 0
    foreach inst [lindex $order $chain] {
        set scd [$inst findITerm SCD]
        $scd disconnect
        $scd connect $scan_net
        set scan_net [[$inst findITerm Q] getNet]
        puts $chain_file [format "%-6d %-9d %s" $chain $position [$inst getName]]
        incr position
    }

    set output_net [free_scan_output "scan_out\[$chain\]"]
    set output_buffer [port_buffer_at "scan_out\[$chain\]" "scan_out_buffer_$chain"]
    [$output_buffer findITerm A] connect $scan_net
    [$output_buffer findITerm X] connect $output_net
}
close $chain_file
global_connect

# ----------------------------------------------------------------------------
# Electrical repair and legalization
# ----------------------------------------------------------------------------

# The chains join registers across the die, and the ports sit at the south
# edge. The scan enable is freed so that repair sees the shift paths too.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbpq_2 sg13g2_antennanp}
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Database and reports
# ----------------------------------------------------------------------------

set lengths {}
foreach members $order {
    lappend lengths [llength $members]
}
puts "scan: $count registers in $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"

report_stage scan
write_db $build/3_scan.odb
