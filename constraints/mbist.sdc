# Mode mbist: clocks as in operation, with the memory BIST running

source [file join [file dirname [info script]] functional_clocks.sdc]

# Test inputs are held low while the BIST runs, as in operation.
set_case_analysis 0 [get_ports test_mode_i]
# The scan enable is low too.
set_case_analysis 0 [get_ports scan_en_i]
# The chain inputs are held low as well, and the chain outputs are gated by the scan
# enable, so the scan pins carry nothing to time here.
set_case_analysis 0 [get_ports {scan_in_i[*]}]

# BIST enable register
# We follow each macro's A_BIST_EN back through buffers and inverters to one register.
set registers {}
foreach register [all_registers -cells] {
  dict set registers [get_full_name $register] 1
}
set bist_enable {}
foreach macro_pin [get_pins -hierarchical */A_BIST_EN] {
  set pin $macro_pin
  set inverted 0
  while {1} {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[regexp {^sg13g2_(buf|inv|clkbuf|dlygate)} $master -> kind]} {
      if {$kind eq "inv"} { set inverted [expr {!$inverted}] }
      set pin [get_pins -of_objects $cell -filter "direction == input"]
      continue
    }
    break
  }
  if {![dict exists $registers [get_full_name $cell]]} {
    error "A_BIST_EN of [get_full_name $macro_pin] comes from $master, not from a register"
  }
  dict set bist_enable [get_full_name $driver] [list $driver [expr {$inverted ? 0 : 1}]]
}
if {[dict size $bist_enable] != 1} {
  error "expected one BIST enable register, found [dict keys $bist_enable]"
}
lassign [lindex [dict values $bist_enable] 0] bist_enable_pin bist_enable_value
# The BIST enable is held for the whole test, so the controller and the macros' BIST
# pins are timed and the functional memory paths are not.
set_case_analysis $bist_enable_value $bist_enable_pin

source [file join [file dirname [info script]] clock_muxes.sdc]
source [file join [file dirname [info script]] board.sdc]
source [file join [file dirname [info script]] functional_ports.sdc]
