# Extraction as sign-off runs it

# Read the technology, the cells of every threshold voltage, the SRAMs and the design
read_lef $::env(TECH_LEF)
foreach lef $::env(EXTRACTION_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACTION_DEF)

# Give each cut layer its resistance, which neither the LEF nor the rules hold
set tech [ord::get_db_tech]
foreach {layer ohms} $::env(EXTRACTION_CUT_OHMS) {
  [$tech findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACTION_SPEF)
