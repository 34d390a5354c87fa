set corner $::env(HANDOFF_CORNER)
set step $::env(HANDOFF_STEP)
set out $::env(HANDOFF)
set work $out/work
set ::env(CORNERS) $corner

source flow/read_libs.tcl
source flow/checks.tcl
read_db $::env(BUILD)/6_final.odb
read_spef $out/spef/havant_sltx_$corner.spef

if {$step eq "arrival"} {
  read_constraints $work/arrival_func.sdc

  # properties read arrivals only once the search has run
  sta::redirect_string_begin
  report_worst_slack -max
  sta::redirect_string_end

  # mean arrival at the flops of each clock
  set file [open $work/arrival_$corner.json w]
  puts $file "\{\"corner\": \"[string toupper $corner]\","
  set entries {}
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    if {[llength [all_registers -fall_clock $clock -edge_triggered]]} {
      error "$clock clocks flops on its falling edge, which the mean does not cover"
    }
    set pins [all_registers -rise_clock $clock -edge_triggered -clock_pins]
    if {![llength $pins]} {
      error "$clock clocks no flops"
    }
    set late 0.0
    set early 0.0
    foreach pin $pins {
      set late [expr {$late + [get_property $pin arrival_max_rise]}]
      set early [expr {$early + [get_property $pin arrival_min_rise]}]
    }
    set count [llength $pins]
    lappend entries [format {"%s": {"late": %.2f, "early": %.2f, "flops": %d}} \
      $clock [expr {$late / $count}] [expr {$early / $count}] $count]
  }
  puts $file "[join $entries ",\n"]\}"
  close $file
}

if {$step eq "model"} {
  # The model's SDC has no set_driving_cell, because write_timing_model would
  # count the clock port's driver into every arc, and the top, whose own
  # buffer drives the clock pin, would read hold from the block too good.
  read_constraints $work/model_func_$corner.sdc
  write_timing_model -library_name havant_sltx_func_$corner $work/havant_sltx_func_$corner.lib
}
