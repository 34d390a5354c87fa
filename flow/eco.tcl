# The stage runs in two sessions (ECO_STEP repair, then route). The first
# repairs, places and prepares the routing, and the second routes, fills and
# extracts. The router reads the design afresh at the start of the second.
set step $::env(ECO_STEP)
set objects $::env(BUILD)/objects
set placed $objects/5_3_eco_placed.odb
set held $objects/5_3_eco_held.txt

# The modes are named before the corners are made, so that each mode keeps
# constraints and scenes of its own. The shift scenes must come after the
# functional SDC, whose port references go wrong otherwise, and before the
# wire parasitics are set up, which the estimator sizes by the scenes.
set_mode func
set ::env(CORNERS) "ss ff"
source flow/read_libs.tcl
source flow/checks.tcl
read_db [expr {$step eq "repair" ? "$::env(BUILD)/5_2_route.odb" : $placed}]
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
source flow/scan_free.tcl

# The SDC helper keeps one list of ports whose input delay has a reference
# pin for the whole session. The shift mode's delays replace none of the
# functional ones, so the list is emptied before its SDC is read.
set_mode shift
define_scene ss_shift -mode shift -liberty [concat $::env(SS_LIBS) $::env(MACRO_LIBS)]
define_scene ff_shift -mode shift -liberty [concat $::env(FF_LIBS) $::env(MACRO_FF_LIBS)]
set ::clock_arrival::referenced {}
read_constraints $::env(SDC_SHIFT)
source flow/scan_free.tcl
set_mode func
set scenes {func {ss ff} shift {ss_shift ff_shift}}
source flow/design_setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc figures {stage} {
  foreach {mode names} $::scenes {
    foreach scene $names {
      foreach delay {max min} {
        set paths [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 100000 \
          -endpoint_path_count 1 -slack_max 0]
        set tns 0.0
        foreach path $paths {
          set tns [expr {$tns + [get_property $path slack]}]
        }
        set wns inf
        foreach path [find_timing_paths -scenes $scene -path_delay $delay -sort_by_slack -group_path_count 1] {
          set wns [expr {min($wns, [get_property $path slack])}]
        }
        puts [format "eco: %-8s %-5s %-8s %-5s WNS %7.1f ps  TNS %8.1f ps  %5d endpoints" $stage $mode $scene \
          [expr {$delay eq "max" ? "setup" : "hold"}] $wns $tns [llength $paths]]
      }
    }
  }
  set report [sta::redirect_string_begin; report_check_types -max_slew -violators; sta::redirect_string_end]
  set over [regexp -all -line {\(VIOLATED\)\s*$} $report]
  puts "eco: $stage slew, $over pins over the limit"
  if {$over} {
    puts $report
  }
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

if {$step eq "repair"} {

# Port delays refer to a register's clock pin, and OpenSTA crashes once such
# a reference is lost, so those registers keep their cells.
set references [lmap key [array names ::clock_arrival::chosen] {get_cells -of_objects $::clock_arrival::chosen($key)}]
set_dont_touch $references

# fill, kept for the route session
set fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers

# The incremental global route starts from the routed wires, which it counts
# as blockages, and routes only the nets that repair changes. The resizer
# needs it in the session.
source flow/grt_layers.tcl
global_route -start_incremental

# Parasitics are extracted in a session of their own, since extraction drops
# the router's patches from the database. Nets that repair changes are
# estimated from placement.
estimate_parasitics -placement
foreach scene {ss ff ss_shift ff_shift} {
  read_spef -corner $scene $::env(BUILD)/objects/5_2_route.spef
}
figures routed

# cells and pins as the router left them
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins [$net getName] [lmap iterm [$net getITerms] {$iterm getId}]
  }
}

# slew and load
repair_design -slew_margin $::env(ECO_SLEW_MARGIN_PCT) -cap_margin $::env(ECO_SLEW_MARGIN_PCT)

# Setup repair only sizes and swaps thresholds. Moves that rebuild a net
# stopped at a hold buffer's net whose global route reaches one of its two
# pins (RSZ-0074). Hold repair sees the shift scenes as well, so one pass
# serves both modes.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -repair_tns 100 -max_passes 10 -skip_last_gasp \
  -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS)

# Hold repair can leave a few endpoints (RSZ-0064). Each gets a buffer of
# its own in front of the pin, unless setup has too little room for it.
unset_dont_touch $references
set margin [expr {$::env(ECO_HOLD_MARGIN_PS) / 2.0}]
for {set round 1} {$round <= 3} {incr round} {
  set ends [dict create]
  foreach scene {ff ff_shift} {
    foreach path [find_timing_paths -scenes $scene -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                    -slack_max $margin] {
      dict set ends [get_full_name [get_property $path endpoint]] 1
    }
  }
  set count 0
  foreach pin [dict keys $ends] {
    set room inf
    foreach path [find_timing_paths -to [get_pins $pin] -scenes {ss ss_shift} -path_delay max] {
      set room [expr {min($room, [get_property $path slack])}]
    }
    if {$room < $::env(ECO_HOLD_SETUP_ROOM_PS)} {
      puts "eco: $pin keeps its hold miss, setup slack $room ps"
      continue
    }
    incr count
    insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins [get_pins $pin] \
      -buffer_name eco_hold_${round}_$count -net_name eco_hold_net_${round}_$count
  }
  puts "eco: hold round $round, $count buffers on endpoints under $margin ps"
  if {!$count} break
}
figures repaired

set changed [dict create]
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  } else {
    continue
  }
  dict set changed $name 1
}
set removed [expr {[dict size $masters] + $added - [llength [$block getInsts]]}]
puts "eco: $added cells added, $resized resized, $removed removed"

# only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed or moved are routed again. The incremental global
# route has already taken the wires off most of them.
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set iterms [$net getITerms]
  set touched [expr {![dict exists $pins [$net getName]] || [dict get $pins [$net getName]] ne [lmap iterm $iterms {$iterm getId}]}]
  foreach iterm $iterms {
    if {$touched} break
    set touched [dict exists $changed [[$iterm getInst] getName]]
  }
  if {$touched && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion
set open {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getTermCount] > 1} {
    lappend open $net
  }
}
puts "eco: [llength $open] nets to route"

# The router reads pin access from the database in the next session, so the
# new and resized cells get theirs here.
pin_access

# Routed nets far from every net to route are held out of the detailed
# router, whose first pass otherwise reads, checks and keeps every wire on
# the die. The route session takes them out and puts them back.
set reach [expr {round($::env(ECO_ROUTE_REACH_UM) * $dbu)}]
# the reach of every net to route, on a grid of 4 um
set cell [expr {round(4 * $dbu)}]
foreach net $open {
  set boxes [lmap guide [$net getGuides] {$guide getBox}]
  if {![llength $boxes]} {
    set boxes [list [$net getTermBBox]]
  }
  foreach box $boxes {
    for {set i [expr {([$box xMin] - $reach) / $cell}]} {$i <= ([$box xMax] + $reach) / $cell} {incr i} {
      for {set j [expr {([$box yMin] - $reach) / $cell}]} {$j <= ([$box yMax] + $reach) / $cell} {incr j} {
        set near($i,$j) 1
      }
    }
  }
}
set file [open $held w]
set kept 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set box [$net getTermBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  foreach guide [$net getGuides] {
    set b [$guide getBox]
    set x0 [expr {min($x0, [$b xMin])}]
    set y0 [expr {min($y0, [$b yMin])}]
    set x1 [expr {max($x1, [$b xMax])}]
    set y1 [expr {max($y1, [$b yMax])}]
  }
  set reached 0
  for {set i [expr {$x0 / $cell}]} {!$reached && $i <= $x1 / $cell} {incr i} {
    for {set j [expr {$y0 / $cell}]} {$j <= $y1 / $cell} {incr j} {
      if {[info exists near($i,$j)]} {
        set reached 1
        break
      }
    }
  }
  if {$reached} {
    incr kept
  } else {
    puts $file [$net getName]
  }
}
close $file
puts "eco: $kept routed nets in reach of the router"

# fill of the routed database that the moved cells leave free
set spans [dict create]
foreach name [dict keys $changed] {
  set box [[$block findInst $name] getBBox]
  dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set file [open $objects/5_3_eco_fill.tcl w]
set dropped 0
foreach item $fill {
  lassign $item name master x y
  set x1 [expr {$x + [[[ord::get_db] findMaster $master] getWidth]}]
  set free 1
  if {[dict exists $spans $y]} {
    foreach span [dict get $spans $y] {
      lassign $span a b
      if {$x < $b && $a < $x1} {
        set free 0
        break
      }
    }
  }
  if {$free} {
    puts $file $item
  } else {
    incr dropped
  }
}
close $file
puts "eco: [expr {[llength $fill] - $dropped}] fill cells kept, $dropped under moved cells"
write_db $placed

} else {

# Held nets become special nets without special wiring, which the router
# skips, and lose their guides, which it rejects on a special net. Their
# wires are detached meanwhile, since the router rewrites every wire that
# it finds on a net.
set file [open $held]
set hold [dict create]
while {[gets $file name] >= 0} {
  set net [$block findNet $name]
  set guides {}
  foreach guide [$net getGuides] {
    set b [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$b xMin] [$b yMin] [$b xMax] [$b yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  set wire [$net getWire]
  dict set hold $name [list $wire $guides]
  $wire detach
  $net clearGuides
  $net setSpecial
}
close $file
puts "eco: [dict size $hold] routed nets held out of the router"

# The router can stop on a pin without access point (DRT-1231), on a net
# that repair did not touch. That net loses its wires too, and the route is
# run again.
set start [clock seconds]
for {set round 1} {1} {incr round} {
  set failed [catch {
    tee -variable log [list detailed_route -output_drc $::env(REPORTS)/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1 \
      -no_pin_access]
  } message]
  if {!$failed} break
  if {$message ne "DRT-1231" || $round == $::env(ECO_ROUTE_ROUNDS)} {
    error "detailed_route: $message"
  }
  foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {
    set net [[$block findITerm $pin] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco: [$net getName] loses its wires for DRT-1231 on $pin"
  }
}
set markers [drt::detailed_route_num_drvs]
puts "eco: detailed route [expr {[clock seconds] - $start}] s, $markers markers"
if {$markers} {
  error "detailed_route left $markers markers, see $::env(REPORTS)/5_3_eco_drc.rpt"
}

# held nets back
dict for {name item} $hold {
  lassign $item wire guides
  set net [$block findNet $name]
  $net clearSpecial
  $wire attach $net
  foreach guide $guides {
    lassign $guide layer via x0 y0 x1 y1 congested jumper term
    set guide [odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $term
  }
}

# The fill of the routed database goes back, and new fill closes the gaps
# around the moved cells.
set file [open $objects/5_3_eco_fill.tcl]
set restored 0
while {[gets $file line] >= 0} {
  lassign $line name master x y orient
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
close $file
puts "eco: $restored fill cells back"
filler_placement -prefix ECOFILL_ $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(BUILD)/5_3_eco.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD)/objects/5_3_eco.spef
foreach scene {ss ff ss_shift ff_shift} {
  read_spef -corner $scene $::env(BUILD)/objects/5_3_eco.spef
}
figures eco

}
