# Mode func: operation

source [file join [file dirname [info script]] functional_clocks.sdc]

# Test inputs are held low in operation.
set_case_analysis 0 [get_ports test_mode_i]
# The scan enable is low in operation, so every clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en_i]
# The chain inputs are held low as well, and the chain outputs are gated by the scan
# enable, so the scan pins carry nothing to time here.
set_case_analysis 0 [get_ports {scan_in_i[*]}]

source [file join [file dirname [info script]] clock_muxes.sdc]
source [file join [file dirname [info script]] board.sdc]
source [file join [file dirname [info script]] functional_ports.sdc]
