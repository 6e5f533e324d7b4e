# Flow constraints: operation, with the scan enable left free

source [file join [file dirname [info script]] functional_clocks.sdc]

# Test mode is low, so the sensor and SPI domains run on their own clocks.
set_case_analysis 0 [get_ports test_mode_i]
# The scan enable stays free, so shift paths from each Q to the next scan input get
# setup and hold repair on the functional trees. Sign-off holds it in every mode.

source [file join [file dirname [info script]] clock_muxes.sdc]
source [file join [file dirname [info script]] board.sdc]
source [file join [file dirname [info script]] functional_ports.sdc]

# Scan inputs, timed against the core clock like the shift paths
set scan_clock [at_mean_arrival core_clk]
set_input_delay {*}$scan_clock -max 0.0 [get_ports {scan_in_i[*] scan_en_i}]
set_input_delay {*}$scan_clock -min 0.0 [get_ports {scan_in_i[*] scan_en_i}]

# The chain outputs carry data only in shift, where the shift constraints time them
# against the 40 ns scan clock. A 4 mA pad into the board load takes 9 ns, so here
# they are left unconstrained instead of being held to one core period.
