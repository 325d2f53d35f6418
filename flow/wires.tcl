# Held wires. The detailed router rips up any net beside a violation, and it reads the wire type FIXED of a
# net's wire as nothing more than a type: a build that marked the held nets so routed them as before. It leaves
# special nets alone, though: it reads their special wires as fixed shapes, routes the other nets around them
# and writes nothing back into them. So flow/route.tcl and flow/eco.tcl make each held net special for their
# routing, with its wire's shapes copied into special wires, and make it an ordinary net again after, with its
# own wire as it was (doc/spec.rst, Held nets).

# Return a net's wire as a list of the decoder's operations.
proc wire_operations {net} {
  set wire [$net getWire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set operations {}
  while 1 {
    set opcode [$decoder next]
    # The decoder's opcodes: PATH, JUNCTION, SHORT, VWIRE, POINT, POINT_EXT, VIA, TECH_VIA, RECT, ITERM,
    # BTERM, RULE, END_DECODE. Only the getters of the current opcode may be called.
    switch -- $opcode {
      0 { lappend operations [list path [$decoder getLayer]] }
      1 { lappend operations [list junction [$decoder getJunctionValue] [$decoder getLayer]] }
      2 { lappend operations [list short [$decoder getJunctionValue] [$decoder getLayer]] }
      3 { lappend operations [list vwire [$decoder getJunctionValue] [$decoder getLayer]] }
      4 { lappend operations [list point [$decoder getJunctionId] {*}[$decoder getPoint]] }
      5 { lappend operations [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]] }
      6 { lappend operations [list via [$decoder getJunctionId] [$decoder getVia]] }
      7 { lappend operations [list tech_via [$decoder getJunctionId] [$decoder getTechVia]] }
      8 {
        # getRect returns through references, which Tcl lacks: read its four values from the wire's data.
        set index [$decoder getJunctionId]
        set rect {}
        for {set k 0} {$k < 4} {incr k} {
          lappend rect [$wire getData [expr {$index + $k}]]
        }
        lappend operations [list rect {*}$rect]
      }
      9 { lappend operations [list iterm [$decoder getITerm]] }
      10 { lappend operations [list bterm [$decoder getBTerm]] }
      11 { lappend operations [list rule [$decoder getRule]] }
      12 { break }
      default { error "wires: opcode $opcode in the wire of [$net getName]" }
    }
  }
  return $operations
}

# Return the patches of a wire (its RECT operations) as {layer x0 y0 x1 y1} boxes. A patch lies relative to
# the last point, on the layer of the path at that point, as the router reads it.
proc wire_patches {net} {
  set layer ""
  set last {}
  set points [dict create]
  set boxes {}
  foreach operation [wire_operations $net] {
    switch -- [lindex $operation 0] {
      path {
        set layer [lindex $operation 1]
      }
      junction - short - vwire {
        set layer [lindex $operation 2]
        set last [dict get $points [lindex $operation 1]]
      }
      point - point_ext {
        set last [lrange $operation 2 3]
        dict set points [lindex $operation 1] $last
      }
      via - tech_via {
        set via [lindex $operation 2]
        set bottom [$via getBottomLayer]
        set layer [expr {$layer eq $bottom ? [$via getTopLayer] : $bottom}]
        dict set points [lindex $operation 1] $last
      }
      rect {
        lassign $last x y
        lassign [lrange $operation 1 4] x0 y0 x1 y1
        lappend boxes [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
      }
    }
  }
  return $boxes
}

# Make the named nets special for the router: copy each wire's segments, vias and patches into a special wire
# (each box with truncated ends, so that the router reads it as drawn), set the net's guides aside and mark
# the net special. Its own wire stays in place. Return what was copied.
proc hold_wires {names} {
  global held_wire_guides
  set block [ord::get_db_block]
  set held_wire_guides [dict create]
  set nets 0
  set segments 0
  set vias 0
  set patches 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "wires: no net $name"
    }
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
      continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            error "wires: $name has a via that is not the technology's"
          }
          set point [$path_shape cget -point]
          odb::dbSBox_create $special $via [$point getX] [$point getY] STRIPE
          incr vias
        } else {
          set x0 [$shape xMin]
          set y0 [$shape yMin]
          set x1 [$shape xMax]
          set y1 [$shape yMax]
          # direction 1 is horizontal, 2 vertical
          odb::dbSBox_create $special [$shape getTechLayer] $x0 $y0 $x1 $y1 STRIPE \
            [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
          incr segments
        }
      }
    }
    foreach box [wire_patches $net] {
      lassign $box layer x0 y0 x1 y1
      odb::dbSBox_create $special $layer $x0 $y0 $x1 $y1 STRIPE [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
      incr patches
    }
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
        [$guide isJumper] [$guide isConnectedToTerm]]
    }
    dict set held_wire_guides $name $guides
    $net clearGuides
    # The router keeps the access points of a special net's pins from the database, and when it writes its
    # own back it sets them on the database's pins from objects that it has already destroyed: the first
    # trial stopped there with a segmentation fault (in dbITerm::setAccessPoint), its routing done. Without
    # them the router leaves those pins alone. No later stage of the flow reads them.
    foreach iterm [$net getITerms] {
      $iterm clearPrefAccessPoints
    }
    $net setSpecial
    incr nets
  }
  return "$nets nets held as special nets ($segments segments, $vias vias, $patches patches)"
}

# Make the nets of the last hold_wires ordinary again: remove their special wires, put their guides back.
proc release_wires {} {
  global held_wire_guides
  set block [ord::get_db_block]
  set released 0
  dict for {name guides} $held_wire_guides {
    set net [$block findNet $name]
    foreach special [$net getSWires] {
      odb::dbSWire_destroy $special
    }
    $net clearSpecial
    foreach guide $guides {
      lassign $guide layer via_layer box congested jumper to_term
      set new [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $new setIsJumper $jumper
      $new setIsConnectedToTerm $to_term
    }
    if {[$net getWire] eq "NULL"} {
      error "wires: $name lost its wire while held"
    }
    incr released
  }
  set held_wire_guides [dict create]
  return $released
}
