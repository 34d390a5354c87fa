set ::env(CORNERS) "ss ff"
source flow/read_libs.tcl
source flow/checks.tcl
read_db $::env(BUILD)/4_cts.odb
source flow/design_setup.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
source flow/scan_free.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# A gate's clock comes from high in the tree, so its enable has less time
# than a register's. Where an enable within GRT_BYPASS_SLACK_PS of a miss is
# fed through a chain of placement buffers (run F6's first global route: the
# encoder coarse gate's reset term, 412 ps through six buffers of up to 36
# loads), the pin gets a buffer of its own beside it, fed from the chain's
# first net. Global route runs in a session of its own, since the estimator's
# state does not follow these edits (EST-0104).
source flow/clock_query.tcl
estimate_parasitics -placement
set misses {}
foreach path [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
                -slack_max $::env(GRT_BYPASS_SLACK_PS)] {
  set end [get_property $path endpoint]
  if {[get_property $end lib_pin_name] eq "ENA"} {
    lappend misses [list [db_iterm $end] [get_property $path slack]]
  }
}

set block [ord::get_db_block]
set bypassed 0
foreach miss $misses {
  lassign $miss enable slack
  set pins [list $enable]
  set driver [[$enable getNet] getFirstOutput]
  if {$driver ne "NULL" && ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins $iterm
      }
    }
  }
  foreach iterm $pins {
    set net [$iterm getNet]
    set chain 0
    while {1} {
      set source [$net getFirstOutput]
      if {$source eq "NULL" || ![string match BUF* [[[$source getInst] getMaster] getName]]} break
      set net [[[$source getInst] findITerm A] getNet]
      incr chain
    }
    if {$chain < $::env(GRT_BYPASS_CHAIN)} continue
    incr bypassed
    lassign [$iterm getAvgXY] found x y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(GRT_BYPASS_BUFFER)] enable_bypass_$bypassed]
    set output [odb::dbNet_create $block enable_bypass_net_$bypassed]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $iterm disconnect
    $iterm connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "bypass: %s/%s bypasses %d buffers from %s, slack %.1f ps" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] $chain [$net getName] $slack]
  }
}
puts "bypass: $bypassed enable pins on buffers of their own"
global_connect
detailed_placement

write_db $::env(BUILD)/objects/5_0_bypass.odb
