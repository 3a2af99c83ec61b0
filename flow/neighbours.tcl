# NEIGHBOURS OF CHANGED CELLS ON A ROUTED DATABASE
# Used by the post-route stage (flow/post_route.tcl) and the ECO stage
# (flow/eco_functional.tcl) before their incremental routes.
#
# The detailed router stopped with DRT-1231 (a pin without an access point)
# at a pin of a cell that neither stage had changed: RESET_B of
# u_frame_ctrl/frame_width[6] in ECO 1 on run F (runs/eco1.rst), and RESET_B
# of u_band_tx/g_band[2].filling in the post-route stage of run H1. A new or
# moved cell beside an old one changes where the old cell's pins can be
# reached, while the old wires still end where they did. So the nets of
# every old cell that stands in the same row within 5 um of a new, resized
# or moved cell are routed afresh as well.
proc neighbour_cells { changed_insts } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bucket_width [expr {20 * $dbu}]
  set reach [expr {5 * $dbu}]
  array set bucket {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    lappend bucket([$box yMin],[expr {[$box xMin] / $bucket_width}]) $inst
  }
  set changed [dict create]
  foreach inst $changed_insts {
    dict set changed [$inst getName] 1
  }
  set neighbours [dict create]
  foreach inst $changed_insts {
    set box [$inst getBBox]
    set column [expr {[$box xMin] / $bucket_width}]
    foreach key [list [expr {$column - 1}] $column [expr {$column + 1}]] {
      if { ![info exists bucket([$box yMin],$key)] } {
        continue
      }
      foreach other $bucket([$box yMin],$key) {
        if { [dict exists $changed [$other getName]] } {
          continue
        }
        set other_box [$other getBBox]
        if { [$other_box xMin] <= [$box xMax] + $reach && [$other_box xMax] >= [$box xMin] - $reach } {
          dict set neighbours [$other getName] $other
        }
      }
    }
  }
  return [dict values $neighbours]
}

# A detailed route that, should DRT-1231 still stop it, takes the wires off
# every net of the cell named in the error (read from the stage's log, since
# the error itself carries only its number) and routes again, three times
# at most. Any other error stops the stage.
proc detailed_route_past_access { drt_args } {
  set log [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
  for {set attempt 1} {1} {incr attempt} {
    if { ![catch {detailed_route {*}$drt_args} message] } {
      return
    }
    if { $message ne "DRT-1231" || $attempt > 3 || ![file exists $log] } {
      error $message
    }
    set stream [open $log]
    set text [read $stream]
    close $stream
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if { [llength $pins] == 0 } {
      error $message
    }
    set pin [lindex $pins end]
    set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if { $inst eq "NULL" } {
      error $message
    }
    utl::warn FLW 999 "DRT-1231 at $pin: its cell's nets lose their wires and the route runs again"
    global_route -start_incremental
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental -congestion_iterations 5 -allow_congestion
  }
}
