read_db $::env(ODB)
set block [ord::get_db_block]
set root [[$block findBTerm core_clk] getNet]

# register clock pins of the core_clk tree, through buffers, inverters and clock gates
set registers {}
set pending [list $root]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set outputs {}
    foreach pin [$inst getITerms] {
      if {[$pin getIoType] eq "OUTPUT"} {
        lappend outputs $pin
      }
    }
    if {[$master isBlock] || [llength $outputs] != 1} {
      continue
    }
    if {[string match ICG* [$master getName]] || ![$master isSequential]} {
      if {[[lindex $outputs 0] getNet] ne "NULL"} {
        lappend pending [[lindex $outputs 0] getNet]
      }
    } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      dict set registers [$inst getName] $iterm
    }
  }
}
if {[dict size $registers] == 0} {
  error "no register found on the core_clk tree"
}

# first sample input register by name, clocked straight from the port
set name [lindex [lsort [lsearch -all -inline -glob [dict keys $registers] {in_data*}]] 0]
if {$name eq ""} {
  error "no sample input register on the core_clk tree"
}
set iterm [dict get $registers $name]
puts "[dict size $registers] core_clk registers; $name/[[$iterm getMTerm] getName] moves from [[$iterm getNet] getName] to [$root getName]"
# the flow's route repair leaves the clock nets do-not-touch, which forbids the move in this copy
[$iterm getNet] setDoNotTouch 0
$root setDoNotTouch 0
$iterm disconnect
$iterm connect $root
write_db $::env(SKEWED_ODB)
