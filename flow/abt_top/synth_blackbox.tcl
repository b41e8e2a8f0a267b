# ============================================================================
# synth_blackbox.tcl
# Tile black box without parameters
# ============================================================================

# read_slang gives the black-boxed tile every local parameter of its RTL as
# an instance parameter. OpenROAD and OpenSTA cannot read a macro instance
# with parameters, so they are unset here.
set dump [tee -q -s result.string dump t:abt_tile]
foreach parameter [lsort -unique [regexp -all -inline {parameter \\(\S+)} $dump]] {
  if {[string match {parameter *} $parameter]} {
    continue
  }
  setparam -unset $parameter t:abt_tile
}
