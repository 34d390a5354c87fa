read_db $::env(POWER_ODB)

# one line a signal or clock net: its name, then inst/pin of every cell pin
# on it. Supply nets are left out.
set file [open $::env(POWER_PINS) w]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  if {[llength $pins]} {
    puts $file "[$net getName] [join $pins]"
  }
}
close $file
