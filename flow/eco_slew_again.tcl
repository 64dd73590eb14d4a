# Second slew and hold pass, on the slew ECO's own routed and extracted output
# The slew ECO's route frees the wires around its changes, clock leaf nets
# among them, and the new wires move slews and clock arrivals a little. On
# clean-22's top that left 10 scan enable pins at 320 to 326 ps and hold at
# -2.8 ps at FF after a clean route. This pass is the same script with its
# input and output stages moved one on, and its repeaters named apart.
#
# The port budgets follow the mean clock arrival at the port registers
# when the constraints are read, and load_stage reads them before the
# clocks are propagated and the parasitics read. On clean-22's slew ECO
# output that put mirror0_credit to u_queue0.outstanding[7] at +286.9 ps
# at SS, and at -4.9 ps with the constraints read again (sign-off: -5.2
# ps). This pass reads them again before it repairs.
set source [open [file join [file dirname [info script]] eco_slew.tcl]]
set script [string map {
  "report_corner_slacks 5_4_eco_slew_before" "read_constraints\nset_propagated_clock \[all_clocks\]\nreport_corner_slacks 5_5_eco_slew_before"
  5_4_eco_slew 5_5_eco_slew
  5_3_eco 5_4_eco_slew
  slew_repeater_ slew_again_repeater_
} [read $source]]
close $source
eval $script
