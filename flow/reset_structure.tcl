# Reset structure of the synthesized netlist

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/views.tcl

foreach lef $lef_files {
  read_lef $lef
}
foreach lib $lib_files {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design knapweed_btu
read_sdc $::env(SDC)

# A case under test may alter the netlist here
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

# Pin roles from the Liberty sequential groups, whose data pins take in
# the asynchronous pins and the macros' inputs too
foreach {role option} {async -async_pins data -data_pins clock -clock_pins} {
  set ${role}_pins [dict create]
  foreach pin [all_registers $option] {
    dict set ${role}_pins [get_full_name $pin] $pin
  }
}
dict for {name pin} $async_pins {
  dict unset data_pins $name
}

proc pin_role {pin} {
  set name [get_full_name $pin]
  if {[$pin is_top_level_port]} {
    return "output port"
  }
  set cell [get_name [[$pin instance] liberty_cell]]
  if {[dict exists $::async_pins $name]} {
    return "asynchronous set or clear of $cell"
  } elseif {[dict exists $::data_pins $name]} {
    return "data input of $cell"
  } elseif {[dict exists $::clock_pins $name]} {
    return "clock of $cell"
  }
  return "input of $cell"
}

proc is_flop_data {pin} {
  return [expr {[dict exists $::data_pins [get_full_name $pin]]
    && [get_name [[$pin instance] liberty_cell]] ni $::macro_masters}]
}

# Timing endpoints reached through combinational cells, as pins by name.
# Every arc is followed, so that case analysis and tie cells hide no path.
proc fanout_endpoints {objects} {
  set endpoints [dict create]
  foreach pin [get_fanout -from $objects -endpoints_only -flat -trace_arcs all] {
    dict set endpoints [get_full_name $pin] $pin
  }
  return $endpoints
}

proc cell_name {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  return [get_full_name [$pin instance]]
}

proc output_pins {cell} {
  return [get_pins -of_objects $cell -filter "direction == output"]
}

proc clocks_of {cell} {
  set names {}
  foreach pin [get_pins -of_objects $cell] {
    if {[dict exists $::clock_pins [get_full_name $pin]]} {
      foreach clock [get_property $pin clocks] {
        lappend names [get_name $clock]
      }
    }
  }
  return [lsort -unique $names]
}

# Refused pins by kind, as in "669 flop data inputs, 5 other inputs"
proc breakdown {pins} {
  set kinds [dict create]
  foreach pin $pins {
    set role [pin_role $pin]
    if {[$pin is_top_level_port]} {
      dict incr kinds "output port"
    } elseif {[is_flop_data $pin]} {
      dict incr kinds "flop data input"
    } elseif {[string match "data input of *" $role]} {
      dict incr kinds "macro input"
    } elseif {[string match "asynchronous *" $role]} {
      dict incr kinds "asynchronous pin"
    } elseif {[string match "clock of *" $role]} {
      dict incr kinds "clock pin"
    } else {
      dict incr kinds "other input"
    }
  }
  set parts {}
  dict for {kind count} $kinds {
    lappend parts "$count $kind[expr {$count == 1 ? "" : "s"}]"
  }
  return [join $parts {, }]
}

set violations 0
proc violation {rule message pins} {
  incr ::violations
  puts "FAIL: rule $rule: $message"
  foreach pin $pins {
    puts "  rule $rule: [get_full_name $pin] ([pin_role $pin])"
  }
}

# Flops with an asynchronous set or clear pin on anything but a tie cell
set async_flops [dict create]
dict for {name pin} $async_pins {
  set net [get_nets -quiet -of_objects $pin]
  set constant 0
  if {$net ne ""} {
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      if {[[$driver liberty_port] function] in {0 1}} {
        set constant 1
      }
    }
  }
  if {!$constant} {
    dict lappend async_flops [cell_name $pin] $pin
  }
}

# Reset synchronizers
# The flops whose asynchronous pins a reset port reaches form its chain. A
# flop named as a first stage that samples the port on its data input in
# the chain's clock domain starts the synchronous chain, whose second stage
# gives the domain reset.
set reset_ports {rst_core_n core_reset rst_mesh_n mesh_reset}
set allowed [dict create]
set chains [dict create]
set samplers [dict create]
set domain_resets [dict create]
foreach {port domain} $reset_ports {
  set endpoints [fanout_endpoints [get_ports $port]]
  set chain [dict create]
  dict for {name pin} $endpoints {
    if {[dict exists $async_pins $name]} {
      dict set chain [cell_name $pin] [$pin instance]
    }
  }
  set first [lsearch -all -inline -regexp [dict keys $chain] {(^|[./])first_stage}]
  set second [lsearch -all -inline -regexp [dict keys $chain] {(^|[./])second_stage}]
  if {[llength $first] != 1 || [llength $second] != 1} {
    violation 3 "$port starts no asynchronous chain of one first and one second stage\
      (first: [join $first {, }]; second: [join $second {, }])" {}
    continue
  }
  set first [lindex $first 0]
  set second [lindex $second 0]
  dict set allowed $first "$domain asynchronous chain, first stage"
  dict set allowed $second "$domain asynchronous chain, second stage"
  dict set chains $domain [list [dict get $chain $first] [dict get $chain $second]]
  set chain_clocks [clocks_of [dict get $chain $first]]

  set sampler ""
  dict for {name pin} $endpoints {
    set cell [cell_name $pin]
    if {[is_flop_data $pin] && [regexp {first_stage} $cell] \
        && [clocks_of [$pin instance]] eq $chain_clocks} {
      set sampler [$pin instance]
    }
  }
  set source [dict get $chain $second]
  if {$sampler ne ""} {
    dict set samplers $domain $sampler
    dict for {name pin} [fanout_endpoints [output_pins $sampler]] {
      if {[is_flop_data $pin] && [regexp {second_stage} [cell_name $pin]]} {
        set source [$pin instance]
      }
    }
  }
  dict set domain_resets $domain $source
  if {$sampler eq ""} {
    puts "synchronizer $domain: asynchronous chain $first, $second on [join $chain_clocks {, }],\
      no synchronous stages"
  } else {
    puts "synchronizer $domain: asynchronous chain $first, $second on [join $chain_clocks {, }],\
      synchronous stages [get_full_name $sampler], [get_full_name $source]"
  }
}

# AXI4-Lite handshake registers and AXI4 port copies, by the port they drive
set handshake_ports {s_axil_awready s_axil_wready s_axil_arready s_axil_bvalid s_axil_rvalid}
set copy_ports {m_axi_awvalid m_axi_wvalid m_axi_bready}
set handshakes [dict create]
set copies [dict create]
foreach port [concat $handshake_ports $copy_ports] {
  foreach cell [get_fanin -to [get_ports $port] -startpoints_only -flat -only_cells -trace_arcs all] {
    set name [get_full_name $cell]
    if {![dict exists $async_flops $name]} {
      continue
    }
    if {$port in $handshake_ports} {
      dict set allowed $name "AXI4-Lite handshake register of $port"
      dict set handshakes $name $cell
    } else {
      dict set allowed $name "AXI4 copy of $port"
      dict set copies $name [list $cell $port]
    }
  }
}

# Rule 1: asynchronous set or clear on allowed flops only
set refused {}
set outside 0
foreach name [lsort [dict keys $async_flops]] {
  if {[dict exists $allowed $name]} {
    puts "rule 1: allowed $name, [dict get $allowed $name]"
  } else {
    incr outside
    lappend refused {*}[dict get $async_flops $name]
  }
}
puts "rule 1: [dict size $async_flops] flops with an asynchronous set or clear on a signal,\
  $outside outside the allowed list"
if {$outside > 0} {
  violation 1 "asynchronous set or clear on flops outside the allowed list: [breakdown $refused]" $refused
}

# Rule 2: a reset port reaches its synchronous first stage's data input and
# asynchronous pins of allowed flops only
foreach {port domain} $reset_ports {
  set sampler [expr {[dict exists $samplers $domain] ? [get_full_name [dict get $samplers $domain]] : ""}]
  set endpoints [fanout_endpoints [get_ports $port]]
  set refused {}
  dict for {name pin} $endpoints {
    set cell [cell_name $pin]
    if {[dict exists $async_pins $name] && [dict exists $allowed $cell]} {
      continue
    }
    if {$cell ne "" && $cell eq $sampler && [is_flop_data $pin]} {
      continue
    }
    lappend refused $pin
  }
  puts "rule 2: $port reaches [dict size $endpoints] pins, [llength $refused] not allowed"
  if {[llength $refused] > 0} {
    violation 2 "$port reaches pins other than its synchronous first stage and asynchronous\
      pins of allowed flops: [breakdown $refused]" $refused
  }
}

# Rule 3: the asynchronous chain feeds its own second stage and asynchronous
# pins of allowed flops only
dict for {domain chain} $chains {
  lassign $chain first second
  set refused {}
  dict for {name pin} [fanout_endpoints [output_pins $first]] {
    if {[$pin is_top_level_port] || [$pin instance] ne $second || ![is_flop_data $pin]} {
      lappend refused $pin
    }
  }
  set endpoints [fanout_endpoints [output_pins $second]]
  set cleared 0
  dict for {name pin} $endpoints {
    if {[dict exists $async_pins $name] && [dict exists $allowed [cell_name $pin]]} {
      incr cleared
    } else {
      lappend refused $pin
    }
  }
  puts "rule 3: $domain asynchronous chain [get_full_name $second] reaches [dict size $endpoints] pins,\
    $cleared asynchronous pins of allowed flops"
  if {[llength $refused] > 0} {
    violation 3 "$domain from the asynchronous chain reaches pins other than asynchronous\
      pins of allowed flops: [breakdown $refused]" $refused
  }
}

# Rule 4: each AXI4 copy drives its own output port alone
dict for {name copy} $copies {
  lassign $copy cell port
  set endpoints [fanout_endpoints [output_pins $cell]]
  set refused {}
  dict for {pin_name pin} $endpoints {
    if {$pin_name ne $port} {
      lappend refused $pin
    }
  }
  puts "rule 4: $name drives [join [lsort [dict keys $endpoints]] {, }]"
  if {[llength $refused] > 0} {
    violation 4 "AXI4 copy $name reaches pins other than $port: [breakdown $refused]" $refused
  }
}
dict for {name cell} $handshakes {
  set endpoints [fanout_endpoints [output_pins $cell]]
  set clocks {}
  dict for {pin_name pin} $endpoints {
    if {![$pin is_top_level_port]} {
      lappend clocks {*}[clocks_of [$pin instance]]
    }
  }
  puts "rule 4: allowed $name, reaches [dict size $endpoints] pins, flops on [join [lsort -unique $clocks] {, }]"
}

# Rule 5: flops with the domain reset in their data cone
dict for {domain source} $domain_resets {
  set flops [dict create]
  set others 0
  dict for {name pin} [fanout_endpoints [output_pins $source]] {
    if {[is_flop_data $pin]} {
      dict set flops [cell_name $pin] 1
    } else {
      incr others
    }
  }
  puts "rule 5: $domain from [get_full_name $source] is in the data cone of [dict size $flops] flops\
    and reaches $others other pins"
}

if {$violations > 0} {
  puts "RESET STRUCTURE FAIL: $violations violation[expr {$violations == 1 ? "" : "s"}]"
  exit 1
}
puts "RESET STRUCTURE PASS"
