# DBS back-end settings

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Constraints for hooks
# The flow unsets SDC_FILE after placement, so the hooks read these paths.
export DBS_SDC := $(DBS_ROOT)/constraints/func.sdc
export DBS_SHIFT_SDC := $(DBS_ROOT)/constraints/shift.sdc

# Clock tree
# The SRAM clock pins leave the tree before it is built and get their own
# branch afterwards. Timing repair runs in the hook, against the built tree.
export PRE_CTS_TCL = $(DBS_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL = $(DBS_ROOT)/flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Timing repair keeps the buffers of design repair. Its buffer removal took
# out wire-length buffers of placement, and 602 wires over 400 um stood again
# before global routing.
export SKIP_BUFFER_REMOVAL = 1

# Routing and finishing
include $(DBS_ROOT)/flow/route.mk
