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

# Everything but the patched logic stays as in release 1.1.
[frozen]
start = "build/prs_eco1/9_eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = []
reason = ""
