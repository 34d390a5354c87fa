# Repair on the routed database by threshold flavour alone. The kit's
# flavours of a cell share one abstract (size, pins and blockages; only the
# implant layers differ), so a swap moves no cell and leaves every wire as it
# is. Setup misses and slew misses get faster flavours (R to L, then L to
# ECO_VT), hold misses slower ones (ECO_VT to L, L to R), each kept only where
# the other check keeps its margin. Timing uses the routed layout's extracted
# parasitics, which a swap does not change.
# The modes are named before the corners are made, so that each mode keeps
# constraints and scenes of its own. The shift scenes must come after the
# functional SDC, whose port references go wrong otherwise, and before the
# wire parasitics are set up, which the estimator sizes by the scenes. Each
# mode's scenes read the routed parasitics before its SDC, so that the SDC
# helper picks its port reference from routed clock arrivals, as sign-off
# does (runs/f9_port_reference.rst).
set_mode func
set ::env(CORNERS) "ss ff"
source flow/read_libs.tcl
source flow/checks.tcl
read_db $::env(BUILD)/$::env(ECO_SOURCE).odb
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
set ::clock_tree_built 1
foreach scene {ss ff} {
  read_spef -corner $scene $::env(BUILD)/objects/$::env(ECO_SOURCE).spef
}
read_constraints $::env(SDC_FUNC)
source flow/scan_free.tcl

# The SDC helper keeps one list of ports whose input delay has a reference
# pin for the whole session. The shift mode's delays replace none of the
# functional ones, so the list is emptied before its SDC is read.
set_mode shift
define_scene ss_shift -mode shift -liberty [concat $::env(SS_LIBS) $::env(MACRO_LIBS)]
define_scene ff_shift -mode shift -liberty [concat $::env(FF_LIBS) $::env(MACRO_FF_LIBS)]
foreach scene {ss_shift ff_shift} {
  read_spef -corner $scene $::env(BUILD)/objects/$::env(ECO_SOURCE).spef
}
set ::clock_arrival::referenced {}
read_constraints $::env(SDC_SHIFT)
source flow/scan_free.tcl
set_mode func
set scenes {func {ss ff} shift {ss_shift ff_shift}}
source flow/design_setup.tcl
set block [ord::get_db_block]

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

figures routed

# Port delays refer to a register's clock pin, and OpenSTA crashes once such
# a reference is lost, so those registers keep their cells.
set references [lmap key [array names ::clock_arrival::chosen] {get_cells -of_objects $::clock_arrival::chosen($key)}]
set_dont_touch $references
set kept [dict create]
foreach cell $references {
  dict set kept [get_full_name $cell] 1
}

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The resizer reports each swap to the global router, which needs its grid
# in the session (without it, repair_timing stops with a segmentation fault
# in grt::GlobalRouter::addDirtyNet), and which then takes the wires off the
# swapped cell's nets. The incremental route is never ended, and the
# session's database is not written: flow/eco_apply.py applies the swaps to
# the routed database (run F7's first repair wrote this session's database,
# and 210 nets were open at sign-off).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
source flow/grt_layers.tcl
global_route -start_incremental

# flavours from slow to fast, and the cell of the next flavour either way
set flavours [list R L $::env(ECO_VT)]
proc flavour_step {inst step} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $name -> base vt]} {
    return ""
  }
  set i [lsearch -exact $::flavours $vt]
  set j [expr {$i + $step}]
  if {$i < 0 || $j < 0 || $j >= [llength $::flavours]} {
    return ""
  }
  return [[ord::get_db] findMaster $base[lindex $::flavours $j]]
}

# cells that no swap takes: the clock network's buffers and gates, macros,
# the port references
proc swappable {inst} {
  if {[dict exists $::kept [$inst getName]] || [[$inst getMaster] isBlock]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# the instance of a path point, or empty for a port
proc point_inst {point} {
  set iterm [sta::sta_to_db_pin [get_property $point pin]]
  if {$iterm eq "" || $iterm eq "NULL"} {
    return ""
  }
  return [$iterm getInst]
}

proc path_insts {path} {
  set insts {}
  foreach point [get_property $path points] {
    set inst [point_inst $point]
    if {$inst ne "" && [lsearch -exact $insts $inst] < 0} {
      lappend insts $inst
    }
  }
  return $insts
}

proc end_slack {end scenes delay} {
  return [get_property [lindex [find_timing_paths -to $end -scenes $scenes -path_delay $delay -sort_by_slack] 0] slack]
}

proc inst_pins {inst} {
  return [get_pins -of_objects [sta::find_instance [$inst getName]]]
}

proc worst_slack {pins scenes delay} {
  set worst inf
  foreach path [find_timing_paths -through $pins -scenes $scenes -path_delay $delay -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc worst_from {pins scenes delay} {
  set worst inf
  foreach path [find_timing_paths -from $pins -scenes $scenes -path_delay $delay -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# Cells of the worst path into each endpoint under the margin, from the
# endpoint back, take the flavour step flavours away (1 faster, -1 slower)
# while the endpoint gains and the other check (other scenes and delay)
# through the cell stays at its margin or, if it was below, where it was.
# Three rounds at most.
proc repair_ends {label delay scenes margin step others other_delay other_margin} {
  set kept 0
  set undone 0
  for {set round 1} {$round <= 3} {incr round} {
    set ends [dict create]
    foreach scene $scenes {
      foreach path [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $margin] {
        set end [get_property $path endpoint]
        dict set ends [get_full_name $end] $end
      }
    }
    set count 0
    dict for {name end} $ends {
      set path [lindex [find_timing_paths -to $end -scenes $scenes -path_delay $delay -sort_by_slack] 0]
      set slack [get_property $path slack]
      foreach inst [lreverse [path_insts $path]] {
        if {$slack >= $margin} break
        set master [flavour_step $inst $step]
        if {$master eq "" || ![swappable $inst]} continue
        set pins [inst_pins $inst]
        set floor [expr {min([worst_slack $pins $others $other_delay], $other_margin)}]
        set old [$inst getMaster]
        $inst swapMaster $master
        set after [end_slack $end $scenes $delay]
        if {$after <= $slack || [worst_slack $pins $others $other_delay] < $floor} {
          $inst swapMaster $old
          incr undone
          continue
        }
        set slack $after
        incr count
      }
    }
    incr kept $count
    puts "eco: $label round $round, [dict size $ends] endpoints under $margin ps, $count swaps"
    if {!$count} break
  }
  puts "eco: $label, $kept swaps kept, $undone undone"
}

# Port registers by the flavour of their clock buffers. While a port register
# of a clock is later than ECO_PORT_TARGET_PS after the clock's mean, the
# buffers on the worst one's clock path, from its root down, each take the
# next faster flavour where that lowers the worst offset of the clock's port
# registers either way. Run F11 left 14 port registers up to 75.2 ps late
# behind the 20 delay buffers at the root of the free branch; a swap moves no
# cell and no wire. The mean is taken once: the free branch holds about 2% of
# the registers.
source flow/clock_query.tcl
proc port_worst {ports mean} {
  set worst 0.0
  set key ""
  dict for {name time} [clock_arrivals $ports] {
    if {abs($time - $mean) > abs($worst)} {
      set worst [expr {$time - $mean}]
      set key $name
    }
  }
  return [list $worst $key]
}
# the buffers and inverters on a clock pin's path, from the root down
proc clock_path_cells {pin} {
  set cells {}
  set net [[db_iterm $pin] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match {BUF*} [[$inst getMaster] getName]] && ![string match {INV*} [[$inst getMaster] getName]]} break
    set cells [linsert $cells 0 $inst]
    set net [[$inst findITerm A] getNet]
  }
  return $cells
}
set clock_swaps 0
foreach clock [all_clocks] {
  set ports [port_register_pins $clock]
  set arrivals [clock_arrivals [clock_register_pins $clock]]
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  dict set port_sets [get_name $clock] [list $ports $mean]
  lassign [port_worst $ports $mean] worst key
  puts [format "eco: %s port registers, mean %.1f ps, worst %+.1f ps at %s" [get_name $clock] $mean $worst $key]
  while {$worst > $::env(ECO_PORT_TARGET_PS)} {
    set gained 0
    foreach inst [clock_path_cells [get_pins $key]] {
      set master [flavour_step $inst 1]
      if {$master eq ""} continue
      set old [$inst getMaster]
      $inst swapMaster $master
      lassign [port_worst $ports $mean] after after_key
      if {abs($after) < abs($worst)} {
        incr clock_swaps
        set gained 1
        set worst $after
        set key $after_key
        if {$worst <= $::env(ECO_PORT_TARGET_PS)} break
      } else {
        $inst swapMaster $old
      }
    }
    puts [format "eco: %s clock buffers swapped, worst port offset %+.1f ps at %s" $clock_swaps $worst $key]
    if {!$gained || $worst < 0} break
  }
}
figures clock_swaps

# setup: the resizer's threshold move, without the fastest flavour. The
# resizer keeps the flavours that it found at its first call, so the fastest
# one is taken here, cell by cell along the paths that still miss, each swap
# kept only where it gains and hold through the cell keeps its margin.
set fastest [get_lib_cells *_ASAP7_75t_$::env(ECO_VT)]
set_dont_use $fastest
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -sequence vt_swap -repair_tns 100 -max_passes 20 \
  -skip_last_gasp
figures setup_lr
unset_dont_use $fastest
set_dont_use [get_lib_cells $::env(DONT_USE_PLACE)]

repair_ends setup max {ss ss_shift} $::env(ECO_SETUP_MARGIN_PS) 1 {ff ff_shift} min $::env(ECO_HOLD_MARGIN_PS)
figures setup

# slew: the driver of a pin over the limit less the margin takes the next
# faster flavour, in up to three rounds
set limit [expr {$::env(ECO_SLEW_LIMIT_PS) * (100 - $::env(ECO_SLEW_MARGIN_PCT)) / 100.0}]
set_max_transition $limit [current_design]
for {set round 1} {$round <= 3} {incr round} {
  set report [sta::redirect_string_begin; report_check_types -max_slew -violators; sta::redirect_string_end]
  set drivers [dict create]
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)\s*$} $report] {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [sta::find_pin $pin]] -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      dict set drivers [$inst getName] $inst
    }
  }
  set count 0
  dict for {name inst} $drivers {
    set master [flavour_step $inst 1]
    if {$master ne "" && [swappable $inst]} {
      $inst swapMaster $master
      incr count
    }
  }
  puts "eco: slew round $round, [dict size $drivers] drivers of pins over $limit ps, $count swapped"
  if {!$count} break
}
set_max_transition $::env(ECO_SLEW_LIMIT_PS) [current_design]

# hold: cells of the worst path into each endpoint under the margin, from
# the endpoint back, take the next slower flavour while setup through them
# keeps its margin
repair_ends hold min {ff ff_shift} $::env(ECO_HOLD_MARGIN_PS) -1 {ss ss_shift} max $::env(ECO_SETUP_MARGIN_PS)
figures hold

# hold by clock lead: a register still under the hold margin whose clock net
# is driven by a buffer that reaches at most ECO_LEAD_LOADS register clock
# pins and nothing else gets that lead's next faster flavour. The swap is
# kept where the endpoint gains, setup through the lead's registers and hold
# from them keep their margins (or, if below, where they were), and no port
# register of the clock moves past ECO_PORT_TARGET_PS at the slow corner.
# On run F11b setup through the data cells of tb_tvalid into
# u_tb_ingress.tready_q held them, while that register's lead took 70 ps at
# FF.
proc clock_lead {pin} {
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    return ""
  }
  set lead [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  if {![string match {BUF*} [[$lead getMaster] getName]]} {
    return ""
  }
  set pins [get_pins -of_objects $net -filter "direction == input"]
  foreach load $pins {
    if {![get_property $load is_register_clock]} {
      return ""
    }
  }
  if {[llength $pins] > $::env(ECO_LEAD_LOADS)} {
    return ""
  }
  return [list $lead $pins]
}
set lead_swaps 0
set ends [dict create]
foreach scene {ff ff_shift} {
  foreach path [find_timing_paths -scenes $scene -path_delay min -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $::env(ECO_HOLD_MARGIN_PS)] {
    set end [get_property $path endpoint]
    set clock [path_clock $path endpoint_clock]
    if {$clock ne ""} {
      dict set ends [get_full_name $end] [list $end $clock]
    }
  }
}
dict for {name item} $ends {
  lassign $item end clock
  set cell [get_cells -of_objects $end]
  if {[catch {clock_pin_of $cell} clock_pin] || ![dict exists $port_sets $clock]} continue
  set found [clock_lead $clock_pin]
  if {$found eq ""} continue
  lassign $found lead pins
  set cells [get_cells -of_objects $pins]
  set referenced 0
  foreach c $cells {
    if {[dict exists $kept [get_full_name $c]]} {
      set referenced 1
    }
  }
  if {$referenced} continue
  set master [flavour_step $lead 1]
  if {$master eq ""} continue
  set slack [end_slack $end {ff ff_shift} min]
  if {$slack >= $::env(ECO_HOLD_MARGIN_PS)} continue
  set cell_pins [get_pins -of_objects $cells]
  set setup_floor [expr {min([worst_slack $cell_pins {ss ss_shift} max], $::env(ECO_SETUP_MARGIN_PS))}]
  set hold_floor [expr {min([worst_from $pins {ff ff_shift} min], $::env(ECO_HOLD_MARGIN_PS))}]
  lassign [dict get $port_sets $clock] ports mean
  set port_limit [expr {max(abs([lindex [port_worst $ports $mean] 0]), $::env(ECO_PORT_TARGET_PS))}]
  set old [$lead getMaster]
  $lead swapMaster $master
  set after [end_slack $end {ff ff_shift} min]
  if {$after <= $slack || [worst_slack $cell_pins {ss ss_shift} max] < $setup_floor ||
      [worst_from $pins {ff ff_shift} min] < $hold_floor ||
      abs([lindex [port_worst $ports $mean] 0]) > $port_limit} {
    $lead swapMaster $old
    continue
  }
  incr lead_swaps
  puts [format "eco: lead %s to %s for %s, hold %.1f to %.1f ps" [$lead getName] [$master getName] $name $slack $after]
}
puts "eco: $lead_swaps clock leads swapped for hold"
figures repaired

set_dont_touch $references
# The swaps go to flow/eco_apply.py, which applies them to the routed
# database and checks that every routed net keeps its wire.
set swaps [dict create]
set file [open $::env(BUILD)/objects/5_3_eco_swaps.txt w]
foreach inst [$block getInsts] {
  set before [dict get $masters [$inst getName]]
  set after [[$inst getMaster] getName]
  if {$before ne $after} {
    regexp {_([A-Z]+)$} $before -> a
    regexp {_([A-Z]+)$} $after -> b
    dict incr swaps "$a to $b"
    puts $file "[$inst getName] $after"
  }
}
puts "eco: [llength [$block getInsts]] cells, [dict size $masters] before; flavour swaps: $swaps"
close $file
