# The layout times scan_en free, so that the shift paths from QN to SI get
# their hold repair at the functional clock. Sign-off holds the pin constant
# in both modes (0 in func, 1 in shift), so no path from the pin itself is
# timed there, and none is timed here either.
set_false_path -from [get_ports scan_en]

# Output hold is left to sign-off. The router reads it against the budget's
# reference register 7 to 46 ps lower than sign-off does on the same routed
# macro, and without a single hold cell these checks met at sign-off by
# about 30 ps at FF, so every cell that the flow put there was spent.
set_false_path -hold -to [all_outputs]
