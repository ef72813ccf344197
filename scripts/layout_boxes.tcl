read_db build/$::env(LEVEL)/$::env(STAGE).odb
set block [ord::get_db_block]
set handle [open $::env(BOXES) w]
puts $handle "dbu [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $handle "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# CELLS
# The macro line keeps the five fields that congestion_picture.py reads, and the
# block line beside it names the instance. Spares are matched by the group names
# that spare_map.tcl reads, so that the clock buffers of the spare flops
# (clk_spares_*) are drawn as ordinary cells.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set box [$inst getBBox]
  set coordinates "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  if {[$master isBlock]} {
    puts $handle "macro $coordinates"
    puts $handle "block $coordinates [$master getName] $name [$inst getOrient]"
    continue
  }
  if {[regexp {^spare_\d+_\d+_\d+_\w+$} $name]} {
    set class spare
  } elseif {[$master getType] ne "CORE"} {
    continue
  } elseif {[regexp {^(u_[a-z_0-9]+)/} $name -> unit]} {
    set class $unit
  } else {
    set class other
  }
  puts $handle "$class $coordinates"
}

# PINS
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {SIGNAL CLOCK}} continue
  set box [$term getBBox]
  puts $handle "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$term getName] [$term getIoType]"
}
close $handle
