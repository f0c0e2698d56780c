# Planted fault for the metal-only check of flow/metal_eco.tcl: one filler moved, one removed, one added and one
# given another master

set block [ord::get_db_block]
set fillers {}
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]] && [[$inst getMaster] getName] eq "FILLER_ASAP7_75t_L"} {
    lappend fillers $inst
  }
  if {[llength $fillers] == 3} {
    break
  }
}
if {[llength $fillers] < 3} {
  utl::error FLW 967 "Planted fault: fewer than three FILLER_ASAP7_75t_L cells"
}
lassign $fillers moved removed remastered

lassign [$moved getLocation] x y
$moved setLocation [expr {$x + [[$moved getMaster] getWidth]}] $y
odb::dbInst_destroy $removed
$remastered swapMaster [[ord::get_db] findMaster FILLER_ASAP7_75t_R]
odb::dbInst_create $block [[ord::get_db] findMaster FILLER_ASAP7_75t_L] plant_filler
puts "Planted fault: [$moved getName] moved, one filler removed, [$remastered getName] swapped, plant_filler added"
