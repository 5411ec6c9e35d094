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
# Metal-only fix
#------------------------------------------------------------------------------
# Release 2.2 is release 2.1's routed layout with the fix wired from spare
# cells. The check holds what must not move: cells, fill, pins and outline,
# and the layers above met4. The fix changes met1 to met4 and their vias, and
# the contacts from li1 to met1 at the pins of the spares that it uses.
[frozen]
start  = "build/release21/src/build/layout/final.def"
keep   = ["base_layers", "pins", "pin_order", "outline", "ports"]
layers = ["via4", "met5"]
reason = "metal-only fix of release 2.1 (85f3e21): every cell, fill cell, pin and the outline stay, and met5 is untouched"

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

# A map write record that never moves, so that a map write cut off by the
# core reset after a map took it is answered ERROR again
[[fault]]
name    = "map_record_stuck"
patch   = "tests/faults/map_record_stuck.patch"
command = "make map-cut THREADS=4"
says    = "answered ERROR had taken effect"

# The ring's port clocks without the edge after an access, which the macro's
# model cannot show, so the ring's unit bench judges it
[[fault]]
name    = "ring_gate_no_tail"
patch   = "tests/faults/ring_gate_no_tail.patch"
command = "make unit UNIT=gather_tb THREADS=4"
says    = "ring port clocks"
