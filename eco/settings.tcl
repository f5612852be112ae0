# RELEASE 1.2 ECO
set eco_dir [file join $project_root build eco1]
set eco_report_dir [file join $eco_dir reports]
file mkdir $eco_report_dir
set eco_start [file join $project_root build flow 12_final.odb]
set eco_chain_start [file join $project_root build flow reports scan_chains.txt]

# An added register takes, of the nearest leaf nets of its clock with room,
# the one whose registers arrive nearest the domain's mean latency.
set leaf_reach 6

# Nets of release 1.1 with less setup slack than this, or whose new loads
# lie further than isolation_distance (um) from their driver, give the
# ECO's loads a buffer of their own.
set isolation_slack 1.0
set isolation_distance 50.0
set isolation_cell sg13g2_buf_2

# Delay at the D pin of an added register fed from another clock.
set crossing_delay_cell sg13g2_dlygate4sd3_1

# Setup margin of the repair of the new logic on placement estimates,
# which routing then gives back in part.
set repair_setup_margin 0.5
