# ==============================================================================
# ofdm_evm_density.toml: the kit's density rules on the release GDS
# ==============================================================================
# The block carries no metal fill (integration datasheet, section 7.2), and
# the everyday configuration leaves the density rules out. This one adds
# them to the main rules, to measure the block's unfilled densities for the
# chip's fill:
#
#     signoff run signoff/ofdm_evm_density.toml --only drc --out build/signoff_density

include = ["signoff/ofdm_evm.toml"]
name = "ofdm_evm-density"

[decks]
density = true
