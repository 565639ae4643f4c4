# ROUTING RESOURCES
# The platform keeps a quarter of every layer back from global routing. With that share the
# read-data and write-data wires in the channels beside the SRAM stacks overflowed 9,547 times
# (routing trial 4); with a tenth the overflow was left only beside the east SRAM column, where
# the pin window has since been moved up (routing trial 5).
set_global_routing_layer_adjustment M2-M6 0.10
