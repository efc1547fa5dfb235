# Die: global-route layer adjustments, read by stage 5_1_groute and by the ECO's routing.
# The die uses under a fifth of its routing resources. At the bank's adjustments (0.65 on Metal2, 0.5 on Metal3)
# the gcells at its SRAMs' pin rows keep no capacity on those layers: global routing overflowed there (2,700 gcells
# after five iterations) and, after 100 iterations, met the overflow with detours that cost 25 ns of slack. At 0.1
# it finished without overflow after seven iterations, in under a minute.
set_global_routing_layer_adjustment Metal2 0.1
set_global_routing_layer_adjustment Metal3 0.1

