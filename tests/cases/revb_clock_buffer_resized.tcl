read_db $::env(ODB)
set block [ord::get_db_block]

# first buffer of the tree by name, one size down
set buffers {}
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if { [[$inst getMaster] getName] eq "BUFx12_ASAP7_75t_L" && $output ne "NULL" && [$output getNet] ne "NULL"
       && [[$output getNet] getSigType] eq "CLOCK" } {
    lappend buffers [$inst getName]
  }
}
if { [llength $buffers] == 0 } {
  error "no clock buffer found"
}
set inst [$block findInst [lindex [lsort $buffers] 0]]

# the route repair leaves the clock buffers do-not-touch, which forbids the swap
$inst setDoNotTouch 0
$inst swapMaster [[ord::get_db] findMaster BUFx10_ASAP7_75t_L]
puts "[llength $buffers] clock buffers; [$inst getName] now [[$inst getMaster] getName]"
write_db $::env(BAD_ODB)
