# Sign-off configuration of release 1.3: the second functional ECO, on
# release 1.1's database. START goes into the port register with its beat,
# a start beat taken before a BIST drain has its slice finished, and STATUS
# shows busy until it shows done.
include = ["signoff/prs.limits.toml", "signoff/prs_common.toml"]
design = "$source/design.json"
patience = 4

# The copy with both patches. The testbench's new runs are run against
# release 1.1's RTL with -D source=build/prs_eco2/src_release_rtl
# (make eco2-test-release).
[vars]
source = "build/prs_eco2/src"

[files]
synth = "build/prs_eco2/1_synth.v"
odb = "build/prs_eco2/10_eco.odb"
gds = "build/prs_eco2/10_eco.gds"

# Everything but the patched logic stays as in release 1.1. The 15 added
# registers and the three copies of the port register's clock gate join
# the clock tree, and the ten gates listed are the old cones of the two
# changed endpoints and the buffers of the START outputs, which drive
# nothing once the new registers take their loads, and are swept.
[frozen]
start = "build/prs_eco1/9_eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_ahb.busy_q$_DFF_P_", "u_ingress.beat_offset*$_DFF_P_", "u_ingress.beat_state*$_DFF_P_",
          "u_ingress.beat_width*$_DFF_P_", "eco2_u_ingress_u_port_icg_u_cell_copy*",
          "_68613_", "_68615_", "_68616_", "_68618_", "_94144_",
          "place11644", "place11646", "place11647", "place11648", "place11649"]
reason = "registers added by the patch, clock gate copies that clock the START registers near their loads, and dead gates of the changed endpoints' old cones and of the START outputs, removed by the ECO"

# Bounds from the patch itself, written before the ECO's sign-off run: 15
# registers and 10 gates, at most one inverter for each of the 14 inserted
# registers, at most three clock gate copies, and at most one hold buffer on
# each new register's D and SI and on the scan input that each drives.
[[goal]]
figure = "cells_added"
max = 87

# The patch touches the nets of its new cells, the two changed endpoints
# and the START outputs. A trial of the stage on the same patch routed 108
# again, and the router may rip up about as many neighbours.
[[goal]]
figure = "nets_rerouted"
max = 216
