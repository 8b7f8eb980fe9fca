# Foglia-CCP flow settings after placement

# Clock trees
# Both trees are measured at the setup and the hold corner.
set tree_corners {SS FF}
set tree_layer M5
set tree_root_buffer BUFx12_ASAP7_75t_L
# Clock pins of registers and clock gates aim at 54 ps of slew at TT, a tenth
# under the 60 ps that sign-off allows, where signoff-04 read 59.6 ps. The
# placement estimate reads low against the global route on a long leaf, so
# the tree stage holds the estimate at SS, the slowest corner, to 45 ps.
set tree_sink_slew 45
# Buffer inputs and clock gate clock pins on the trunk aim lower, at 38 ps.
# On route-08 the estimate read trunk pins up to 1.57 times low against the
# extraction (trunk pins estimated at 30 to 40 ps), and 38 ps times 1.57 is
# within the 60 ps that the constraints allow at every corner.
set tree_trunk_slew 38
# The wire from each clock port to its root is cut into lengths of at most
# 75 um, over which a BUFx12 on route-08 drove another BUFx12 with 34 ps of
# slew at SS on the extraction.
set tree_root_segment 75
# Nets over a target are upsized, split or given a level of buffers, in up to
# twelve rounds, since each split adds a load to the net above. Eight rounds
# left six pins over target on route-08's placement.
set tree_split_rounds 12
# A net over its target with one load can be neither split nor given a level.
# It is cut at its middle by a repeater once its load lies over 30 um from
# its driver. On route-09 such a net, 83 um from a BUFx12 to its one load,
# was left at 44.4 ps on the estimate and read 81.1 ps at SS on the
# extraction, over the 60 ps that the constraints allow.
set tree_cut_length 30
# A macro's clock pin takes about 25 fF, which a BUFx4 drove with 85 ps of
# slew at SS.
set macro_clock_buffer BUFx12_ASAP7_75t_L
# The earlier root is delayed by buffers of this size until the trees match.
# They drive the port's wire to the first repeater, which a BUFx4 at the AXI
# port drove with 85 ps of slew at SS on release 1.0.
set tree_match_buffer BUFx12_ASAP7_75t_L
set tree_match_limit 20

# Hold repair after the tree and at global route
# Each margin is the 10 ps that the repair stage keeps on the extracted block
# plus the most that an endpoint of its class lost from the global-route
# estimate to route-08's extraction with the kit's via resistance, rounded
# up, so that the repair stage inserts no buffer. FF binds every register
# class, since at SS no register endpoint lies within 40 ps on the estimate.
# Shift paths between flip-flops of one leaf share their clock path and lost
# at most 7.1 ps at FF. Of every other register path, a macro input lost the
# most, 16.2 ps (shift paths between leaves 11.0 ps).
set hold_margin_leaf 18
set hold_margin 27
# A scan input runs as a bare wire from the south pins to the head of its
# chain, and it is timed against one reference register's clock, so neither
# the estimate's error on that long wire nor the clock error between the
# reference and the head cancels. The heads lost up to 37.2 ps at SS and
# 29.9 ps at FF. The margin comes from SS and holds at both corners, since
# repair_timing takes one margin for all. The other inputs pass a port buffer
# and lost no more than the register paths.
set hold_margin_scan_in 50

# Global routing
# Clocks stay off M2 and M3, which the cells' pins crowd.
set min_clock_layer M4
# Part of each layer is held back for the detailed router's pin access,
# more on M2, where most pins are reached.
set groute_adjustment {M2 0.35 M3 0.25 M4 0.2 M5 0.2 M6 0.2 M7 0.2}
set groute_iterations 60
# Slew is repaired against the Liberty's 320 ps limit less this share. At 10%
# (288 ps) twelve pins of route-03 came out of detailed routing over the
# limit at SS, the worst at 328 ps, 14% above the repair's target.
set groute_slew_margin 20

# Detailed routing
# The router reached 29 violations at its seventh iteration in route-02 and
# made no progress in three more, so it stops after eight, and the nets that
# are left are rerouted on the routed database.
set route_iterations 8
# Detailed routing runs alone in the flow and takes most of its time, so it
# has the machine's cores less one.
set route_threads 14
set eco_rounds 3
# The repair stage swaps cells to SLVT until every path has this setup slack
# at SS on the extracted block.
set eco_setup_margin 10

# Routed block
# The placer spreads cells to a density of 0.62, so a routed block above that
# utilization has grown by repair beyond what its placement allowed for.
set utilization_end_limit 0.62
