set ::env(CORNERS) "ss ff tt"
source flow/read_libs.tcl
source flow/checks.tcl
source flow/clock_query.tcl
read_db $::env(BUILD)/3_3_place.odb
source flow/design_setup.tcl

# The tree is built under shift mode, whose hold repair follows it in this
# session. Functional repair reads its own SDC in the next one, since OpenSTA
# can't replace a port delay that has a reference pin.
read_constraints $::env(SDC_SHIFT)
open_clock_gates

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# The platform's clock wire estimate is far above M5, where the tree runs.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

set block [ord::get_db_block]

# Gates are placed from the leaves up, each at the centroid of its sinks, so
# that a gate above other gates sees them where they will stay.
set levels [clock_gate_levels]
foreach {name level} [lsort -integer -stride 2 -index 1 $levels] {
  set gate [get_cells $name]
  set inst [sta::sta_to_db_inst $gate]
  set output [[db_iterm [get_pins -of_objects $gate -filter "direction == output"]] getNet]
  set x 0
  set y 0
  set sinks 0
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} continue
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
    incr sinks
  }
  if {!$sinks} {
    error "gate [$inst getName] drives nothing"
  }
  set master [$inst getMaster]
  $inst setLocation [expr {$x / $sinks - [$master getWidth] / 2}] [expr {$y / $sinks - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# An upper gate's enable register stands beside its gate, since the path
# starts on the gate's own input branch and ends at the gate. A register that
# also reaches gates outside the upper gate's subtree, such as the reset
# synchroniser, keeps its place.
# The reset synchroniser reaches the enables only with test_mode low.
set upper [dict filter $levels script {name level} {expr {$level > 0}}]
set_case_analysis 0 [get_ports test_mode]
if {[dict size $upper]} {
  set reached [dict create]
  foreach gate [clock_gates] {
    foreach register [enable_registers $gate] {
      dict lappend reached $register [get_full_name $gate]
    }
  }
  set moved 0
  set shared [dict create]
  foreach name [dict keys $upper] {
    set gate [get_cells $name]
    set below [gates_below $gate]
    set clock_net [[db_iterm [gate_clock_pin $gate]] getNet]
    set location [[sta::sta_to_db_inst $gate] getLocation]
    foreach register [enable_registers $gate] {
      set outside 0
      foreach other [dict get $reached $register] {
        if {$other ni $below} {
          set outside 1
        }
      }
      if {$outside} {
        dict set shared $register 1
        continue
      }
      set cell [get_cells $register]
      if {[[db_iterm [clock_pin_of $cell]] getNet] ne $clock_net} {
        puts "cts: $register drives the enable of $name from another clock net and stays"
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
      $inst setLocation {*}$location
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
  puts "cts: $moved enable registers moved beside [dict size $upper] upper gates"
}
set_case_analysis 1 [get_ports test_mode]
set shared [expr {[info exists shared] ? [dict keys $shared] : {}}]
set_placement_padding -global -left $::env(CELL_PAD) -right $::env(CELL_PAD)
detailed_placement
check_placement -verbose
puts "cts: [dict size $levels] gates moved to their sinks' centroid, [llength [lsort -unique [dict values $levels]]] levels"

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the flops. Their clock pins leave the net for the build and
# each gets a leaf of its own clock's tree afterwards.
set rams {}
foreach ram [memories] {
  set pin [clock_pin_of $ram]
  set iterm [db_iterm $pin]
  lappend rams [list $pin [$iterm getNet]]
  $iterm disconnect
}

clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFER) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -repair_clock_nets

set_propagated_clock [all_clocks]

# leaf buffers under a net, through buffers but not through gates
proc leaf_buffers {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        # the tree builder's dummy loads drive nothing
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } else {
        set leaf 1
      }
    }
    set driver [$net getFirstOutput]
    if {$leaf && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      lappend leaves [$driver getInst]
    }
  }
  return $leaves
}

# A sink moved onto a leaf of its own: a new buffer beside the sink, on the
# same net as the nearest leaf buffer of the tree under root. The new leaf
# stands at that buffer's level, and its single load keeps the slew low.
# The cells are made in the database, since insert_buffer refuses a net that
# was edited there after the parasitics were estimated.
set own_leaves 0

# first clock gate above a clock pin, through buffers
proc gate_above {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return $inst
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# A gate's clock pin moves to the input of the buffer that drives it, unless
# its enable would then miss: the move takes the buffer's delay off the
# enable's time (run F4: u_tb_ingress.u_feed_gate, raised, missed by 98.5 ps
# at global route). Returns 1 for a raised gate.
proc raise_gate {gate} {
  set clock [$gate findITerm CLK]
  set driver [[$clock getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  set buffer [$driver getInst]
  set name [$gate getName]
  set lead [expr {[get_property [get_pins $name/CLK] arrival_max_rise] \
    - [get_property [get_pins [$buffer getName]/A] arrival_max_rise]}]
  set slack [get_property [get_pins $name/ENA] slack_max]
  if {$slack - $lead < $::env(CTS_RAISE_SLACK_PS)} {
    puts [format "cts: %s stays, its enable slack %.1f ps less %.1f ps is under %s ps" \
      $name $slack $lead $::env(CTS_RAISE_SLACK_PS)]
    return 0
  }
  set lower [$clock getNet]
  set upper [[$buffer findITerm A] getNet]
  $clock disconnect
  $clock connect $upper
  if {[llength [$lower getITerms]] == 1} {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $lower
  }
  return 1
}

proc own_leaf {pin root} {
  global block own_leaves
  set iterm [db_iterm $pin]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e18
  foreach leaf [leaf_buffers $root] {
    set box [$leaf getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf under [$root getName] for [[$iterm getInst] getName]"
  }
  return [tap_net $pin [[$best findITerm A] getNet]]
}

# a new buffer on a clock pin, fed from a net of the tree; it stands beside
# the pin, or at the given point
proc tap_net {pin source {at {}}} {
  global block own_leaves
  set iterm [db_iterm $pin]
  lassign [$iterm getAvgXY] found x y
  if {[llength $at]} {
    lassign $at x y
  }
  incr own_leaves
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_BUFFER)] clkbuf_own_$own_leaves]
  set net [odb::dbNet_create $block clknet_own_$own_leaves]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [$net getName]
}

# The first net up a clock pin's branch, through buffers, whose driver's
# input is at least lead ps ahead of the pin; empty if none is.
proc lead_source {pin lead} {
  set target [expr {[get_property $pin arrival_max_rise] - $lead}]
  set net [[db_iterm $pin] getNet]
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {[get_property [get_pins [[$driver getInst] getName]/A] arrival_max_rise] <= $target} {
      return $net
    }
  }
}

# halfway between a net's driver and a clock pin. A lead buffer at the
# driver itself drove up to 119 um of wire to its register in run F8, and
# three such registers saw up to 70.2 ps of clock slew at tt at sign-off.
proc lead_point {net pin} {
  lassign [[$net getFirstOutput] getAvgXY] found x y
  lassign [[db_iterm $pin] getAvgXY] found pin_x pin_y
  return [list [expr {($x + $pin_x) / 2}] [expr {($y + $pin_y) / 2}]]
}

# mean late arrival at a clock's register clock pins
proc mean_arrival {clock} {
  set arrivals [clock_arrivals [clock_register_pins $clock]]
  return [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
}

# Port registers are found in functional mode. With test_mode high the
# reset synchroniser's output leaves the path to tb_tready, so run F8's tree
# stage counted 653 port registers where signoff's func mode counts 654, and
# that register stayed 112 ps early at sign-off.
set_case_analysis 0 [get_ports test_mode]
set port_pins [dict create]
foreach clock [all_clocks] {
  dict set port_pins [get_name $clock] [port_register_pins $clock]
}
set_case_analysis 1 [get_ports test_mode]

# SRAMs, each on a leaf of its own clock's tree
foreach ram $rams {
  lassign $ram pin root
  set leaf [own_leaf $pin $root]
  puts "cts: [get_full_name $pin] on $leaf, tree of [$root getName]"
}
estimate_parasitics -placement

# A register that sets the enables of upper gates in several units, such as
# the reset synchroniser, can't stand beside each gate. It takes its clock
# CTS_SHARED_LEAD_PS earlier, from the first net up its branch that is that far
# ahead, through a leaf of its own. In run F4 its paths to the upper gates'
# enables lost the 340 to 510 ps between the gates' clock and the leaves', and
# missed by up to 80 ps; those to far registers' reset missed by up to 61 ps.
# Its hold to near loads is left to the functional hold repair. A shared
# register that is also a port register leads by no more than keeps it
# PORT_SKEW_TARGET_PS ahead of its clock's mean; enables that then miss are
# bypassed ahead of global route (flow/enable_bypass.tcl).
set tapped 0
foreach name $shared {
  set pin [clock_pin_of [get_cells $name]]
  set lead $::env(CTS_SHARED_LEAD_PS)
  dict for {clock pins} $port_pins {
    if {[lsearch -exact [lmap p $pins {get_full_name $p}] [get_full_name $pin]] >= 0} {
      set room [expr {[get_property $pin arrival_max_rise] - [mean_arrival [get_clocks $clock]] \
        + $::env(PORT_SKEW_TARGET_PS)}]
      puts [format "cts: %s is a port register of %s, lead %.1f ps at most" $name $clock $room]
      set lead [expr {min($lead, $room)}]
    }
  }
  if {$lead <= 0} continue
  set source [lead_source $pin $lead]
  if {$source eq ""} {
    error [format "no net on the clock branch of %s is %.1f ps ahead of its %.1f ps" $name $lead \
      [get_property $pin arrival_max_rise]]
  }
  tap_net $pin $source
  incr tapped
}
if {$tapped} {
  estimate_parasitics -placement
}
foreach name $shared {
  puts [format "cts: %s, shared enable register, clock arrival %.1f ps" $name \
    [get_property [clock_pin_of [get_cells $name]] arrival_max_rise]]
}

# Every gate whose loads see more than the target slew at tt steps up the
# ladder, one size a round. The ICG cells are dont_use for synthesis and
# placement, so masters are swapped in the database, each within its own
# threshold flavour. Tree buffers that stay over the target are listed: a
# larger buffer did not help them, since their slew comes from the wire.
set tt [sta::find_scenes tt]
set ladders [list $::env(CTS_GATE_CELLS)]
set slew_target $::env(CTS_SLEW_TARGET_PS)

set sized [dict create]
while 1 {
  set steps 0
  foreach cell [clock_drivers] {
    set net [output_net $cell]
    if {$net eq "" || [load_slew $net $tt] <= $slew_target} continue
    set inst [sta::sta_to_db_inst $cell]
    set master [next_size $inst $ladders]
    if {$master eq "NULL"} continue
    dict set sized [$inst getName] [$master getName]
    $inst swapMaster $master
    incr steps
  }
  if {!$steps} break
  estimate_parasitics -placement
}
set sizes [dict create]
dict for {name master} $sized {
  dict incr sizes [regsub {_.*} $master ""]
}
set weak 0
set worst 0.0
foreach cell [clock_drivers] {
  set net [output_net $cell]
  if {$net eq ""} continue
  set slew [load_slew $net $tt]
  set worst [expr {max($worst, $slew)}]
  if {$slew > $slew_target} {
    incr weak
    puts [format "cts: %s drives %.1f ps at tt and is not sized further" [get_full_name $cell] $slew]
  }
}
puts [format "cts: %d gates sized up (%s), worst clock load slew %.1f ps at tt, %d drivers over %.0f ps" \
  [dict size $sized] [lsort -stride 2 $sizes] $worst $weak $slew_target]

# Port registers are balanced to the clock's mean arrival, against which
# signoff judges them. Early ones get delay buffers ahead of their clock
# pin, late ones a clock from a net up their branch.
set limit $::env(PORT_SKEW_TARGET_PS)
set delays 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set pins [clock_register_pins $clock]
  set ports [dict get $port_pins $name]
  for {set round 1} {$round <= 3} {incr round} {
    set arrivals [clock_arrivals $pins]
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set early {}
    set late {}
    foreach pin $ports {
      set offset [expr {[dict get $arrivals [get_full_name $pin]] - $mean}]
      if {$offset < -$limit} {
        lappend early [list $pin $offset]
      } elseif {$offset > $limit} {
        lappend late [list $pin $offset]
      }
    }
    puts [format "cts: %s round %d, mean %.1f ps, %d port registers, %d early, %d late" \
      $name $round $mean [llength $ports] [llength $early] [llength $late]]
    if {![llength $early] && ![llength $late]} break
    foreach item $early {
      lassign $item pin offset
      set count [expr {int(ceil((-$offset - $limit / 2.0) / $::env(CTS_DELAY_STEP_PS)))}]
      for {set step 0} {$step < $count} {incr step} {
        incr delays
        insert_buffer -buffer_cell $::env(CTS_DELAY_BUFFER) -net [get_nets -of_objects $pin] -load_pins $pin \
          -buffer_name clkdly_$delays -net_name clknet_dly_$delays
      }
    }
    # A late register behind a gate moves its whole gate one trunk level up.
    # Leaves of their own would pile onto the gate's first net, which then
    # slows every register below it (run F4's first tree: 320 loads on one
    # BUFx16f and port registers up to 323 ps late).
    set raised {}
    set tried {}
    set leads 0
    foreach item $late {
      lassign $item pin offset
      set gate [gate_above [db_iterm $pin]]
      if {$gate ne ""} {
        if {[lsearch -exact $tried $gate] < 0} {
          lappend tried $gate
          if {[raise_gate $gate]} {
            lappend raised $gate
          }
        }
        continue
      }
      # A late register on a free branch takes its clock from the first net
      # up the branch that is its offset ahead, through a buffer halfway
      # between that net's driver and the register. Run F6 hung such leaves
      # on the next net up, beside the register: that net's wire then spanned
      # the die (up to 246 ps of slew at tt, a register on it at 122.8 ps),
      # and 16 port registers stayed late.
      set source [lead_source $pin $offset]
      if {$source ne ""} {
        tap_net $pin $source [lead_point $source $pin]
        incr leads
      }
    }
    puts "cts: $name round $round, [llength $raised] gates raised a level, $leads registers on leads"
    estimate_parasitics -placement
  }
}

# A register or gate whose clock pin still sees more than the slew target
# at tt gets a leaf of its own beside it, from the same net (run F6:
# u_tb_planner.slot_valid, on a trunk net, 122.8 ps).
set fed 0
foreach cell [clock_drivers] {
  set net [output_net $cell]
  if {$net eq "" || [load_slew $net $tt] <= $slew_target} continue
  set pins [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $pins] < 2} continue
  foreach pin $pins {
    if {[string match {[BI][UN][FV]*} [get_property [get_cells -of_objects $pin] ref_name]]} continue
    if {[pin_slew $pin $tt] <= $slew_target} continue
    tap_net $pin [[db_iterm $pin] getNet]
    incr fed
  }
}
if {$fed} {
  estimate_parasitics -placement
}
puts "cts: $fed clock pins over $slew_target ps at tt on leaves of their own"

# Hold repair in shift mode takes the gates' SE from test_mode again. With SE
# forced low the timer found hold misses of 1.7 ns that signoff's shift mode
# does not show, so the gated registers are left to functional repair here.
set ::clock_tree_built 1
read_constraints $::env(SDC_SHIFT)
foreach gate [clock_gates] {
  unset_case_analysis [get_pins -of_objects $gate -filter "lib_pin_name == SE"]
}
estimate_parasitics -placement
set before [llength [$block getInsts]]
# Shift-mode hold repair is bounded: unbounded, it added 14,021 buffers for
# misses of up to 1.66 ns that signoff's shift mode has not shown, and the
# detailed placer could not place them.
# It stops with RSZ-0060 at the bound, which is expected, and the stage goes
# on. A bound of 0 leaves shift mode unrepaired.
if {$::env(SHIFT_HOLD_BUFFER_PCT) > 0 &&
    [catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent $::env(SHIFT_HOLD_BUFFER_PCT)} message]} {
  puts "cts: shift hold repair stopped: $message"
}
set file [open $::env(REPORTS)/4_cts_hold.txt w]
puts $file [format "%-6s %8s" mode buffers]
puts $file [format "%-6s %8d" shift [expr {[llength [$block getInsts]] - $before}]]
close $file

detailed_placement -max_displacement {500 400}
check_placement -verbose
write_db $::env(BUILD)/4_1_tree.odb
