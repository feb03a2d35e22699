# PORT DIODES
# Each input gets a diode beside its pin, so that the gates behind the pin
# stay protected whatever wire the top brings to it. An abstract without
# antenna values would otherwise hide those gates from the top's router.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set core [$block getCoreArea]
set diodes 0

foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$diode getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$diode getHeight]))}]

  set name "port_diode_[string map {[ _ ] {}} [$bterm getName]]"
  set inst [odb::dbInst_create $block $diode $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr diodes
}
puts "Port diodes: $diodes"

global_connect
detailed_placement
check_placement -verbose
