# Bad floorplan: the ingress trigger valid pin moved to the north edge
place_pin -pin_name trig_ig_valid -layer M5 -location [list 10.0 $die_uy] -pin_size {0.024 0.384} -placed_status
