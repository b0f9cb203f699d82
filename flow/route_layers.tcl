# LAYER ADJUSTMENTS
# M2 carries the rails and most pin access, so the global router leaves a quarter
# of it to the detailed router. M3, where the pins escape, and M5 keep a share too.
# The band's pipeline runs west to east, so the horizontal layers take the most
# demand, at the clock gates of the input and payload registers in the west of the
# band above all. Any cut on M4 or M6 left 4 to 108 gcell edges over capacity, so
# both keep their full capacity, and M2 at 0.35 to 0.50 still left one or two. M7
# takes none, since the reservation's obstructions already hold a third of its
# tracks and the router counts them.
# A speed grade's settings may give its own adjustments.
if {![info exists ::route_layer_adjustment]} {
  set ::route_layer_adjustment {M2 0.25 M3 0.25 M4 0.00 M5 0.20 M6 0.00 M7 0.00}
}
foreach {layer adjustment} $::route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
