# Placed netlist for the equivalence check

set layout_dir $::env(LAYOUT_DIR)
set netlist_out $::env(PLACED_NETLIST)
source [file dirname [file normalize [info script]]]/views.tcl

read_db $layout_dir/2_place.odb
set block [ord::get_db_block]

# A bad case may change the copy here
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

# Taps and fill have no function
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical_masters [$master getName]
    }
  }
}
file mkdir [file dirname $netlist_out]
write_verilog -remove_cells $physical_masters $netlist_out
