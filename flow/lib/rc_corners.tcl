# wire capacitance of each corner against nominal
# Sign-off times the slow corner at maximum RC and the fast one at minimum RC, which scale the nominal
# capacitance by 1.12 and 0.88. The flow's estimates and extractions and the kit update's rules take the
# same spread.
set rc_corner_scale {slow 1.12 typ 1.0 fast 0.88}
set rc_corner_rules {slow max typ nom fast min}
