# ============================================================================
# imarx.toml
# Sign-off configuration of the top level
# ============================================================================

include = "signoff/imarx.limits.toml"
design  = "designs/imarx.json"

[files]
synth = "build/imarx/synth.v"
odb   = "build/imarx/final.odb"
gds   = "build/imarx/final.gds"
