yosys -import

set top $::env(DESIGN)
set hierarchical [expr {[info exists ::env(SYNTH_HIER)] && $::env(SYNTH_HIER)}]

# cell views
set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}
set liberty {}
foreach lib $::env(SS_LIBS) {
  read_liberty -lib $lib
  lappend liberty -liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty -lib $lib
}

# elaborate
set slang_args {}
if {$hierarchical} {
  lappend slang_args --keep-hierarchy
}
read_slang -D SYNTHESIS --top $top {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Equal registers stay apart. The RTL copies some on purpose (the address of
# each coded SRAM, the encoder's lane controls) to keep its nets short, and
# the netlist then holds every register of the RTL under its own name.
yosys proc
setattr -set keep 1 {t:$*dff*}

# the wrappers own every clock gate, so the ICG cells are kept as instantiated
setattr -set keep 1 t:ICGx*

if {$hierarchical} {
  synth -top $top -noabc
} else {
  synth -top $top -flatten -noabc
}

# latches are not allowed anywhere
select -assert-none {t:$_DLATCH*} {t:$_SR_*}

# registers keep their RTL names
splitnets
yosys rename -wire t:*DFF*

# flops map to DFFHQN, which has a scan twin
dfflibmap -liberty $::env(SEQ_LIB) {*}$dont_use
opt

set constraints $::env(BUILD)/objects/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $::env(ABC_DRIVER)"
puts $file "set_load $::env(ABC_LOAD_FF)"
close $file
abc -D $::env(ABC_DELAY_PS) -constr $constraints {*}$liberty {*}$dont_use

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HI) -locell {*}$::env(TIE_LO)
insbuf -buf {*}$::env(BUFFER_CELL) A Y

check -assert -mapped
tee -o $::env(REPORT) stat {*}$liberty

if {$hierarchical} {
  write_json $::env(OUTPUT)
} else {
  write_verilog -noattr -noexpr -nohex -nodec $::env(OUTPUT)
}
