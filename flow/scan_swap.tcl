# Functional flops replaced by scan flops (DFFHQNx* by SDFHx*)

# The scan twin has more pins, so swapMaster refuses it and each flop is
# rebuilt under its own name. Flops with an asynchronous reset (the reset
# synchronizers' first stages) have no scan twin and are left alone.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 903 "No scan_en net"
}

set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.+)$} [[$inst getMaster] getName] -> drive flavour]} {
    continue
  }
  set twin [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavour}"]
  if {$twin eq "NULL"} {
    utl::error FLW 904 "No scan twin for [[$inst getMaster] getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "Scan swap: $swapped flops now SDFH"
