# CELLS WITHOUT PIN ACCESS ON A ROUTED DATABASE
# Used by the post-route stage (flow/post_route.tcl) and the ECO stage
# (flow/eco_functional.tcl) around their incremental routes.
#
# The detailed router stopped with DRT-1231 (a pin without an access point)
# at a pin of a cell that neither stage had changed: RESET_B of
# u_frame_ctrl/frame_width[6] in ECO 1 on run F (runs/eco1.rst), and RESET_B
# of u_band_tx/g_band[2].filling in the post-route stage of run H1. Once that
# cell's nets had lost their wires the route passed it. Routing again in the
# same session after the stop did not converge (run H1: about 11,900
# violations from its eighth pass on), so the stage notes the cell in a
# file and stops, and the Makefile runs the stage again from its input
# database, where the noted cells' nets lose their wires before the route.
# Routing again the nets of every cell within 5 um of a changed one did
# not prevent the stop (run H1) and was dropped.

# The cells noted by earlier attempts of this stage.
proc access_cells { } {
  set file [file join $::env(RESULTS_DIR) $::env(RUN_LOG_NAME_STEM).access]
  if { ![file exists $file] } {
    return {}
  }
  set block [ord::get_db_block]
  set cells {}
  set stream [open $file]
  foreach name [split [string trim [read $stream]] \n] {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      utl::error FLW 930 "$file names $name, which is not in the database"
    }
    lappend cells $inst
  }
  close $stream
  utl::info FLW 937 "[llength $cells] cells noted by earlier attempts have their nets routed again"
  return $cells
}

# A detailed route that, should DRT-1231 stop it, notes the cell named in
# the error (read from the stage's log, since the error itself carries only
# its number) and stops the stage with FLW 938, on which the Makefile runs
# the stage again. Any other error stops the stage as it is.
proc detailed_route_noting_access { drt_args } {
  if { ![catch {detailed_route {*}$drt_args} message] } {
    return
  }
  set log [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
  if { $message ne "DRT-1231" || ![file exists $log] } {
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
  set cell [string range $pin 0 [expr {[string last / $pin] - 1}]]
  set file [file join $::env(RESULTS_DIR) $::env(RUN_LOG_NAME_STEM).access]
  set stream [open $file a]
  puts $stream $cell
  close $stream
  utl::error FLW 938 "DRT-1231 at $pin: the cell is noted in $file, and the stage must run again"
}
