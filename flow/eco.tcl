# The modes are named before the corners are made, so that each mode keeps
# constraints and scenes of its own. The shift scenes must come after the
# functional SDC, whose port references go wrong otherwise, and before the
# wire parasitics are set up, which the estimator sizes by the scenes.
set_mode func
set ::env(CORNERS) "ss ff"
source flow/read_libs.tcl
source flow/checks.tcl
read_db $::env(BUILD)/5_2_route.odb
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

# Port delays refer to a register's clock pin, and OpenSTA crashes once such
# a reference is lost, so those registers keep their cells.
set references [lmap key [array names ::clock_arrival::chosen] {get_cells -of_objects $::clock_arrival::chosen($key)}]
set_dont_touch $references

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
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)

# Without a global route in the session the resizer crashed on its first
# change (in GlobalRouter::addDirtyNet), so the global route is run again
# here and followed incrementally from then on.
remove_fillers
global_route -congestion_iterations 50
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
set block [ord::get_db_block]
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

# Setup repair only sizes and swaps thresholds. Moves that rebuild a net
# stopped at a hold buffer's net whose global route reaches one of its two
# pins (RSZ-0074). Hold repair sees the shift scenes as well, so one pass
# serves both modes.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -repair_tns 100 -max_passes 10 -skip_last_gasp \
  -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS)
unset_dont_touch $references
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
set unrouted 0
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
  if {[$net getWire] eq "NULL" && [llength $iterms] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "eco: $unrouted nets to route"
global_route -end_incremental

# The router can stop on a pin without access point (DRT-1231), on a net
# that repair did not touch. That net loses its wires too, and the route is
# run again.
for {set round 1} {1} {incr round} {
  set failed [catch {
    tee -variable log [list detailed_route -output_drc $::env(REPORTS)/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1]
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

# fill, then supplies for every added cell
filler_placement $::env(FILL_CELLS)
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
