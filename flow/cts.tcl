set ::env(CORNERS) "ss ff"
source flow/read_libs.tcl
source flow/checks.tcl
read_db $::env(BUILD)/3_3_place.odb
source flow/design_setup.tcl
read_constraints $::env(SDC_FUNC)
source flow/scan_free.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# The platform's clock wire estimate is far above M5, where the tree runs.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the flops. Their clock pins leave the net for the build and
# join the register tree's nearest leaf afterwards.
set block [ord::get_db_block]
set rams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend rams [list $pin [$pin getNet]]
  $pin disconnect
}

clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFER) \
  -sink_clustering_enable \
  -repair_clock_nets

# the net at the head of a buffer chain: a gate's output, or the clock port
proc tree_root {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

# A leaf must belong to the tree of the SRAM's own clock net, or the SRAM
# would take another unit's gated clock.
foreach ram $rams {
  lassign $ram pin root
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 1e18
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {[tree_root $net] ne $root} continue
    set sinks 0
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match SDF* $master] || [string match DFF* $master]} {
        incr sinks
      }
    }
    if {!$sinks} continue
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $pin connect [expr {$best ne "" ? $best : $root}]
  puts "cts: [[$pin getInst] getName] clk on [[$pin getNet] getName], tree of [$root getName]"
}

# port budgets follow the tree's mean arrival
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
source flow/scan_free.tcl

estimate_parasitics -placement
# Setup repair here is bounded, since the clock gate enables that miss most are
# not a matter of sizing, and a full pass over this netlist takes hours.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 10 -max_passes 4 -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
source flow/report.tcl
write_db $::env(BUILD)/4_cts.odb
