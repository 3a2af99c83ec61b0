# POST-ROUTE SIZING
# Procedures that flow/eco_sizing.tcl sources. They resize cells on the routed
# database against the extracted parasitics, one drive strength at a time
# within a cell's family (nand2_1 to nand2_2, sedfxtp_1 to sedfxtp_2),
# through the timer's replace_cell. No cell is added or removed, and the
# resizer is not used: its moves query the global router, which stopped or
# crashed on this block's routed database (runs/freeze-run.rst). A resized
# cell keeps its nets, so the extracted parasitics of every net stay in
# place until the nets on the resized cells are routed again.

namespace eval eco {
  variable families [dict create]
  variable resized [dict create]
}

# Drive strengths of each family in the slow library, without the cells
# that the flow does not use and without clock, delay, tie and physical
# cells.
proc eco::load_families { dont_use } {
  variable families
  set families [dict create]
  foreach cell [get_lib_cells */sky130_fd_sc_hd__*] {
    set name [get_name $cell]
    if { ![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} $name -> base drive] } {
      continue
    }
    if { [regexp {clkbuf|clkinv|clkdly|dlygate|dlymetal|sdlclkp|dlclkp|diode|fill|tap|decap|conb|probe} $base] } {
      continue
    }
    set skip 0
    foreach pattern $dont_use {
      if { [string match $pattern $name] } {
        set skip 1
      }
    }
    if { !$skip } {
      dict set families $base $drive $name
    }
  }
  return [dict size $families]
}

# The next larger drive strengths of a master, smallest first.
proc eco::larger { master } {
  variable families
  if { ![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} $master -> base drive] } {
    return {}
  }
  if { ![dict exists $families $base] } {
    return {}
  }
  set out {}
  foreach d [lsort -integer [dict keys [dict get $families $base]]] {
    if { $d > $drive } {
      lappend out [dict get $families $base $d]
    }
  }
  return $out
}

# Cells that sizing leaves alone: the clock tree (our trunk and taps, the
# tree builder's buffers), clock gates, hold and delay cells (not in a
# family above) and macros.
proc eco::sizable { cell } {
  set name [get_full_name $cell]
  if { [regexp {^(clkbuf_|clkload|clock_|cts)} $name] } {
    return 0
  }
  return [expr { [llength [eco::larger [get_property $cell ref_name]]] > 0 }]
}

proc eco::resize { cell master } {
  variable resized
  set name [get_full_name $cell]
  if { ![dict exists $resized $name] } {
    dict set resized $name [get_property $cell ref_name]
  }
  replace_cell $cell $master
}

# The driver of the net on a pin (the pin itself if it drives), or "" for
# a port or a macro.
proc eco::driver_cell { pin } {
  if { [get_property $pin is_port] } {
    return ""
  }
  if { [get_property $pin direction] eq "output" } {
    set drv $pin
  } else {
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" } {
      return ""
    }
    set drv [get_pins -quiet -of_objects $net -filter "direction==output"]
    if { [llength $drv] != 1 } {
      return ""
    }
  }
  return [get_cells -of_objects $drv]
}

# MAXIMUM SLEW AND CAPACITANCE
# Each round reads the timer's violator report, and gives the driver of
# each violating pin its next drive strength (two steps above twice the
# limit). Returns the number of drivers that had no larger size left.
proc eco::fix_slew { rounds report } {
  set stuck {}
  for { set round 1 } { $round <= $rounds } { incr round } {
    report_check_types -max_slew -max_capacitance -violators > $report
    set fh [open $report r]
    set drivers [dict create]
    set pins 0
    while { [gets $fh line] >= 0 } {
      if { [lindex $line end] ne "(VIOLATED)" } {
        continue
      }
      incr pins
      set pin [get_pins -quiet [lindex $line 0]]
      if { $pin eq "" } {
        continue
      }
      set cell [eco::driver_cell $pin]
      if { $cell eq "" } {
        continue
      }
      set limit [lindex $line 1]
      set value [lindex $line 2]
      set steps [expr { $value > 2 * $limit ? 2 : 1 }]
      set name [get_full_name $cell]
      if { ![dict exists $drivers $name] || [dict get $drivers $name steps] < $steps } {
        dict set drivers $name [dict create cell $cell steps $steps]
      }
    }
    close $fh
    set changed 0
    set stuck {}
    dict for {name entry} $drivers {
      set cell [dict get $entry cell]
      if { ![eco::sizable $cell] } {
        lappend stuck $name
        continue
      }
      set up [eco::larger [get_property $cell ref_name]]
      set pick [lindex $up [expr { min([dict get $entry steps], [llength $up]) - 1 }]]
      eco::resize $cell $pick
      incr changed
    }
    utl::info FLW 973 "slew round $round: $pins violating pins,\
      [dict size $drivers] drivers, $changed resized, [llength $stuck] left as they are"
    if { $changed == 0 } {
      break
    }
  }
  return [llength $stuck]
}

# SETUP
# For each violating endpoint (worst path per endpoint, worst first), the
# three stages of the path with the slowest output transitions are tried at
# their next one or two drive strengths; the size that gives the endpoint
# the most slack is kept if it gains at least 2 ps.
proc eco::path_drivers { path_end } {
  set drivers {}
  foreach pin [[$path_end path] pins] {
    if { [get_property $pin is_port] } {
      break
    }
    if { [get_property $pin direction] ne "output" } {
      if { [get_property $pin is_register_clock] } {
        break
      }
      continue
    }
    set cell [get_cells -of_objects $pin]
    if { [eco::sizable $cell] } {
      lappend drivers [list [get_property $pin slew_max] $cell]
    }
  }
  return [lsort -real -decreasing -index 0 $drivers]
}

proc eco::size_setup { iterations paths_per_iteration } {
  for { set iter 1 } { $iter <= $iterations } { incr iter } {
    set wns [sta::worst_slack -max]
    if { $wns >= 0 } {
      break
    }
    # The timer's path objects do not survive a change to the netlist, so
    # each path's endpoint and stages are read out before any trial.
    set work {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count $paths_per_iteration \
      -endpoint_path_count 1 -slack_max 0] {
      set stages {}
      foreach entry [lrange [eco::path_drivers $path_end] 0 2] {
        lappend stages [get_full_name [lindex $entry 1]]
      }
      lappend work [list [get_full_name [$path_end pin]] $stages]
    }
    set kept 0
    foreach item $work {
      lassign $item end_name stages
      set end_pin [get_pins -quiet $end_name]
      if { $end_pin eq "" } {
        set end_pin [get_ports -quiet $end_name]
      }
      if { [llength $end_pin] != 1 } {
        continue
      }
      set slack0 [get_property $end_pin slack_max]
      if { $slack0 >= 0 } {
        continue
      }
      set best_slack [expr { $slack0 + 0.002 }]
      set best {}
      foreach cell_name $stages {
        set cell [get_cells $cell_name]
        set from [get_property $cell ref_name]
        foreach master [lrange [eco::larger $from] 0 1] {
          replace_cell $cell $master
          set slack [get_property $end_pin slack_max]
          if { $slack > $best_slack } {
            set best_slack $slack
            set best [list $cell $master]
          }
        }
        replace_cell $cell $from
      }
      if { $best ne {} } {
        eco::resize {*}$best
        incr kept
      }
    }
    utl::info FLW 974 "setup sizing iteration $iter: WNS [format %.3f $wns] ns at its start,\
      [llength $work] paths, $kept cells resized"
    if { $kept == 0 } {
      break
    }
  }
}
