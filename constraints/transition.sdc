# Revisions C0 and D0 only, read after the mode's own constraints: their design rule holds every net,
# clock and data, at or under 1.0 ns in both modes and at both corners.
set_max_transition 1.0 [current_design]
