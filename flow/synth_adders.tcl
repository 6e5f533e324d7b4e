# ORFS synthesis with our own scripts for the generic ABC pass and the final mapping

# The script leaves out dc2, whose area rewriting turned the Kogge-Stone carry
# trees into ripple chains before the Liberty mapping saw them. The abc call in
# synth names no script, so it takes this one from the scratchpad, while the
# final mapping names its own.
yosys scratchpad -set abc.script [file join [file dirname [file normalize [info script]]] abc_generic.script]

# The final mapping runs ABC's &nf in place of map, for a quarter fewer cells
# (run record "Cell mapping in synthesis"). ORFS names that call's script by path
# in abc_args, which it builds in its preamble, so a read trace puts ours there.
set map_script [file join [file dirname [file normalize [info script]]] abc_map.script]
trace add variable ::abc_args read [list apply {{script name element op} {
  set index [lsearch -exact $::abc_args -script]
  if {$index >= 0} {
    lset ::abc_args [expr {$index + 1}] $script
  }
}} $map_script]

source $::env(SCRIPTS_DIR)/synth.tcl
