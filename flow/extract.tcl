# Extraction of the routed design

set ::extraction_script [file join [file dirname [file normalize [info script]]] extract_rc.tcl]

# Extract the wires as sign-off does, in OpenROAD from a DEF of the design, and write them as SPEF
# The layout tool's own extraction, on the same rules and cut resistances, reads about 15% more capacitance on the
# median net, and the worst hold ends up to 6 ps better than sign-off.
proc extract_wires {spef} {
  set ::env(EXTRACTION_DEF) $::env(OBJECTS_DIR)/[file rootname [file tail $spef]].def
  set ::env(EXTRACTION_SPEF) $spef
  write_def $::env(EXTRACTION_DEF)
  exec $::env(EXTRACTION_EXE) -no_splash -no_init -threads $::env(NUM_CORES) -exit $::extraction_script \
    >@ stdout 2>@ stderr
  file delete $::env(EXTRACTION_DEF)
}
