# Router options beyond OpenROAD's

# Bound the trees' skew, which the tree builder otherwise spends on timing, aim the leaves at the settings'
# slew, where the tree builder otherwise takes a tighter aim from the libraries, and copy no clock gate
set tree_options [list -max_skew $tree_max_skew -max_slew $tree_max_slew -no_gate_clones]

# Buffer the ports under case analysis too, which repair_design otherwise leaves with all their loads
set port_repair_options {-case_ports}

# Keep global route on the tracks. Otherwise a congested route moves the upper layers to a closer pitch,
# which adds about 200,000 tracks of Metal4 capacity, so its overflow can't be compared between layouts.
set groute_options {-keep_to_tracks}

# Move no placed cell in the routed repair, and pad only the ends that miss the hold margin
set eco_setup_options {-skip_cell_moves}
set eco_hold_options {-hold_missed_only -skip_cell_moves}
