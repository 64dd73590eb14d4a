# Bad clock arrival: the flat report read with every partition clock pin 160 ps later
dict for {instance entry} [dict get $flat partition_pin_ps] {
  lassign $entry time load
  dict set flat partition_pin_ps $instance [list [expr {$time + 160.0}] $load]
}
