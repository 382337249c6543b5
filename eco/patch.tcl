# FUNCTIONAL PATCH
proc patch_net {reference} {
  lassign $reference kind name pin
  switch $kind {
    net {
      set net [[block] findNet $name]
    }
    pin {
      set inst [[block] findInst $name]
      if {$inst == "NULL"} {
        error "patch: the database has no cell $name"
      }
      set net [[$inst findITerm $pin] getNet]
    }
    port {
      set net [[[block] findBTerm $name] getNet]
    }
  }
  if {$net == "NULL"} {
    error "patch: $reference has no net"
  }
  return $net
}

proc patch_logic_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed]} {
    return 0
  }
  return [expr {![regexp {^(DFF|SDF|ICG|DHL|DLL|TAP|FILL|DECAP)} [$master getName]]}]
}

proc patch_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc apply_patch {} {
  global patch_nets patch_cells patch_sinks

  # CELLS AND NETS
  foreach name $patch_nets {
    odb::dbNet_create [block] $name
  }
  set new_cells {}
  foreach cell $patch_cells {
    lassign $cell name master_name terms
    set master [[ord::get_db] findMaster $master_name]
    if {$master == "NULL"} {
      error "patch: no cell master $master_name"
    }
    set inst [odb::dbInst_create [block] $master $name]
    foreach {pin reference} $terms {
      [$inst findITerm $pin] connect [patch_net $reference]
    }
    lappend new_cells $inst
  }

  # CHANGED REGISTERS
  set old_nets {}
  foreach sink $patch_sinks {
    lassign $sink name pin reference
    set inst [[block] findInst $name]
    if {$inst == "NULL"} {
      error "patch: the database has no register $name"
    }
    set iterm [$inst findITerm $pin]
    lappend old_nets [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect [patch_net $reference]
  }

  # PLACES
  # A new cell starts at the mean place of the old cells it connects to, or of
  # new cells already placed, and the legalization later finds it a site.
  set pending $new_cells
  while {[llength $pending] > 0} {
    set left {}
    foreach inst $pending {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net == "NULL" || [$net getSigType] != "SIGNAL"} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour != $inst && [$neighbour isPlaced]} {
            lassign [$neighbour getLocation] x y
            lappend xs $x
            lappend ys $y
          }
        }
      }
      if {[llength $xs] == 0} {
        lappend left $inst
        continue
      }
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    if {[llength $left] == [llength $pending]} {
      error "patch: [llength $left] new cells connect to no placed cell"
    }
    set pending $left
  }

  # OLD LOGIC
  # The gates that drove only the changed registers are removed, the
  # surviving old nets lose their wires, and the new nets are routed later.
  set removed 0
  set queue $old_nets
  while {[llength $queue] > 0} {
    set net [[block] findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net == "NULL" || [patch_loads $net] > 0} {
      continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [patch_logic_cell [$iterm getInst]]} {
        lappend drivers [$iterm getInst]
      }
    }
    foreach inst $drivers {
      foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {$input != "NULL" && [$iterm isInputSignal] && [$input getSigType] == "SIGNAL"} {
          lappend queue [$input getName]
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  foreach name $old_nets {
    set net [[block] findNet $name]
    if {$net != "NULL" && [$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts [format "patch: %d cells added, %d removed, %d registers rewired" [llength $new_cells] $removed [llength $patch_sinks]]
}
