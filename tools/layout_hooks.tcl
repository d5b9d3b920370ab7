# Commands and options of the layout tool's own, behind procs that the
# stages in flow/ call, so that another tool can take them over here

# tracks in step with the rows
proc align_tracks_to_rows {} {
    align_tracks
}

# Bounds of a clock tree, as options of clock_tree_synthesis.
proc tree_limits {skew slew} {
    list -max_skew $skew -max_slew $slew
}

# routed parasitics straight to the timer
proc extract_routed {rules} {
    set_extraction_rules_file $rules
    extract_parasitics -for_timing
}

# layers that the routers keep nets to
proc route_on_layers {layers nets} {
    set_net_routing -layers $layers $nets
}

# GDS with the cells as instances of their own layouts
proc stream_layout {tech cells empty path} {
    write_gds -tech $tech -cells $cells -allow_empty $empty $path
}

# Hold repair to the stage's margin alone. Without -hold_missed_only the
# repair also pads every end within its own reserve for coupling and
# variation, stage after stage, on top of the margin.
proc repair_hold {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Setup repair gives the slack beyond its margin for area and power.
proc spend_slack_on_power {} {
    set_opt_config -spend_slack 1
}
