# setup repair after detailed placement
# The stock step after placement repairs hold as well, under ideal clocks, where
# the macros' 50 ps hold requirement took about 1,000 buffers that the tree's
# macro lead makes unneeded. Here the repair is asked for setup, and hold is
# repaired once the tree exists.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
