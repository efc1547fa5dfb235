# Die: settings of the ECO's incremental routing (flow/eco_apply.tcl), read after flow/die/grt_layers.tcl.
#
# The incremental global router routes only the nets that the ECO touched, around the wires of all the others.
# Nets between the logic north and south of the SRAM rows, or across the bank, cross them on TopMetal1 only:
# Metal1 to Metal4 are the macros' obstructions and Metal5 runs east-west. A 7.2 um gcell holds about two
# TopMetal1 tracks, and an adjustment of 0.15 keeps about one of them: the router's TopMetal1 resource read 68,817
# at 0.15 and 119,847 at 0 on the routed die of the full run of 53a4aaa. The full route filled what the adjustments
# leave, so with the stage's adjustments the ECO's router sent touched nets around the bank: 114 of 1,759 nets
# reached more than 100 um beyond their pins (up to 2.2 mm), 51 nets gained more than 0.1 pF (up to 1.2 pF), and the
# ECO's routed setup slack fell from +0.093 ns planned to -5.445 ns.
# On the same routed die and plan (flow/eco_apply.tcl run by hand on a copy):
#   - adjustments 0: 83 nets beyond 100 um (at most 393 um), routed setup -0.091 ns, hold -0.133 ns;
#   - adjustments 0 and the cells of nets over 200 um locked: 3,059 neighbours free to move instead of 4,962,
#     routed setup -0.032 ns, hold -0.137 ns, 0 DRC violations.
# The adjustments reserve room for the detailed router in the full route; the ECO routes under 2,000 nets into
# what the full route left, and the detailed router checks every track.
foreach layer {Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set_global_routing_layer_adjustment $layer 0.0
}
# A neighbour of a new or resized cell stays locked if one of its nets spans more than 200 um (pin-box
# half-perimeter): such a net most likely crosses an SRAM row or the bank, and its wires stay as routed.
set ::eco_lock_net_length 200
