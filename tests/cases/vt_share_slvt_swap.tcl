read_db $::env(ODB)
set block [ord::get_db_block]
set database [ord::get_db]

# every CORE cell that has an SLVT twin of the same footprint and may be resized is a candidate, in
# instance order
set cells 0
set fast 0
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr cells
  set name [$master getName]
  if {[string match *_ASAP7_75t_SL $name]} {
    incr fast
    continue
  }
  if {[$inst isDoNotTouch]} {
    continue
  }
  set twin [$database findMaster [regsub {_ASAP7_75t_[A-Z]+$} $name _ASAP7_75t_SL]]
  if {$twin ne "NULL" && [$twin getWidth] == [$master getWidth] && [$twin getHeight] == [$master getHeight]} {
    lappend candidates $inst $twin
  }
}

# spread evenly until 30% of the cells are SLVT
set wanted [expr {int(ceil(0.30 * $cells)) - $fast}]
set count [expr {[llength $candidates] / 2}]
if {$wanted > $count} {
  error "$wanted cells to swap, but only $count have an SLVT twin"
}
set swapped 0
set index 0
foreach {inst twin} $candidates {
  if {($index + 1) * $wanted / $count > $index * $wanted / $count && [$inst swapMaster $twin]} {
    incr swapped
  }
  incr index
}
if {$swapped < $wanted} {
  error "swapped $swapped of $wanted cells"
}
puts [format "swapped %d cells to SLVT, %d of %d now SLVT" $swapped [expr {$fast + $swapped}] $cells]
write_db $::env(SWAPPED_ODB)
