# Tramore-MOCO density of the frozen layout: the kit's density deck on the filled
# GDS, with the main DRC rules (the release configuration and the plain run
# of it hold the extra rules). TopMetal2 is the chip's: the block draws none,
# so its minimum density (TM2.c) stays open here, on the pending list, and the
# release configurations keep no open item. Run with --only drc.

include = ["signoff/moco.limits.toml", "signoff/moco_power.toml"]
design = "design.json"

[vars]
results = "build/moco"


[files]
synth = "$results/synth/synth.v"
def = "$results/6_final.def"
gds = "$results/6_filled.gds"

[decks]
density = true
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
