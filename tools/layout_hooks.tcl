# Router extensions for the flow

# Leave crosstalk cures to sign-off
# laypnr's repairs otherwise buffer nets over the partitions and into blocks for their neighbours' coupling.
proc flow_leave_crosstalk {} {
  set_signoff_parts -noise_cures 0
}

# Bound the skew of the tree builder
# laypnr's tree builder spends skew on timing unless -max_skew bounds it.
proc flow_clock_tree_options {skew} {
  return [list -max_skew $skew]
}

# Extract past router shorts
# A route that ends with violations still gets its timing report.
proc flow_extraction_options {} {
  return {-allow_connection_faults}
}

# Count wiring faults of the routed layout
proc flow_wiring_faults {} {
  return [check_wiring]
}

# Open loops of wire
# laypnr's router leaves a loop in place and counts it apart from its violations (DRT-9951). Where check_wiring
# finds a fault, finish_route routes each marked window again and returns the violations left.
proc flow_open_wire_loops {violations} {
  if {[check_wiring] == 0} {
    return $violations
  }
  return [finish_route]
}

# Repair on the routed parasitics
# laypnr's own command repairs, routes the changed nets and extracts again in rounds, and undoes a round that
# loses.
proc flow_routed_repair {setup_margin hold_margin extract_options} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -extract_args $extract_options \
    -route_args {-or_seed 1}
}

# Even out a clock tree
# laypnr's repair_clock_tree moves and sizes the tree's cells in rounds, and keeps a round only where the
# worst slack holds.
proc flow_even_clock_tree {skew} {
  repair_clock_tree -max_skew $skew -judge_by worst_slack
}

# Keep nets to a range of routing layers
# laypnr's set_net_routing holds the named nets there in global and detailed routing, beside the design's own
# range. A metal-only ECO uses it to keep the nets that it routes again off the masks that it must not change.
proc flow_net_layers {nets layers} {
  set_net_routing -layers $layers [get_nets $nets]
}
