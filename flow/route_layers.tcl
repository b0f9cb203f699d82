# LAYER ADJUSTMENTS
# M2 carries the rails and most pin access, so the global router leaves a quarter
# of it to the detailed router. M3, where the pins escape, keeps a share too.
# The band's pipeline runs west to east, so the horizontal layers take the most
# demand, at the clock gates of the input and payload registers in the west of the
# band above all. Any cut on M4 or M6 left 4 to 108 gcell edges over capacity, so
# both keep their full capacity, and M2 at 0.35 to 0.50 still left one or two. M7
# takes none, since the reservation's obstructions already hold a third of its
# tracks and the router counts them.
# M5 takes none either. At 0.20 it left one to nine gcell edges a track over its
# adjusted capacity in the table's word select, west of the band's middle, where
# the SRAM rows' words meet, while each edge's total still held tracks. At 0.10 one
# edge stayed, and at 0.00 none did on three of four such placements.
set route_layer_adjustment {M2 0.25 M3 0.25 M4 0.00 M5 0.00 M6 0.00 M7 0.00}
foreach {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
