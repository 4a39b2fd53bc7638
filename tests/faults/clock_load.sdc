# Made-up load on one clk leaf

# Load the clock net of the first flip-flop on clk with 500 fF, which delays its leaf far past the skew limit
set loaded_flop ""
foreach register [all_registers -edge_triggered -clock clk] {
  set reference [get_property $register ref_name]
  if {[string match {SDF*} $reference] || [string match {DFF*} $reference]} {
    set loaded_flop $register
    break
  }
}
set loaded_pin [get_pins -of_objects $loaded_flop -filter "is_clock == 1"]
set loaded_net [get_nets -of_objects $loaded_pin]
puts "clock skew fault: 500 fF on [get_full_name $loaded_net], the clock net of [get_full_name $loaded_pin]"
set_load 500 $loaded_net
