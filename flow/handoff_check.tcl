set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set view $::env(HANDOFF)
set model_lib havant_sltx_func_$corner
set check [expr {$corner eq "ss" ? "setup" : "hold"}]
set delay [expr {$corner eq "ss" ? "max" : "min"}]
file mkdir $view/reports/timing

# A view's read fails on any warning, so that a damaged copy cannot pass.
proc read_view {what script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set log [sta::redirect_string_end]
  if {$failed} {
    error "$what: $message"
  }
  set warnings {}
  foreach line [split $log \n] {
    # fill, decap and tap cells have no timing view
    if {[regexp {module (FILLER|DECAP|TAPCELL)\S* not found} $line]} continue
    if {[regexp {Warning|Error} $line]} {
      lappend warnings $line
    }
  }
  if {[llength $warnings]} {
    error "$what: [llength $warnings] warnings\n[join [lrange $warnings 0 9] \n]"
  }
  puts "read $what"
}

# kit and macro views
suppress_msg 1212
set macros [expr {$corner eq "ff" ? $::env(MACRO_FF_LIBS) : $::env(MACRO_LIBS)}]
foreach lib [concat $::env([string toupper $corner]_LIBS) $macros] {
  read_liberty $lib
}

# hand-off views
read_view "Liberty $view/lib/$model_lib.lib" {read_liberty $view/lib/$model_lib.lib}
read_view "netlist $view/netlist/havant_sltx.v" {
  read_verilog $view/netlist/havant_sltx.v
  link_design havant_sltx
}
read_view "SPEF $view/spef/havant_sltx_$corner.spef" {read_spef $view/spef/havant_sltx_$corner.spef}
read_view "SDC $view/sdc/havant_sltx_${mode}_$corner.sdc" {read_sdc $view/sdc/havant_sltx_${mode}_$corner.sdc}

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so
# shift mode would leave every gated flop untimed. The reports hold the scan
# flops' SE pins at 1 in place of the scan_en port.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
}

# Only drivers of nets without loads may lack parasitics: unread inputs,
# unused macro outputs and the tree's dummy loads.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]
set partial [lsearch -regexp $annotation {partially unannotated}]
if {![regexp {Found 0 partially} [lindex $annotation $partial]]} {
  error "SPEF: [lindex $annotation $partial]"
}
set loaded {}
foreach name [lrange $annotation 1 [expr {$partial - 1}]] {
  set name [string trim $name]
  if {$name eq ""} continue
  set pin [get_pins -quiet $name]
  set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
  if {[llength $net] && $net ne "NULL" && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
    lappend loaded $name
  }
}
if {[llength $loaded]} {
  error "SPEF: [llength $loaded] loaded nets without parasitics: [lrange $loaded 0 9]"
}
puts "parasitics on every loaded net"

# the model against the netlist
set model [get_lib_cells -quiet $model_lib/havant_sltx]
if {![llength $model]} {
  error "Liberty: no cell havant_sltx in $model_lib"
}
set lef [open $view/lef/havant_sltx.lef]
regexp {SIZE ([\d.]+) BY ([\d.]+) ;} [read $lef] -> width height
close $lef
set area [get_property $model area]
if {abs($area - $width * $height) > 1.0} {
  error "Liberty: area $area um2 against the outline's [expr {$width * $height}] um2"
}

# Arcs are counted in the model's text, because walking the cell's arcs with
# get_timing_edges crashed OpenSTA.
set arcs [dict create]
set checks [dict create]
set liberty [open $view/lib/$model_lib.lib]
set pin ""
foreach line [split [read $liberty] \n] {
  if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} continue
  if {[regexp {^\s*timing\(\)} $line] && $pin ne ""} {
    dict incr arcs $pin
  } elseif {[regexp {related_pin\s*:\s*"?([^";]+)"?} $line -> related]} {
    dict incr arcs $related
  } elseif {[regexp {timing_type\s*:\s*"?(setup|hold)_} $line -> kind] && $pin ne ""} {
    dict set checks $pin $kind 1
  }
}
close $liberty
set missing {}
set unarced {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {![llength [get_lib_pins -quiet $model_lib/havant_sltx/$name]]} {
    lappend missing $name
  } elseif {![dict exists $arcs $name]} {
    lappend unarced $name
  }
}
if {[llength $missing]} {
  error "Liberty: [llength $missing] ports of the netlist are not pins of the model: [lrange $missing 0 9]"
}

# ports that the model leaves without an arc must be untimed in the netlist too
if {$mode eq "func"} {
  set timed {}
  foreach name $unarced {
    set port [get_ports $name]
    set paths [expr {[get_property $port direction] eq "input"
      ? [find_timing_paths -from $port -path_delay min_max]
      : [find_timing_paths -to $port -path_delay min_max]}]
    if {[llength $paths]} {
      lappend timed $name
    }
  }
  if {[llength $timed]} {
    error "Liberty: [llength $timed] timed ports have no arc in the model: [lrange $timed 0 9]"
  }

  # an input with one check in the model must be untimed for the other
  set short {}
  foreach port [get_ports -filter "direction == input" *] {
    set name [get_name $port]
    if {![dict exists $checks $name]} continue
    foreach {kind path_delay} {setup max hold min} {
      if {![dict exists $checks $name $kind] && [llength [find_timing_paths -from $port -path_delay $path_delay]]} {
        lappend short "$name $kind"
      }
    }
  }
  if {[llength $short]} {
    error "Liberty: [llength $short] checks of timed inputs are missing from the model: [lrange $short 0 9]"
  }

  set file [open $view/reports/timing/model_ports_$corner.txt w]
  puts $file "ports of the model without an arc, none of them timed in the netlist:"
  puts $file [join $unarced \n]
  close $file
}

# worst slack by clock pair and by interface
proc worst {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return [list "-" "-"]
  }
  set path [lindex $paths 0]
  return [list [format %.1f [get_property $path slack]] [get_full_name [get_property $path endpoint]]]
}

set interfaces {
  tb {tb_*} sci {sci_*} rssi {rssi_*} re {re_*} lim {lim_*}
  scan {scan_in* scan_out*} ahb {ahb_*} reset {rst_n hresetn}
}
set report $view/reports/timing/${mode}_${corner}_$check.txt
set file [open $report w]
puts $file "$check, mode $mode, corner [string toupper $corner], slack in ps"
puts $file ""
puts $file [format "%-14s %10s  %s" "launch>capture" slack endpoint]
foreach from [all_clocks] {
  foreach to [all_clocks] {
    lassign [worst -from $from -to $to -path_delay $delay] slack endpoint
    puts $file [format "%-14s %10s  %s" "[get_name $from]>[get_name $to]" $slack $endpoint]
  }
}
puts $file ""
puts $file [format "%-10s %10s %10s" interface inputs outputs]
foreach {interface patterns} $interfaces {
  set ports [get_ports -quiet $patterns]
  set inputs [get_ports -quiet -filter "direction == input" $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  set in [expr {[llength $inputs] ? [lindex [worst -from $inputs -path_delay $delay] 0] : "-"}]
  set out [expr {[llength $outputs] ? [lindex [worst -to $outputs -path_delay $delay] 0] : "-"}]
  puts $file [format "%-10s %10s %10s" $interface $in $out]
}
puts $file ""
close $file

report_checks -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 >> $report
foreach {interface patterns} $interfaces {
  set inputs [get_ports -quiet -filter "direction == input" $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  if {[llength $inputs]} {
    report_checks -from $inputs -path_delay $delay -fields {slew cap fanout} -digits 1 >> $report
  }
  if {[llength $outputs]} {
    report_checks -to $outputs -path_delay $delay -fields {slew cap fanout} -digits 1 >> $report
  }
}
puts "timing: $report"
