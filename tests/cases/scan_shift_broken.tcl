read_db $::env(ODB)
set block [ord::get_db_block]

set recorded {}
set file [open $::env(SCAN_CHAINS) r]
foreach line [split [read $file] "\n"] {
  if {[regexp {^(\d+) (\d+) (\S+) (.+)$} $line -> index position clock name]} {
    dict lappend recorded $index $name
  }
}
close $file

proc stage {index position} {
  set name [lindex [dict get $::recorded $index] $position]
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name at stage $position of chain $index"
  }
  return $inst
}

set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] scan_shift_broken_tie]
set low [odb::dbNet_create $block scan_shift_broken_low]
[$tie findITerm L] connect $low

# one stage of chain 3 captures its functional input
set inst [stage 3 100]
[$inst findITerm SE] disconnect
[$inst findITerm SE] connect $low
puts "chain 3 stage 100 [$inst getName] has SE tied low"

# one stage of chain 9 shifts in a constant
set inst [stage 9 200]
[$inst findITerm SI] disconnect
[$inst findITerm SI] connect $low
puts "chain 9 stage 200 [$inst getName] has SI tied low"

# stages 50 and 51 of chain 12 trade places, which the shift alone cannot see
set first [stage 12 50]
set second [stage 12 51]
set third [stage 12 52]
set before_first [[$first findITerm SI] getNet]
set before_second [[$second findITerm SI] getNet]
set before_third [[$third findITerm SI] getNet]
foreach inst [list $first $second $third] {
  [$inst findITerm SI] disconnect
}
[$second findITerm SI] connect $before_first
[$first findITerm SI] connect $before_third
[$third findITerm SI] connect $before_second
puts "chain 12 stages 50 and 51 swapped"

# one clock gate loses its test enable
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict set gates [$inst getName] $inst
  }
}
set name [lindex [lsort [dict keys $gates]] 0]
[[dict get $gates $name] findITerm SE] disconnect
[[dict get $gates $name] findITerm SE] connect $low
puts "clock gate $name has SE tied low"

write_db $::env(BROKEN_ODB)
