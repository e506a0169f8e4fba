# ==============================================================
#  antenna_gds.tcl | antenna check of the streamed layout
# ==============================================================

# gds_antenna_check NAME writes the loaded block's DEF, streams it with
# the kit's cell and macro layouts as the final stage does, and runs
# scripts/antenna_gds.py on the GDS (rules and method there). It
# returns a dict of violating nets, each with the gate pins that the
# report names, and leaves NAME.def, NAME.gds and NAME_antenna_gds.rpt
# in the reports folder. A stream or check that cannot run is an error.

proc gds_antenna_check {name} {
    global flow_dir report_dir
    set macro_lef $flow_dir/lef/$::env(MACRO)_antenna.lef
    if {![file exists $macro_lef]} {
        error "$macro_lef is missing; the routing stage writes it"
    }
    set def_file $report_dir/$name.def
    set gds_file $report_dir/$name.gds
    set report   $report_dir/${name}_antenna_gds.rpt
    write_def $def_file
    exec klayout -zz -r flow/stream.py -rd def_file=$def_file \
        -rd lefs=[list $::env(TECH_LEF) $::env(CELL_LEF) $macro_lef] \
        -rd layouts=[list $::env(CELL_GDS) $::env(MACRO_GDS)] \
        -rd layer_map=$::env(GDS_LAYER_MAP) -rd top=$::env(DESIGN) \
        -rd gds=$gds_file > $report_dir/${name}_stream.log 2>@1
    file delete -force $report
    set status [catch {
        exec $::env(PYTHON_EXE) scripts/antenna_gds.py --gds $gds_file --def $def_file \
            --top $::env(DESIGN) --tech-lef $::env(TECH_LEF) --lef $::env(CELL_LEF) --lef $::env(MACRO_LEF) \
            --margin $::env(ANTENNA_GDS_MARGIN) --jobs [expr {min($::env(THREADS), 6)}] --report $report 2>@1
    } output options]
    puts $output
    set code [expr {$status ? [lindex [dict get $options -errorcode] end] : 0}]
    if {$status && [lindex [dict get $options -errorcode] 0] ne "CHILDSTATUS"} {
        error "antenna_gds.py did not run: $output"
    }
    if {$code != 0 && $code != 1} {
        error "antenna_gds.py stopped with status $code"
    }
    if {![file exists $report]} {
        error "antenna_gds.py wrote no report $report"
    }

    # Rows: layer ratio limit gate diffusion  net: gates
    set nets [dict create]
    set counted -1
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[regexp {^(li1|mcon|met\d|via\d?)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+(\S+): (.*)$} $line -> \
                layer ratio bound gate diffusion net gates]} {
            # Split, not read as a list, to keep the names' backslashes
            foreach pin [split [string trim $gates] " "] {
                if {![dict exists $nets $net] || [lsearch -exact [dict get $nets $net] $pin] < 0} {
                    dict lappend nets $net $pin
                }
            }
        } elseif {[regexp {^layer checks over a limit: (\d+)$} $line -> counted]} {
        }
    }
    close $file
    if {$counted < 0} {
        error "$report has no count line"
    }
    if {($counted == 0) != ($code == 0) || ($counted > 0 && [dict size $nets] == 0)} {
        error "$report counts $counted and antenna_gds.py ended with status $code"
    }
    return $nets
}
