# Bad input for the trunk stage's wiring check (flow/trunk_check.tcl): a
# copy of the trunk stage's database in which one trunk net gains a Metal4
# wire 0.1 um beside the longest upright Metal4 wire of another trunk net,
# half the minimum spacing. The check must count the marker.
read_db $::env(CHECK_INPUT_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set trunk {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk" && [$net getWire] ne "NULL"} {
    lappend trunk $net
  }
}
set longest {}
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net $trunk {
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "Metal4"} continue
      set box [$shape getBox]
      if {![llength $longest] || [$box dy] > [lindex $longest 0]} {
        set longest [list [$box dy] $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
lassign $longest length victim x1 y1 x2 y2
set aggressor [lindex $trunk [expr {[lindex $trunk 0] eq $victim ? 1 : 0}]]
# A 0.2 um wire whose left edge stands 0.1 um right of the victim's wire.
set x [expr {$x2 + 100 + 100}]
set encoder [odb::dbWireEncoder]
$encoder append [$aggressor getWire]
$encoder newPath [$tech findLayer Metal4] ROUTED
$encoder addPoint $x [expr {$y1 + 1000}]
$encoder addPoint $x [expr {$y1 + 5000}]
$encoder end
puts "Bad input: a Metal4 wire of [$aggressor getName] 0.1 um beside [$victim getName] at\
  ([expr {$x2 / 1000.0}], [expr {$y1 / 1000.0}])"
write_db $::env(CHECK_BAD_ODB)
