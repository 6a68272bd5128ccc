# ============================================================================
# imarx_extra_drc.toml
# Top DRC with the kit's extra rules
# ============================================================================
# The top's own configuration leaves the kit's extra rules out, as a run of
# a design over 10,000 cells does, because they take about four hours on
# the top's GDS.  This configuration runs them on the same layout:
#   signoff run signoff/imarx_extra_drc.toml --only drc -j 8 --out build/signoff/imarx_extra_drc

include  = "signoff/imarx.limits.toml"
name     = "imarx-extra_drc"
design   = "designs/imarx.json"
patience = 2

[files]
synth = "build/imarx/synth.v"
odb   = "build/imarx/final.odb"
gds   = "build/imarx/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "imarx_partition"
lef  = "build/imarx_partition/views/imarx_partition.lef"
gds  = "build/imarx_partition/final.gds"

[decks]
extra_rules = true
