# ==============================================================
#  synth.tcl | Yosys synthesis to sky130_fd_sc_hd
# ==============================================================

yosys -import

set flow_dir    $::env(FLOW_DIR)
set report_dir  $flow_dir/reports
set slow_lib    $::env(LIB_SLOW)
file mkdir $report_dir

set dont_use {}
foreach cell $::env(SYNTH_DONT_USE) {
    lappend dont_use -dont_use $cell
}

# Kit cells and macro as black boxes
read_liberty -lib -overwrite $slow_lib
read_liberty -lib -overwrite $::env(MACRO_LIB)

# --------------------------------------------------------------
#  Elaboration
# --------------------------------------------------------------

read_slang -j $::env(THREADS) --keep-hierarchy --ignore-assertions \
    --top $::env(DESIGN) -G N_LANES=$::env(N_LANES) {*}$::env(RTL_FILES)
hierarchy -check -top $::env(DESIGN)

set kit_cells_in {}
foreach cell $::env(SYNTH_KEEP_CELLS) {
    lappend kit_cells_in [llength [tee -q -s result.string select -list t:$cell]]
}

# Every module is optimised on its own and flattened only after
# mapping. Flat synthesis would merge equal registers of different
# lanes and stripes into one flop serving the whole strip.
# Lanes are flattened inside, so constants reach their arithmetic and
# a lane maps at about half the cells, but every lane and unit stays a
# module of its own.
hierarchy -top $::env(DESIGN)
setattr -mod -set keep_hierarchy 1 {*}$::env(SYNTH_KEEP_MODULES)
flatten
synth -top $::env(DESIGN) -noabc -extra-map $::env(SYNTH_ADDER_MAP)

# --------------------------------------------------------------
#  Register names
# --------------------------------------------------------------

splitnets
yosys rename -wire -suffix _reg t:*DFF*

# --------------------------------------------------------------
#  Mapping
# --------------------------------------------------------------

dfflibmap -liberty $slow_lib {*}$dont_use
opt

abc -D $::env(SYNTH_ABC_DELAY_PS) -liberty $slow_lib {*}$dont_use

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO

# Instantiated kit cells survive unchanged
foreach cell $::env(SYNTH_KEEP_CELLS) count $kit_cells_in {
    set mapped [llength [tee -q -s result.string select -list t:$cell]]
    if {$mapped != $count} {
        error "$count $cell in the RTL, $mapped after mapping"
    }
}

check -assert -mapped
tee -q -o $report_dir/synth_stat_hier.txt stat -liberty $slow_lib -liberty $::env(MACRO_LIB)

# --------------------------------------------------------------
#  Cell counts by module
# --------------------------------------------------------------

set counts [open $report_dir/synth_cells.txt w]
puts $counts [format "%-44s %9s %7s %6s" module cells flops uses]
foreach module [tee -q -s result.string select -list-mod =*] {
    if {[string match "sky130_*" $module]} {
        continue
    }
    set cells [llength [tee -q -s result.string select -list =$module/t:sky130_fd_sc_hd__*]]
    set flops [llength [tee -q -s result.string select -list =$module/t:sky130_fd_sc_hd__df* =$module/t:sky130_fd_sc_hd__edf*]]
    set uses  [llength [tee -q -s result.string select -list =*/t:$module]]
    puts $counts [format "%-44s %9d %7d %6d" $module $cells $flops $uses]
}

# --------------------------------------------------------------
#  Flat netlist
# --------------------------------------------------------------

# No opt_merge after this point, so the copies stay apart.
setattr -mod -unset keep_hierarchy =*
flatten
opt_clean -purge

set total [llength [tee -q -s result.string select -list t:sky130_fd_sc_hd__*]]
set flops [llength [tee -q -s result.string select -list t:sky130_fd_sc_hd__df* t:sky130_fd_sc_hd__edf*]]
set macros [llength [tee -q -s result.string select -list t:$::env(MACRO)]]
puts $counts ""
puts $counts [format "%-44s %9d %7d" "gdr (flat, N_LANES=$::env(N_LANES))" $total $flops]
puts $counts [format "%-44s %9d" "macros" $macros]
close $counts

tee -q -o $report_dir/synth_stat.txt stat -liberty $slow_lib -liberty $::env(MACRO_LIB)
write_verilog -norename -noattr -noexpr -nohex -nodec $flow_dir/1_synth.raw.v

# --------------------------------------------------------------
#  Names with their hierarchy
# --------------------------------------------------------------

# Flattening leaves gates and nets with private names that carry the
# instance path. Each becomes PATH._N_, so placement can find a
# unit's gates by name, where plain write_verilog would drop the path.
set raw   [open $flow_dir/1_synth.raw.v]
set final [open $flow_dir/1_synth.v.tmp w]
set names [dict create]
set count 0

# An escaped name ends at a blank, so each key keeps its blank and no
# key can match inside a longer one.
while {[gets $raw line] >= 0} {
    if {[string first "\\\$" $line] >= 0} {
        set map {}
        foreach token [lsort -unique [regexp -all -inline {\\\$\S+ } $line]] {
            if {![dict exists $names $token]} {
                incr count
                if {[regexp {^\\\$flatten\\(.*?)\.\$} $token -> path]} {
                    dict set names $token "\\[string map {\\ {}} $path]._${count}_ "
                } else {
                    dict set names $token "_${count}_ "
                }
            }
            lappend map $token [dict get $names $token]
        }
        set line [string map $map $line]
    }
    puts $final $line
}
close $raw
close $final
file rename -force $flow_dir/1_synth.v.tmp $flow_dir/1_synth.v
file delete $flow_dir/1_synth.raw.v
