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
# Tree buffers every 200 um, on the branch layers' resistance
# (flow/clock_rc.tcl), in place of the 100 um that config.mk sets:
# at 100 um a register sat 12 to 19 buffers from the clock pin
# and the tree's insertion delay was 2 ns at slow (make clock-spread, run G).
export CTS_BUF_DISTANCE = 200

# Timing repair keeps the buffers of design repair. Its buffer removal took
# out wire-length buffers of placement, and 602 wires over 400 um stood again
# before global routing.
export SKIP_BUFFER_REMOVAL = 1

# Routing and finishing
include $(DBS_ROOT)/flow/route.mk
