# ==============================================================
#  scan.tcl | scan flip-flop replacement and domain count
# ==============================================================

source flow/load.tcl
read_db $flow_dir/3_pdn.odb

set block [ord::get_db_block]
set db    [ord::get_db]

proc plain_name {object} {
    string map {\\ {}} [$object getName]
}

# Scan twin of a kit flop, same drive where the kit has it
proc scan_twin {master_name} {
    global db
    if {![regexp {^sky130_fd_sc_hd__(e?)(df[a-z]+)_(\d+)$} $master_name -> enable kind drive]} {
        return ""
    }
    set base "sky130_fd_sc_hd__s${enable}${kind}"
    foreach size [list $drive 1 2 4] {
        set twin [$db findMaster ${base}_$size]
        if {$twin ne "NULL"} {
            return $twin
        }
    }
    error "$master_name has no scan twin in the kit"
}

set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
if {$scan_enable eq "NULL"} {
    error "port $::env(SCAN_ENABLE_PORT) drives no net"
}

# ==============================================================
#  Replacement
# ==============================================================

# Each flop is rebuilt on its twin with the same name, nets and group.
# SCE joins scan_en, and SCD takes the flop's own Q until the chains
# are stitched after placement.
set replaced 0
foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
        continue
    }
    set name  [$inst getName]
    set group [$inst getGroup]
    set scan  [odb::dbInst_create $block $twin "${name}_scan"]
    set q_net "NULL"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        [$scan findITerm $pin] connect $net
        if {$pin eq "Q"} {
            set q_net $net
        }
    }
    if {$q_net eq "NULL"} {
        set q_net [odb::dbNet_create $block "${name}_q"]
        [$scan findITerm Q] connect $q_net
    }
    [$scan findITerm SCE] connect $scan_enable
    [$scan findITerm SCD] connect $q_net
    if {[$inst isPlaced]} {
        $scan setOrient [$inst getOrient]
        lassign [$inst getLocation] x y
        $scan setLocation $x $y
        $scan setPlacementStatus [$inst getPlacementStatus]
    }
    odb::dbInst_destroy $inst
    $scan rename $name
    if {$group ne "NULL"} {
        $group addInst $scan
    }
    incr replaced
}

# ==============================================================
#  Flops by clock domain
# ==============================================================

# Each flop's clock is traced back through buffers, inverters and
# clock gates to the domain's clock mux.
set domains [dict create u_clk_pix_mux clk_pix u_clk_core_mux clk_core u_hclk_mux hclk]
set counts  [dict create clk_pix 0 clk_core 0 hclk 0 other 0]
set plain   0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__(df|edf|dl)} $master]} {
        incr plain
        flow_note "not a scan flop: [plain_name $inst] ($master)"
    }
    if {![regexp {^sky130_fd_sc_hd__se?df} $master]} {
        continue
    }
    set domain other
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set source [$driver getInst]
        set unit [lindex [split [plain_name $source] .] 0]
        if {[dict exists $domains $unit]} {
            set domain [dict get $domains $unit]
            break
        }
        set next "NULL"
        foreach pin {CLK A} {
            set iterm [$source findITerm $pin]
            if {$iterm ne "NULL"} {
                set next [$iterm getNet]
                break
            }
        }
        set net $next
    }
    dict incr counts $domain
}

set total [tcl::mathop::+ {*}[dict values $counts]]
set report [open $report_dir/scan.rpt w]
puts $report [format "%-34s %12d" "flops replaced" $replaced]
puts $report [format "%-34s %12d" "flops left without scan" $plain]
dict for {domain count} $counts {
    puts $report [format "%-34s %12d" "scan flops on $domain" $count]
}
puts $report [format "%-34s %12d" "scan flops" $total]
puts $report [format "%-34s %12.1f" "flops per chain ($::env(SCAN_CHAINS) chains)" \
    [expr {double($total) / $::env(SCAN_CHAINS)}]]
dict for {domain count} $counts {
    puts $report [format "%-34s %12.2f" "chains' worth on $domain" \
        [expr {$count * $::env(SCAN_CHAINS) / double($total)}]]
}
puts $report [format "%-34s %12s" "chains stitched" "no (open)"]
close $report

set file [open $report_dir/scan.rpt]
foreach line [split [string trimright [read $file]] \n] {
    flow_note $line
}
close $file

if {$plain > 0} {
    error "$plain flops or latches have no scan twin"
}
if {[dict get $counts other] > 0} {
    error "[dict get $counts other] scan flops are clocked from no domain's clock mux"
}

write_db $flow_dir/4_scan.odb
