# Synthesis of knapweed_btu at the slow corner
# Arguments: output folder, then the RTL files in compilation order.

set top knapweed_btu
set out_dir [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
set_thread_count $::env(THREADS)

# Slow corner, in the order of the list (macros last)
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}

# Excluded cells
# Plain flops must be DFFHQNx* so that placement can swap each for its SDFHx*
# twin. DFFHQx4 and the falling-edge flops have none, and flops stay LVT.
# DFFASRHQNx1 stays allowed: the reset synchronizers and the AXI4-Lite
# handshake flops need its asynchronous pins, and they stay off the chains.
# The small *xp* and *x1p* cells are barred here as in the layout flow.
set dont_use {
    DFFHQx4_* DFFLQ*
    *DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL
    SDF*
    *x1p*_ASAP7* *xp*_ASAP7*
}

# Cells of a metal-only change
# SYNTH_CELLS, where set, lists the only cells that may be used (patterns),
# so that the changed logic maps onto the spare cells' masters. Every other
# cell of the libraries is barred.
if {[info exists ::env(SYNTH_CELLS)] && [string trim $::env(SYNTH_CELLS)] ne ""} {
    foreach cell [get_lib_cells *] {
        set name [file tail [get_full_name $cell]]
        set allowed 0
        foreach pattern $::env(SYNTH_CELLS) {
            if {[string match $pattern $name]} {
                set allowed 1
                break
            }
        }
        if {!$allowed} {
            lappend dont_use $name
        }
    }
    puts "synthesis: [llength $::env(SYNTH_CELLS)] cell patterns allowed, [llength $dont_use] cells or patterns barred"
}
set_dont_use -quiet $dont_use

# Registers as written
# Each register keeps its source name and stored polarity, also the constant
# and duplicate ones, so that the register-level checks find every bit.
# Clock gating stays off; the divider's own gate is kept as instantiated.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff constraints/knapweed_btu_func.sdc
# Late paths are built for 5% more delay than layout times them with, which
# buys faster adders and selects where placement, the tree and hold padding
# would eat the margin.
set_timing_derate -late 1.10

file mkdir $out_dir
file delete -force $out_dir/stages
synthesize -stages $out_dir/stages

# Reports
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_estimate > $out_dir/estimate.rpt
write_register_record -flat $out_dir/registers.tsv

write_netlist $out_dir/$top.v
