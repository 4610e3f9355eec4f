# Two scan inputs of chain 0 change places, so that the chain skips a flop

set flops [dict get $chains 0]
set first [[$block findInst [lindex $flops 10]] findITerm SI]
set second [[$block findInst [lindex $flops 11]] findITerm SI]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "case: scan inputs of [lindex $flops 10] and [lindex $flops 11] swapped"
