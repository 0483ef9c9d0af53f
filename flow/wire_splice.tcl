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

# WIRE OPS
# Each routed net's wire goes out op for op, in the order of the encoder
# that wrote it, so that the stage can write the same wire into its own
# database. Rules and the first point of a branch belong to the path that
# they open.
# A patch is stored as four offsets from the last point, starting at its
# own op, which the decoder cannot hand to Tcl.
proc rect_deltas {wire decoder} {
  set start [$decoder getJunctionId]
  return [lmap index [list $start [incr start] [incr start] [incr start]] {$wire getData $index}]
}

proc rule_name {decoder} {
  set rule [$decoder getRule]
  return [list [[$rule getNonDefaultRule] getName] [[$rule getLayer] getName]]
}

proc path_rule {decoder} {
  if {[$decoder peek] == 11} {
    $decoder next
    return [rule_name $decoder]
  }
  return {}
}

proc write_wires {nets path} {
  set channel [open $path w]
  set unrouted {}
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      lappend unrouted $name
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set ops {}
    while {[set op [$decoder next]] != 12} {
      switch $op {
        0 {
          set layer [[$decoder getLayer] getName]
          set type [$decoder getWireType]
          lappend ops [list path $layer $type [path_rule $decoder]]
        }
        1 {
          set junction [$decoder getJunctionValue]
          set type [$decoder getWireType]
          set rule [path_rule $decoder]
          set next [$decoder next]
          if {$next == 4} {
            lappend ops [list branch $junction $type $rule]
          } elseif {$next == 5} {
            lappend ops [list branch $junction $type $rule [lindex [$decoder getPoint_ext] 2]]
          } else {
            error "net $name: branch without a point"
          }
        }
        2 - 3 {
          set kind [expr {$op == 2 ? "short" : "virtual"}]
          set junction [$decoder getJunctionValue]
          set layer [[$decoder getLayer] getName]
          set type [$decoder getWireType]
          lappend ops [list $kind $junction $layer $type [path_rule $decoder]]
        }
        4 { lappend ops [list point {*}[$decoder getPoint]] }
        5 { lappend ops [list point {*}[$decoder getPoint_ext]] }
        6 { lappend ops [list via [[$decoder getVia] getName]] }
        7 { lappend ops [list tech_via [[$decoder getTechVia] getName]] }
        8 { lappend ops [list rect {*}[rect_deltas $wire $decoder]] }
        9 {
          set iterm [$decoder getITerm]
          lappend ops [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
        10 { lappend ops [list bterm [[$decoder getBTerm] getName]] }
        default { error "net $name: unexpected wire op $op" }
      }
    }
    puts $channel [list $name [$wire length] $ops]
  }
  close $channel
  return $unrouted
}
