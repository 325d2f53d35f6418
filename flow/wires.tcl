# Wire type of routed nets. The detailed router reads a net whose wire is encoded as FIXED as a fixed net:
# it routes around its wires and never rips them up. flow/route.tcl marks the held nets so once their own
# pass has routed them, so that neither the pass over every net nor the hold ECO's routing moves them
# (doc/spec.rst, Held nets).

# Return a net's wire as a list of the decoder's operations, each with what re-encoding it needs.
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

# Encode a net's wire again, each path with the given wire type (ROUTED or FIXED), the shapes as they were.
proc set_wire_type {net type} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set operations [wire_operations $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set ids [dict create]
  set count [llength $operations]
  for {set i 0} {$i < $count} {incr i} {
    set operation [lindex $operations $i]
    set kind [lindex $operation 0]
    set rule {}
    if {$kind in {path junction} && $i + 1 < $count && [lindex $operations [expr {$i + 1}] 0] eq "rule"} {
      set rule [lindex $operations [expr {$i + 1}] 1]
      incr i
    }
    switch -- $kind {
      path {
        if {$rule ne {}} {
          $encoder newPath [lindex $operation 1] $type $rule
        } else {
          $encoder newPath [lindex $operation 1] $type
        }
      }
      junction {
        set junction [dict get $ids [lindex $operation 1]]
        if {$rule ne {}} {
          $encoder newPath $junction $type $rule
        } else {
          $encoder newPath $junction $type
        }
      }
      short { $encoder newPathShort [dict get $ids [lindex $operation 1]] [lindex $operation 2] $type }
      vwire { $encoder newPathVirtualWire [dict get $ids [lindex $operation 1]] [lindex $operation 2] $type }
      point { dict set ids [lindex $operation 1] [$encoder addPoint [lindex $operation 2] [lindex $operation 3]] }
      point_ext {
        dict set ids [lindex $operation 1] \
          [$encoder addPoint [lindex $operation 2] [lindex $operation 3] [lindex $operation 4]]
      }
      via { dict set ids [lindex $operation 1] [$encoder addVia [lindex $operation 2]] }
      tech_via { dict set ids [lindex $operation 1] [$encoder addTechVia [lindex $operation 2]] }
      rect { $encoder addRect {*}[lrange $operation 1 4] }
      iterm { $encoder addITerm [lindex $operation 1] }
      bterm { $encoder addBTerm [lindex $operation 1] }
      rule { error "wires: a rule without its path in the wire of [$net getName]" }
    }
  }
  $encoder end
  return 1
}

# The wire's data as opcode and value pairs, to compare two encodings.
proc wire_data {net} {
  set wire [$net getWire]
  set data {}
  set length [$wire length]
  for {set k 0} {$k < $length} {incr k} {
    lappend data [$wire getOpcode $k] [$wire getData $k]
  }
  return $data
}

# Mark the named nets' wires with the wire type. Each re-encoding is checked against the wire's data before it:
# the same values, and the same opcodes but for the wire type's two bits (0x60) in those that start a path
# (PATH, SHORT, JUNCTION and VWIRE: 0, 1, 2 and 13 in the low five bits).
proc set_wire_types {names type} {
  set block [ord::get_db_block]
  set marked 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "wires: no net $name"
    }
    if {[$net getWire] eq "NULL"} {
      continue
    }
    set before [wire_data $net]
    set_wire_type $net $type
    set after [wire_data $net]
    if {[llength $before] != [llength $after]} {
      error "wires: the wire of $name changed length when marked $type"
    }
    foreach {op_before value_before} $before {op_after value_after} $after {
      set mask [expr {($op_before & 0x1f) in {0 1 2 13} ? 0x9f : 0xff}]
      if {$value_before != $value_after || ($op_before & $mask) != ($op_after & $mask)} {
        error "wires: the wire of $name changed beyond its wire type when marked $type"
      }
    }
    incr marked
  }
  return $marked
}
