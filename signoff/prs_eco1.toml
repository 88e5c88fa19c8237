# Sign-off configuration of release 1.1: the functional ECO on the released
# database. DATA_LO and DATA_HI writes wait while a command handshake is open,
# and a command request falls only on its acknowledge.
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

# Everything but the patched logic stays as released. The 23 gates listed
# are the old cones of the ten changed endpoints, which drive nothing once
# the endpoints take their new cones, and are swept. The acknowledge
# register keeps its cell and place but takes the name that synthesis now
# gives it, because its reset became logic in its D cone (flow/eco_patch.tcl
# prints both).
[frozen]
start = "build/prs/8_eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_88158_", "_88231_", "_88232_", "_88233_", "_88234_", "_88674_", "_88859_",
          "_90322_", "_90520_", "_91388_", "_91389_", "_91390_", "_91575_", "_91576_",
          "_91577_", "_91578_", "_93075_", "_93076_", "_93132_", "_93133_", "_93134_",
          "_93135_", "_93136_", "u_cfg.cmd_ack$_SDFF_PN0_", "u_cfg.cmd_ack$_SDFFE_PP1N_"]
reason = "dead gates of the ten changed endpoints' old cones, removed by the ECO, and the acknowledge register under its old and new names"

# Bounds from the patch itself, written before the ECO's sign-off run: the
# new cones have 29 gates, the renamed register counts as one more, and up
# to two hold buffers may follow on each of the ten changed endpoints.
[[goal]]
figure = "cells_added"
max = 50

# The patch touches 86 nets (those of the new gates, the changed endpoints
# and the nets that lost a swept gate). The detailed router may rip up
# about as many neighbouring nets again. A development run of the stage on
# the same patch rerouted 120.
[[goal]]
figure = "nets_rerouted"
max = 172
