# ROUTING RESOURCES
# A tenth of every layer is kept back from global routing instead of the platform's quarter,
# because with a quarter the read-data and write-data wires in the channels beside the SRAM stacks
# overflow.
set_global_routing_layer_adjustment M2-M6 0.10
