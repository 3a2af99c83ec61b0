source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# load_design leaves out the platform's list of cells not to use. Without
# it the design repair took probe_p_8, whose output pin lies on met5, as a
# buffer, and the global router stopped on that pin (GRT-0029).
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

proc report_repair { step } {
  utl::info FLW 986 [format "%s: setup %.3f ns, hold %.3f ns, %d slew and %d capacitance violations" \
    $step [sta::worst_slack -max] [sta::worst_slack -min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# The wire of a net as merged segments and vias in a fixed order, so that
# two routes of the same shapes compare equal however the router split
# and ordered their paths.
proc wiring { net } {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return {}
  }
  set opcodes {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set segments [dict create]
  set vias {}
  set last {}
  while { [set opcode [lindex $opcodes [$decoder next]]] ne "END" } {
    switch $opcode {
      PATH - JUNCTION - SHORT - VWIRE {
        set layer [[$decoder getLayer] getName]
        set last {}
      }
      POINT - POINT_EXT {
        lassign [$decoder getPoint] x y
        if { $last ne {} } {
          lassign $last x0 y0
          if { $y == $y0 && $x != $x0 } {
            dict lappend segments [list $layer y $y] [lsort -integer [list $x0 $x]]
          } elseif { $x == $x0 && $y != $y0 } {
            dict lappend segments [list $layer x $x] [lsort -integer [list $y0 $y]]
          }
        }
        set last [list $x $y]
      }
      VIA {
        lappend vias [list [[$decoder getVia] getName] {*}$last]
      }
      TECH_VIA {
        lappend vias [list [[$decoder getTechVia] getName] {*}$last]
      }
    }
  }
  set shapes [lsort -unique $vias]
  dict for {line spans} $segments {
    set merged {}
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      if { [llength $merged] && $low <= [lindex $merged end 1] } {
        lset merged end 1 [expr {max($high, [lindex $merged end 1])}]
      } else {
        lappend merged [list $low $high]
      }
    }
    foreach span $merged {
      lappend shapes [list {*}$line {*}$span]
    }
  }
  return [lsort $shapes]
}

# TRUNK NETS
# The trunk's stage nets (flow/clock_trunk.tcl) route at the default rule.
# Their wiring is noted here and compared once the routes are done, since
# the detailed router ripped up and routed again every trunk net in trial
# e7, when they still had a rule of their own (runs/post-route-repair.rst).
set trunk_nets {}
foreach net [$block getNets] {
  if { [string match clock_trunk_*_net [$net getName]] } {
    lappend trunk_nets $net
    set trunk_wiring([$net getName]) [wiring $net]
  }
}
utl::info FLW 987 "[llength $trunk_nets] trunk nets noted"

# PARASITICS
# Nets that the repair changes take the global router's estimate, and
# every other net the extraction of the routed database at its corner.
# Without an estimate source the changed nets got no wire at all (EST-0027).
#
# The extraction runs in a session of its own (scripts/rc_rules.tcl, from
# the Makefile). extract_parasitics rewrites every wire of the block as one
# ordered path, and the detailed router reads such a path wrongly where a
# bend is followed by an extended end: it drops the bend point and stops
# on the diagonal it makes (DRT-1010), which is the case at SRAM and port
# pins. The database routed here keeps the router's own encoding.
global_route -start_incremental
estimate_parasitics -global_routing
foreach corner {slow fast} {
  read_spef -corner $corner $results/5_4_$corner.spef
}
report_repair "routed database"

# DESIGN, SETUP AND HOLD REPAIR
remove_fillers
set firm_cells {}
foreach inst [$block getInsts] {
  set placed([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if { [$inst getPlacementStatus] eq "FIRM" } {
    lappend firm_cells [$inst getName]
  }
}

repair_design -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(POST_ROUTE_SLEW_MARGIN)
report_repair "after the design repair"

# The worst setup paths cross the block (runs/run-f.rst), and the repair
# spent many minutes on each pass of them, so its passes are bounded.
# Buffer removal is skipped, because it merges nets that the design repair
# has just made and the global router does not hold yet (GRT-0013).
repair_timing -setup -setup_margin 0 -repair_tns 20 -max_passes 20 -skip_buffer_removal
report_repair "after the setup repair"

repair_timing -hold -hold_margin $::env(POST_ROUTE_HOLD_MARGIN)
report_repair "after the hold repair"

# LEGALIZATION
# Cells that were FIRM before the repairs (the read-capture flops, the
# clock taps) are FIRM again: run H1 lost that status on 39 capture flops
# in the global-route stage's repairs (flow/route_repair.tcl).
# Cells whose master did not change are locked, so that only new and
# resized cells move.
foreach name $firm_cells {
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [info exists placed($name)] && [$inst getPlacementStatus] eq "PLACED"
       && [lindex $placed($name) 0] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTE OF THE CHANGED NETS
source $::env(FLOW_SCRIPTS)/neighbours.tcl
set changed_nets [dict create]
set new_cells 0
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![info exists placed($name)] } {
    incr new_cells
  } elseif { $placed($name) ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] } {
    incr changed_cells
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getNonDefaultRule] eq "NULL" } {
      dict set changed_nets [$net getName] $net
    }
  }
}

foreach inst [access_cells] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getNonDefaultRule] eq "NULL" } {
      dict set changed_nets [$net getName] $net
    }
  }
}

# The resizer has already taken the wires off most of these nets.
set unwired 0
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
utl::info FLW 988 "$new_cells new and $changed_cells resized or moved cells, [dict size $changed_nets] nets to route again ($unwired still had wires)"

# Every incremental route of these trials ended with congestion reported
# (GRT-0115), and the detailed router then cleared it.
global_route -end_incremental -congestion_iterations 5 -allow_congestion \
  -congestion_report_file $reports/congestion_post_route.rpt
set drt_args [list -output_drc $reports/5_4_post_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route_noting_access $drt_args
set rerouted {}
foreach net $trunk_nets {
  if { [wiring $net] ne $trunk_wiring([$net getName]) } {
    lappend rerouted [$net getName]
  }
}
if { [llength $rerouted] } {
  utl::warn FLW 989 "[llength $rerouted] of [llength $trunk_nets] trunk nets were routed again by the detailed router: $rerouted"
} else {
  utl::info FLW 989 "all [llength $trunk_nets] trunk nets keep the wiring they were routed with"
}

# The antenna repair, fill and supplies follow in a session of their own
# (flow/post_route_antennas.tcl).
write_db $results/5_4_post_route_routed.odb
write_sdc -no_timestamp $results/5_4_post_route_routed.sdc
