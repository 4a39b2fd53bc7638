# DEF of a saved stage

read_db $::env(RESULTS_DIR)/$::env(DEF_STAGE).odb
write_def $::env(RESULTS_DIR)/$::env(DEF_STAGE).def
puts "write_def: $::env(DEF_STAGE).def"
