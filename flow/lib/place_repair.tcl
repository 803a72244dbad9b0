# Timing repair after global placement

# Repair setup at both corners before legalisation
# Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup

# Join the new buffers to the supplies
global_connect
