# Chain 3 loses the flop at position 600: the next flop takes its scan data instead.
read_db $::env(ODB)
set block [ord::get_db_block]

set names {}
set chains [open $::env(CHAINS)]
while {[gets $chains line] >= 0} {
  lassign [split $line " "] chain position kind name
  if {$chain eq "3" && $kind eq "flop" && $position in {600 601}} {
    dict set names $position $name
  }
}
close $chains

set skipped [$block findInst [dict get $names 600]]
set next [[$block findInst [dict get $names 601]] findITerm SCD]
set net [[$skipped findITerm SCD] getNet]
$next disconnect
$next connect $net
puts "chain 3 now skips [$skipped getName]"

if {[info exists ::env(NETLIST)]} {
  write_verilog $::env(NETLIST)
}
if {[info exists ::env(ODB_OUT)]} {
  write_db $::env(ODB_OUT)
}
