# Clock ECO on the routed database, ahead of the flavour repair.
# 1. Lead buffers that the tree stage left without a load go. Each round of
#    the tree stage's port balance gives a late register a new lead buffer
#    and leaves the old one on its trunk net: run F11 kept 27 of them on the
#    two trunk nets of the free branch, which then carried 21 and 27 loads.
# 2. Port registers later than ECO_PORT_TARGET_PS after their clock's mean,
#    each on a lead buffer of its own, get a branch of their own: for each
#    cluster of registers (ECO_PORT_CLUSTER_UM across), a buffer
#    (ECO_PORT_BUFFER) on the net ECO_PORT_LEVELS buffers above the lead's
#    trunk, beside that net's driver, feeds one of the same kind at the
#    cluster, and the registers' lead buffers go. In run F11, 14 port
#    registers were up to 75.2 ps late: their lead buffers hung on the
#    loaded trunk nets, 30 to 60 um from their registers, and took 65 to
#    90 ps. One root for all clusters drove 277 ps of slew at tt
#    (placement estimate).
# Only new cells are legalised, and only the nets whose pins changed are
# routed again: they alone keep route guides when the router runs.
# CLOCK_ECO_PREDICT=1 routes nothing: it prints the offsets that
# placement-based parasitics give before and after the edits, and writes
# nothing.
# Not in the default flow (ECO_SOURCE): on run F11 its route left 1,737
# markers after the first pass and 1,706 at 30% of the second, and was
# stopped (runs/f12_clock_eco.rst).
# The typical corner serves only the estimate's slew figures.
set predict [expr {[info exists ::env(CLOCK_ECO_PREDICT)] && $::env(CLOCK_ECO_PREDICT)}]
set ::env(CORNERS) [expr {$predict ? "ss tt" : "ss"}]
source flow/read_libs.tcl
source flow/checks.tcl
source flow/clock_query.tcl
read_db $::env(BUILD)/5_2_route.odb
source flow/design_setup.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(BUILD)/objects/5_2_route.spef
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
source flow/grt_layers.tcl

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# loads of a database net: input pins of instances
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# the port registers' offsets from their clock's mean, in ps
proc port_offsets {} {
  set offsets [dict create]
  foreach clock [all_clocks] {
    set arrivals [clock_arrivals [clock_register_pins $clock]]
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    puts [format "clock eco: %s mean arrival %.1f ps" [get_name $clock] $mean]
    dict for {key time} [clock_arrivals $::port_pins([get_name $clock])] {
      dict set offsets $key [expr {$time - $mean}]
    }
  }
  return $offsets
}

# every figure is taken before the first edit
foreach clock [all_clocks] {
  set port_pins([get_name $clock]) [port_register_pins $clock]
}
set offsets [port_offsets]

# 1. lead buffers without a load: an output net with no load
set idle {}
foreach inst [$block getInsts] {
  if {![is_buffer $inst] || ![string match clkbuf_own_* [$inst getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output ne "NULL" && ![llength [net_loads $output]]} {
    lappend idle $inst
  }
}
puts "clock eco: [llength $idle] lead buffers without a load"

# 2. late port registers on lead buffers, grouped by the net that their
# branch taps
set groups [dict create]
dict for {key offset} $offsets {
  if {$offset <= $::env(ECO_PORT_TARGET_PS)} continue
  set net [[db_iterm [get_pins $key]] getNet]
  set lead [$net getFirstOutput]
  if {[llength [net_loads $net]] != 1 || $lead eq "NULL" || ![is_buffer [$lead getInst]]} {
    puts [format "clock eco: %s %+.1f ps stays, it has no lead buffer of its own" $key $offset]
    continue
  }
  set lead [$lead getInst]
  set source [[$lead findITerm A] getNet]
  set path [$source getName]
  for {set level 0} {$level < $::env(ECO_PORT_LEVELS)} {incr level} {
    set driver [$source getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      set source "NULL"
      break
    }
    set source [[[$driver getInst] findITerm A] getNet]
    lappend path [$source getName]
  }
  if {$source eq "NULL"} {
    puts [format "clock eco: %s %+.1f ps stays, fewer than %s buffers above its lead" $key $offset \
      $::env(ECO_PORT_LEVELS)]
    continue
  }
  dict lappend groups [$source getName] [list $key [$lead getName]]
  puts [format "clock eco: %s %+.1f ps, lead %s, up %s" $key $offset [$lead getName] [join $path " "]]
}

# estimated offsets from placement, for CLOCK_ECO_PREDICT
proc estimate {label} {
  estimate_parasitics -placement
  set offsets [port_offsets]
  set over 0
  dict for {key offset} $offsets {
    if {abs($offset) > $::env(ECO_PORT_TARGET_PS)} {
      incr over
      puts [format "clock eco: %s estimate %s %+.1f ps" $label $key $offset]
    }
  }
  puts "clock eco: $label estimate, $over port registers beyond $::env(ECO_PORT_TARGET_PS) ps"
  return $offsets
}
if {$predict} {
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  set before [estimate before]
}

# edits; the router follows each connection from here on
if {!$predict} {
  global_route -start_incremental
}
set rerouted [dict create]
foreach inst $idle {
  set output [[$inst findITerm Y] getNet]
  dict set rerouted [[[$inst findITerm A] getNet] getName] 1
  odb::dbNet_destroy $output
  odb::dbInst_destroy $inst
}

# a new buffer at a point, driven from a net, that drives a new net
set added {}
proc add_buffer {master name source x y} {
  global block added rerouted
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_eco_$name]
  set net [odb::dbNet_create $block clknet_eco_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  set master [$buffer getMaster]
  $buffer setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $buffer setPlacementStatus PLACED
  lappend added $buffer
  dict set rerouted [$source getName] 1
  dict set rerouted [$net getName] 1
  return $net
}

set count 0
dict for {source_name members} $groups {
  set source [$block findNet $source_name]
  lassign [[$source getFirstOutput] getAvgXY] found root_x root_y
  incr count
  # clusters of registers, each register joining the first whose centroid
  # is near
  set clusters {}
  foreach member $members {
    lassign $member key lead
    lassign [[db_iterm [get_pins $key]] getAvgXY] found x y
    set joined 0
    for {set i 0} {$i < [llength $clusters]} {incr i} {
      lassign [lindex $clusters $i] sum_x sum_y keys
      set n [llength $keys]
      if {abs($sum_x / $n - $x) + abs($sum_y / $n - $y) <= $::env(ECO_PORT_CLUSTER_UM) * $dbu} {
        lset clusters $i [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [concat $keys [list $member]]]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend clusters [list $x $y [list $member]]
    }
  }
  set cluster 0
  foreach item $clusters {
    lassign $item sum_x sum_y keys
    set n [llength $keys]
    incr cluster
    set root [add_buffer $::env(ECO_PORT_BUFFER) port_root_${count}_$cluster $source $root_x $root_y]
    set net [add_buffer $::env(ECO_PORT_BUFFER) port_${count}_$cluster $root \
      [expr {$sum_x / $n}] [expr {$sum_y / $n}]]
    foreach member $keys {
      lassign $member key lead_name
      set iterm [db_iterm [get_pins $key]]
      $iterm disconnect
      $iterm connect $net
      set lead [$block findInst $lead_name]
      dict set rerouted [[[$lead findITerm A] getNet] getName] 1
      odb::dbNet_destroy [[$lead findITerm Y] getNet]
      odb::dbInst_destroy $lead
      puts "clock eco: $key on [$net getName]"
    }
  }
}
puts "clock eco: [llength $idle] idle lead buffers removed, [llength $added] buffers added"

# Only the new buffers are legalised: every other cell is locked meanwhile.
# Fill goes first and comes back after routing.
if {[llength $added]} {
  remove_fillers
  set status [dict create]
  foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] >= 0} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set status [$inst getName] 1
      $inst setPlacementStatus LOCKED
    }
  }
  set_placement_padding -global -left $::env(CELL_PAD) -right $::env(CELL_PAD)
  detailed_placement
  dict for {name value} $status {
    [$block findInst $name] setPlacementStatus PLACED
  }
  set_placement_padding -global -left 0 -right 0
  foreach buffer $added {
    lassign [[$buffer findITerm A] getAvgXY] found x y
    puts [format "clock eco: %s (%s) at (%.2f, %.2f) um" [$buffer getName] [[$buffer getMaster] getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}

if {$predict} {
  set after [estimate after]
  dict for {key offset} $after {
    set old [dict get $offsets $key]
    set change [expr {$offset - [dict get $before $key]}]
    if {abs($old) > $::env(ECO_PORT_TARGET_PS) || abs($old + $change) > $::env(ECO_PORT_TARGET_PS)} {
      puts [format "clock eco: predicted %s %+.1f ps from %+.1f ps (estimate change %+.1f ps)" \
        $key [expr {$old + $change}] $old $change]
    }
  }
  foreach buffer $added {
    set net [[$buffer findITerm Y] getNet]
    puts [format "clock eco: %s drives %.1f ps at tt (estimate)" [$buffer getName] \
      [load_slew [get_nets [$net getName]] [sta::find_scenes tt]]]
  }
  exit
}

dict for {name value} $rerouted {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# The router reroutes every net that has guides, and the routed database
# keeps every net's guides: the first run of this stage on F11 took the
# memory of a full detailed route (36 GB at 20% of its first pass) and would
# have taken as long. Only the nets whose pins changed keep theirs.
set guided 0
foreach net [$block getNets] {
  if {[dict exists $rerouted [$net getName]]} {
    if {[llength [$net getGuides]]} {
      incr guided
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "clock eco: [$net getName] has no route guide after the global route"
    }
  } else {
    $net clearGuides
  }
}
puts "clock eco: [dict size $rerouted] nets to route, $guided with guides"
detailed_route \
  -output_drc $::env(REPORTS)/5_2_clock_eco_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
if {[llength $added]} {
  filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement -verbose
write_db $::env(BUILD)/5_2_clock_eco.odb
