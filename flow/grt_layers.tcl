# Global-route capacity reserved per layer, from GRT_LAYER_ADJUST (pairs of
# layer and fraction). Run F5's first detailed-route pass left 45,818
# markers, most of them on M2 (pin access and spacing among dense cells),
# while global route had M5 to M7 at 8.5%, 11.0% and 0.35%: more of M2 is
# kept free for pin access and the longer wires go up.
foreach {layer fraction} $::env(GRT_LAYER_ADJUST) {
  set_global_routing_layer_adjustment $layer $fraction
}
