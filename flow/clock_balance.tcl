# ==============================================================
#  clock_balance.tcl | tree heads balanced on routed extraction
# ==============================================================

# Sourced by eco.tcl as its clock step, on the routed design with each
# corner extracted, once in func and once in shift. The tree stage
# balanced its heads on placement estimates, and routing moves each
# head's arrival by up to a stage.
# Each pass measures the latest sink below every head at ss, brings the
# heads to the first pass's latest head with whole delay stages, and
# routes the changed nets, which the next pass extracts again.

source flow/trunk.tcl

# In func the heads are each domain's taps and lane gates. In shift
# clk_scan reaches the three trees through their muxes, and the heads
# are the muxes' clk_scan inputs.
if {$mode eq "shift"} {
    set ::head_inputs {A A1}
    set domains [list clk_scan [dict create u_clk_core_mux.u_mux 1 u_clk_pix_mux.u_mux 1 u_hclk_mux.u_mux 1]]
} else {
    set ::head_inputs {A CLK}
    set domains [list clk_core [tree_heads core_clock] clk_pix [tree_heads pix_clock]]
}

set added 0
set resized 0
set rerouted 0
set diodes 0
set rounds 0
set targets [dict create]
set head_lines {}
for {set pass 1} {$pass <= $::env(ECO_CLOCK_PASSES)} {incr pass} {
    if {$pass > 1} {
        write_db $flow_dir/$::env(ECO_OUTPUT)_pass$pass.odb
        extract_corners $::env(ECO_OUTPUT)_pass$pass $eco_dir/$::env(ECO_OUTPUT)_pass$pass
    }
    begin_edit
    set changed 0
    foreach {clock heads} $domains {
        set latest [dict values [head_latest $clock $heads ss]]
        set low [tcl::mathfunc::min {*}$latest]
        set high [tcl::mathfunc::max {*}$latest]
        lappend head_lines [format "%-6d %-10s %6d %10.3f %10.3f %10.3f" $pass $clock [llength $latest] \
            [expr {$low * 1e9}] [expr {$high * 1e9}] [expr {($high - $low) * 1e9}]]
        set target [expr {[dict exists $targets $clock] ? [dict get $targets $clock] : ""}]
        lassign [balance_heads $clock $heads ss $::env(CTS_STEP_BUFFER) $target] count target
        dict set targets $clock $target
        incr changed $count
    }
    flow_note [format "%-34s %12d" "delay stages changed, pass $pass" $changed]
    lassign [end_edit $route_options] more_added more_resized more_rerouted
    incr added $more_added
    incr resized $more_resized
    incr rerouted $more_rerouted
    if {$changed == 0} {
        break
    }
}

antenna_rounds

# ==============================================================
#  Spine wires
# ==============================================================

# Wire capacitance of each spine net at ss on the last extraction, per
# mm of its routed length
set spine_lines {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![regexp $::env(SPINE_NETS) $name]} {
        continue
    }
    sta::redirect_string_begin
    report_net -corner ss -digits 4 $name
    set text [sta::redirect_string_end]
    sta::redirect_string_begin
    report_wire_length -net $name -detailed_route
    set length_text [sta::redirect_string_end]
    if {![regexp {Wire capacitance: ([0-9.]+)} $text -> capacitance]
            || ![regexp {detailed route wire length: ([0-9.]+)um} $length_text -> length]} {
        error "no extracted capacitance or routed length for spine net $name"
    }
    lappend spine_lines [format "%-34s %10.1f %10.4f %10.4f" $name $length $capacitance \
        [expr {$length > 0 ? $capacitance / $length * 1000.0 : 0.0}]]
}

set summary [open $report_dir/$::env(ECO_OUTPUT)_clock.rpt w]
puts $summary "Latest sink below each head at ss (ns), before each pass"
puts $summary [format "%-6s %-10s %6s %10s %10s %10s" pass clock heads earliest latest spread]
foreach line $head_lines {
    puts $summary $line
}
puts $summary ""
puts $summary "Spine nets at ss"
puts $summary [format "%-34s %10s %10s %10s" net "wire (um)" "wire (pF)" "pF/mm"]
foreach line [lsort $spine_lines] {
    puts $summary $line
}
close $summary
