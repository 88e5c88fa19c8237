# Sign-off configuration of release 1.2: release 1.1's logic placed, clocked
# and routed anew inside the released outline, pins, macros and grid
include = ["signoff/prs.limits.toml", "signoff/prs_common.toml"]
design = "$source/design.json"
patience = 4

# A placed database can stand in for the final one while working: -D final=4_place
[vars]
source = "build/prs_eco1/src"
build = "build/prs_r12"
final = "8_vt"

[files]
synth = "build/prs_eco1/1_synth.v"
odb = "$build/$final.odb"
gds = "$build/$final.gds"

# Chip integration's abstract stays as released
[frozen]
start = "build/prs_eco1/9_eco.odb"
keep = ["ports", "pins", "pin_order", "outline"]

# Targets of release 1.2, set before its sign-off run
[[goal]]
figure = "power_mw"
max = 52.5

[[goal]]
figure = "cell_area_um2"
max = 9500

[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.005
