#------------------------------------------------------------------------------
# kariba_dlr_eco1.toml : sign-off of release 1.1 with ECO 1
#------------------------------------------------------------------------------
include  = ["signoff/kariba_dlr.limits.toml", "signoff/kariba_dlr.common.toml"]
design   = "build/eco1/design.json"
patience = 3

[files]
synth = "build/eco1/synth/kariba_dlr.v"
def   = "build/eco1/layout/final.def"
gds   = "build/eco1/layout/final.gds"

#------------------------------------------------------------------------------
# Frozen against release 1.1
#------------------------------------------------------------------------------
[frozen]
start = "build/layout/final.def"
keep  = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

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
