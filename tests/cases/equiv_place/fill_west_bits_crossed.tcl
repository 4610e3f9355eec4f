# Bits 3 and 4 of the fill bus's west stage load each other's input

set first [$block findInst {u_fill_pipe.west_stage[3]$_DFF_P_}]
set second [$block findInst {u_fill_pipe.west_stage[4]$_DFF_P_}]
if {$first eq "NULL" || $second eq "NULL"} {
  error "case: fill stage flops not found"
}
set first_d [$first findITerm D]
set second_d [$second findITerm D]
set first_net [$first_d getNet]
set second_net [$second_d getNet]
$first_d disconnect
$second_d disconnect
$first_d connect $second_net
$second_d connect $first_net
puts "case: D inputs of [$first getName] and [$second getName] swapped"
