# BASE DATABASE
# ECO_BASE names the base's results folder and ECO_CONES the edits that
# scripts/eco_cones.py wrote.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE)/5_route.odb
read_sdc $::env(ECO_BASE)/5_route.sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set eco_name [file tail $::env(WORK_HOME)]
set eco_rpt $::env(REPORTS_DIR)
file mkdir $eco_rpt

remove_fillers
global_route -start_incremental

# NET LOOKUP
# A reference from the cone file is a pin of a cell that the base kept
# under its synthesis name, a net of a new cell, an input port or a
# constant.
set new_nets [dict create]
set new_insts {}
set touched [dict create]

proc touch { net } {
  global touched
  if { $net ne "NULL" } {
    dict set touched [$net getName] 1
  }
}

proc new_name { name } {
  global eco_name
  set scope [file dirname $name]
  set leaf [string trim [file tail $name] _]
  if { $scope eq "." } {
    return "${eco_name}_$leaf"
  }
  return "$scope/${eco_name}_$leaf"
}

proc new_net { tag } {
  global block new_nets
  if { ![dict exists $new_nets $tag] } {
    set name [new_name [string map {. _} $tag]]
    set net [odb::dbNet_create $block $name]
    if { $net eq "NULL" } {
      utl::error FLW 940 "cannot create net $name"
    }
    dict set new_nets $tag $net
  }
  return [dict get $new_nets $tag]
}

proc tie_net { value near } {
  global block db new_insts
  set master [$db findMaster sky130_fd_sc_hd__conb_1]
  set name [new_name "[file dirname $near]/tie[llength $new_insts]"]
  set inst [odb::dbInst_create $block $master $name]
  lappend new_insts $inst
  set pin [expr { $value ? "HI" : "LO" }]
  set net [odb::dbNet_create $block "${name}_$pin"]
  [$inst findITerm $pin] connect $net
  return $net
}

proc reference_net { reference near } {
  global block
  lassign $reference kind first second
  switch $kind {
    pin {
      set inst [$block findInst $first]
      if { $inst eq "NULL" } {
        utl::error FLW 933 "cell $first of the base netlist is not in the database"
      }
      set iterm [$inst findITerm $second]
      set net [$iterm getNet]
      if { $net eq "NULL" } {
        set net [odb::dbNet_create $block "${first}_$second"]
        $iterm connect $net
      }
      return $net
    }
    new {
      return [new_net $first]
    }
    port {
      # The new logic reads an input port behind its port buffer.
      set net [[$block findBTerm $first] getNet]
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] && [string match "*__buf_*" [[[$iterm getInst] getMaster] getName]] } {
          return [[[$iterm getInst] findITerm X] getNet]
        }
      }
      return $net
    }
    constant {
      return [tie_net $first $near]
    }
  }
  utl::error FLW 934 "unknown reference $reference"
}

proc connect_pins { inst pins name } {
  foreach {pin reference} $pins {
    set net [reference_net $reference $name]
    [$inst findITerm $pin] connect $net
    touch $net
  }
}

# NEW CELLS
proc eco_cell { name master pins } {
  global block db new_insts
  set inst [odb::dbInst_create $block [$db findMaster $master] [new_name $name]]
  if { $inst eq "NULL" } {
    utl::error FLW 935 "cannot create $master for $name"
  }
  lappend new_insts $inst
  connect_pins $inst $pins $name
}

# NEW REGISTERS
# A new register is the scan twin of the synthesized flop, under its
# synthesis name. It takes its clock from the leaf of a base register on
# the same clock and scope, and follows that register in its scan chain.
proc scan_successor { net } {
  for {set depth 0} {$depth < 8} {incr depth} {
    set next_net ""
    foreach iterm [$net getITerms] {
      if { [[$iterm getMTerm] getName] eq "SCD" } {
        return [list $net $iterm]
      }
      set master [[$iterm getInst] getMaster]
      if { [$iterm isInputSignal] && [regexp {__(buf|dlygate|clkbuf)} [$master getName]] } {
        set next_net [[[$iterm getInst] findITerm X] getNet]
      }
    }
    if { $next_net eq "" } {
      break
    }
    set net $next_net
  }
  return {}
}

proc eco_register { name master pins sibling } {
  global block db new_insts
  set twin [$db findMaster [regsub {__} $master {__s}]]
  set inst [odb::dbInst_create $block $twin $name]
  if { $inst eq "NULL" } {
    utl::error FLW 944 "cannot create the scan flop $name"
  }
  lappend new_insts $inst
  connect_pins $inst $pins $name

  set base [$block findInst $sibling]
  foreach pin {CLK SCE} {
    set net [[$base findITerm $pin] getNet]
    [$inst findITerm $pin] connect $net
    touch $net
  }

  set output [[$inst findITerm Q] getNet]
  if { $output eq "NULL" } {
    set output [odb::dbNet_create $block "${name}_Q"]
    [$inst findITerm Q] connect $output
  }

  # A register that ends a chain has no successor, so the other registers
  # of the same clock leaf are tried in turn.
  set link [scan_successor [[$base findITerm Q] getNet]]
  foreach leaf_iterm [[[$base findITerm CLK] getNet] getITerms] {
    if { $link ne "" } {
      break
    }
    set other [$leaf_iterm getInst]
    set other_output [$other findITerm Q]
    if { $other eq $inst || $other_output eq "NULL" || [$other findITerm SCD] eq "NULL" } {
      continue
    }
    if { [$other_output getNet] ne "NULL" } {
      set link [scan_successor [$other_output getNet]]
    }
  }
  if { $link eq "" } {
    utl::error FLW 945 "no scan successor on the clock leaf of $sibling for $name"
  }
  lassign $link chain_net next_scan
  $next_scan disconnect
  $next_scan connect $output
  [$inst findITerm SCD] connect $chain_net
  touch $chain_net
  touch $output
  utl::info FLW 946 "$name on the clock leaf of $sibling, scan from [$chain_net getName] to [[$next_scan getInst] getName]"
}

# CHANGED SINKS
set dead_candidates {}

proc eco_connect { name pin reference } {
  global block dead_candidates
  if { $name eq "port" } {
    utl::error FLW 947 "output port $pin changes, which this script does not handle"
  }
  set iterm [[$block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    lappend dead_candidates [$old getName]
    touch $old
  }
  $iterm disconnect
  set net [reference_net $reference $name]
  $iterm connect $net
  touch $net
}

# REMOVED REGISTERS
# The chain closes over a removed register: its successor takes the
# removed register's own scan input.
proc eco_remove { name } {
  global block dead_candidates
  set inst [$block findInst $name]
  set link [scan_successor [[$inst findITerm Q] getNet]]
  set scan_in [[$inst findITerm SCD] getNet]
  if { $link ne "" } {
    set next_scan [lindex $link 1]
    $next_scan disconnect
    $next_scan connect $scan_in
    touch $scan_in
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} } {
      lappend dead_candidates [$net getName]
      touch $net
    }
  }
  odb::dbInst_destroy $inst
}

# RENAMED REGISTERS
# Yosys renames a flop whose inferred cell changes ($_DFFE_PP_ to
# $_SDFFCE_PP0P_), and the database takes the patched netlist's name.
proc eco_rename { name new } {
  global block
  set inst [$block findInst $name]
  if { $inst eq "NULL" || ![$inst rename $new] } {
    utl::error FLW 936 "cannot rename $name to $new"
  }
}

source $::env(ECO_CONES)

# DEAD GATES
# A net left without loads (antenna diodes aside) takes its driver with it,
# unless the driver is a register, clock gate, macro or tie cell, and the
# driver's input nets are looked at in turn.
proc net_loads { net } {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![string match "*__diode_*" [[[$iterm getInst] getMaster] getName]] } {
      incr loads
    }
  }
  return $loads
}

set swept 0
while { [llength $dead_candidates] > 0 } {
  set name [lindex $dead_candidates end]
  set dead_candidates [lrange $dead_candidates 0 end-1]
  set net [$block findNet $name]
  if { $net eq "NULL" || [net_loads $net] > 0 } {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver eq "" } {
    continue
  }
  set master [[$driver getMaster] getName]
  if { [$driver isBlock] || [regexp {__(s?e?df|dl|s?dlclkp|conb)} $master] } {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [string match "*__diode_*" [[$inst getMaster] getName]] } {
      odb::dbInst_destroy $inst
      incr swept
    }
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if { $input ne "NULL" && [$iterm isInputSignal] } {
      lappend dead_candidates [$input getName]
      touch $input
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr swept
}
utl::info FLW 948 "[llength $new_insts] cells added, $swept dead cells removed"

# PLACEMENT OF NEW CELLS
# Each new cell starts at the mean of the cells that it connects to, in
# rounds so that cells fed only by new cells follow them, and only the new
# cells move in legalization.
set placed [dict create]
for {set round 0} {$round < 20} {incr round} {
  set progress 0
  foreach inst $new_insts {
    if { [dict exists $placed [$inst getName]] } {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} } {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if { $other_inst eq $inst } {
          continue
        }
        if { [$other_inst getPlacementStatus] ne "NONE" } {
          lassign [$other_inst getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if { [llength $xs] == 0 } {
      continue
    }
    set x [expr { int([tcl::mathop::+ {*}$xs] / [llength $xs]) }]
    set y [expr { int([tcl::mathop::+ {*}$ys] / [llength $ys]) }]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
    incr progress
  }
  if { $progress == 0 } {
    break
  }
}
if { [dict size $placed] != [llength $new_insts] } {
  utl::error FLW 949 "[expr {[llength $new_insts] - [dict size $placed]}] new cells have no placed neighbour"
}

# REPAIR OF THE PATCH
# ECO 1 on run H1, placed this way without a repair, drove nets of up to
# 0.54 pF from unit-drive gates across the coarse engine, and the flow's
# final report read -47.61 ns at ss (runs/eco1.rst). The new cells and
# the signal nets that reach them are repaired with placement parasitics
# (slew, capacitance and wire length), while every other net, and every
# cell on none of those nets, is held by dont_touch, so that the repair
# buffers and sizes the patch and the base cells at its edge only.
# The buffers that it inserts join the new cells, and the base cells that
# it resizes are legalized with them.
set new_set [dict create]
foreach inst $new_insts {
  dict set new_set [$inst getName] 1
}
set held_nets {}
set free_cells [dict create]
foreach net [$block getNets] {
  if { [$net isDoNotTouch] } {
    continue
  }
  set reaches 0
  if { [$net getSigType] ni {POWER GROUND CLOCK} } {
    foreach iterm [$net getITerms] {
      if { [dict exists $new_set [[$iterm getInst] getName]] } {
        set reaches 1
        break
      }
    }
  }
  if { $reaches } {
    foreach iterm [$net getITerms] {
      dict set free_cells [[$iterm getInst] getName] 1
    }
  } else {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
# A base cell on a net of the patch stays free, since the repair cannot
# put a buffer in front of a held load (RSZ-3006).
set held_insts {}
set before_repair [dict create]
foreach inst [$block getInsts] {
  dict set before_repair [$inst getName] [[$inst getMaster] getName]
  if { ![dict exists $free_cells [$inst getName]] && ![$inst isDoNotTouch] } {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
estimate_parasitics -placement
repair_design_helper
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
set repair_cells 0
foreach inst [$block getInsts] {
  if { ![dict exists $before_repair [$inst getName]] } {
    lappend new_insts $inst
    incr repair_cells
  }
}
utl::info FLW 1005 "the patch's repair inserted $repair_cells cells"

set new_names [dict create]
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
set locked {}
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [$inst getLocation]
  if { ![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"
       && [dict get $before_repair [$inst getName]] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# NETS TO ROUTE AGAIN
# Every net on a new cell, on a changed pin, or on a cell that the repair
# resized or legalization moved loses its wires and is routed afresh.
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $new_names $name] || ![info exists before($name)] } {
    continue
  }
  if { $before($name) ne [$inst getLocation]
       || [dict get $before_repair $name] ne [[$inst getMaster] getName] } {
    incr moved
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}

# CELLS WITHOUT PIN ACCESS
# Cells at which an earlier attempt's route stopped with DRT-1231 have their
# nets routed afresh (flow/neighbours.tcl says why).
source [file join [file dirname [file normalize [info script]]] neighbours.tcl]
foreach inst [access_cells] {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
set unwired 0
dict for {name _} $touched {
  set net [$block findNet $name]
  if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  if { [$net getNonDefaultRule] ne "NULL" } {
    utl::warn FLW 950 "net $name of the clock trunk is touched and keeps its wires"
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
utl::info FLW 951 "$moved base cells resized or moved; [dict size $touched] nets touched, $unwired of them unwired"

global_route -end_incremental -congestion_iterations 5 -allow_congestion
set drt_args [list -output_drc $eco_rpt/5_5_eco_functional_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route_noting_access $drt_args

# ANTENNAS
# The flow's repair crashed in this session on ECO 2 (a segmentation fault
# in RepairAntennas::setDiodeLoc, after the swept cells had been destroyed
# under the global router's incremental state) and in a session of its own
# as well (runs/eco2.rst). Each gate pin over the rule gets a diode from
# flow/eco_diodes.tcl instead, and its net is routed again, in up to three
# rounds.
source [file join [file dirname [file normalize [info script]]] eco_diodes.tcl]
diode_rounds $eco_rpt/5_5_eco_functional_antennas ${eco_name} $drt_args 3 {}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
