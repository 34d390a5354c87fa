# Every check stops the stage, so that make fails on it.

proc read_constraints {sdc} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set log [sta::redirect_string_end]
  puts $log
  if {$failed} {
    error "$sdc: $message"
  }
  set unmatched [regexp -all -inline -line {.*not found.*} $log]
  if {[llength $unmatched]} {
    error "$sdc names objects that do not exist:\n[join $unmatched \n]"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![$inst isPlaced]} {
      error "macro $name is not placed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      error "macro $name lies outside the die"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      set o [$other getBBox]
      if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
        error "macros $name and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
  puts "macros: [llength $macros] placed, inside the die, on grid and apart"
}

proc check_supplies {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open
        if {$open <= 10} {
          puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open} {
    error "$open supply pins are not on a supply net"
  }
  foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
      error "$net fails check_power_grid"
    }
  }
  puts "supplies: every supply pin is connected"
}

proc check_constrained {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set log [sta::redirect_string_end]

  # Endpoints that only a set_max_delay bounds are listed too, though they are
  # timed, and so are outputs that a tie cell drives.
  set problems {}
  foreach line [split $log \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $line]} continue
    set pins [get_pins -quiet $line]
    if {[llength $pins] == 1 && [llength [find_timing_paths -to $pins]]} continue
    set bterm [[ord::get_db_block] findBTerm $line]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      set tied 0
      foreach iterm [[$bterm getNet] getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          set tied 1
        }
      }
      if {$tied} continue
    }
    lappend problems $line
  }
  if {[llength $problems]} {
    puts [join $problems \n]
    error "check_setup found [llength $problems] problems"
  }
  puts "constraints: every endpoint is constrained"
}
