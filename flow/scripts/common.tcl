# Shared setup of the Faience-RRO stages, sourced first by each of them.

package require yaml

set ::build $::env(BUILD)
set ::settings [yaml::yaml2dict -file $::env(SETTINGS)]
set ::platform $::env(FLOW_HOME)/platforms/sky130hd
set ::sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

# KIT_DIR names the folder that make kit writes. The stages then read its technology LEF and
# extraction rules, and keep its do-not-use cells out of every repair.
set ::tech_lef $::platform/lef/sky130_fd_sc_hd.tlef
set ::kit_dont_use {}
if {[info exists ::env(KIT_DIR)]} {
  set ::tech_lef $::env(KIT_DIR)/sky130_fd_sc_hd.tlef
  source $::env(KIT_DIR)/dont_use.tcl
}

proc setting {args} {
  return [dict get $::settings {*}$args]
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Liberty of the slow corner and the SRAMs' run-time views
proc read_libraries {} {
  read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
  foreach master $::sram_masters {
    read_liberty $::env(VIEWS_DIR)/${master}_TT_1p8V_25C.lib
  }
}

proc read_physical_libraries {} {
  read_lef $::tech_lef
  read_lef $::platform/lef/sky130_fd_sc_hd_merged.lef
  foreach master $::sram_masters {
    read_lef $::env(VIEWS_DIR)/$master.lef
  }
}

# Every object query in the constraints must find something. OpenSTA only warns about a name
# that matches nothing, so the queries are wrapped while the file is read.
proc read_constraints {file} {
  set wrapped {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach command $wrapped {
    rename ::$command ::checked_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set options {}
      set patterns {}
      for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        if {$word in {-filter -of_objects -hsc}} {
          lappend options $word [lindex $args [incr i]]
        } elseif {[string match -* $word]} {
          lappend options $word
        } else {
          set patterns $word
        }
      }
      foreach pattern $patterns {
        if {![llength [::checked_COMMAND {*}$options -quiet $pattern]]} {
          error "constraint query matches nothing: COMMAND $options $pattern"
        }
      }
      set found [::checked_COMMAND {*}$args]
      if {![llength $found]} {
        error "constraint query matches nothing: COMMAND $args"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach command $wrapped {
    rename ::$command {}
    rename ::checked_$command ::$command
  }
  if {$failed} {
    error $message
  }
}

proc set_routing_rc {} {
  source $::platform/setRC.tcl
  lassign [setting routing signal_layers] low high
  set_routing_layers -signal $low-$high
  lassign [setting routing clock_layers] low high
  set_routing_layers -clock $low-$high
}

# Probe cells carry shapes on every metal and the lpflow cells serve power domains, so the
# resizer may use neither.
proc open_stage {input} {
  read_libraries
  read_db $input
  set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
  if {[llength $::kit_dont_use]} {
    set_dont_use $::kit_dont_use
  }
  read_constraints $::env(SDC)
  set_routing_rc
}

proc save_stage {output} {
  write_db $output
}

# The nine SRAMs by their plan labels, each found by its instance path without escapes
proc macro_instances {} {
  set block [ord::get_db_block]
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::sram_masters} {
      lappend srams $inst
    }
  }
  set found {}
  dict for {label pattern} [setting macros instances] {
    set matches {}
    foreach inst $srams {
      if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
        lappend matches $inst
      }
    }
    if {[llength $matches] != 1} {
      error "macro $label: pattern $pattern matches [llength $matches] SRAM instances"
    }
    dict set found $label [lindex $matches 0]
  }
  if {[llength $srams] != [dict size $found]} {
    error "[llength $srams] SRAM instances, but [dict size $found] labels"
  }
  return $found
}

# Scan twin of a flop master, or NULL for any other cell. dfrtp_1 becomes sdfrtp_1 and edfxtp
# (with its data enable) sedfxtp. Where the twin has five inputs at drive 1, which the kit
# update bans, the drive that the settings name is taken instead.
proc scan_twin {master} {
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+)_([0-9]+)$} [$master getName] -> base drive]} {
    return NULL
  }
  set db [ord::get_db]
  set twin [$db findMaster sky130_fd_sc_hd__s${base}_$drive]
  if {$twin eq "NULL"} {
    error "[$master getName] has no scan equivalent"
  }
  set inputs 0
  foreach mterm [$twin getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  if {$drive == 1 && $inputs >= 5} {
    set stronger [$db findMaster sky130_fd_sc_hd__s${base}_[setting scan five_input_drive]]
    if {$stronger ne "NULL"} {
      set twin $stronger
    }
  }
  return $twin
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Strips, pockets and streets of the plan, in microns, from where the macros stand
proc west_to_east {regions labels} {
  set keyed [lmap label $labels {list [lindex [dict get $regions $label] 0] $label}]
  return [lmap pair [lsort -real -index 0 $keyed] {lindex $pair 1}]
}

proc plan_regions {} {
  set macros [macro_instances]
  set core [box_um [[ord::get_db_block] getCoreArea]]
  lassign $core core_x0 core_y0 core_x1 core_y1
  set regions [dict create core $core]
  foreach {label inst} $macros {
    dict set regions $label [box_um [$inst getBBox]]
  }
  set rows [setting macros rows]

  # the band between the rows, split at its SRAMs
  set band_y0 [tcl::mathfunc::max {*}[lmap label [dict get $rows south] {lindex [dict get $regions $label] 3}]]
  set band_y1 [tcl::mathfunc::min {*}[lmap label [dict get $rows north] {lindex [dict get $regions $label] 1}]]
  dict set regions band [list $core_x0 $band_y0 $core_x1 $band_y1]
  set x $core_x0
  set index 0
  foreach label [west_to_east $regions [dict get $rows band]] {
    lassign [dict get $regions $label] x0 y0 x1 y1
    dict set regions band_[incr index] [list $x $band_y0 $x0 $band_y1]
    dict set regions ${label}_north [list $x0 $y1 $x1 $band_y1]
    dict set regions ${label}_south [list $x0 $band_y0 $x1 $y0]
    set x $x1
  }
  dict set regions band_[incr index] [list $x $band_y0 $core_x1 $band_y1]

  # the gaps between the SRAMs of a row and the strip between a row and the core edge
  foreach row {north south} {
    set labels [west_to_east $regions [dict get $rows $row]]
    set y0 [tcl::mathfunc::min {*}[lmap label $labels {lindex [dict get $regions $label] 1}]]
    set y1 [tcl::mathfunc::max {*}[lmap label $labels {lindex [dict get $regions $label] 3}]]
    set x $core_x0
    set index 0
    foreach label $labels {
      lassign [dict get $regions $label] x0 - x1
      dict set regions ${row}_gap$index [list $x $y0 $x0 $y1]
      set x $x1
      incr index
    }
    dict set regions ${row}_gap$index [list $x $y0 $core_x1 $y1]
    # The edge strip starts at the row's lowest outer face, so that it holds the write strips of
    # the descriptor banks, which stand further from the edge than the staging banks.
    if {$row eq "north"} {
      set top [tcl::mathfunc::min {*}[lmap label $labels {lindex [dict get $regions $label] 3}]]
      dict set regions north_edge [list $core_x0 $top $core_x1 $core_y1]
    } else {
      set bottom [tcl::mathfunc::max {*}[lmap label $labels {lindex [dict get $regions $label] 1}]]
      dict set regions south_edge [list $core_x0 $core_y0 $core_x1 $bottom]
    }
  }
  return $regions
}

# Every endpoint must be constrained and the clocks, inputs and outputs complete. The scan
# inputs of unstitched scan flops are the only exception, because stitching follows placement.
proc require_constrained {} {
  set problems 0
  foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    set objects [lrange $error 1 end]
    set open_scan {}
    foreach object $objects {
      set pin [sta::find_pin $object]
      if {[string match */SCD $object] && $pin ne "NULL" && [$pin net] eq "NULL"} {
        lappend open_scan $object
      }
    }
    set others [lmap object $objects {expr {$object in $open_scan ? [continue] : $object}}]
    if {[llength $open_scan]} {
      puts "constraints: [llength $open_scan] unstitched scan inputs left out of: [lindex $error 0]"
    }
    if {[llength $others] || ![llength $objects]} {
      puts "constraints: [lindex $error 0] [lrange $others 0 9]"
      incr problems
    }
  }
  if {$problems} {
    error "the constraints leave $problems kinds of timing checks open"
  }
}
