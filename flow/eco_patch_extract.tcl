source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] extract.tcl]

# patch round, first session: the fix round's routed database extracted at ss, after the renaming that the patch round
# makes, for flow/eco_patch.tcl to read
# The extraction runs in a session of its own because it takes the router's minimum-area patch rectangles out of the
# wires that it reads (7,410 before, 0 after, on a0-route-7's fix-round database); a session that wrote its database
# after extracting would lose them.
load_stage eco_fix
puts "[clean_names [ord::get_db_block]] names cleaned"
file mkdir $build/reports/eco_patch
extract_corner ss $build/reports/eco_patch/start.ss.spef
