# Settings override with limits too tight for the block

# Below the 12.5 ps that the case reports lose after synthesis
set margin(synth) 5
# Below the utilization of any layout of the block
set utilization_end_limit 0.50
