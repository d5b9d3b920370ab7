# The layout times scan_en free, so that the shift paths from QN to SI get
# their hold repair at the functional clock. Sign-off holds the pin constant
# in both modes (0 in func, 1 in shift), so no path from the pin itself is
# timed there, and none is timed here either.
set_false_path -from [get_ports scan_en]
