# Settings of the snoop path change's repair (eco/snoop_path_route.tcl), apart from flow/settings.tcl so that a
# change here reruns the change's own stage alone

# Percent of area that 1 % of the period is worth in the repair's sizing pass, which adds no cell, and in its
# other steps (the repair's default). The repair prices a miss of over a tenth of the period low and stops sizing
# early at the default.
set eco_size_area_per_period 20
set eco_area_per_period 1.2

# With 1, setup repair that cannot meet the clock at one endpoint goes on closing the others: run X10's repair
# took back every step while one endpoint on a chain of E1's buffers stayed at -261.9 ps
set eco_close_reachable 1

# Rounds of repair, legalization and routing of the changed nets at most
set eco_repair_rounds 3
