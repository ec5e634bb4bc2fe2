# ==============================================================================
# ofdm_evm_extra_drc.toml: the kit's extra DRC rules on the release GDS
# ==============================================================================
# The everyday configuration (ofdm_evm.toml) leaves the extra rules out, as a
# release of over 10,000 cells does. This one runs them, once, on the GDS of
# the release build:
#
#     signoff run signoff/ofdm_evm_extra_drc.toml --only drc --out build/signoff_extra_drc

include = ["signoff/ofdm_evm.limits.toml", "flow/power_sources.toml"]
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/6_final.odb"
gds   = "build/flow/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[decks]
extra_rules = true
