# ==============================================================
#  pdn.tcl | met1 rails, met4 and met5 straps, supply pins
# ==============================================================

source flow/load.tcl
read_db $flow_dir/2_floorplan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Supply connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==============================================================
#  Core grid
# ==============================================================

# met5 runs the length of the strip to the west and east die edges,
# where the block is fed. met4 joins it to the rails.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer met4 -width $::env(PDN_MET4_WIDTH) \
    -pitch $::env(PDN_MET4_PITCH) -offset [expr {$::env(PDN_MET4_PITCH) / 4.0}]
add_pdn_stripe -grid core -layer met5 -width $::env(PDN_MET5_WIDTH) \
    -pitch $::env(PDN_MET5_PITCH) -offset [expr {$::env(PDN_MET5_PITCH) / 4.0}] \
    -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ==============================================================
#  Macro grid
# ==============================================================

# The macros' vccd1 and vssd1 pins run upright on met4 at both sides
# of each macro. The met5 straps cross them and take vias there.
define_pdn_grid -name sram -macro -cells $::env(MACRO) -voltage_domains CORE \
    -halo [lrepeat 4 $::env(MACRO_KEEPOUT)] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# ==============================================================
#  Supply pins at the strap ends
# ==============================================================

# Each met5 strap gets a pin at its west and east end, so the grid is
# fed from the neighbouring blocks' grid at those edges only.
set die       [$block getDieArea]
set pin_depth [expr {round($::env(PDN_PIN_LENGTH) * $dbu)}]
set met5      [[[ord::get_db] getTech] findLayer met5]
foreach net_name {VDD VSS} {
    set net   [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
    set ends 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne $met5} {
                continue
            }
            if {[$box xMin] != [$die xMin] || [$box xMax] != [$die xMax]} {
                continue
            }
            foreach {x0 x1} [list [$die xMin] [expr {[$die xMin] + $pin_depth}] \
                                 [expr {[$die xMax] - $pin_depth}] [$die xMax]] {
                set bpin [odb::dbBPin_create $bterm]
                $bpin setPlacementStatus FIRM
                odb::dbBox_create $bpin $met5 $x0 [$box yMin] $x1 [$box yMax]
                incr ends
            }
        }
    }
    if {$ends == 0} {
        error "no met5 strap of $net_name reaches both the west and the east edge"
    }
    flow_note [format "%-34s %12d" "$net_name pins (met5 strap ends)" $ends]
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $flow_dir/3_pdn.odb
