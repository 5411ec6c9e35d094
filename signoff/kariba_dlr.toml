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
# Outline and pins of release 2.2
#------------------------------------------------------------------------------
# Release 3.0 is a new layout in release 2.2's place on the chip. The extract
# holds release 2.2's outline, rows and pins (specification, section 9.6).
[frozen]
start  = "signoff/kariba_dlr.release22.def"
keep   = ["pins", "pin_order", "outline", "ports"]
reason = "the 100 MHz grade drops into release 2.2's place in the chip floorplan: same outline, pins, pin order and ports"

#------------------------------------------------------------------------------
# Extra testbench
#------------------------------------------------------------------------------
# Rescues whose third layer is u, at two SHIFT values whose bit 0 moves the
# rescue address, and both lanes of each detector full with the MCP lane a
# fixed number of words behind: every MCP hit resolved up to 8 words, at
# least 2.0 M MCP hits/s resolved at 10 and 14, and beyond the start
# tables' eight spans every word predicted, every lost MCP hit counted and
# on two seeds at least release 3.3's MCP hits resolved at 20 and 30 words.
# The lane lag at 8 words runs once more with the lanes' places swapped. LAYER
# changes between events that leave each event's word as it was, a counter
# read past its 16-bit carry, a late first MCP word after its lane was
# silent through more writes of the other lane than the ring holds, held
# three slots, on three seeds 440 to 600 ns (more than eight spans) and once
# 6 us (more than four 64-entry blocks of the ring) behind filtered words,
# and a core reset falling in each cycle around a burst of expired queue
# entries, after which every counter reads 0. Events 110 to 190 us apart on
# four seeds, an event a whole wrap of the time field after another in four
# epochs, and particles 20 us or more apart for 3 ms on four seeds, each
# giving its own word.
[[extra_bench]]
top      = "kariba_dlr_extra_tb"
files    = ["model/kdl_model_pkg.sv", "tb/kariba_dlr_extra_tb.sv"]
plusargs = ["+test=rescue", "+test=lag,lag=0", "+test=lag,lag=4", "+test=lag,lag=6", "+test=lag,lag=8",
            "+test=lag,lag=10,rate", "+test=lag,lag=14,rate",
            "+test=lag,lag=20,counted,resolved=227", "+test=lag,lag=20,counted,resolved=226,seed=2",
            "+test=lag,lag=30,counted,resolved=152", "+test=lag,lag=30,counted,resolved=153,seed=2",
            "+test=layercopy", "+test=wrap",
            "+test=silent", "+test=silent,late", "+test=silent,late,seed=2", "+test=silent,late,seed=3", "+test=silent,held=300",
            "+test=lag,lag=8,swap", "+test=resetcut",
            "+test=gap", "+test=gap,seed=2", "+test=gap,seed=3", "+test=gap,seed=4", "+test=wrapgap",
            "+test=lowrate", "+test=lowrate,seed=2", "+test=lowrate,seed=3", "+test=lowrate,seed=4"]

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

# The MCP_EXPIRED event flop left out of the core reset, so that an expiry
# that the reset cuts off is counted after it. The locked testbench does not
# show it, so the extra testbench's resetcut test judges it.
[[fault]]
name    = "expired_event_no_reset"
patch   = "tests/faults/expired_event_no_reset.patch"
command = "make extra EXTRA_TESTS=resetcut"
says    = "FAIL  resetcut"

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
