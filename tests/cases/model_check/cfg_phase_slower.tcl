# A copy of the model whose cfg_phase clock-to-output is 5% slower
# expect: FAIL: cfg_phase setup

set channel [open $model_lib]
set text [read $channel]
close $channel
set start [string first "    pin(\"cfg_phase\")" $text]
set end [string first "\n    pin(" $text [expr {$start + 1}]]
if {$start < 0 || $end < 0} {
  error "no cfg_phase pin in $model_lib"
}
set scaled {}
set rest [string range $text $start $end]
while {[regexp -indices {cell_(?:rise|fall)\(\w+\) \{\s*values\(([^;]*)\);} $rest match values]} {
  lassign $values first last
  append scaled [string range $rest 0 $first-1]
  set table [string range $rest $first $last]
  set position 0
  foreach span [regexp -all -inline -indices {[0-9.]+} $table] {
    lassign $span from to
    append scaled [string range $table $position $from-1]
    append scaled [format %.2f [expr {[string range $table $from $to] * 1.05}]]
    set position [expr {$to + 1}]
  }
  append scaled [string range $table $position end]
  set rest [string range $rest $last+1 end]
}
append scaled $rest
set model_lib $check_dir/cfg_phase_slower.lib
set channel [open $model_lib w]
puts -nonewline $channel [string range $text 0 $start-1]$scaled[string range $text $end+1 end]
close $channel
