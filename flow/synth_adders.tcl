# ORFS synthesis with our script for the generic ABC pass
#
# We drop dc2 from the ABC pass that synth runs on generic gates. Its area
# rewriting turned the Kogge-Stone carry trees into ripple chains, and the later
# mapping to Liberty cells can only pick among the structures it is given.
# The pass takes its script from the scratchpad, while the final mapping names
# its own.
yosys scratchpad -set abc.script [file join [file dirname [file normalize [info script]]] abc_generic.script]
source $::env(SCRIPTS_DIR)/synth.tcl
