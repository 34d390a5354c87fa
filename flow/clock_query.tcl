# Clock gates, memories and registers are found through the timer's cell
# properties, so that the flow follows the netlist rather than its names.

proc clock_gates {} {
  return [get_cells -quiet -filter "is_clock_gate" *]
}

proc gate_clock_pin {gate} {
  set pin [get_pins -quiet -of_objects $gate -filter "direction == input && is_clock == 1"]
  if {[llength $pin] != 1} {
    error "gate [get_full_name $gate] has no single clock pin"
  }
  return $pin
}

proc gate_sinks {gate} {
  set output [get_pins -of_objects $gate -filter "direction == output"]
  return [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
}

# Level of each gate by name: 0 for a gate that clocks no other gate, else one
# above the highest gate that it clocks.
proc clock_gate_levels {} {
  set children [dict create]
  foreach gate [clock_gates] {
    set below {}
    foreach pin [gate_sinks $gate] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_clock_gate]} {
        lappend below [get_full_name $cell]
      }
    }
    dict set children [get_full_name $gate] $below
  }
  set levels [dict create]
  set open [dict keys $children]
  while {[llength $open]} {
    set waiting {}
    foreach name $open {
      set level 0
      set ready 1
      foreach child [dict get $children $name] {
        if {![dict exists $levels $child]} {
          set ready 0
          break
        }
        set level [expr {max($level, [dict get $levels $child] + 1)}]
      }
      if {$ready} {
        dict set levels $name $level
      } else {
        lappend waiting $name
      }
    }
    if {[llength $waiting] == [llength $open]} {
      error "clock gates clock each other in a loop: [lindex $waiting 0]"
    }
    set open $waiting
  }
  return $levels
}

# a gate and every gate under it, by name
proc gates_below {gate} {
  set names {}
  set queue [list $gate]
  while {[llength $queue]} {
    set queue [lassign $queue cell]
    lappend names [get_full_name $cell]
    foreach pin [gate_sinks $cell] {
      set sink [get_cells -of_objects $pin]
      if {[get_property $sink is_clock_gate]} {
        lappend queue $sink
      }
    }
  }
  return $names
}

# registers whose outputs reach a gate's enable, by name
proc enable_registers {gate} {
  set clock [gate_clock_pin $gate]
  set inputs {}
  foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
    if {$pin ne $clock} {
      lappend inputs $pin
    }
  }
  set registers {}
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"} continue
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_clock_gate] || [get_property $cell is_memory]} continue
    lappend registers [get_full_name $cell]
  }
  return [lsort -unique $registers]
}

proc memories {} {
  return [get_cells -quiet -filter "is_memory" *]
}

proc clock_pin_of {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_register_clock]} {
      return $pin
    }
  }
  error "[get_full_name $cell] has no clock pin"
}

proc db_iterm {pin} {
  return [sta::sta_to_db_pin $pin]
}

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which
# leaves the gated registers untimed in shift mode. A case value of 0 on the
# gates' own SE pins keeps the enable free, so the clock passes as in silicon.
proc open_clock_gates {} {
  foreach gate [clock_gates] {
    set_case_analysis 0 [get_pins -of_objects $gate -filter "lib_pin_name == SE"]
  }
}

# register clock pins of a clock, without gates and memories
proc clock_register_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_clock_gate] || [get_property $cell is_memory]} continue
    lappend pins $pin
  }
  return $pins
}

# late rising arrival at each pin, in ps, at the slowest corner loaded
proc clock_arrivals {pins} {
  set arrivals {}
  foreach pin $pins {
    set time [get_property $pin arrival_max_rise]
    if {$time eq "" || $time > 1e6} {
      error "no clock arrival at [get_full_name $pin]"
    }
    dict set arrivals [get_full_name $pin] $time
  }
  return $arrivals
}

# a path's clock at one end, empty for an unclocked port
proc path_clock {path end} {
  set clock [get_property $path $end]
  return [expr {$clock eq "" || $clock eq "NULL" ? "" : [get_name $clock]}]
}

# worst rising or falling slew at a pin in one scene, in ps
proc pin_slew {pin scene} {
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set worst [expr {max($worst, [$vertex slew_scenes_string $edge $scene max 0 3])}]
    }
  }
  return $worst
}

proc load_slew {net scene} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set worst [expr {max($worst, [pin_slew $pin $scene])}]
  }
  return $worst
}

# gates and buffers that drive a clock network
proc clock_drivers {} {
  set drivers {}
  foreach clock [all_clocks] {
    set network [clock_network $clock]
    lappend drivers {*}[dict get $network gates] {*}[dict get $network buffers]
  }
  return $drivers
}

proc output_net {cell} {
  return [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
}

# the next master up the ladder that holds an instance's size, or NULL
proc next_size {inst ladders} {
  if {![regexp {^([^_]+)(_.*)$} [[$inst getMaster] getName] -> size flavour]} {
    return NULL
  }
  foreach ladder $ladders {
    set index [lsearch -exact $ladder $size]
    if {$index >= 0 && $index < [llength $ladder] - 1} {
      return [[ord::get_db] findMaster [lindex $ladder $index+1]$flavour]
    }
  }
  return NULL
}

# The first and last registers of a clock: the ends of paths from input ports
# and the starts of paths to output ports, where both ends are on that clock.
proc port_register_pins {clock} {
  set name [get_name $clock]
  set cells {}
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -group_path_count 1000000 -endpoint_path_count 1] {
    if {[path_clock $path startpoint_clock] eq $name && [path_clock $path endpoint_clock] eq $name} {
      dict set cells [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
    }
  }
  set outputs {}
  foreach path [find_timing_paths -to [all_outputs] -group_path_count 1000000 -endpoint_path_count 1] {
    if {[path_clock $path endpoint_clock] eq $name} {
      lappend outputs [get_property $path endpoint]
    }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
      if {[get_property $pin direction] eq "input"} {
        dict set cells [get_full_name [get_cells -of_objects $pin]] 1
      }
    }
  }
  if {![dict size $cells]} {
    error "no register is on a port timed on $name"
  }

  set pins {}
  foreach pin [clock_register_pins $clock] {
    if {[dict exists $cells [get_full_name [get_cells -of_objects $pin]]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Walks a clock's network from its source port through buffers, inverters and
# gates. Returns a dict: buffers, inverters, gates (cell lists), depth (load
# pin name to the number of gates above it) and pins (every load pin).
proc clock_network {clock} {
  set block [ord::get_db_block]
  set found [dict create buffers {} inverters {} gates {} depth {} pins {}]
  set queue {}
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "clock [get_name $clock] has no source port with a net"
    }
    lappend queue [list [get_nets [[$bterm getNet] getName]] 0]
  }
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net depth
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      dict lappend found pins $pin
      dict set found depth [get_full_name $pin] $depth
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_clock_gate]} {
        set kind gates
      } elseif {[get_property $cell is_buffer]} {
        set kind buffers
      } elseif {[get_property $cell is_inverter]} {
        set kind inverters
      } else {
        continue
      }
      dict lappend found $kind $cell
      set below [expr {$kind eq "gates" ? $depth + 1 : $depth}]
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set next [get_nets -quiet -of_objects $output]
        if {$next ne ""} {
          lappend queue [list $next $below]
        }
      }
    }
  }
  return $found
}
