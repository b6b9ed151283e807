# Scan flops: each plain flop becomes its scan twin with SE on scan_en.
# SI stays open until the chains are stitched after global placement.
# The instance keeps its name, so the registers still pair with the RTL.

set scan_en [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_L$} [$master getName] -> edge drive]} {
    continue
  }
  set twin [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_L]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_en
  incr swapped
}
puts "scan swap: $swapped flops"
