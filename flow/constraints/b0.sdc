# B0 RULES
# Read after either mode's A0 constraints of either level. Test-chip correlation raised the hold uncertainty.
set_clock_uncertainty -hold 10 [all_clocks]

# The B0 limit of 110 ps on data-net slew at SS is not set here: the timer gives a clock's data-path slew limit
# to the pins of its propagated tree as well, and the frozen A0 tree has pins over 110 ps at SS. The
# project's own check measures the data nets (signoff/pending).
