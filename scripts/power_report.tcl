source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source flow/checks.tcl

set load $::env(POWER_LOAD)
set out $::env(POWER_OUT)
set corner $::env(POWER_CORNER)

# The sign-off tool computes power at the typical corner unless the
# configuration names another ([power] corner), and this project names none.
# The flow itself times at SS; POWER_CORNER=ss gives that view for comparison.
if {$corner eq "tt"} {
  foreach vt $::env(VT_LIST) {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set files [glob -nocomplain $::env(LIB_DIR)/asap7sc7p5t_${group}_${vt}VT_TT_nldm_*.lib*]
      if {[llength $files] != 1} {
        error "TT Liberty of $group $vt: found [llength $files] files"
      }
      read_liberty [lindex $files 0]
    }
  }
} elseif {$corner eq "ss"} {
  foreach lib $::env(SS_LIBS) {
    read_liberty $lib
  }
} else {
  error "POWER_CORNER is tt or ss, not $corner"
}
# the macros have one (typical) view
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

read_db $::env(POWER_ODB)
source flow/design_setup.tcl
if {$::env(POWER_CLOCK_TREE)} {
  set ::clock_tree_built 1
}
read_constraints $::env(SDC_FUNC)

if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  set parasitics "spef $::env(POWER_SPEF)"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# activity of the window
if {![file readable $::env(POWER_ACTIVITY)]} {
  error "no activity file $::env(POWER_ACTIVITY)"
}
set start [clock milliseconds]
source $::env(POWER_ACTIVITY)
puts "activity read in [expr {([clock milliseconds] - $start) / 1000.0}] s"

# annotation over the signal pins of every leaf cell on a net
set pins 0
set annotated 0
set missing {}
# fill, tap and decap cells have no timing view, so their pins are skipped
set skipped 0
foreach pin [get_pins */*] {
  if {[catch {
    set direction [get_property $pin direction]
    set net [get_full_name [get_nets -of_objects $pin]]
    set origin [lindex [get_property $pin activity] 2]
  }]} {
    incr skipped
    continue
  }
  if {$direction eq "internal" || $net in {VDD VSS}} continue
  incr pins
  if {$origin eq "user"} {
    incr annotated
  } elseif {[llength $missing] < 20} {
    lappend missing [get_full_name $pin]
  }
}
puts "pins without a timing view: $skipped"
if {[llength $missing]} {
  puts "pins without activity, first [llength $missing]: [join $missing {, }]"
}

report_power > $out/${load}_power.txt
report_power -format json -digits 6 > $out/${load}_power.json

# power by unit and group
set units {u_ldpc_encoder u_rate_matcher u_symbol_builder u_tb_ingress u_tb_planner u_congestion_limiter
  u_csr u_ahb_bridge}
set top_instances {u_core_reset u_fabric_reset}
set groups {clock registers logic leakage macros}
set skip_masters [concat $::env(FILL_CELLS) $::env(TAP_CELL)]
array set scene_keys {}
set scene [sta::parse_scene scene_keys]

proc name_unit {name pattern} {
  global units top_instances
  if {![regexp $pattern $name -> prefix]} {
    return ""
  }
  if {$prefix in $units} {
    return $prefix
  }
  if {$prefix in $top_instances} {
    return top
  }
  error "$name belongs to $prefix, which is neither a unit nor a top-level instance"
}

proc leading {tally} {
  set best ""
  set most 0
  foreach {unit count} $tally {
    if {$count > $most} {
      set best $unit
      set most $count
    }
  }
  return $best
}

# cells, their group, power and fan-in nets
set start [clock milliseconds]
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  set master_name [$master getName]
  if {$master_name in $skip_masters} continue
  set name [$inst getName]
  set cell_master($name) $master_name
  set cell_power($name) [sta::instance_power $cell $scene]
  set nets {}
  set clock_nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      set driver($net) $name
    } elseif {[$iterm isInputSignal]} {
      if {[$net getSigType] eq "CLOCK"} {
        lappend clock_nets [$net getName]
      } else {
        lappend nets $net
      }
    }
  }
  set input_nets($name) $nets
  if {[$master isBlock]} {
    set cell_group($name) macros
  } elseif {[string match ICG* $master_name]} {
    set cell_group($name) clock
  } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} $master_name]} {
    set cell_group($name) registers
  } elseif {[llength $clock_nets] && ![llength $nets]} {
    set cell_group($name) clock
  } else {
    set cell_group($name) logic
  }

  # clock cells go by their own name or their clock net, other cells by name
  if {$cell_group($name) eq "clock"} {
    set cell_unit($name) [name_unit $name {(?:^|_)(u_[a-z0-9_]+)\.}]
    if {$cell_unit($name) eq "" && [llength $clock_nets]} {
      set cell_unit($name) [name_unit [lindex $clock_nets 0] {(?:^|_)(u_[a-z0-9_]+)\.}]
    }
    if {$cell_unit($name) eq ""} {
      set cell_unit($name) "clock tree"
    }
    incr attributed(clock)
  } else {
    set cell_unit($name) [name_unit $name {^(u_[a-z0-9_]+)\.}]
    if {$cell_unit($name) eq "" && [regexp {^(input[0-9]+|output[0-9]+|scan_)} $name]} {
      set cell_unit($name) top
    }
    if {$cell_unit($name) eq ""} {
      unset cell_unit($name)
    } else {
      incr attributed(name)
    }
  }
}
foreach name [array names input_nets] {
  set fanin($name) {}
  foreach net $input_nets($name) {
    if {[info exists driver($net)]} {
      lappend fanin($name) $driver($net)
      lappend fanout($driver($net)) $name
    }
  }
}
array unset input_nets
array unset driver

# Buffers and inverters behind the port buffers, the reset synchronisers and
# the scan enable tree are counted with the top level, and so are those ahead
# of them that drive nothing else (hold buffers between an input and its port
# buffer). They would otherwise go to whichever unit holds most of their loads.
proc unclaimed_buffer {name} {
  global cell_unit cell_master
  return [expr {![info exists cell_unit($name)] && [regexp {^(BUF|INV|HB)} $cell_master($name)]}]
}
set frontier {}
foreach name [lsort [array names cell_unit]] {
  if {$cell_unit($name) eq "top"} {
    lappend frontier $name
  }
}
while {[llength $frontier]} {
  set next {}
  foreach name $frontier {
    if {[info exists fanout($name)]} {
      foreach sink $fanout($name) {
        if {[unclaimed_buffer $sink]} {
          set cell_unit($sink) top
          lappend next $sink
        }
      }
    }
    foreach source $fanin($name) {
      if {![unclaimed_buffer $source]} continue
      set others 0
      foreach sink $fanout($source) {
        if {![info exists cell_unit($sink)] || $cell_unit($sink) ne "top"} {
          incr others
        }
      }
      if {!$others} {
        set cell_unit($source) top
        lappend next $source
      }
    }
  }
  incr attributed(top) [llength $next]
  set frontier $next
}

# Unnamed logic and buffers go to the unit of the cells that they drive,
# level by level back from the named cells, and by majority where the loads
# belong to several units.
set frontier {}
foreach name [lsort [array names cell_unit]] {
  if {$cell_unit($name) in $units} {
    lappend frontier $name
  }
}
while {[llength $frontier]} {
  array unset tally
  foreach name $frontier {
    foreach source $fanin($name) {
      if {![info exists cell_unit($source)]} {
        dict incr tally($source) $cell_unit($name)
      }
    }
  }
  set frontier [lsort [array names tally]]
  foreach name $frontier {
    set cell_unit($name) [leading $tally($name)]
    incr attributed(loads)
  }
}

# what drives only ports goes with its sources
set left {}
foreach name [lsort [array names cell_power]] {
  if {![info exists cell_unit($name)]} {
    lappend left $name
  }
}
set changed 1
while {$changed} {
  set changed 0
  set remaining {}
  foreach name $left {
    set votes {}
    foreach source $fanin($name) {
      if {[info exists cell_unit($source)] && $cell_unit($source) in $units} {
        dict incr votes $cell_unit($source)
      }
    }
    if {[dict size $votes]} {
      set cell_unit($name) [leading $votes]
      incr attributed(sources)
      set changed 1
    } else {
      lappend remaining $name
    }
  }
  set left $remaining
}
foreach name $left {
  set cell_unit($name) top
  incr attributed(rest)
}
if {[llength $left]} {
  set kinds {}
  foreach name $left {
    dict incr kinds [regsub -all {[0-9]+} $name N]
  }
  puts "cells left to the top level: [join [lmap {kind number} $kinds {list $number $kind}] {, }]"
}

# sums, mW
foreach row [concat $units {{clock tree} top total}] {
  set count($row) 0
  foreach column $groups {
    set sum($row,$column) 0.0
  }
}
foreach name [array names cell_power] {
  lassign $cell_power($name) internal switching leakage total
  foreach row [list $cell_unit($name) total] {
    incr count($row)
    if {$cell_group($name) eq "macros"} {
      set sum($row,macros) [expr {$sum($row,macros) + 1e3 * $total}]
    } else {
      set sum($row,$cell_group($name)) [expr {$sum($row,$cell_group($name)) + 1e3 * ($internal + $switching)}]
      set sum($row,leakage) [expr {$sum($row,leakage) + 1e3 * $leakage}]
    }
  }
}
set file [open $out/${load}_units.txt w]
puts $file [format "%-22s %9s %10s %10s %10s %10s %10s %10s" unit instances clock registers logic leakage cells macros]
foreach row [concat $units {{clock tree} top total}] {
  set cells [expr {$sum($row,clock) + $sum($row,registers) + $sum($row,logic) + $sum($row,leakage)}]
  puts $file [format "%-22s %9d %10.4f %10.4f %10.4f %10.4f %10.4f %10.4f" $row $count($row) \
    $sum($row,clock) $sum($row,registers) $sum($row,logic) $sum($row,leakage) $cells $sum($row,macros)]
}
close $file
foreach way {clock name top loads sources rest} {
  if {![info exists attributed($way)]} {
    set attributed($way) 0
  }
}
puts "units: [array size cell_power] cells in [expr {([clock milliseconds] - $start) / 1000.0}] s,\
  clock cells $attributed(clock), by name $attributed(name), behind top-level cells $attributed(top),\
  by loads $attributed(loads), by sources $attributed(sources), rest to top $attributed(rest)"

# toggles over the window, from the density the activity file gave
set seconds [expr {$::env(POWER_WINDOW_NS) * 1e-9}]
proc toggles {pin} {
  global seconds
  return [expr {round([lindex [get_property $pin activity] 0] * $seconds)}]
}

# combinational cells that a pin drives, through buffers and inverters, which
# go to the list of the tree
proc driven_cells {pin tree_name} {
  upvar $tree_name tree
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return {}
  }
  set cells {}
  foreach sink [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $sink]
    set library_cell [get_lib_cells -quiet -of_objects $cell]
    if {$library_cell eq ""} continue
    set master [get_property $library_cell name]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      dict set tree [get_full_name $cell] $cell
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend cells {*}[driven_cells $output tree]
      }
    } elseif {![regexp {^(DFF|SDF|DLL|DHL|ICG)} $master]} {
      lappend cells $cell
    }
  }
  return $cells
}

# output toggles, clock pin toggles and the first few moving pins of a list of cells
proc count_cells {cells lane kind file} {
  set outputs 0
  set moving 0
  set clocks 0
  set inputs 0
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell] {
      if {[catch {get_property $pin direction} direction]} continue
      set n [toggles $pin]
      if {$direction eq "output"} {
        incr outputs $n
        if {$n > 0} {
          incr moving
          if {$moving <= 3} {
            puts $file "toggle lane $lane $kind [get_full_name $pin] $n"
          }
        }
      } elseif {[get_property $pin is_clock] || [lindex [split [get_full_name $pin] /] end] in {CLK}} {
        incr clocks $n
      } else {
        incr inputs $n
      }
    }
  }
  puts $file "lane $lane $kind [llength $cells] output_toggles $outputs moving_outputs $moving clock_toggles $clocks input_toggles $inputs"
}

set lanes_file [open $out/${load}_lanes.txt w]
if {[info exists ::env(POWER_IDLE_LANES)] && $::env(POWER_IDLE_LANES) ne ""} {
  lassign $::env(POWER_IDLE_LANES) first_lane last_lane
  set select_names {right_high_slice right_high_n_slice left_high_slice left_high_n_slice right_low_early
    left_low_early right_low_slice right_low_n_slice left_low_slice left_low_n_slice}
  for {set lane $first_lane} {$lane <= $last_lane} {incr lane} {
    set prefix "u_ldpc_encoder.g_lane*.u_lane.g_slice\[$lane\]"
    # rotator: the select registers of every level, the buffers and inverters
    # of their trees, the and-or cells that they select, and the stage
    # registers between the two halves
    set selects {}
    foreach name $select_names {
      lappend selects {*}[get_cells -quiet ${prefix}.${name}*_DFF*]
    }
    set tree [dict create]
    set muxes [dict create]
    foreach cell $selects {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        foreach mux [driven_cells $output tree] {
          dict set muxes [get_full_name $mux] $mux
        }
      }
    }
    set stage [get_cells -quiet [list ${prefix}.mid_*_DFF* ${prefix}.keep_slice*_DFF*]]
    count_cells $selects $lane select_registers $lanes_file
    count_cells [dict values $tree] $lane select_buffers $lanes_file
    count_cells [dict values $muxes] $lane multiplexers $lanes_file
    count_cells $stage $lane stage_registers $lanes_file

    # the rest of the lane: accumulators, clock gates, the circulant and
    # parity registers
    set named [get_cells -quiet [list ${prefix}.* "u_ldpc_encoder.g_circulant\[$lane\].*" \
      "u_ldpc_encoder.g_parity*.g_slice\[$lane\].*"]]
    # the clock gates run on the root clock, so only their outputs, the
    # lane's gated clocks, tell whether the lane is clocked
    set others {}
    set gates {}
    foreach cell $named {
      set name [get_full_name $cell]
      if {[lsearch -exact $selects $cell] >= 0 || [lsearch -exact $stage $cell] >= 0} continue
      if {[regexp {\.u_[a-z]+_gate\.} $name]} {
        lappend gates $cell
      } else {
        lappend others $cell
      }
    }
    count_cells $gates $lane clock_gates $lanes_file
    count_cells $others $lane other_cells $lanes_file
  }
}
close $lanes_file

# threshold share and utilisation of the database
set block [ord::get_db_block]
set cells 0
set slvt 0
set area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name in $::env(FILL_CELLS)} continue
  set cell_area [expr {[$master getWidth] * double([$master getHeight])}]
  set area [expr {$area + $cell_area}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $cell_area}]
    continue
  }
  if {$name eq $::env(TAP_CELL)} continue
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]

set stats [open $out/${load}_stats.txt w]
puts $stats "load $load"
puts $stats "corner $corner"
puts $stats "parasitics [string map {{ } _} $parasitics]"
puts $stats "window_ns $::env(POWER_WINDOW_NS)"
puts $stats "pins $pins"
puts $stats "annotated $annotated"
puts $stats "cells $cells"
puts $stats "slvt $slvt"
puts $stats "utilisation [expr {100.0 * $area / $core_area}]"
puts $stats "macro_share [expr {100.0 * $macro_area / $core_area}]"
foreach way {clock name top loads sources rest} {
  puts $stats "attributed_$way $attributed($way)"
}
close $stats
