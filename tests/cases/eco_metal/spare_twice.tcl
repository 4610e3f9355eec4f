# Two added cells of one master mapped onto the same spare
# expect: is used twice
if {$case_stage eq "mapping"} {
  set first {}
  dict for {name spare} $chosen {
    set master [dict get $added $name]
    if {[dict exists $first $master]} {
      dict set chosen $name [dict get $chosen [dict get $first $master]]
      puts "case: $name mapped onto [dict get $chosen $name] as well"
      break
    }
    dict set first $master $name
  }
}
