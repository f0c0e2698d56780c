# Trunk layers by laypnr's own per-net routing rule

proc clock_trunk_route {names layers} {
  set_net_routing -layers $layers [get_nets $names]
}
