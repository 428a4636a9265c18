# Global route settings of mob

# Lower the capacity derating on the upper layers
# Over the macros only M5 to M7 are free, and M6 is the one horizontal layer there. At the platform's 25% on
# every layer, horizontal routing across the macro columns overflowed.
foreach {layer adjustment} $::env(MOB_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
