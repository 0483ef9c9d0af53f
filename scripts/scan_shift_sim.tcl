read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# A port or repair buffer on the chain is passed through.
proc chain_input {net} {
  for {set hops 0} {$hops < 8} {incr hops} {
    set buffer {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return $iterm
      }
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq {}} break
    set net [[$buffer findITerm X] getNet]
  }
  return {}
}

# BROKEN CHAIN
# With SCAN_BREAK set to a chain number, the flop in the middle of that chain
# is bypassed, so the chain is one flop shorter than its list says.
if {[info exists ::env(SCAN_BREAK)]} {
  set net [[$block findBTerm scan_in\[$::env(SCAN_BREAK)\]] getNet]
  set inputs {}
  while {[set iterm [chain_input $net]] ne {}} {
    lappend inputs $iterm
    set net [[[$iterm getInst] findITerm Q] getNet]
  }
  if {[llength $inputs] < 3} {
    error "chain $::env(SCAN_BREAK): only [llength $inputs] cells traced from scan_in"
  }
  set middle [expr {[llength $inputs] / 2}]
  set bypassed [[lindex $inputs $middle] getInst]
  [lindex $inputs [expr {$middle + 1}]] connect [[lindex $inputs $middle] getNet]
  puts "Chain $::env(SCAN_BREAK): [$bypassed getName] bypassed, [llength $inputs] cells traced"
}

# NAME CLASHES
# Verilog keeps nets and instances in one scope, so a net that shares an
# instance's name is renamed in this copy.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "Nets renamed for clashing with instances: $renamed"

write_verilog $::env(SCAN_NETLIST)
