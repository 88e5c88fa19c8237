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

# Everything but the patched logic stays as released.
[frozen]
start = "build/prs/8_eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["FILLER*"]
reason = "Filler cells are taken out for the ECO and put back around the new cells, so fillers where a new cell now stands are gone."

# Bounds from the patch itself, written before the ECO was run: the new
# cones have 16 gates, and up to two hold buffers may follow on each of the
# five changed endpoints.
[[goal]]
figure = "cells_added"
max = 26

# The patch touches 52 nets (those of the new gates, the changed endpoints
# and the nets that lost a swept gate). The detailed router may rip up
# about as many neighbouring nets again.
[[goal]]
figure = "nets_rerouted"
max = 120
