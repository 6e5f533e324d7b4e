# Test clock muxes in operation

# The port that drives a pin through buffers and an input pad, or nothing
proc clock_source_port {pin} {
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match sg13g2_IOPadIn $master]} {
      return [get_full_name [get_ports -quiet -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "lib_pin_name == pad"]]]]
    }
    if {![regexp {^sg13g2_(buf|clkbuf)_} $master]} {
      return ""
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
}

# Test mode is held low, so the clk_i leg of each domain's clock mux carries nothing. The
# timer would still count core_clk at that domain's registers, so that arc is disabled.
foreach mux [get_cells -hierarchical -filter "ref_name =~ sg13g2_mux2*"] {
  set sources {}
  foreach leg {A0 A1} {
    dict set sources $leg [clock_source_port [get_pins -of_objects $mux -filter "lib_pin_name == $leg"]]
  }
  if {"clk_i" ni [dict values $sources]} {
    continue
  }
  if {[lsearch -regexp [dict values $sources] {^(sensor_clk_i|spi_sck_i)$}] < 0} {
    continue
  }
  dict for {leg port} $sources {
    if {$port eq "clk_i"} {
      set_disable_timing -from $leg -to X $mux
    }
  }
}
