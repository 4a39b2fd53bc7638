# Scan flip-flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 731 "scan_swap: the port scan_en drives no net"
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { return NULL }
  return [$iterm getNet]
}

proc join_pin {inst pin net} {
  if {$net ne "NULL"} {
    [$inst findITerm $pin] connect $net
  }
}

set swapped 0
set inverted 0
set unswappable {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])Q(N?)x([0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> edge complement size flavour]} {
    if {[regexp {^(DFF|DHL|DLL)} $master]} { lappend unswappable "[$inst getName] ($master)" }
    continue
  }

  # Find the SDFH or SDFL of the same drive and threshold
  set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    set twin [$db findMaster SDF${edge}x4_ASAP7_75t_$flavour]
  }
  if {$twin eq "NULL"} {
    lappend unswappable "[$inst getName] ($master)"
    continue
  }

  # Replace the instance under the same name, SE on scan_en and SI left to the chain stitching
  set name [$inst getName]
  set data [net_of $inst D]
  set clock [net_of $inst CLK]
  set output [expr {$complement eq "N" ? [net_of $inst QN] : [net_of $inst Q]}]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  join_pin $scan CLK $clock
  join_pin $scan QN $output
  join_pin $scan SE $scan_enable

  # Keep the function
  # DFFHQN and SDFH both give QN = !D. A flip-flop with a true Q gets an inverter ahead of D, since SDFH has only QN.
  if {$complement eq ""} {
    set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$flavour] ${name}_scan_d_inv]
    set inverse [odb::dbNet_create $block ${name}_scan_d]
    join_pin $inverter A $data
    join_pin $inverter Y $inverse
    join_pin $scan D $inverse
    incr inverted
  } else {
    join_pin $scan D $data
  }
  incr swapped
}

if {[llength $unswappable] > 0} {
  utl::error FLW 732 "scan_swap: no scan twin for [llength $unswappable] registers, such as [lindex $unswappable 0]"
}
puts "scan_swap: $swapped flip-flops swapped for scan flip-flops, $inverted of them with an inverter on D"

# Price power in placement and repair where the level asks for it
if {[info exists ::env(POWER_PRICING)] && $::env(POWER_PRICING) ne ""} {
  source $::env(POWER_PRICING_TCL)
}
