# Last hold pass, on the second slew pass's routed and extracted output
# The second pass repairs hold with a 3 ps margin before its route. On
# clean-22's top the route freed 146 clock leaf nets among its neighbours,
# and the new wires took hold at FF from +3 to -1.4 ps. This pass is the
# slew ECO's script once more, with the constraints read again, an 8 ps
# hold margin and its repeaters named apart.
set source [open [file join [file dirname [info script]] eco_slew.tcl]]
set script [string map {
  "report_corner_slacks 5_4_eco_slew_before" "report_corner_slacks 5_6_eco_hold_before"
  "-hold_margin 3" "-hold_margin 8"
  5_4_eco_slew 5_6_eco_hold
  5_3_eco 5_5_eco_slew
  slew_repeater_ hold_pass_repeater_
} [read $source]]
close $source
eval $script
