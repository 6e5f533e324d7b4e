# Flow settings by stage

# Floorplan
# Both sides and the origin are whole multiples of the site width (0.48) and the row
# height (3.78), so rows, tracks and macros share one grid. The outline was fixed at
# RTL freeze for 53% of the frozen netlist. The netlist with a field-model lane for
# each other mover fills 56.0% of the same core at synthesis, so the outline is held
# at 56% from then on.
set utilization 0.56
set frozen_core_side 1995.84
set keepout_size 350.0
set macro_gap 20.0
set sensor_gap 250.0
set clock_gap 140.0
set macro_halo 2.0
set read_region_depth 80.0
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

# Clock trees
# The kit's fanout limit of 8 binds clock nets too, so leaves are clustered by 8 and
# larger nets are split afterwards. Leaf and tree buffers are sized for their load.
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_tree_buffer sg13g2_buf_16
set clock_leaf_buffer sg13g2_buf_8
set clock_cluster_size 8
set clock_cluster_diameter 100
set clock_gate_cluster_size 8
set clock_gate_cluster_diameter 300
set clock_buffer_distance 200
set clock_max_fanout 8
set clock_split_buffer sg13g2_buf_8
set clock_leaf_slew 0.15
set clock_trunk_slew 0.08
set clock_tap_buffer sg13g2_buf_8
set clock_tap_segment 400.0
set clock_tap_stage 0.18
set clock_tap_slack 0.1
set clock_mux_delay 0.2
set sram_lead 0.35
set balance_tolerance 0.06
set balance_rounds 8
set balance_samples 24
set leaf_tolerance 0.1
# Clock nets route on Metal3 to Metal5 with twice the minimum spacing, and their
# parasitics are estimated on those layers.
set clock_wire_layers {Metal3 Metal4 Metal5}
set clock_layers [lindex $clock_wire_layers 0]-[lindex $clock_wire_layers end]
set clock_ndr_spacing {Metal2 0.42 Metal3 0.42 Metal4 0.42 Metal5 0.42}
set setup_margin 0.05
# Setup reads about 0.6 ns worse at global route than after the tree, so the tree stage
# repairs with that much margin.
set cts_setup_margin 0.6
set hold_margin 0.05

# Port hold
# A chain of delay cells behind an input pad is sized for a hold margin at the slow and
# the fast corner, from the delay of one cell at each.
set port_hold_modes {func shift}
set port_hold_margin 0.1
set port_delay_cell sg13g2_dlygate4sd3_1
set port_delay_estimate {slow 0.55 fast 0.25}

# Routing
set antenna_cell sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
# The router's threads, fixed so that a routing repeats exactly whatever NUM_CORES is.
# Twelve leave three of the fifteen cores to the bench while a run routes.
set route_threads 12
set route_congestion_iterations 30
set antenna_rounds 3
# The router stops as soon as no violation is left, so the bound costs time only on a
# database that does not converge: run third_pass still had 121 after seven iterations.
set route_end_iterations 16

# ECO on the routed database
# Hold buffers go in up to these limits. Setup is mended by sizing alone, which moves no
# cell but the resized ones, on up to eco_max_setup_endpoints endpoints.
set eco_max_miss 0.3
set eco_max_endpoints 200
set eco_max_setup_endpoints 1000
# The ECO's routing takes every net anew from its global route (1), or only the nets of
# changed cells and of pins whose access point moved (0), which on fifth_pass did not
# converge (ECO stage in the plan).
set eco_route_all 1
# Antenna rounds after the ECO's routing. Each runs the router over the whole die again
# (on fifth_pass a round read 821 violations after its 0th pass), so none runs, and what
# check_antennas still finds is left for the sign-off's antenna check to list.
set eco_antenna_rounds 0
# Pins of fifth_pass's netlist on which the ECO's routing stopped with DRT-1231 while
# their nets kept their wires: the router's worker boxes cut each pin away from its
# access point. Their nets are routed anew in the ECO stage. Names that are not in the
# database are skipped and counted.
set eco_reroute_pins {
  _169148_/A1 _201185_/A1 _208155_/A1 _210207_/A1 _240814_/A2 _307765_/Y
  {u_core.u_fit_engine.u_solver.lower\[314\]$_DFF_P_/SCD}
  {u_core.u_fit_engine.u_solver.product\[60\]$_DFF_P_/SCD}
  {u_core.u_receiver.word_fifo.gen_row\[1\].row_data\[15\]$_DFF_P_/SCD}
}
