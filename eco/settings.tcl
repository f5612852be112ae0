# RELEASE 1.2 ECO
set eco_dir [file join $project_root build eco1]
set eco_report_dir [file join $eco_dir reports]
file mkdir $eco_report_dir
set eco_start [file join $project_root build flow 12_final.odb]
set eco_chain_start [file join $project_root build flow reports scan_chains.txt]
