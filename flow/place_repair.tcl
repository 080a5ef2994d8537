# Setup repair after placement

# Repair setup before legalization
# Placement parasitics show the long paths that synthesis and floorplan sizing could not see. Only setup is repaired
# here, since hold waits for the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup
