source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow settings.tcl]

read_db [file join $build_dir 5_gplace.odb]
set block [ord::get_db_block]

# The interrupt pin under a name that the constraints do not know
[$block findBTerm irq] rename irq_level

# A new output pin with no output delay, driven by a fabric register
set net [[$block findBTerm fab_in_ready] getNet]
set spare [odb::dbBTerm_create $net spare_ready]
$spare setIoType OUTPUT

write_db [file join $build_dir bad_constraints.odb]
