# ANTENNA DIODES ON A ROUTED DATABASE
# Used by the ECO stage (flow/eco_functional.tcl) and the post-route stage
# (flow/post_route_antennas.tcl). The flow's repair_antennas crashed in ECO
# 2's session and in a session of its own on ECO 2's routed database
# (segmentation fault in RepairAntennas::setDiodeLoc, runs/eco2.rst), and
# on run H1's repaired database its diodes left a global route that the
# detailed router refused (DRT-0352). Nets over the rule get a diode by
# this procedure instead: one sky130_fd_sc_hd__diode_2
# beside every gate pin that the report of check_antennas marks VIOLATED,
# legalized with every other cell locked, and the net's wires taken off so
# that the incremental route that follows routes it again with the diode.
# Returns the nets that got a diode.
proc eco_diodes { report prefix } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
  if { $master eq "NULL" } {
    utl::error FLW 995 "no sky130_fd_sc_hd__diode_2 in the libraries"
  }

  # Report lines: "Net: NAME", "  Pin:   INST/PIN (MASTER)", and under each
  # pin its layers, where a ratio over the rule ends in "(VIOLATED)".
  set violated [dict create]
  set net_name ""
  set pin_name ""
  set stream [open $report]
  while { [gets $stream line] >= 0 } {
    if { [regexp {^Net: (\S+)} $line -> net_name] } {
      set pin_name ""
    } elseif { [regexp {^\s+Pin:\s+(\S+)} $line -> pin_name] } {
    } elseif { [string match "*(VIOLATED)*" $line] } {
      if { $net_name eq "" || $pin_name eq "" } {
        utl::error FLW 996 "antenna report $report: a violation outside a net and pin"
      }
      dict set violated $pin_name $net_name
    }
  }
  close $stream

  set nets [dict create]
  set count 0
  dict for {pin_name net_name} $violated {
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    set net [$block findNet $net_name]
    if { $inst eq "NULL" || $net eq "NULL" } {
      utl::error FLW 997 "antenna report $report: $pin_name on $net_name is not in the database"
    }
    set diode [odb::dbInst_create $block $master ${prefix}_diode_$count]
    [$diode findITerm DIODE] connect $net
    lassign [$inst getLocation] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    dict set nets $net_name $net
    incr count
  }
  utl::info FLW 998 "$count diodes for [dict size $nets] nets over the antenna rule"
  if { $count == 0 } {
    return {}
  }

  # Only the diodes move: every other placed cell is locked around the
  # legalization.
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && ![string match ${prefix}_diode_* [$inst getName]] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  dict for {net_name net} $nets {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  return [dict values $nets]
}

# Rounds of eco_diodes on a routed database, each followed by an
# incremental route of the nets that got a diode. In run H1 one round took
# the post-route stage's 169 nets over the rule to 19 (runs/run-h1.rst):
# a net routed again with its diode can still break the rule at another
# pin or layer, so the round repeats on the new report, up to `rounds`
# times. Each round's check before its diodes is written to <stem>_N.log,
# the last check to <stem>.log. `unwire` lists nets whose wires the first
# round takes off as well (the cells that the router found without access,
# flow/neighbours.tcl), so that they are routed again even when no net
# breaks the rule. The caller has sourced flow/neighbours.tcl and has no
# incremental global route open.
proc diode_rounds { stem prefix drt_args rounds unwire } {
  for { set round 1 } { $round <= $rounds } { incr round } {
    check_antennas -report_file ${stem}_$round.log
    global_route -start_incremental
    set changed 0
    if { $round == 1 } {
      foreach net $unwire {
        if { [$net getWire] ne "NULL" } {
          odb::dbWire_destroy [$net getWire]
          incr changed
        }
      }
    }
    set diode_nets [eco_diodes ${stem}_$round.log ${prefix}_r$round]
    global_route -end_incremental -congestion_iterations 5 -allow_congestion
    if { ![llength $diode_nets] && $changed == 0 } {
      break
    }
    detailed_route_noting_access $drt_args
  }
  check_antennas -report_file $stem.log
}
