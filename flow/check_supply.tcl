# CI check of one supply net: a connected grid and no open pin of its kind

source $::env(FLOW_DIR)/views.tcl

set net_name $::env(SUPPLY_NET)
read_db $::env(CHECK_DB)

set failures 0
if {[catch {check_power_grid -net $net_name -dont_require_terminals} message]} {
  puts "supply $net_name: $message"
  incr failures
}

# Pins of the net's kind, POWER for VDD and GROUND for VSS
set block [ord::get_db_block]
set kind [[$block findNet $net_name] getSigType]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq $kind && [$iterm getNet] eq "NULL"} {
      puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      incr failures
    }
  }
}

if {$failures > 0} {
  error "$failures problems on supply $net_name"
}
puts "supply $net_name connected"
