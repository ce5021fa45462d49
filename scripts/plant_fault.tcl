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
    macro_stack {
        # green1 moved down until it covers the top 50 um of green0
        set inst [sram green1]
        set lower [[sram green0] getBBox]
        $inst setPlacementStatus PLACED
        $inst setLocation [[$inst getBBox] xMin] [expr {[$lower yMax] - 50 * $dbu}]
        $inst setPlacementStatus FIRM
    }
    macro_off_grid {
        # cdiff1 moved one database unit west, off the 5 nm grid
        set inst [sram cdiff1]
        set box [$inst getBBox]
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {[$box xMin] - 1}] [$box yMin]
        $inst setPlacementStatus FIRM
    }
    macro_outside {
        # raw0 moved 2 um west, past the core edge
        set inst [sram raw0]
        set box [$inst getBBox]
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {[$box xMin] - 2 * $dbu}] [$box yMin]
        $inst setPlacementStatus FIRM
    }
    macro_unfixed {
        # raw2 left movable
        [sram raw2] setPlacementStatus PLACED
    }
    sram_added {
        # a ninth SRAM in the netlist, unplaced
        odb::dbInst_create $block [[sram raw0] getMaster] u_extra_sram
    }
    grid_layer {
        # a VDD strap on TopMetal2, which belongs to the chip
        set net [$block findNet VDD]
        set layer [[ord::get_db_tech] findLayer TopMetal2]
        set core [$block getCoreArea]
        set swire [lindex [$net getSWires] 0]
        odb::dbSBox_create $swire $layer [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + 4 * $dbu}] STRIPE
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
