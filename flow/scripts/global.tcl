# Timing-driven global placement and design repair

source [file dirname [info script]]/common.tcl

open_stage $::build/pdn.odb

require_constrained

# channels between macros where cells would crowd the pins
set blockage_density [setting placement soft_blockage_density]
if {$blockage_density > 0} {
  foreach {name box} [plan_regions] {
    if {[regexp {^(north|south)_gap[0-9]$} $name]} {
      create_blockage -region $box -max_density [expr {round(100 * $blockage_density)}] -soft
    }
  }
}

# Synthesis leaves one tie cell for each constant of a module, whose net can then reach several
# macros across the block. Each load gets a tie of its own, which the placer puts beside it.
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI

set placeable 0.0
set placed 0.0
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  set placeable [expr {$placeable + [um [$box dx]] * [um [$box dy]]}]
}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set placed [expr {$placed + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
puts [format "place: cells %.0f um2 in %.0f um2 of rows (%.1f%%)" $placed $placeable [expr {100.0 * $placed / $placeable}]]

set placement_options [list -timing_driven -density [setting placement density]]
if {[setting placement routability_driven]} {
  lappend placement_options -routability_driven
}

# A first placement without timing shows where the engine and each group of the agreement
# table settle. The table is then laid out as an array and held fixed while the timing-driven
# placement places every other cell around it.
global_placement -density [setting placement density]

# agreement table
# Every per-agreement clock gate of the engine and the registers on its clock form one group,
# and the engine's per-agreement vectors on the free clock form one more.
set block [ord::get_db_block]
set groups {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {u_reorder_engine/g_agreement\[([0-9]+)\]\.(u_[a-z_]+_gate)/} $name -> agreement kind] ||
      ![string match *dlclkp* [[$inst getMaster] getName]]} {
    continue
  }
  set registers {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      set register [$iterm getInst]
      regsub {g_agreement\[[0-9]+\]} [string map {\\ {}} [$register getName]] {} key
      regexp {^(.*)\[([0-9]+)\][^/]*$} $key -> base bit
      lappend registers [list $base $bit $register]
    }
  }
  if {![llength $registers]} {
    error "table gate $name drives no register"
  }
  set registers [lsort -index 0 [lsort -integer -index 1 $registers]]
  dict set groups $kind $agreement [list $inst [lmap item $registers {lindex $item 2}]]
}
set agreements [dict size [dict get $groups u_ws_gate]]

foreach vector {agr_valid agr_gen word_used_q first_bit_q restart_q} {
  set pattern [string cat {u_reorder_engine/} $vector {\[([0-9]+)\]\$}]
  set members {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]] -> index]} {
      lappend members [list $index $inst]
    }
  }
  set width [expr {[llength $members] / $agreements}]
  if {!$width || [llength $members] % $agreements} {
    error "$vector holds [llength $members] registers for $agreements agreements"
  }
  foreach member [lsort -integer -index 0 $members] {
    lassign $member index inst
    set agreement [expr {$index / $width}]
    set registers [expr {[dict exists $groups free $agreement] ? [lindex [dict get $groups free $agreement] 1] : {}}]
    dict set groups free $agreement [list {} [concat $registers [list $inst]]]
  }
}

# group sizes and areas
set table_cells [dict create]
dict for {kind members} $groups {
  set size {}
  set area 0.0
  dict for {agreement member} $members {
    lassign $member gate registers
    if {$size ne "" && [llength $registers] != $size} {
      error "$kind has [llength $registers] registers in agreement $agreement and $size in others"
    }
    set size [llength $registers]
    foreach inst $registers {
      set master [$inst getMaster]
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
      dict set table_cells [$inst getName] $inst
      dict set group_of [$inst getName] [list $kind $agreement]
    }
  }
  dict set sizes $kind $size
  dict set group_area $kind $area
}

# cells beside the registers
# Every cell that drives a register's data or reads it is counted once, with the first group
# it meets, and the cells that read a group tell where the group is used.
set beside [dict create]
set beside_area [dict create]
set reads [dict create]
foreach kind [dict keys $groups] {
  dict set beside_area $kind 0.0
  dict set reader_sum $kind {0 0.0 0 0}
}
foreach inst [dict values $table_cells] {
  lassign [dict get $group_of [$inst getName]] kind
  foreach pin {D Q} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      set cell [$other getInst]
      if {[$cell findITerm CLK] ne "NULL" || [[$cell getMaster] isBlock]} {
        continue
      }
      if {$pin eq "Q"} {
        dict set reads [$cell getName] [dict get $group_of [$inst getName]] 1
        lassign [dict get $reader_sum $kind] count sum_x inside outside
        lassign [box_um [$cell getBBox]] x0 - x1 -
        if {[string match *u_reorder_engine/* [$cell getName]]} {
          incr inside
        } else {
          incr outside
        }
        dict set reader_sum $kind [list [incr count] [expr {$sum_x + ($x0 + $x1) / 2}] $inside $outside]
      }
      if {[dict exists $beside [$cell getName]]} {
        continue
      }
      dict set beside [$cell getName] 1
      set master [$cell getMaster]
      dict set beside_area $kind [expr {[dict get $beside_area $kind] + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
}

# The groups that the engine reads go to an array east of B. The transmitter address, which
# only the parser reads, goes to a strip of one tile an agreement under B, where its comparators
# are.
set east_kinds {}
set strip_kinds {}
set east_area 0.0
set strip_area 0.0
dict for {kind sum} $reader_sum {
  lassign $sum count sum_x inside outside
  set area [expr {[dict get $group_area $kind] + [dict get $beside_area $kind]}]
  if {$outside > $inside} {
    lappend strip_kinds [list [expr {$sum_x / $count}] $kind]
    set strip_area [expr {$strip_area + $area}]
  } else {
    lappend east_kinds [list [expr {$sum_x / $count}] $kind]
    set east_area [expr {$east_area + $area}]
  }
}
set strip_x [expr {[tcl::mathop::+ {*}[lmap item $strip_kinds {lindex $item 0}]] / [llength $strip_kinds]}]
set strip_kinds [lmap item [lsort -real -index 0 $strip_kinds] {lindex $item 1}]

# Groups that meet in the same cells of one agreement, as the timeout and its counter do, stand
# side by side in the east array. The others keep the west-to-east order of their readers.
set shared [dict create]
dict for {cell read} $reads {
  set keys [dict keys $read]
  if {[llength [lsort -unique [lmap key $keys {lindex $key 1}]]] != 1} {
    continue
  }
  set kinds [lsort -unique [lmap key $keys {lindex $key 0}]]
  foreach first $kinds {
    foreach second $kinds {
      if {$first ne $second} {
        dict incr shared "$first $second"
      }
    }
  }
}
set remaining [lmap item [lsort -real -index 0 $east_kinds] {lindex $item 1}]
set sequence {}
while {[llength $remaining]} {
  set next [lindex $remaining 0]
  set best 0
  foreach kind $remaining {
    set key "[lindex $sequence end] $kind"
    if {[dict exists $shared $key] && [dict get $shared $key] >= max($agreements, $best + 1)} {
      set best [dict get $shared $key]
      set next $kind
    }
  }
  lappend sequence $next
  set remaining [lsearch -all -inline -not -exact $remaining $next]
}

# east array
# Each group takes as many columns as its registers need at the rows an agreement gets. The
# rows span B's east face, and the array starts two keep-outs east of it, clear of its side pins.
set regions [plan_regions]
lassign [dict get $regions B] b_x0 b_y0 b_x1 b_y1
set site [[lindex [$block getRows] 0] getSite]
set row_height [um [$site getHeight]]
set site_width [um [$site getWidth]]
set core_y0 [lindex [dict get $regions core] 1]
set limit [setting placement region_density_limit]
set keepout [setting macros pin_keepout]
set rows_per_agreement [expr {int(($b_y1 - $b_y0) / ($agreements * $row_height))}]
set columns 0
foreach kind $sequence {
  dict set first_column $kind $columns
  incr columns [expr {int(ceil(double([dict get $sizes $kind]) / $rows_per_agreement))}]
}
set array_height [expr {$agreements * $rows_per_agreement * $row_height}]
set pitch [expr {$site_width * round($east_area / $limit / $array_height / $columns / $site_width)}]
set array_width [expr {$pitch * $columns}]
set x0 [expr {$b_x1 + 2 * $keepout}]
lassign [dict get $regions band_3] - - band_x1 -
if {$x0 + $array_width > $band_x1} {
  error [format "the table array needs %.1f um east of B, but the band leaves %.1f um" $array_width [expr {$band_x1 - $x0}]]
}
set sum_y 0.0
set count 0
foreach inst [$block getInsts] {
  if {[string match *u_reorder_engine/* [$inst getName]]} {
    lassign [box_um [$inst getBBox]] - y0 - y1
    set sum_y [expr {$sum_y + ($y0 + $y1) / 2}]
    incr count
  }
}
set y0 [expr {min(max($sum_y / $count - $array_height / 2, $b_y0), $b_y1 - $array_height)}]
set y0 [expr {$core_y0 + $row_height * ceil(($y0 - $core_y0) / $row_height)}]
puts [format "table: east array %d rows an agreement, %d columns at %.2f um, x %.2f to %.2f, y %.2f to %.2f" \
  $rows_per_agreement $columns $pitch $x0 [expr {$x0 + $array_width}] $y0 [expr {$y0 + $array_height}]]
puts "table: east array groups west to east [join $sequence {, }]"

# strip under B
# The strip fills the rows between the band's south edge and B's south face, two keep-outs
# clear of the pins on both. Each agreement takes a tile of a few columns, and its groups follow each
# other down the tile's columns.
lassign [dict get $regions band] - band_y0 - -
set strip_y0 [expr {$core_y0 + $row_height * ceil(($band_y0 + 2 * $keepout - $core_y0) / $row_height)}]
set strip_rows [expr {int(($b_y0 - 2 * $keepout - $strip_y0) / $row_height)}]
set strip_size [tcl::mathop::+ {*}[lmap kind $strip_kinds {dict get $sizes $kind}]]
set tile_columns [expr {int(ceil(double($strip_size) / $strip_rows))}]
set strip_height [expr {$strip_rows * $row_height}]
set strip_pitch [expr {$site_width * round($strip_area / $limit / $strip_height / ($agreements * $tile_columns) / $site_width)}]
set strip_width [expr {$strip_pitch * $tile_columns * $agreements}]
set strip_x0 [expr {$strip_x - $strip_width / 2}]
puts [format "table: strip %d rows, %d columns an agreement at %.2f um, x %.2f to %.2f, y %.2f to %.2f, groups %s" \
  $strip_rows $tile_columns $strip_pitch $strip_x0 [expr {$strip_x0 + $strip_width}] $strip_y0 \
  [expr {$strip_y0 + $strip_height}] [join $strip_kinds {, }]]

# placement of both
set rows_at {}
foreach row [$block getRows] {
  lassign [box_um [$row getBBox]] row_x0 row_y0 row_x1 -
  dict lappend rows_at [format %.2f $row_y0] [list $row_x0 $row_x1 [$row getOrient]]
}
set array_cells {}
proc place_in_array {inst x y} {
  global rows_at site_width array_cells
  set width [um [[$inst getMaster] getWidth]]
  set key [format %.2f $y]
  foreach span [expr {[dict exists $rows_at $key] ? [dict get $rows_at $key] : {}}] {
    lassign $span row_x0 row_x1 orient
    set left [expr {$row_x0 + $site_width * round(($x - $width / 2 - $row_x0) / $site_width)}]
    if {$left >= $row_x0 && $left + $width <= $row_x1} {
      $inst setOrient $orient
      $inst setLocation [dbu $left] [dbu $y]
      $inst setPlacementStatus FIRM
      lappend array_cells $inst
      return
    }
  }
  error [format "no row for %s at (%.2f, %.2f)" [$inst getName] $x $y]
}

# Slot k of a group holds the same bit in every agreement, so each bit's registers in the east
# array line up in one column. A group fills its columns from the bottom row up, and its gate
# stands between the middle ones.
foreach kind $sequence {
  set column [dict get $first_column $kind]
  set width [expr {int(ceil(double([dict get $sizes $kind]) / $rows_per_agreement))}]
  dict for {agreement member} [dict get $groups $kind] {
    lassign $member gate registers
    set base_y [expr {$y0 + $agreement * $rows_per_agreement * $row_height}]
    if {$gate ne ""} {
      place_in_array $gate [expr {$x0 + $pitch * ($column + $width / 2)}] \
        [expr {$base_y + $row_height * ($rows_per_agreement / 2)}]
    }
    foreach inst $registers slot [lsearch -all $registers *] {
      place_in_array $inst [expr {$x0 + $pitch * ($column + $slot / $rows_per_agreement + 0.5)}] \
        [expr {$base_y + $row_height * ($slot % $rows_per_agreement)}]
    }
  }
}

for {set agreement 0} {$agreement < $agreements} {incr agreement} {
  set tile_x0 [expr {$strip_x0 + $agreement * $tile_columns * $strip_pitch}]
  set slot 0
  foreach kind $strip_kinds {
    lassign [dict get $groups $kind $agreement] gate registers
    set middle [expr {$slot + [llength $registers] / 2}]
    if {$gate ne ""} {
      place_in_array $gate [expr {$tile_x0 + $strip_pitch * ($middle / $strip_rows + 1)}] \
        [expr {$strip_y0 + $row_height * ($middle % $strip_rows)}]
    }
    foreach inst $registers {
      place_in_array $inst [expr {$tile_x0 + $strip_pitch * ($slot / $strip_rows + 0.5)}] \
        [expr {$strip_y0 + $row_height * ($slot % $strip_rows)}]
      incr slot
    }
  }
}

# The placer fills the sites between fixed cells to its target density, which would take each
# array to about 80%. A blockage over it keeps the cells that join the registers there to the
# plan's limit in all, since its sites are taken out evenly and the registers cover some.
foreach box [list [list $x0 $y0 [expr {$x0 + $array_width}] [expr {$y0 + $array_height}]] \
  [list $strip_x0 $strip_y0 [expr {$strip_x0 + $strip_width}] [expr {$strip_y0 + $strip_height}]]] \
  kinds [list $sequence $strip_kinds] {
  lassign $box box_x0 box_y0 box_x1 box_y1
  set registers [tcl::mathop::+ {*}[lmap kind $kinds {dict get $group_area $kind}]]
  set register_density [expr {$registers / (($box_x1 - $box_x0) * ($box_y1 - $box_y0))}]
  set density [expr {($limit - $register_density) / ([setting placement density] * (1 - $register_density))}]
  create_blockage -region $box -max_density [expr {round(100 * $density)}]
  puts [format "table: registers fill %.1f%% of x %.2f to %.2f, blockage at %.0f%%" [expr {100 * $register_density}] \
    $box_x0 $box_x1 [expr {100 * $density}]]
}

global_placement {*}$placement_options
foreach inst $array_cells {
  $inst setPlacementStatus PLACED
}

# The detailed placer reads a partial blockage as a hard one, so the blockages go once the
# global placer has spread the cells.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# Each descriptor bank's write registers go to the band at the mouth of the channel west of the
# bank, spread over a grid there, before repair and legalization. A region for them made the
# global placer diverge (GPL-0304), and left free the placer put them at the strip end.
set region_height [setting macros write_register_region]
set block [ord::get_db_block]
set regions [plan_regions]
lassign [dict get $regions band] - band_y0 - band_y1
foreach row {north south} {
  set labels [west_to_east $regions [dict get [setting macros rows] $row]]
  foreach label $labels index [lsearch -all $labels *] {
    if {![string match D? $label]} {
      continue
    }
    lassign [dict get $regions ${row}_gap$index] x0 - x1 -
    set y0 [expr {$row eq "north" ? $band_y1 - $region_height : $band_y0}]
    set bank [string index $label 1]
    set members {}
    foreach inst [$block getInsts] {
      set name [string map {\\ {}} [$inst getName]]
      if {[string match "*descriptor_store/g_bank\\\[$bank\\\].bank_*" $name] ||
          [string match "*descriptor_store/g_bank\\\[$bank\\\].u_bank_gate/*" $name]} {
        lappend members $inst
      }
    }
    if {![llength $members]} {
      error "no write register of $label found"
    }
    set columns 6
    set step_x [expr {($x1 - $x0) / $columns}]
    set step_y [expr {$region_height / ceil(double([llength $members]) / $columns)}]
    foreach inst $members position [lsearch -all $members *] {
      set x [expr {$x0 + $step_x * ($position % $columns + 0.25)}]
      set y [expr {$y0 + $step_y * ($position / $columns)}]
      $inst setLocation [dbu $x] [dbu $y]
    }
    puts [format "write registers of %s: %d cells at x %.2f to %.2f, y %.2f to %.2f" $label \
      [llength $members] $x0 $x1 $y0 [expr {$y0 + $region_height}]]
  }
}

# Every data port gets a buffer of its own beside its pin. buffer_ports leaves out the clocks
# and the inputs under case analysis (scan_en and test_mode, which the stitch stage buffers),
# and it must be given the cell, or it takes a clock delay buffer.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_2

estimate_parasitics -placement
repair_design

# Setup repair on the placement estimate, in functional mode, before legalization. Without it
# the placed core_clk paths missed by 1.2 ns (runs/place_6_freeze.rst).
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -max_passes 10

# Functional mode holds scan_en and test_mode constant, and the resizer leaves constant nets
# unrepaired, so their buffer trees are built with the case analysis lifted. The next stage
# reads the constraints afresh.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design

save_stage $::build/global.odb
