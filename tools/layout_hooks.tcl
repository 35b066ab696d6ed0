# Options of laypnr's own that the layout scripts ask for by purpose

# Clock tree: a bound on all skew, the tree's own and the routing reserve, in ps. Without it
# laypnr's tree builder spends skew on data paths.
proc tree_skew_options {limit} {
  return [list -max_skew $limit]
}

# Wire estimates that foretell extraction from the platform's rules, in place of the average
# wire of set_wire_rc; used where long nets run on one known layer.
proc estimate_with_rules {rules} {
  set_extraction_rules_file $rules
}

# Routing layers for a group of nets, which global and detailed routing and the repairs keep to
proc route_nets_on_layers {nets layers} {
  set_net_routing -layers $layers $nets
}
