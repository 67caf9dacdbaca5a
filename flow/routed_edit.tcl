# EDITS OF A ROUTED DATABASE
# Stages that resize or add cells on a routed database keep every unchanged cell in place and route only what moved

# Masters, placement status and places of every instance, before an edit
proc snapshot_instances {block} {
  set snapshot [dict create]
  foreach inst [$block getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus] \
      "[$inst getLocation] [$inst getOrient]"]
  }
  return $snapshot
}

# Legalizes new and resized cells around unchanged ones, which are locked meanwhile
proc place_changed_cells {block snapshot} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $snapshot $name] && [lindex [dict get $snapshot $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $snapshot $name]} {
      $inst setPlacementStatus [lindex [dict get $snapshot $name] 1]
    }
  }
  check_placement -verbose
}

# Ends the incremental global route and routes in detail; returns the count of router violations
proc route_changes {drc_file} {
  global_route -end_incremental
  detailed_route -output_drc $drc_file \
    -bottom_routing_layer $::route_bottom_layer -top_routing_layer $::route_top_layer
  set violations 0
  set check [open $drc_file]
  foreach line [split [read $check] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $check
  return $violations
}

# Cells added, removed, resized and moved since the snapshot, fill left out
proc count_changes {block snapshot} {
  set counts [dict create added 0 removed 0 resized 0 moved 0]
  set present [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $snapshot $name]} {
      dict incr counts added
      continue
    }
    lassign [dict get $snapshot $name] master status place
    if {$master ne [[$inst getMaster] getName]} {
      dict incr counts resized
    }
    if {$place ne "[$inst getLocation] [$inst getOrient]"} {
      dict incr counts moved
    }
  }
  dict for {name state} $snapshot {
    if {![dict exists $present $name] && [lindex $state 0] ni $::fill_cells} {
      dict incr counts removed
    }
  }
  return $counts
}

# Reads the routed wires at every corner and mode, as sign-off spreads them. The SPEF comes from the extraction
# step (flow/extract.tcl), which extracts as sign-off does.
proc read_routed_parasitics {spef_file} {
  read_scaled_spef $spef_file {slow fast}
  uplevel #0 {source flow/modes.tcl}
  read_scaled_spef $spef_file {shift_slow shift_fast}
}
