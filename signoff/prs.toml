# Sign-off configuration of the flat level prs
include = ["signoff/prs.limits.toml", "signoff/prs_common.toml"]
design = "design.json"
patience = 4

# A placed database can stand in for the final one while working: -D final=4_place
[vars]
final = "8_eco"

[files]
synth = "build/prs/1_synth.v"
odb = "build/prs/$final.odb"
gds = "build/prs/$final.gds"
