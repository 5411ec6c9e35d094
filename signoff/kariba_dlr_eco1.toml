#------------------------------------------------------------------------------
# kariba_dlr_eco1.toml : sign-off of release 1.1 with ECO 1
#------------------------------------------------------------------------------
include  = ["signoff/kariba_dlr.limits.toml", "signoff/kariba_dlr.common.toml"]
design   = "build/eco1/design.json"
patience = 3

[files]
synth = "build/eco1/synth/kariba_dlr.v"
def   = "build/eco1/final.def"
gds   = "build/eco1/final.gds"

#------------------------------------------------------------------------------
# Frozen against release 1.1
#------------------------------------------------------------------------------
[frozen]
start  = "build/layout/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regs.g_count[38].*", "u_regs.g_count[39].*",
          "g_detector[0].u_detector.u_gatherer.cnt_stall_pass*",
          "g_detector[1].u_detector.u_gatherer.cnt_stall_pass*"]
reason = "ECO 1 adds the two STALL_PASS counters and the event register of each gatherer, 68 flops that hang on existing leaves of the core_clk tree"

#------------------------------------------------------------------------------
# Targets of the ECO
#------------------------------------------------------------------------------
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 1900

[[goal]]
figure = "nets_rerouted"
max    = 4000

#------------------------------------------------------------------------------
# Faults
#------------------------------------------------------------------------------
# A mutant of the new counter's event, planted in the ECO's patch
[[fault]]
patch = "tests/faults/eco1_every_gather.patch"
build = "make eco-src"
fails = "bench"
