# Writes the placed boxes of a database, one class per line, for layout_picture.py.
# LEVEL=rim_partition openroad -no_init -exit scripts/layout_boxes.tcl > boxes.txt
read_db build/$::env(LEVEL)/$::env(STAGE).odb
set block [ord::get_db_block]
set die [$block getDieArea]
puts "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    set class macro
  } elseif {[string match "*spare*" $name]} {
    set class spare
  } elseif {[$master getType] ne "CORE"} {
    continue
  } elseif {[regexp {^(u_[a-z_0-9]+)/} $name -> unit]} {
    set class $unit
  } else {
    set class other
  }
  set box [$inst getBBox]
  puts "$class [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
