# Scan chains on the globally placed database

# Read the globally placed database
read_db $::env(PPF_GP_ODB)

# Stitch the chains as the repair stage does
source [file join $::env(PPF_ROOT) flow/scan_stitch.tcl]

# Legalize the copy
# Global placement leaves cells off the rows, and in the first CI run at PLACE_DENSITY 0.54 one repair buffer
# (u_cdef_dir/place14768) stood in the keep-out until the flow's detailed placement moved it out. The copy is
# legalized without the flow's padding, so the checks read legal places that are close to, but not exactly, the
# flow's.
detailed_placement
check_placement

# Write the copy
write_db $::env(PPF_STITCHED_ODB)
