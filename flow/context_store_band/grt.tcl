# ROUTING RESOURCES
# The platform's quarter of every layer is held back from global routing, so that its overflow
# predicts detailed routing. With a tenth (routing trials 5 to 11) global routing showed no
# overflow and detailed routing still left 6,596 violations beside the SRAM stacks.
set_global_routing_layer_adjustment M2-M6 0.25
