# Global route settings of mob

# Lower the capacity derating on the upper layers
# Over the macros only M5 to M7 are free, and M6 is the one horizontal layer there. At the platform's 25% on
# every layer, horizontal routing across the macro columns overflowed.
foreach {layer adjustment} $::env(MOB_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Restrict timing repair on the global routes
# The flow's own repair call takes no arguments here, so the setting is added to every call of it.
if {[info commands mob_repair_timing_all] eq ""} {
  rename repair_timing_helper mob_repair_timing_all
  proc repair_timing_helper {args} {
    mob_repair_timing_all {*}$::env(MOB_GRT_REPAIR) {*}$args
  }
}
