# Extraction of the routed design

# Extract the wires with the kit's rules and write them as SPEF
proc extract_wires {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}
