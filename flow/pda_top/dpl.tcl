# The detailed placer's reach from the tree on, sourced by the tree, the
# balance ahead of global route, the global route and the ECO
#
# The placer gets a wider reach than its default of 500 sites and 100 rows
# (27 um each way), unless a call sets its own: a long-wire buffer that the
# repair puts over a tile or in a channel between tile rows, which carry no
# rows, can stand 60 um from the nearest row. With the margins beside the
# tiles closed (flow/pda_top/margins.tcl), three such buffers found no row
# after the tree (DPL-0036, sixth 1.1 GHz build), and one at global route in
# the fifth. The stock flow's own calls take no arguments, so the command is
# wrapped, once a session.
if {[info commands ::top_detailed_placement_stock] eq ""} {
  rename ::detailed_placement ::top_detailed_placement_stock
  proc ::detailed_placement {args} {
    if {"-max_displacement" ni $args} {
      lappend args -max_displacement $::env(TOP_DPL_MAX_DISPLACEMENT)
    }
    ::top_detailed_placement_stock {*}$args
  }
}
