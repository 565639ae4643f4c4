include $(dir $(lastword $(MAKEFILE_LIST)))../context_store/config.mk

# RETURN BAND FLOORPLAN
# The partition with each SRAM pair split by the return band, B mirrored below and A above, the
# bus pins spread down to 60 um above the processor edge, rows cut beside the pin windows, and the
# platform's routing adjustment. STORE_STACK_ROWS (rows under the columns, 30) and STORE_BAND_ROWS
# (rows of the band, 52) set its height.
export DESIGN_NICKNAME = context_store_band
export FOOTPRINT_TCL = $(STORE_REPO)/flow/context_store_band/pins.tcl
export MACRO_PLACEMENT_TCL = $(STORE_REPO)/flow/context_store_band/macros.tcl
export PRE_GLOBAL_ROUTE_TCL = $(STORE_REPO)/flow/context_store_band/grt.tcl
