# Second slew and hold pass, on the slew ECO's own routed and extracted output
# The slew ECO's route frees the wires around its changes, clock leaf nets
# among them, and the new wires move slews and clock arrivals a little. On
# clean-22's top that left 10 scan enable pins at 320 to 326 ps and hold at
# -2.8 ps at FF after a clean route. This pass is the same script with its
# input and output stages moved one on, and its repeaters named apart.
#
# The slew ECO script reads the constraints again once the parasitics are
# read and the clocks propagated, since the port budgets follow the mean
# clock arrival; this pass does the same.
set source [open [file join [file dirname [info script]] eco_slew.tcl]]
set script [string map {
  "report_corner_slacks 5_4_eco_slew_before" "report_corner_slacks 5_5_eco_slew_before"
  5_4_eco_slew 5_5_eco_slew
  5_3_eco 5_4_eco_slew
  slew_repeater_ slew_again_repeater_
} [read $source]]
close $source
eval $script
