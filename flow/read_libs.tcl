source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# timing views, slow corner first so that the SDC is read in ps and fF
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "ss"}]
define_corners {*}$corners
foreach corner $corners {
  set copies MACRO_[string toupper $corner]_LIBS
  set macros [expr {[info exists ::env($copies)] ? $::env($copies) : $::env(MACRO_LIBS)}]
  foreach lib [concat $::env([string toupper $corner]_LIBS) $macros] {
    read_liberty -corner $corner $lib
  }
}
