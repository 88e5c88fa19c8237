# Sign-off configuration of release 1.1: the functional ECO on the released
# database. DATA_LO and DATA_HI writes wait while a command handshake is open.
include = ["signoff/prs.limits.toml", "signoff/prs_common.toml"]
design = "$source/design.json"
patience = 4

# The patched copy. The testbench's new case is run against the released
# RTL with -D source=build/prs_eco1/src_release_rtl (make eco1-test-release).
[vars]
source = "build/prs_eco1/src"

[files]
synth = "build/prs_eco1/1_synth.v"
odb = "build/prs_eco1/9_eco.odb"
gds = "build/prs_eco1/9_eco.gds"

# Everything but the patched logic stays as released. The 13 gates listed
# are the old cones of the changed endpoints, which drive nothing once the
# endpoints take their new cones, and are swept (flow/eco_patch.tcl prints
# them).
[frozen]
start = "build/prs/8_eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_88674_", "_90322_", "_91575_", "_91576_", "_91577_", "_91578_", "_93075_",
          "_93076_", "_93132_", "_93133_", "_93134_", "_93135_", "_93136_"]
reason = "dead gates of the five changed endpoints' old cones, removed by the ECO"

# Bounds from the patch itself, written before the ECO's sign-off run: the
# new cones have 18 gates, and up to two hold buffers may follow on each of
# the five changed endpoints.
[[goal]]
figure = "cells_added"
max = 28

# The patch touches 54 nets (those of the new gates, the changed endpoints
# and the nets that lost a swept gate). The detailed router may rip up
# about as many neighbouring nets again. A development run of the stage,
# with a 16-gate patch, touched 52 and rerouted 69.
[[goal]]
figure = "nets_rerouted"
max = 120
