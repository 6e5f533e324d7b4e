# Module netlist against its RTL, register for register
yosys -import

set lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set top $::env(EQUIV_TOP)
set out $::env(EQUIV_OUT)

# Cell models
# Clock gates become plain AND gates, and the proof steps every register on every
# clock, so it compares the logic between registers and the gate enables, not the
# gating. The flops are mapped in place, so each register drives its own net and
# keeps the name of its RTL signal on both sides.
set models $out/cell_models.v
set file [open $models w]
puts $file "module sg13g2_slgcp_1 (input GATE, input SCE, input CLK, output GCLK);"
puts $file "  assign GCLK = CLK & (GATE | SCE);"
puts $file "endmodule"
puts $file "module sg13g2_dfrbpq_1 (input D, input CLK, input RESET_B, output Q);"
puts $file "  \\\$_DFF_PN0_ _TECHMAP_REPLACE_ (.C(CLK), .D(D), .R(RESET_B), .Q(Q));"
puts $file "endmodule"
close $file

# Reference from the RTL
read_verilog $models
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top $top {*}$::env(EQUIV_PARAMS) \
  {*}$::env(EQUIV_FILES) $::env(FLOW_HOME)/platforms/ihp-sg13g2/cells_clkgate.v
setattr -unset init
hierarchy -top $top
yosys proc
flatten
memory
opt_clean
splitnets
async2sync
yosys rename $top gold
yosys design -stash gold

# Netlist with the kit's cell functions
read_liberty -ignore_miss_func $lib
read_verilog $::env(EQUIV_NETLIST)
hierarchy -top $top
techmap -map $models
flatten
opt_clean
async2sync
yosys rename $top gate
yosys design -stash gate

# Proof
yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
tee -o $out/equiv_status.txt equiv_status
equiv_status -assert
