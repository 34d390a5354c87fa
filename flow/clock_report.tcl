source flow/clock_query.tcl

# Insertion and slew are read at the slow corner, which gives every late
# arrival when other corners are loaded beside it. A figure that can't be had
# stops the stage rather than printing a zero.
if {"ss" ni [get_scenes *]} {
  error "clock report: the session has no ss corner"
}
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  error "clock report: clocks are not propagated through a built tree"
}

# signoff's bar for ASAP7: 5% of the period or 30 ps, whichever is wider
set bar_fraction 0.05
set bar_floor_ps 30.0
# and its clock pin slew limit at tt
set slew_bar_ps 60.0

set rows {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set network [clock_network $clock]
  if {![llength [dict get $network buffers]] && ![llength [dict get $network inverters]]} {
    error "clock report: $name has no clock tree"
  }

  set pins [clock_register_pins $clock]
  if {![llength $pins]} {
    error "clock report: $name reaches no register"
  }
  set arrivals [dict values [clock_arrivals $pins]]
  set count [llength $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
  set squares 0.0
  foreach time $arrivals {
    set squares [expr {$squares + ($time - $mean) ** 2}]
  }

  set bar [expr {max($bar_fraction * $period, $bar_floor_ps)}]
  set ports [port_register_pins $clock]
  set over 0
  set worst 0.0
  foreach time [dict values [clock_arrivals $ports]] {
    set offset [expr {$time - $mean}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
    if {abs($offset) > $bar} {
      incr over
    }
  }

  set depth -1
  foreach pin $pins {
    set key [get_full_name $pin]
    if {![dict exists $network depth $key]} {
      error "clock report: $key is not reached from the source of $name"
    }
    set depth [expr {max($depth, [dict get $network depth $key])}]
  }

  set slew -1.0
  set pin_slew_ss -1.0
  set pin_slew_tt -1.0
  set clock_pins 0
  set slow_pins 0
  foreach pin [dict get $network pins] {
    set value [get_property $pin slew_max]
    if {$value eq ""} {
      error "clock report: no slew at [get_full_name $pin]"
    }
    set slew [expr {max($slew, $value)}]
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} continue
    incr clock_pins
    set pin_slew_ss [expr {max($pin_slew_ss, [pin_slew $pin [sta::find_scenes ss]])}]
    if {"tt" in [get_scenes *]} {
      set value [pin_slew $pin [sta::find_scenes tt]]
      set pin_slew_tt [expr {max($pin_slew_tt, $value)}]
      if {$value > $slew_bar_ps} {
        incr slow_pins
      }
    }
  }
  set levels [dict create]
  foreach gate [dict get $network gates] {
    dict incr levels [dict get $network depth [get_full_name [gate_clock_pin $gate]]]
  }
  set by_depth [join [lmap level [lsort -integer [dict keys $levels]] {dict get $levels $level}] /]
  if {"tt" in [get_scenes *]} {
    set tt_figures [list [format %.1f $pin_slew_tt] $slow_pins]
    puts [format "clock report: %s clock pin slew worst %.1f ps at tt, %.1f ps at ss, %d of %d pins over %.0f ps at tt" \
      $name $pin_slew_tt $pin_slew_ss $slow_pins $clock_pins $slew_bar_ps]
  } else {
    set tt_figures {n/a n/a}
  }

  dict set rows $name [list \
    [format %.1f $period] $count [format %.1f $mean] [format %.1f [tcl::mathfunc::min {*}$arrivals]] \
    [format %.1f [tcl::mathfunc::max {*}$arrivals]] [format %.1f [expr {sqrt($squares / $count)}]] \
    [llength $ports] [format %.1f $bar] [format %+.1f $worst] $over $depth \
    [llength [dict get $network gates]] [llength [dict get $network buffers]] \
    [llength [dict get $network inverters]] [format %.1f $slew] \
    [format %.1f $pin_slew_ss] {*}$tt_figures $clock_pins $by_depth]
}

set labels {
  "period (ps)" "registers" "insertion mean (ps)" "insertion min (ps)" "insertion max (ps)"
  "insertion std dev (ps)" "port registers" "port bar (ps)" "port worst offset (ps)"
  "port registers over bar" "gate depth" "gates" "clock buffers" "clock inverters" "clock slew worst (ps)"
  "clock pin slew, ss (ps)" "clock pin slew, tt (ps)" "pins over slew bar, tt" "clock pins" "gates by depth"
}
set file [open $::env(REPORTS)/$::env(STAGE)_clocks.txt w]
puts $file "Late rising arrivals and slews at ss, at the clock pins of registers (gates and SRAMs left out)."
puts $file "Port registers are the first and last registers of ports timed on the clock, offset from the mean."
puts $file "Clock pins are the clock network's loads other than buffers and inverters (registers, gates, SRAMs)."
puts $file "Slew bar at tt: $slew_bar_ps ps. Gates by depth counts gates whose clock passes 0, 1, ... gates above them.\n"
set line [format "%-26s" figure]
foreach name [dict keys $rows] {
  append line [format " %10s" $name]
}
puts $file $line
for {set index 0} {$index < [llength $labels]} {incr index} {
  set line [format "%-26s" [lindex $labels $index]]
  foreach name [dict keys $rows] {
    append line [format " %10s" [lindex [dict get $rows $name] $index]]
  }
  puts $file $line
}

# Clock network power is the timer's clock group (tree buffers, inverters and
# gates) at tt with its default activities.
if {"tt" in [get_scenes *]} {
  set power [lindex [sta::design_power tt] 15]
  if {$power eq "" || $power <= 0} {
    error "clock report: no clock network power at tt"
  }
  puts $file [format "\nclock network power at tt: %.2f mW, every clock" [expr {$power * 1e3}]]
} else {
  puts $file "\nclock network power at tt: not computed, since this session has no tt corner"
}
close $file
puts "clock report: $::env(REPORTS)/$::env(STAGE)_clocks.txt"
