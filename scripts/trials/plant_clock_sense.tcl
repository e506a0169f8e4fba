# ==============================================================
#  plant_clock_sense.tcl | one clock stage of the wrong sense
# ==============================================================

# ODB=in.odb PLANT=tap|copy OUT=out.odb [NAME=instance]
#     openroad -exit -no_init -threads 2 scripts/trials/plant_clock_sense.tcl
#
# tap turns an inverting spine tap (*_clock_tap_<n>, clkinv_N on an
# inverted stage) into clkbuf_N, a tap without its inverter, and copy
# turns one clkinv_16 stage of the clk_scan trunk copy
# (scan_clock_copy_<n>) into clkbuf_16, a copy of the other parity.

foreach name {ODB PLANT OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "environment variable $name is not set"
    }
}
if {[file normalize $::env(OUT)] eq [file normalize $::env(ODB)]} {
    error "OUT must not overwrite ODB"
}
switch $::env(PLANT) {
    tap     {set pattern {_clock_tap_\d+$}}
    copy    {set pattern {^scan_clock_copy_\d+$}}
    default {error "PLANT is $::env(PLANT), not tap or copy"}
}
read_db $::env(ODB)
set block [ord::get_db_block]

# Inverter to swap
set candidates {}
set others {}
foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
        if {[regexp {__clkinv_\d+$} [[$inst getMaster] getName]]} {
            lappend candidates [$inst getName]
        } else {
            lappend others [$inst getName]
        }
    }
}
if {[llength $candidates] == 0} {
    error "no instance matching $pattern is a clkinv ([llength $others] are other cells)"
}
if {[info exists ::env(NAME)] && $::env(NAME) ne ""} {
    set target $::env(NAME)
} else {
    set target [lindex [lsort -dictionary $candidates] 0]
}
if {$target in $others} {
    error "$target is a [[[$block findInst $target] getMaster] getName], not an inverting $::env(PLANT) stage"
}
if {$target ni $candidates} {
    error "$target is not a $::env(PLANT) stage"
}
set inst [$block findInst $target]

# Buffer of the same drive
set old_master [[$inst getMaster] getName]
regexp {^(sky130_fd_sc_hd__)clkinv(_\d+)$} $old_master -> kit drive
set new_master [[ord::get_db] findMaster ${kit}clkbuf$drive]
if {$new_master eq "NULL"} {
    error "no clkbuf of the drive of $old_master"
}

# Replacement cell under the same name
# swapMaster refuses the pair (ODB-0046), since the buffer's output is
# X and the inverter's Y, so the cell is rebuilt and every pin is
# reconnected by name, the output to the output.
set connections [dict create]
set output_net "NULL"
foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    if {[$iterm isOutputSignal]} {
        set output_net $net
    } else {
        dict set connections [[$iterm getMTerm] getName] $net
    }
}
if {![dict exists $connections A] || $output_net eq "NULL"} {
    error "$target is not connected at its input and output"
}
set input_net [dict get $connections A]
set location  [$inst getLocation]
set orient    [$inst getOrient]
set status    [$inst getPlacementStatus]
set group     [$inst getGroup]
odb::dbInst_destroy $inst

set inst [odb::dbInst_create $block $new_master $target]
$inst setOrient $orient
$inst setLocation {*}$location
$inst setPlacementStatus $status
if {$group ne "NULL"} {
    $group addInst $inst
}
foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
        $iterm connect $output_net
    } elseif {[dict exists $connections $pin]} {
        $iterm connect [dict get $connections $pin]
    }
}

puts [format "planted %-5s %-24s %s -> %s" $::env(PLANT) $target $old_master [$new_master getName]]
puts [format "        input %s, output %s, %d loads" [$input_net getName] [$output_net getName] \
    [expr {[llength [$output_net getITerms]] - 1}]]
write_db $::env(OUT)
