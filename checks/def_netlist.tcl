# Netlist from a placed or routed DEF

foreach name {NETLIST_DEF NETLIST_OUT FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL netlist from DEF: the variable $name is not set"
    exit 1
  }
}
set def $::env(NETLIST_DEF)
set netlist $::env(NETLIST_OUT)
if {![file isfile $def]} {
  puts "FAIL netlist from DEF: no file $def"
  exit 1
}

# Read the technology, every cell flavour and the macros
set lef_dir [file join $::env(FLOW_HOME) platforms asap7 lef]
set lefs [list asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram_256x64.lef fakeram7_64x256.lef]
if {[catch {
  foreach lef $lefs { read_lef [file join $lef_dir $lef] }
  read_def $def
  file mkdir [file dirname $netlist]
  write_verilog $netlist
} message]} {
  puts "FAIL netlist from DEF: [lindex [split $message \n] 0]"
  exit 1
}
puts "netlist from DEF: [llength [[ord::get_db_block] getInsts]] instances written to $netlist"
exit 0
