# Mode func: operation

source [file join [file dirname [info script]] functional_clocks.sdc]

# Test inputs are held low in operation.
set_case_analysis 0 [get_ports test_mode_i]
# The scan enable is low in operation, which also opens every clock gate to its enable.
set_case_analysis 0 [get_ports scan_en_i]

source [file join [file dirname [info script]] clock_muxes.sdc]
source [file join [file dirname [info script]] board.sdc]
source [file join [file dirname [info script]] functional_ports.sdc]
