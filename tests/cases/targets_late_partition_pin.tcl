# Bad clock arrival: the flat report read with u_part3's clock pin 160 ps later
dict for {instance entry} [dict get $flat partition_pin_ps] {
  lassign $entry time load
  if {$instance eq "u_part3"} {
    dict set flat partition_pin_ps $instance [list [expr {$time + 160.0}] $load]
  }
}
