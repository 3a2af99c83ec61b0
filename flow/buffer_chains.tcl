# BUFFER CHAINS OF THE TIMING REPAIR
# repair_timing's rebuffering can string dozens of buffers in series on one
# net, each driving only the next and all within a few microns: 26 such
# cells (rebuffer16269 to rebuffer16294, about 0.23 ns each) sat on the
# worst path after the tree of the 0.35 placement, and 32 on one net of the
# coarse band map after placement (runs/placement-density.rst). Such a
# chain only adds delay. remove_buffer_chains takes out every chain of at
# least min_length rebuffer cells in series, and returns how many cells it
# removed. Sourced by flow/repair.tcl and flow/cts.tcl.
proc rebuffer_cell { inst } {
  return [regexp {^rebuffer[0-9]+$} [lindex [split [$inst getName] /] end]]
}

proc only_load { inst } {
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return NULL
    }
    set loads {}
    foreach load [$net getITerms] {
      if { [$load isInputSignal] } {
        lappend loads [$load getInst]
      }
    }
    if { [llength $loads] == 1 && [llength [$net getBTerms]] == 0 } {
      return [lindex $loads 0]
    }
    return NULL
  }
  return NULL
}

proc remove_buffer_chains { min_length } {
  set block [ord::get_db_block]
  set next [dict create]
  set has_previous [dict create]
  foreach inst [$block getInsts] {
    if { ![rebuffer_cell $inst] } {
      continue
    }
    set load [only_load $inst]
    if { $load ne "NULL" && [rebuffer_cell $load] } {
      dict set next [$inst getName] [$load getName]
      dict set has_previous [$load getName] 1
    }
  }
  set names {}
  set chains 0
  set longest 0
  foreach first [dict keys $next] {
    if { [dict exists $has_previous $first] } {
      continue
    }
    set chain [list $first]
    set cell $first
    while { [dict exists $next $cell] } {
      set cell [dict get $next $cell]
      lappend chain $cell
    }
    if { [llength $chain] >= $min_length } {
      incr chains
      set longest [expr { max($longest, [llength $chain]) }]
      lappend names {*}$chain
    }
  }
  # remove_buffers with an empty list would remove every buffer.
  if { [llength $names] == 0 } {
    utl::info FLW 990 "no chain of $min_length or more rebuffer cells"
    return 0
  }
  set insts [get_cells $names]
  if { [llength $insts] != [llength $names] } {
    utl::error FLW 991 "buffer chains: [llength $names] cells named, [llength $insts] found"
  }
  # Given as one list argument, remove_buffers matched nothing and removed
  # every buffer, the clock tree's too; the count is checked for that.
  set before [llength [$block getInsts]]
  remove_buffers {*}$insts
  set removed [expr { $before - [llength [$block getInsts]] }]
  if { $removed != [llength $names] } {
    utl::error FLW 993 "buffer chains: [llength $names] cells named, $removed removed"
  }
  utl::info FLW 992 "removed [llength $names] rebuffer cells in $chains chains of $min_length or more (longest $longest)"
  return [llength $names]
}
