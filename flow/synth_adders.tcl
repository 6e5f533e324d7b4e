# ORFS synthesis with our own script for the generic ABC pass

# The script leaves out dc2, whose area rewriting turned the Kogge-Stone carry
# trees into ripple chains before the Liberty mapping saw them. The abc call in
# synth names no script, so it takes this one from the scratchpad, while the
# final mapping names its own.
yosys scratchpad -set abc.script [file join [file dirname [file normalize [info script]]] abc_generic.script]

source $::env(SCRIPTS_DIR)/synth.tcl
