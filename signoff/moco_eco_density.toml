# Tramore-MOCO density of the kit-update ECO's layout: the kit's density deck on the filled
# GDS, with the main DRC rules (the release configuration and the plain run
# of it hold the extra rules). TopMetal2 is the chip's: the block draws none,
# so its minimum density (TM2.c) stays open here, on the pending list, and the
# release configurations keep no open item. Run with --only drc.

include = ["signoff/moco.limits.toml", "signoff/moco_power.toml"]
design = "design.json"

[vars]
results = "build/moco"
kit = "build/kit_update"

[files]
synth = "$results/synth/synth.v"
def = "$results/eco/6_final.def"
gds = "$results/eco/6_filled.gds"

# the ECO's database holds cells that the update bans, as in the ECO's own
# configuration
[platform]
lef = ["$kit/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"]

[decks]
density = true
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
