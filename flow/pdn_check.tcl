# Power grid check

foreach net {VDD VSS} {
  check_power_grid -net $net
}
