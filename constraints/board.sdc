# Board load, drivers and derates, shared by every mode

# The board's load and drivers are those of the digital ports. The reserved ports
# (reserved_io) meet only the analog pads' pad pins and carry no digital signal: the
# process monitor's instrument, not a digital driver or 10 pF, is on them at test.
proc digital_ports {ports} {
  set found {}
  foreach port $ports {
    if {![string match reserved_io* [get_full_name $port]]} {
      lappend found $port
    }
  }
  return $found
}
set_load 10.0 [digital_ports [all_outputs]]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [digital_ports [all_inputs]]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The reserved analog pads have no corner views of their own, so they take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sg13g2_IOPadAnalog]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sg13g2_IOPadAnalog]

source /opt/signoff/sdc.tcl
