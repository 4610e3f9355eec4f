# Final database, DEF, netlists and parasitics

set sdc $::env(SDC)
set layout_dir $::env(LAYOUT_DIR)
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/views.tcl
source $flow_dir/stage_report.tcl

set_thread_count 8

source $flow_dir/libraries.tcl
read_db $layout_dir/5_eco.odb
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Supplies and legal placement (fill went in ahead of the router)
global_connect
check_placement -verbose

write_db $layout_dir/6_final.odb
write_def $layout_dir/6_final.def

# Netlists: with every cell and the supplies for layout views, and without
# taps, fill and supplies for simulation and timing
write_verilog -include_pwr_gnd $layout_dir/6_final_pg.v
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $layout_dir/6_final.v

# Parasitics
# The kit's extraction rules hold one model, so both corners get the same
# resistance and capacitance; the corners differ by their Liberty files.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {ss ff} {
  write_spef $layout_dir/6_final_$corner.spef
  read_spef -corner $corner $layout_dir/6_final_$corner.spef
}
report_stage_timing final $layout_dir/6_final_timing.rpt
report_hold_buffers final
