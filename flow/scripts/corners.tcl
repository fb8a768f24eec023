# Two-corner timing for the stages from the clock tree on, sourced after common.tcl

set ::slow_corner ss_100C_1v60
set ::fast_corner ff_n40C_1v95
set ::cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set ::rcx_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
if {[info exists ::env(KIT_DIR)]} {
  set ::rcx_rules_dir $::env(KIT_DIR)
}

# Cells at both corners. The SRAMs have a typical view only, which both corners take; the SDC
# derates it by 10%.
proc read_corner_libraries {} {
  define_corners $::slow_corner $::fast_corner
  foreach corner [list $::slow_corner $::fast_corner] {
    read_liberty -corner $corner $::cell_lib_dir/sky130_fd_sc_hd__$corner.lib
    foreach master $::sram_masters {
      read_liberty -corner $corner $::env(VIEWS_DIR)/${master}_TT_1p8V_25C.lib
    }
  }
}

# Rows of one table of an OpenRCX rules file: distance, coupling, ground, resistance
proc rcx_table {file heading} {
  set rows {}
  set inside 0
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$line eq $heading} {
      set inside 1
    } elseif {$inside && [string match "END*" $line]} {
      break
    } elseif {$inside && [regexp {^[0-9.]} $line]} {
      lappend rows $line
    }
  }
  close $channel
  if {![llength $rows]} {
    error "no table '$heading' in $file"
  }
  return $rows
}

# Per-unit RC of each routing layer from the kit's calibre-derived rules, which sign-off
# extracts with. A wire is taken between its neighbour layers with a neighbour one track away.
# The slow corner counts that neighbour on both sides and the fast corner on one side, so each
# estimate errs towards its own corner's pessimism. The rules number li1 as metal 1.
proc set_corner_rc {corner rules neighbours} {
  set tech [ord::get_db_tech]
  set figures {}
  foreach layer {met1 met2 met3 met4 met5} index {2 3 4 5 6} {
    set db_layer [$tech findLayer $layer]
    set spacing [expr {[um [$db_layer getPitch]] - [um [$db_layer getWidth]]}]
    set below [expr {$index - 1}]
    set heading "Metal $index OVER $below UNDER [expr {$index + 1}]"
    if {$index == 6} {
      set heading "Metal $index OVER $below"
    }
    set nearest ""
    foreach row [rcx_table $rules $heading] {
      lassign $row distance coupling ground
      if {$distance > 0 && ($nearest eq "" ||
          abs($distance - $spacing) < abs([lindex $nearest 0] - $spacing))} {
        set nearest $row
      }
    }
    lassign $nearest - coupling ground
    set resistance [lindex [lindex [rcx_table $rules "Metal $index RESOVER 0"] 0] 3]
    set capacitance [expr {$ground + $neighbours * $coupling}]
    set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance $capacitance
    puts [format "rc %s %s: %.4e kohm/um %.4e pF/um" $corner $layer $resistance $capacitance]
    dict set figures $layer [list $resistance $capacitance]
  }

  # vias as the platform gives them
  foreach {via resistance} {mcon 9.249146e-3 via 4.5e-3 via2 3.368786e-3 via3 0.376635e-3 via4 0.0058e-3} {
    set_layer_rc -corner $corner -via $via -resistance $resistance
  }
  set_wire_rc -corner $corner -signal -layer met2
  set_wire_rc -corner $corner -clock -layer met3
  return $figures
}

proc set_routing_corners {} {
  set_corner_rc $::slow_corner $::rcx_rules_dir/rules.openrcx.sky130A.max.calibre 2
  set_corner_rc $::fast_corner $::rcx_rules_dir/rules.openrcx.sky130A.min.calibre 1
  lassign [setting routing signal_layers] low high
  set_routing_layers -signal $low-$high
  lassign [setting routing clock_layers] low high
  set_routing_layers -clock $low-$high
}

# A stage after the tree reads the constraints with the tree built, so that port budgets count
# from the registers' mean clock arrival and every clock is propagated.
proc open_late_stage {input {tree_built 1}} {
  read_corner_libraries
  read_db $input
  set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
  if {[llength $::kit_dont_use]} {
    set_dont_use $::kit_dont_use
  }
  set ::clock_tree_built $tree_built
  read_constraints $::env(SDC)
  set_routing_corners
}

# Setup at the slow corner and hold at the fast one, by clock group
proc report_corner_slack {label} {
  foreach {corner delay} [list $::slow_corner max $::fast_corner min] {
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    foreach group {core_clk lite_clk rx_clk} {
      set paths [find_timing_paths -path_group $group -path_delay $delay -scenes $corner \
        -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
      set worst none
      set total 0.0
      set failing 0
      if {[llength $paths]} {
        set worst [format %.3f [get_property [lindex $paths 0] slack]]
      }
      foreach path $paths {
        set slack [get_property $path slack]
        if {$slack < 0} {
          set total [expr {$total + $slack}]
          incr failing
        }
      }
      puts [format "%s: %s %s %s wns %s tns %.3f failing %d of %d" $label $check $corner $group \
        $worst $total $failing [llength $paths]]
    }
  }
}
