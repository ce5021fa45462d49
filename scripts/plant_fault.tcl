# ============================================================================
# plant_fault.tcl
# Deliberately wrong copies of the placed database
# ============================================================================

# openroad -exit scripts/plant_fault.tcl with FAULT, PLACED_DB and FAULT_DB.
# Each copy must fail check_floorplan or check_flow.

read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc sram {role} {
    global block
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "u_$role?u_macro" [$inst getName]]} {
            return $inst
        }
    }
    error "plant_fault: no SRAM $role"
}

switch $::env(FAULT) {
    macro_turned {
        # raw1 turned by 90 degrees in place
        set inst [sram raw1]
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        $inst setPlacementStatus FIRM
    }
    pin_side {
        # in_valid moved to the north edge
        set die [$block getDieArea]
        foreach bpin [[$block findBTerm in_valid] getBPins] {
            set box [lindex [$bpin getBoxes] 0]
            set layer [$box getTechLayer]
            set width [$box getDX]
            set height [$box getDY]
            set x [$box xMin]
            odb::dbBox_destroy $box
            odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]
        }
    }
    macro_overlap {
        # green1 pushed 50 um down onto green0
        set inst [sram green1]
        set box [$inst getBBox]
        $inst setPlacementStatus PLACED
        $inst setLocation [$box xMin] [expr {[$box yMin] - 50 * $dbu}]
        $inst setPlacementStatus FIRM
    }
    supply_open {
        # cdiff0's array supply taken off the grid's net
        set inst [sram cdiff0]
        [$inst findITerm VDDARRAY!] disconnect
    }
    default {
        error "plant_fault: unknown fault $::env(FAULT)"
    }
}

write_db $::env(FAULT_DB)
