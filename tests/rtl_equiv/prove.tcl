yosys -import

set unit $::env(UNIT)
set work $::env(WORK)
set models [file join [file dirname [file normalize [info script]]] cells.v]

# Macros are cut out on both sides. Their outputs become shared inputs, and
# their inputs are compared like outputs.
proc read_macros {} {
  foreach lib $::env(MACRO_LIBS) {
    read_liberty -lib $lib
  }
}

# rtl
read_macros
read_slang -D SYNTHESIS --top $unit {*}$::env(RTL_FILES) $models
hierarchy -check -top $unit
yosys proc
flatten
expose -evert t:fakeram*
memory_map
opt_clean
yosys rename $unit gold
design -stash gold

# netlist
foreach lib $::env(COMB_LIBS) {
  read_liberty -ignore_miss_func $lib
}
read_macros
read_verilog $models
read_verilog $::env(NETLIST)
hierarchy -check -top $unit
yosys proc
flatten
expose -evert t:fakeram*
opt_clean
yosys rename $unit gate
design -stash gate

# Both sides start with every register at 0, so the miter needs no register
# correspondence and no names. Gated clocks become sampled edges of one clock.
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -ignore_gold_x gold gate miter
hierarchy -top miter
clk2fflogic
zinit -all
techmap
setundef -zero
aigmap
opt_clean
write_aiger -zinit $work/miter.aig
