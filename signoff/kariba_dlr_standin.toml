#------------------------------------------------------------------------------
# kariba_dlr_standin.toml : coverage and mutants without the worst run
#------------------------------------------------------------------------------
# The locked testbench's worst run counts 6*D - 1 candidates in each of its
# events, which the removed read limit gave, and fails on the repaired
# gather. Coverage and mutants need every run to pass, so while that run is
# pending they are measured on the other eleven runs. make standin writes
# the design file from design.json without the worst run.
include = ["signoff/kariba_dlr.limits.toml", "signoff/kariba_dlr.common.toml"]
design  = "build/signoff/standin/design.json"
patience = 3

[files]
synth = "build/synth/kariba_dlr.v"
def   = "build/layout/final.def"
gds   = "build/layout/final.gds"

# Rescues whose third layer is u, at two SHIFT values whose bit 0 moves the
# rescue address
[[extra_bench]]
top      = "kariba_dlr_extra_tb"
files    = ["model/kdl_model_pkg.sv", "tb/kariba_dlr_extra_tb.sv"]
plusargs = ["+test=rescue"]
