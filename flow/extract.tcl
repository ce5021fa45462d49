# ============================================================================
# extract.tcl
# Nominal extraction of a routed database
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

read_db $::env(EXTRACT_DB)
rename_nets_apart

# The metal fill of the GDS, with FILL_BOXES, is drawn in as one grounded
# net. The fill floats in the chip, and the extractor has no floating
# conductor. Ground takes at least the capacitance that floating fill adds,
# so the result bounds the fill's effect on delay from above.
if {[info exists ::env(FILL_BOXES)] && $::env(FILL_BOXES) ne ""} {
    set block [ord::get_db_block]
    set tech  [[ord::get_db] getTech]
    set net   [odb::dbNet_create $block fill_ground]
    $net setSpecial
    $net setSigType GROUND
    set wire  [odb::dbSWire_create $net ROUTED]
    set handle [open $::env(FILL_BOXES) r]
    set count 0
    while {[gets $handle line] >= 0} {
        lassign $line name x0 y0 x1 y1
        if {![info exists layer($name)]} {
            set layer($name) [$tech findLayer $name]
            if {$layer($name) eq "NULL"} {
                error "extract: no layer $name for the fill"
            }
        }
        odb::dbSBox_create $wire $layer($name) $x0 $y0 $x1 $y1 STRIPE
        incr count
    }
    close $handle
    if {$count == 0} {
        error "extract: $::env(FILL_BOXES) holds no fill"
    }
    puts "extract: $count fill boxes drawn in as ground"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
