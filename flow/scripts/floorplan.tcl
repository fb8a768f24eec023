# Outline from the synthesized netlist's area, rows and tracks

source [file dirname [info script]]/common.tcl

read_physical_libraries
read_libraries
read_verilog $::build/synth.v
link_design faience_rro

# areas of the synthesized netlist
# Scan replacement is the last step of synthesis in this flow, so every flop counts at the area
# of its scan twin, which the scan stage puts in before placement.
set cell_area 0.0
set plain_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set plain_area [expr {$plain_area + $area}]
  set twin [scan_twin $master]
  if {$twin ne "NULL"} {
    set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}
puts [format "outline: cells %.0f um2 as mapped, %.0f um2 with scan flops" $plain_area $cell_area]

# The core holds the macros plus the cells at the starting utilization. The die is aspect:1,
# and the core is inset by the margin rounded up to whole sites and rows, so
# (aspect * h - 2 mx)(h - 2 my) = core area gives the die height h.
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite unithd]] ne "NULL"} break
}
set row_height [um [$site getHeight]]
set site_width [um [$site getWidth]]
set utilization [setting floorplan utilization]
set aspect [setting floorplan aspect]
set margin [setting floorplan core_margin]
set margin_x [expr {ceil($margin / $site_width - 1e-9) * $site_width}]
set margin_y [expr {ceil($margin / $row_height - 1e-9) * $row_height}]
set core_area [expr {$macro_area + $cell_area / $utilization}]
set b [expr {-2.0 * ($margin_x + $aspect * $margin_y)}]
set c [expr {4.0 * $margin_x * $margin_y - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]

# Whole rows, then the width in whole sites that gives the core area. Of the row counts just
# below and above the ideal height, the one that comes nearer the aspect is taken.
set best ""
set rows [expr {($die_height - 2.0 * $margin_y) / $row_height}]
foreach count [list [expr {floor($rows)}] [expr {ceil($rows)}]] {
  set height [expr {$count * $row_height}]
  set width [expr {round($core_area / $height / $site_width) * $site_width}]
  set error [expr {abs(($width + 2.0 * $margin_x) / ($height + 2.0 * $margin_y) - $aspect)}]
  if {$best eq "" || $error < $best} {
    set best $error
    set core_height $height
    set core_width $width
  }
}

# From RTL freeze on, the core is the frozen one, and the rule's figure is only reported.
set frozen [setting floorplan frozen_core]
if {[llength $frozen]} {
  puts [format "outline: the rule gives a core of %.2f x %.2f um, the frozen core is %.2f x %.2f um" \
    $core_width $core_height {*}$frozen]
  lassign $frozen core_width core_height
}
set die_height [expr {$core_height + 2.0 * $margin_y}]
set die_width [expr {$core_width + 2.0 * $margin_x}]

puts [format "outline: cells %.0f um2, macros %.0f um2, core %.0f um2 at %.1f%%" \
  $cell_area $macro_area [expr {$core_width * $core_height}] \
  [expr {100.0 * $cell_area / ($core_width * $core_height - $macro_area)}]]
puts [format "outline: die %.2f x %.2f um (aspect %.4f), core %.2f x %.2f um inset %.2f x %.2f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height $margin_x $margin_y]

initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::platform/make_tracks.tcl

save_stage $::build/floorplan.odb
