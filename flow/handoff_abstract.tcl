# Abstract view of the block

read_db $::env(HANDOFF_FROM).odb

# Block every occupied layer over the whole die, and keep the signal pins and the M9 supply straps as pins
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
puts "handoff: wrote $::env(HANDOFF_LEF)"
