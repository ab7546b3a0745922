# B0 RULES
# Read after either mode's A0 constraints of either level. Test-chip correlation raised the hold uncertainty
# and cut the slew limit of data nets. Clock nets keep the A0 limit, since the clock tree is frozen from A0.
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition -data_path 110 [all_clocks]
