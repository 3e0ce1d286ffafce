# Functional constraints with a tight clock-path slew limit

source constraints/func.sdc

# Limit the slew on every clock path to 0.1 ns, which the tree does not meet
set_max_transition 0.1 -clock_path [all_clocks]
