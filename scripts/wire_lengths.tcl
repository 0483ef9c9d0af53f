# Routed length of every third signal net by layer, and its via count, for
# the layer RC fit.
read_db $::env(LENGTHS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(LENGTHS_OUT) w]
set decoder [odb::dbWireDecoder]
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set wire [$net getWire]
  if {$wire eq "NULL" || [incr count] % 3 != 0} continue
  set lengths [dict create]
  set vias 0
  set previous {}
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    if {$op == 12} break
    if {$op in {0 1 2 3}} {
      set previous {}
    } elseif {$op in {4 5}} {
      set layer [[$decoder getLayer] getName]
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne {}} {
        dict incr lengths $layer [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous $point
    } elseif {$op in {6 7}} {
      incr vias
    }
  }
  set parts {}
  foreach layer {Metal2 Metal3 Metal4 Metal5} {
    lappend parts [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] / double($dbu) : 0}]
  }
  puts $out "[$net getName] [join $parts { }] $vias"
}
close $out
