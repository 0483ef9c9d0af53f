proc destroy_wires {nets} {
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

proc splice_wires {block path} {
  set db_tech [[ord::get_db] getTech]
  set channel [open $path]
  set count 0
  while {[gets $channel line] >= 0} {
    lassign $line name length ops
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "ECO route: no net $name to take its wire"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach op $ops {
      set values [lassign $op kind]
      switch $kind {
        path {
          lassign $values layer type rule
          set layer [$db_tech findLayer $layer]
          if {$rule eq ""} {
            $encoder newPath $layer $type
          } else {
            $encoder newPath $layer $type [layer_rule $block $rule]
          }
        }
        branch {
          lassign $values junction type rule extension
          set arguments [list $junction]
          if {$extension ne ""} {
            lappend arguments $extension
          }
          lappend arguments $type
          if {$rule ne ""} {
            lappend arguments [layer_rule $block $rule]
          }
          if {$extension eq ""} {
            $encoder newPath {*}$arguments
          } else {
            $encoder newPathExt {*}$arguments
          }
        }
        short - virtual {
          lassign $values junction layer type rule
          set arguments [list $junction [$db_tech findLayer $layer] $type]
          if {$rule ne ""} {
            lappend arguments [layer_rule $block $rule]
          }
          if {$kind eq "short"} {
            $encoder newPathShort {*}$arguments
          } else {
            $encoder newPathVirtualWire {*}$arguments
          }
        }
        point { $encoder addPoint {*}$values }
        via {
          set via [$block findVia [lindex $values 0]]
          if {$via eq "NULL"} {
            error "ECO route: net $name uses a via [lindex $values 0] that the database lacks"
          }
          $encoder addVia $via
        }
        tech_via { $encoder addTechVia [$db_tech findVia [lindex $values 0]] }
        rect { $encoder addRect {*}$values }
        iterm {
          lassign $values inst_name pin
          $encoder addITerm [[$block findInst $inst_name] findITerm $pin]
        }
        bterm { $encoder addBTerm [$block findBTerm [lindex $values 0]] }
      }
    }
    $encoder end
    if {[$wire length] != $length} {
      error "ECO route: net $name came back as [$wire length] wire ops, not $length"
    }
    incr count
  }
  close $channel
  return $count
}

proc layer_rule {block rule} {
  lassign $rule ndr layer
  return [[$block findNonDefaultRule $ndr] getLayerRule [[[ord::get_db] getTech] findLayer $layer]]
}
