# Flow settings by stage

# Floorplan
set utilization 0.53
set keepout_size 350.0
set macro_channel 80.0
set macro_gap 20.0
set pad_ring_depth 375.0

# Pad ring
set bondpad_size 70.0
set sealring_offset 70.0
set pad_length 180.0

# Power grid
set ring_width 10.0
set ring_spacing 2.0
set strap_width 2.2
set strap_pitch 75.6
set macro_strap_width 2.0
set macro_strap_pitch 12.0

# Placement and routing
set signal_layers Metal2-Metal5
set top_supply_layer TopMetal2
set place_density 0.62
set dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
