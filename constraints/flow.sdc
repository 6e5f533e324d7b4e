# Flow constraints: operation, with the scan enable left free

source [file join [file dirname [info script]] functional_clocks.sdc]

# Test mode is low, so the sensor and SPI domains run on their own clocks.
set_case_analysis 0 [get_ports test_mode_i]
# The scan enable stays free, so shift paths from each Q to the next scan input get
# setup and hold repair on the functional trees. Sign-off holds it in every mode.

source [file join [file dirname [info script]] clock_muxes.sdc]
source [file join [file dirname [info script]] board.sdc]
source [file join [file dirname [info script]] functional_ports.sdc]

# Signal slews
# The kit allows 2.5 ns, so weak gates were left driving long wires at 0.6 to 1.2 ns of
# slew, which cost up to 1 ns on the worst paths (run placement_slew_bound). The bound
# was set in the placement stage alone, and every later stage lost it when it read these
# constraints again: after repair at global routing in run third_pass, an sg13g2_xnor2_1
# (the kit's only size) drove 92 fF at 1.19 ns of slew on the worst path. A tenth of
# the period makes repair_design buffer or size such drivers in every stage.
set_max_transition 0.7 [current_design]

# Scan inputs
# They are timed against the core clock like the shift paths, from the clock's edge at
# clk_i as the shift constraints count them, so their hold is seen here.
set scan_clock [list -clock core_clk]
set_input_delay {*}$scan_clock -max 0.0 [get_ports {scan_in_i[*] scan_en_i}]
set_input_delay {*}$scan_clock -min 0.0 [get_ports {scan_in_i[*] scan_en_i}]
# The scan inputs reach the sensor and SPI registers only in shift, where clk_i clocks
# every register and the shift constraints give them the 40 ns scan period. The
# one-period bound of the operating crossings would hold them to the core period here.
set_false_path -setup -from [get_ports {scan_in_i[*] scan_en_i}] -to [get_clocks {sensor_clk spi_clk}]

# The chain outputs carry data only in shift, where the shift constraints time them
# against the 40 ns scan clock. A 4 mA pad into the board load takes 9 ns, so here
# they are left unconstrained instead of being held to one core period.

# With the slow and fast corners loaded together, the forwarded pose clock's latency
# mixes them, and the pose outputs read about -0.9 ns of hold (run third_pass at global
# routing). Timed with one corner loaded, as sign-off times them, the same database
# holds them by 4.4 ns (fast) and 4.1 ns (slow). Their hold is left to sign-off, so that
# the flow's hold repair does not chase it.
set_false_path -hold -to [get_ports {pose_data_o[*] pose_valid_o}]
