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
