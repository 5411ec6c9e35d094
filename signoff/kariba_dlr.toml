#------------------------------------------------------------------------------
# kariba_dlr.toml : sign-off configuration of the flat block
#------------------------------------------------------------------------------
include = ["signoff/kariba_dlr.limits.toml", "signoff/kariba_dlr.common.toml"]
design  = "design.json"
patience = 3

[files]
synth = "build/synth/kariba_dlr.v"
def   = "build/layout/final.def"
gds   = "build/layout/final.gds"

#------------------------------------------------------------------------------
# Faults
#------------------------------------------------------------------------------
# STALL_PASS counting every gather, for the stallcount test
[[fault]]
patch = "tests/faults/stall_pass_every_gather.patch"
fails = "bench"

# A counter gate that a clearing write does not open
[[fault]]
patch = "tests/faults/counter_gate_no_access.patch"
fails = "bench"

# The ring's port clocks without the edge after an access, which the macro's
# model cannot show, so the ring's unit bench judges it
[[fault]]
name    = "ring_gate_no_tail"
patch   = "tests/faults/ring_gate_no_tail.patch"
command = "make unit UNIT=gather_tb THREADS=4"
says    = "ring port clocks"
