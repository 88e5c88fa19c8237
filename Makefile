# Pothosa-PRS implementation flow
#
# Each stage reruns only when the content of its inputs changed: its stamp
# holds the sha256 of every input and output, since checkout dates mean
# nothing here. make place runs everything up to placement.

DESIGN      := prs
DESIGN_JSON ?= design.json
BUILD       ?= build/$(DESIGN)
FLOW_HOME   ?= /opt/orfs/flow
PYTHON      ?= python3
YOSYS       ?= yosys
OPENROAD    ?= openroad
CORE_SIZE   ?=

export FLOW_HOME CORE_SIZE
export BUILD_DIR := $(BUILD)

KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# The database that sign-off, the own checks and the views read
FINAL_STAGE := 8_eco
export FINAL_STAGE
KIT_LEF  := $(FLOW_HOME)/platforms/asap7/lef
IMAGE_LEFS = $(addprefix --lef $(KIT_LEF)/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
             asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
             fakeram7_64x256.lef fakeram_256x64.lef fakeram7_64x28.lef)

STAMP    := $(PYTHON) scripts/stamp.py
RUN_TCL  := $(OPENROAD) -no_init -exit
LOGS     := $(BUILD)/logs
REPORTS  := $(BUILD)/reports

DESIGN_SOURCES  = $(shell $(PYTHON) scripts/design_files.py $(DESIGN_JSON) files)
DESIGN_INCLUDES = $(shell $(PYTHON) scripts/design_files.py $(DESIGN_JSON) inc)

TOOLS    = yosys=$(shell $(YOSYS) -V | tr -c 'A-Za-z0-9.+\n' _) openroad=$(shell $(OPENROAD) -version | tr -c 'A-Za-z0-9.+\n' _)
SETTINGS = flow/setup.tcl flow/prs/setup.tcl flow/prs/layer_rc.tcl CORE_SIZE=$(CORE_SIZE) $(TOOLS)
SDC      = constraints/prs.sdc constraints/prs_common.sdc

# $(call stage,NAME,OUTPUTS,INPUTS,COMMAND)
define stage
	@mkdir -p $(LOGS) $(REPORTS)
	@if $(STAMP) check $(BUILD)/$(1).stamp $(2) -- $(3); then \
	  echo "$(1): up to date"; \
	else \
	  echo "$(1): running, log in $(LOGS)/$(1).log"; \
	  ( $(4) ) > $(LOGS)/$(1).log 2>&1 || { tail -25 $(LOGS)/$(1).log; echo "$(1): FAILED"; exit 1; }; \
	  $(STAMP) save $(BUILD)/$(1).stamp $(2) -- $(3); \
	fi
endef

.PHONY: all synth core-size floorplan pdn place-global place cts route finish extract eco signoff views \
        signoff-11 signoff-r12 views-11 views-r12 views-stages r12-vt r12-stages-vt \
        eco1 eco1-src eco1-copy eco1-stages eco1-test-release eco1-handshake \
        eco2 eco2-src eco2-copy eco2-stages eco2-test-release eco2-handshake views-13 signoff-13 \
        early-ir ci-flow ci-checks check-floorplan check-floorplan-bad clean-stamps

all: place

synth:
	$(call stage,1_synth,$(BUILD)/1_synth.v,$(DESIGN_JSON) $(DESIGN_SOURCES) flow/synth.tcl flow/abc_delay.script $(SETTINGS),DESIGN_SOURCES="$(DESIGN_SOURCES)" DESIGN_INCLUDES="$(DESIGN_INCLUDES)" $(YOSYS) -c flow/synth.tcl)

core-size: synth
	$(PYTHON) scripts/core_size.py $(REPORTS)/synth_stat.json

floorplan: synth
	$(call stage,2_floorplan,$(BUILD)/2_floorplan.odb,$(BUILD)/1_synth.v flow/floorplan.tcl flow/prs/floorplan.tcl $(SDC) $(SETTINGS),$(RUN_TCL) flow/floorplan.tcl)

pdn: floorplan
	$(call stage,3_pdn,$(BUILD)/3_pdn.odb,$(BUILD)/2_floorplan.odb flow/pdn.tcl flow/prs/pdn.tcl $(SDC) $(SETTINGS),$(RUN_TCL) flow/pdn.tcl)

place-global: pdn
	$(call stage,4_1_global,$(BUILD)/4_1_global.odb $(BUILD)/scan_chains.json,$(BUILD)/3_pdn.odb flow/place_global.tcl flow/scan.tcl $(SDC) $(SETTINGS),$(RUN_TCL) flow/place_global.tcl)

place: place-global
	$(call stage,4_place,$(BUILD)/4_place.odb,$(BUILD)/4_1_global.odb flow/place.tcl $(SDC) $(SETTINGS),$(RUN_TCL) flow/place.tcl)
	$(call stage,4_place_image,$(BUILD)/place.png,$(BUILD)/4_place.odb flow/image.tcl scripts/layout_image.py,$(RUN_TCL) flow/image.tcl && $(KLAYOUT_PYTHON) scripts/layout_image.py $(BUILD)/4_place.def $(BUILD)/place.png $(IMAGE_LEFS))

# Later stages: each reads the stage before it.
cts: place
	$(call stage,5_0_tree,$(BUILD)/5_0_tree.odb,$(BUILD)/4_place.odb flow/cts_tree.tcl flow/prs/clocks.tcl $(SDC) $(SETTINGS),$(RUN_TCL) flow/cts_tree.tcl)
	$(call stage,5_1_cts,$(BUILD)/5_1_cts.odb,$(BUILD)/5_0_tree.odb flow/cts.tcl flow/prs/clocks.tcl $(SDC) $(SETTINGS),$(RUN_TCL) flow/cts.tcl)

route: cts
	$(call stage,5_2_route,$(BUILD)/5_2_route.odb $(BUILD)/5_2_route.def,$(BUILD)/5_1_cts.odb flow/route.tcl flow/prs/clocks.tcl flow/prs/routing.tcl $(SDC) $(SETTINGS),$(RUN_TCL) flow/route.tcl)

finish: route
	$(call stage,6_final,$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v,$(BUILD)/5_2_route.odb flow/finish.tcl flow/prs/routing.tcl $(SDC) $(SETTINGS),$(RUN_TCL) flow/finish.tcl)
	$(call stage,6_gds,$(BUILD)/6_final.gds,$(BUILD)/6_final.def $(KIT_LYT) $(KIT_GDS),$(call stream,$(BUILD)/6_final.def,$(BUILD)/6_final.gds))
	$(call stage,6_image,$(BUILD)/final.png,$(BUILD)/6_final.def scripts/route_image.py,$(KLAYOUT_PYTHON) scripts/route_image.py $(BUILD)/6_final.def $(BUILD)/final.png $(IMAGE_LEFS))

extract: finish
	$(call stage,6_spef,$(BUILD)/6_final.spef,$(BUILD)/6_final.odb flow/extract.tcl $(SETTINGS),EXTRACT_STAGE=6_final $(RUN_TCL) flow/extract.tcl)

# Two ECO rounds, each on the extraction of the database before it
eco: extract
	$(call stage,7_eco,$(BUILD)/7_eco.odb $(BUILD)/7_eco.def $(BUILD)/7_eco.v,$(BUILD)/6_final.odb $(BUILD)/6_final.spef flow/eco.tcl flow/vt_swap.tcl flow/prs/clocks.tcl flow/prs/routing.tcl $(SDC) $(SETTINGS),$(RUN_TCL) flow/eco.tcl)
	$(call stage,7_spef,$(BUILD)/7_eco.spef,$(BUILD)/7_eco.odb flow/extract.tcl $(SETTINGS),EXTRACT_STAGE=7_eco $(RUN_TCL) flow/extract.tcl)
	$(call stage,7_gds,$(BUILD)/7_eco.gds,$(BUILD)/7_eco.def $(KIT_LYT) $(KIT_GDS),$(call stream,$(BUILD)/7_eco.def,$(BUILD)/7_eco.gds))
	$(call stage,8_eco,$(BUILD)/8_eco.odb $(BUILD)/8_eco.def $(BUILD)/8_eco.v,$(BUILD)/7_eco.odb $(BUILD)/7_eco.spef flow/eco2.tcl flow/prs/clocks.tcl flow/prs/routing.tcl $(SDC) $(SETTINGS),$(RUN_TCL) flow/eco2.tcl)
	$(call stage,8_spef,$(BUILD)/8_eco.spef,$(BUILD)/8_eco.odb flow/extract.tcl $(SETTINGS),EXTRACT_STAGE=8_eco $(RUN_TCL) flow/extract.tcl)
	$(call stage,8_gds,$(BUILD)/8_eco.gds,$(BUILD)/8_eco.def $(KIT_LYT) $(KIT_GDS),$(call stream,$(BUILD)/8_eco.def,$(BUILD)/8_eco.gds))
	$(call stage,8_image,$(BUILD)/final_eco.png,$(BUILD)/8_eco.def scripts/route_image.py,$(KLAYOUT_PYTHON) scripts/route_image.py $(BUILD)/8_eco.def $(BUILD)/final_eco.png $(IMAGE_LEFS))

# Release 1.1: a functional ECO on the released database. The patch in
# eco/ applies to a copy of the RTL, testbench and cases; the copy is
# synthesized as the release was, and its changed cones are built into the
# released database. These stages run in a make of their own, with BUILD
# set to the ECO's folder and RELEASED to the release's.
ECO1       ?= build/$(DESIGN)_eco1
ECO1_PATCH := eco/prs_eco1.patch
ECO_STAGE_TCL = flow/eco_patch.tcl flow/eco_registers.tcl flow/eco_scan.tcl flow/eco_finish.tcl flow/scan.tcl
RELEASED   ?= build/$(DESIGN)
ECO_LIBERTY = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*) \
              $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram*.lib)
# A database's netlist holds every flavour
ECO_LIBERTY_ALL = $(foreach flavour,LVT RVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(flavour)_SS_nldm_2*.lib*)) \
                  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram*.lib)
ECO1_COPIED = design.json $(DESIGN_SOURCES) $(wildcard tb/*.sv tb/*.svh tests/*.* tests/cases/* tests/models/* model/*.py)

eco1-src:
	@$(MAKE) --no-print-directory eco1-copy BUILD=$(ECO1)

eco1: eco eco1-src
	@$(MAKE) --no-print-directory synth BUILD=$(ECO1) DESIGN_JSON=$(ECO1)/src/design.json
	@$(MAKE) --no-print-directory eco1-stages BUILD=$(ECO1) RELEASED=$(BUILD)

# The patched testbench on the released RTL: its two new cases must fail
# there, and nothing else.
eco1-test-release: eco1-src
	$(PYTHON) scripts/eco_copy.py --design design.json --patch $(ECO1_PATCH) --out $(ECO1)/src_release_rtl --release-rtl
	-signoff run signoff/prs_eco1.toml -D source=$(ECO1)/src_release_rtl --only design,bench \
	  --out build/signoff/$(DESIGN)_eco1_release_rtl
	$(PYTHON) scripts/eco_test_release.py --report build/signoff/$(DESIGN)_eco1_release_rtl/report.json \
	  --fails run/test=fabric_reset run/test=core_reset
	$(PYTHON) scripts/check_handshake.py --rtl rtl --bench $(ECO1)/src/tests/handshake \
	  --work $(ECO1)/handshake_release_rtl --seeds 5 --expect fail

# The command crossing under random resets, clock stops and traffic, with
# ideal synchronizers and with a model of their skew and metastability
HANDSHAKE_SEEDS ?= 30
eco1-handshake: eco1-src
	$(PYTHON) scripts/check_handshake.py --rtl $(ECO1)/src/rtl --bench $(ECO1)/src/tests/handshake \
	  --work $(ECO1)/handshake --seeds $(HANDSHAKE_SEEDS)

eco1-copy:
	$(call stage,eco1_src,$(BUILD)/src/design.json,$(ECO1_COPIED) $(ECO1_PATCH) scripts/eco_copy.py,$(PYTHON) scripts/eco_copy.py --design design.json --patch $(ECO1_PATCH) --out $(BUILD)/src)

eco1-stages:
	$(call stage,eco1_patch,$(BUILD)/eco1_patch.tcl,$(RELEASED)/1_synth.v $(BUILD)/1_synth.v $(RELEASED)/8_eco.odb flow/list_instances.tcl scripts/eco_cones.py,INSTANCES_DB=$(RELEASED)/8_eco.odb INSTANCES_TXT=$(BUILD)/instances.txt $(RUN_TCL) flow/list_instances.tcl && $(PYTHON) scripts/eco_cones.py --old $(RELEASED)/1_synth.v --new $(BUILD)/1_synth.v --liberty $(ECO_LIBERTY) --instances $(BUILD)/instances.txt --patch $(BUILD)/eco1_patch.tcl)
	$(call stage,9_eco,$(BUILD)/9_eco.odb $(BUILD)/9_eco.def $(BUILD)/9_eco.v,$(RELEASED)/8_eco.odb $(RELEASED)/8_eco.spef $(BUILD)/eco1_patch.tcl $(ECO_STAGE_TCL) flow/prs/clocks.tcl flow/prs/routing.tcl $(SDC) $(SETTINGS),ECO_START=$(RELEASED)/8_eco.odb ECO_SPEF=$(RELEASED)/8_eco.spef ECO_PATCH=$(BUILD)/eco1_patch.tcl $(RUN_TCL) flow/eco_patch.tcl)
	$(call stage,eco1_chains,$(BUILD)/scan_chains.json,$(RELEASED)/scan_chains.json $(BUILD)/eco1_patch.tcl scripts/eco_chains.py,$(PYTHON) scripts/eco_chains.py --chains $(RELEASED)/scan_chains.json --patch $(BUILD)/eco1_patch.tcl --out $(BUILD)/scan_chains.json)
	$(call stage,9_spef,$(BUILD)/9_eco.spef,$(BUILD)/9_eco.odb flow/extract.tcl $(SETTINGS),EXTRACT_STAGE=9_eco $(RUN_TCL) flow/extract.tcl)
	$(call stage,9_gds,$(BUILD)/9_eco.gds,$(BUILD)/9_eco.def $(KIT_LYT) $(KIT_GDS),$(call stream,$(BUILD)/9_eco.def,$(BUILD)/9_eco.gds))
	$(call stage,9_image,$(BUILD)/final_eco1.png,$(BUILD)/9_eco.def scripts/route_image.py,$(KLAYOUT_PYTHON) scripts/route_image.py $(BUILD)/9_eco.def $(BUILD)/final_eco1.png $(IMAGE_LEFS))

# Release 1.3: a second functional ECO, on release 1.1's database. Its
# patch applies on top of release 1.1's, in a copy of its own, and the
# copy's netlist is compared with the netlist of release 1.1's database,
# which holds the first ECO's gates. The stages run in a make of
# their own, with BUILD set to the ECO's folder and RELEASED to release
# 1.1's.
ECO2        ?= build/$(DESIGN)_eco2
ECO2_PATCH  := eco/prs_eco2.patch

eco2-src:
	@$(MAKE) --no-print-directory eco2-copy BUILD=$(ECO2)

eco2: eco1 eco2-src
	@$(MAKE) --no-print-directory synth BUILD=$(ECO2) DESIGN_JSON=$(ECO2)/src/design.json
	@$(MAKE) --no-print-directory eco2-stages BUILD=$(ECO2) RELEASED=$(ECO1)

# The second patch's testbench on release 1.1's RTL: the three runs that
# gained its checks must fail there, and nothing else, and so must the
# crossing stress bench, whose STATUS reads now check busy until done.
eco2-test-release: eco1-src eco2-src
	$(PYTHON) scripts/eco_copy.py --design design.json --patch $(ECO1_PATCH) --patch $(ECO2_PATCH) \
	  --out $(ECO2)/src_release_rtl --rtl-from $(ECO1)/src
	-signoff run signoff/prs_eco2.toml -D source=$(ECO2)/src_release_rtl --only design,bench \
	  --out build/signoff/$(DESIGN)_eco2_release_rtl
	$(PYTHON) scripts/eco_test_release.py --report build/signoff/$(DESIGN)_eco2_release_rtl/report.json \
	  --fails run/test=misc run/test=bist run/test=bist_traffic
	$(PYTHON) scripts/check_handshake.py --rtl $(ECO1)/src/rtl --bench $(ECO2)/src/tests/handshake \
	  --work $(ECO2)/handshake_release_rtl --seeds 5 --expect fail

eco2-handshake: eco2-src
	$(PYTHON) scripts/check_handshake.py --rtl $(ECO2)/src/rtl --bench $(ECO2)/src/tests/handshake \
	  --work $(ECO2)/handshake --seeds $(HANDSHAKE_SEEDS)

eco2-copy:
	$(call stage,eco2_src,$(BUILD)/src/design.json,$(ECO1_COPIED) $(ECO1_PATCH) $(ECO2_PATCH) scripts/eco_copy.py,$(PYTHON) scripts/eco_copy.py --design design.json --patch $(ECO1_PATCH) --patch $(ECO2_PATCH) --out $(BUILD)/src)

eco2-stages:
	$(call stage,eco2_patch,$(BUILD)/eco2_patch.tcl,$(RELEASED)/9_eco.v $(BUILD)/1_synth.v $(RELEASED)/9_eco.odb flow/list_instances.tcl scripts/eco_cones.py,INSTANCES_DB=$(RELEASED)/9_eco.odb INSTANCES_TXT=$(BUILD)/instances.txt $(RUN_TCL) flow/list_instances.tcl && $(PYTHON) scripts/eco_cones.py --old $(RELEASED)/9_eco.v --new $(BUILD)/1_synth.v --liberty $(ECO_LIBERTY_ALL) --instances $(BUILD)/instances.txt --patch $(BUILD)/eco2_patch.tcl)
	$(call stage,10_eco,$(BUILD)/10_eco.odb $(BUILD)/10_eco.def $(BUILD)/10_eco.v $(BUILD)/eco2_scan.txt,$(RELEASED)/9_eco.odb $(RELEASED)/9_eco.spef $(BUILD)/eco2_patch.tcl $(ECO_STAGE_TCL) flow/prs/clocks.tcl flow/prs/routing.tcl $(SDC) $(SETTINGS),ECO_NAME=eco2 ECO_OUT=10_eco ECO_START=$(RELEASED)/9_eco.odb ECO_SPEF=$(RELEASED)/9_eco.spef ECO_PATCH=$(BUILD)/eco2_patch.tcl $(RUN_TCL) flow/eco_patch.tcl)
	$(call stage,eco2_chains,$(BUILD)/scan_chains.json,$(RELEASED)/scan_chains.json $(BUILD)/eco2_patch.tcl $(BUILD)/eco2_scan.txt scripts/eco_chains.py,$(PYTHON) scripts/eco_chains.py --chains $(RELEASED)/scan_chains.json --patch $(BUILD)/eco2_patch.tcl --inserted $(BUILD)/eco2_scan.txt --out $(BUILD)/scan_chains.json)
	$(call stage,10_spef,$(BUILD)/10_eco.spef,$(BUILD)/10_eco.odb flow/extract.tcl $(SETTINGS),EXTRACT_STAGE=10_eco $(RUN_TCL) flow/extract.tcl)
	$(call stage,10_gds,$(BUILD)/10_eco.gds,$(BUILD)/10_eco.def $(KIT_LYT) $(KIT_GDS),$(call stream,$(BUILD)/10_eco.def,$(BUILD)/10_eco.gds))
	$(call stage,10_image,$(BUILD)/final_eco2.png,$(BUILD)/10_eco.def scripts/route_image.py,$(KLAYOUT_PYTHON) scripts/route_image.py $(BUILD)/10_eco.def $(BUILD)/final_eco2.png $(IMAGE_LEFS))

# Release 1.2's folder and final stage, which the views and sign-off below
# need before the release's own stages further down
R12          ?= build/$(DESIGN)_r12
R12_FINAL    ?= 8_vt
R12_FINAL_TARGET = $(if $(filter 6_final,$(R12_FINAL)),r12-finish,$(if $(filter 7_eco,$(R12_FINAL)),r12-eco,r12-vt))

# Hand-off views of a routed database, each kind in an openroad session of
# its own: the abstract and netlists, Liberty for one corner a session, and
# each mode's SDC as written out on this database. The SPEF serves every
# corner, because the kit has one extraction rule set. make views builds
# them for the hand-off database (release 1.3's 10_eco; views-11 and
# views-r12 for releases 1.1 and 1.2), in a make of its own with BUILD set
# to that release's folder.
VIEW_BUILD  ?= $(ECO1)
VIEW_STAGE  ?= 9_eco
VIEW_CHAINS ?= $(ECO1)/scan_chains.json
VIEWS     = $(VIEW_BUILD)/views
FINAL     = $(VIEW_BUILD)/$(VIEW_STAGE)
VIEW_ENV  = BUILD_DIR=$(VIEW_BUILD) FINAL_STAGE=$(VIEW_STAGE)
MODE_SDC := $(SDC) constraints/prs_func.sdc constraints/prs_shift.sdc constraints/prs_capture.sdc

# $(call view_lib,CORNER) and $(call view_sdc,MODE)
view_lib = $(call stage,views_lib_$(1),$(VIEWS)/prs_$(1).lib,$(FINAL).odb $(FINAL).spef flow/views.tcl $(MODE_SDC) $(SETTINGS),$(VIEW_ENV) VIEW_STEP=liberty VIEW_CORNER=$(1) $(RUN_TCL) flow/views.tcl)
view_sdc = $(call stage,views_sdc_$(1),$(VIEWS)/prs_$(1).sdc,$(FINAL).odb $(FINAL).spef flow/views.tcl $(MODE_SDC) $(SETTINGS),$(VIEW_ENV) VIEW_STEP=sdc VIEW_MODE=$(1) $(RUN_TCL) flow/views.tcl)

views: views-13

views-11: eco1
	@$(MAKE) --no-print-directory views-stages BUILD=$(ECO1)

views-13: eco2
	@$(MAKE) --no-print-directory views-stages BUILD=$(ECO2) VIEW_BUILD=$(ECO2) VIEW_STAGE=10_eco \
	  VIEW_CHAINS=$(ECO2)/scan_chains.json

views-r12: $(R12_FINAL_TARGET)
	@$(MAKE) --no-print-directory views-stages BUILD=$(R12) VIEW_BUILD=$(R12) VIEW_STAGE=$(R12_FINAL) \
	  VIEW_CHAINS=$(R12)/scan_chains_tree.json

views-stages:
	$(call stage,views_physical,$(VIEWS)/prs.lef $(VIEWS)/prs.v $(VIEWS)/prs_physical.v,$(FINAL).odb flow/views.tcl $(SETTINGS),$(VIEW_ENV) VIEW_STEP=physical $(RUN_TCL) flow/views.tcl)
	$(call view_lib,ss)
	$(call view_lib,tt)
	$(call view_lib,ff)
	$(call view_sdc,func)
	$(call view_sdc,shift)
	$(call view_sdc,capture)
	$(call stage,views_grid,$(VIEWS)/prs_grid.rst,$(FINAL).odb scripts/grid_table.tcl,GRID_DB=$(FINAL).odb GRID_RST=$(VIEWS)/prs_grid.rst $(RUN_TCL) scripts/grid_table.tcl)
	@mkdir -p $(VIEWS)/constraints $(VIEWS)/grid
	cp $(FINAL).gds $(VIEWS)/prs.gds
	cp $(FINAL).spef $(VIEWS)/prs.spef
	cp $(VIEW_CHAINS) $(VIEWS)/scan_chains.json
	cp $(MODE_SDC) $(VIEWS)/constraints/
	cp --parents flow/pdn.tcl flow/prs/pdn.tcl $(VIEWS)/grid/

# Release 1.2: release 1.1's logic, placed, clocked and routed anew inside
# the released outline, pins, macros and grid. It starts from release 1.1's
# synthesis, and its settings are files of their own, so that the stages of
# releases 1.0 and 1.1 keep their inputs.
R12_PINS     := flow/r12/released_pins.txt
R12_SETTINGS  = $(SETTINGS) flow/r12/settings.tcl

r12-synth: eco1-src
	@$(MAKE) --no-print-directory synth BUILD=$(ECO1) DESIGN_JSON=$(ECO1)/src/design.json

r12-floorplan: r12-synth
	@$(MAKE) --no-print-directory r12-stages-floorplan BUILD=$(R12)

r12-place-global: r12-synth
	@$(MAKE) --no-print-directory r12-stages-place-global BUILD=$(R12)

r12-place: r12-synth
	@$(MAKE) --no-print-directory r12-stages-place BUILD=$(R12)

r12-cts: r12-synth
	@$(MAKE) --no-print-directory r12-stages-cts BUILD=$(R12)

r12-route: r12-synth
	@$(MAKE) --no-print-directory r12-stages-route BUILD=$(R12)

r12-stages-floorplan:
	$(call stage,2_floorplan,$(BUILD)/2_floorplan.odb,$(ECO1)/1_synth.v $(R12_PINS) flow/r12/floorplan.tcl flow/prs/floorplan.tcl $(SDC) $(R12_SETTINGS),R12_NETLIST=$(ECO1)/1_synth.v R12_PINS=$(R12_PINS) $(RUN_TCL) flow/r12/floorplan.tcl)
	$(call stage,3_pdn,$(BUILD)/3_pdn.odb,$(BUILD)/2_floorplan.odb flow/pdn.tcl flow/prs/pdn.tcl $(SDC) $(SETTINGS),$(RUN_TCL) flow/pdn.tcl)

r12-stages-place-global: r12-stages-floorplan
	$(call stage,4_1_global,$(BUILD)/4_1_global.odb $(BUILD)/scan_chains_placed.json,$(BUILD)/3_pdn.odb flow/r12/place_global.tcl flow/r12/regions.tcl flow/scan.tcl $(SDC) $(R12_SETTINGS),$(RUN_TCL) flow/r12/place_global.tcl && cp $(BUILD)/scan_chains.json $(BUILD)/scan_chains_placed.json)

r12-stages-place: r12-stages-place-global
	$(call stage,4_place,$(BUILD)/4_place.odb,$(BUILD)/4_1_global.odb flow/r12/place.tcl flow/r12/regions.tcl $(SDC) $(R12_SETTINGS),$(RUN_TCL) flow/r12/place.tcl)
	$(call stage,4_place_image,$(BUILD)/place.png,$(BUILD)/4_place.odb flow/image.tcl scripts/layout_image.py,$(RUN_TCL) flow/image.tcl && $(KLAYOUT_PYTHON) scripts/layout_image.py $(BUILD)/4_place.def $(BUILD)/place.png $(IMAGE_LEFS))

r12-stages-cts: r12-stages-place
	$(call stage,5_0_tree,$(BUILD)/5_0_tree.odb $(BUILD)/scan_chains_tree.json,$(BUILD)/4_place.odb $(BUILD)/scan_chains_placed.json flow/r12/cts_tree.tcl flow/r12/scan_order.tcl flow/r12/tree_checks.tcl flow/scan.tcl flow/prs/clocks.tcl $(SDC) $(R12_SETTINGS),$(RUN_TCL) flow/r12/cts_tree.tcl)
	$(call stage,5_1_cts,$(BUILD)/5_1_cts.odb,$(BUILD)/5_0_tree.odb flow/r12/cts.tcl flow/r12/tree_checks.tcl flow/r12/leakage.tcl flow/scan.tcl flow/prs/clocks.tcl $(SDC) $(R12_SETTINGS),$(RUN_TCL) flow/r12/cts.tcl)

r12-stages-route: r12-stages-cts
	$(call stage,5_2_route,$(BUILD)/5_2_route.odb $(BUILD)/5_2_route.def,$(BUILD)/5_1_cts.odb flow/r12/route.tcl flow/prs/clocks.tcl flow/prs/routing.tcl flow/r12/routing.tcl flow/r12/revert.tcl $(SDC) $(R12_SETTINGS),$(RUN_TCL) flow/r12/route.tcl)

# CI: the 1.2 flow through global placement, with the floorplan and scan rules
r12-ci-flow: r12-synth
	@$(MAKE) --no-print-directory r12-stages-place-global ci-checks-run check-floorplan-run BUILD=$(R12)

r12-finish: r12-synth
	@$(MAKE) --no-print-directory r12-stages-finish BUILD=$(R12)

r12-stages-finish: r12-stages-route
	$(call stage,6_final,$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v,$(BUILD)/5_2_route.odb flow/finish.tcl flow/prs/routing.tcl $(SDC) $(SETTINGS),$(RUN_TCL) flow/finish.tcl)
	$(call stage,6_spef,$(BUILD)/6_final.spef,$(BUILD)/6_final.odb flow/extract.tcl $(SETTINGS),EXTRACT_STAGE=6_final $(RUN_TCL) flow/extract.tcl)
	$(call stage,6_gds,$(BUILD)/6_final.gds,$(BUILD)/6_final.def $(KIT_LYT) $(KIT_GDS),$(call stream,$(BUILD)/6_final.def,$(BUILD)/6_final.gds))
	$(call stage,6_image,$(BUILD)/final.png,$(BUILD)/6_final.def scripts/route_image.py,$(KLAYOUT_PYTHON) scripts/route_image.py $(BUILD)/6_final.def $(BUILD)/final.png $(IMAGE_LEFS))

# Repair on the routed database's own extraction, release 1.0's first ECO
# round as it is
r12-eco: r12-synth
	@$(MAKE) --no-print-directory r12-stages-eco BUILD=$(R12)

r12-stages-eco: r12-stages-finish
	$(call stage,7_eco,$(BUILD)/7_eco.odb $(BUILD)/7_eco.def $(BUILD)/7_eco.v,$(BUILD)/6_final.odb $(BUILD)/6_final.spef flow/eco.tcl flow/vt_swap.tcl flow/prs/clocks.tcl flow/prs/routing.tcl $(SDC) $(SETTINGS),$(RUN_TCL) flow/eco.tcl)
	$(call stage,7_spef,$(BUILD)/7_eco.spef,$(BUILD)/7_eco.odb flow/extract.tcl $(SETTINGS),EXTRACT_STAGE=7_eco $(RUN_TCL) flow/extract.tcl)
	$(call stage,7_gds,$(BUILD)/7_eco.gds,$(BUILD)/7_eco.def $(KIT_LYT) $(KIT_GDS),$(call stream,$(BUILD)/7_eco.def,$(BUILD)/7_eco.gds))
	$(call stage,7_image,$(BUILD)/final_eco.png,$(BUILD)/7_eco.def scripts/route_image.py,$(KLAYOUT_PYTHON) scripts/route_image.py $(BUILD)/7_eco.def $(BUILD)/final_eco.png $(IMAGE_LEFS))

# Flavour swaps on the finished database and its extraction: setup on
# release 1.2's own target, leakage where the slack allows, slew drivers.
# Release 1.0's ECO round (7_eco above) repairs on global route parasitics,
# which on release 1.2 read 50 to 60 ps kinder than extraction; it is kept
# to be run by hand and is not on the path to sign-off.
r12-vt: r12-synth
	@$(MAKE) --no-print-directory r12-stages-vt BUILD=$(R12)

r12-stages-vt: r12-stages-finish
	$(call stage,8_vt,$(BUILD)/8_vt.odb $(BUILD)/8_vt.def $(BUILD)/8_vt.v,$(BUILD)/6_final.odb $(BUILD)/6_final.spef flow/r12/vt_route.tcl flow/r12/leakage.tcl flow/prs/clocks.tcl flow/prs/routing.tcl $(SDC) $(SETTINGS),VT_START=6_final $(RUN_TCL) flow/r12/vt_route.tcl)
	$(call stage,8_spef,$(BUILD)/8_vt.spef,$(BUILD)/8_vt.odb flow/extract.tcl $(SETTINGS),EXTRACT_STAGE=8_vt $(RUN_TCL) flow/extract.tcl)
	$(call stage,8_gds,$(BUILD)/8_vt.gds,$(BUILD)/8_vt.def $(KIT_LYT) $(KIT_GDS),$(call stream,$(BUILD)/8_vt.def,$(BUILD)/8_vt.gds))
	$(call stage,8_image,$(BUILD)/final_vt.png,$(BUILD)/8_vt.def scripts/route_image.py,$(KLAYOUT_PYTHON) scripts/route_image.py $(BUILD)/8_vt.def $(BUILD)/final_vt.png $(IMAGE_LEFS))

# Clock tree figures of a 1.2 database: TREE_STAGE=5_1_cts on placement
# parasitics, or a routed stage with its extraction
TREE_STAGE ?= 5_1_cts
r12-tree-report:
	BUILD_DIR=$(R12) TREE_DB=$(R12)/$(TREE_STAGE).odb $(if $(wildcard $(R12)/$(TREE_STAGE).spef),TREE_SPEF=$(R12)/$(TREE_STAGE).spef) \
	  $(RUN_TCL) flow/report_tree.tcl | grep '^tree:' | tee $(R12)/reports/tree_$(TREE_STAGE).rpt

# Outline, macros and supply wires of the 1.2 database against release 1.1's
r12-check-abstract:
	@mkdir -p $(R12)/logs
	ABSTRACT_DB=$(ECO1)/9_eco.odb ABSTRACT_TXT=$(R12)/abstract_released.txt $(RUN_TCL) flow/r12/abstract_facts.tcl > $(R12)/logs/abstract_released.log 2>&1
	ABSTRACT_DB=$(R12)/$(R12_FINAL).odb ABSTRACT_TXT=$(R12)/abstract_final.txt $(RUN_TCL) flow/r12/abstract_facts.tcl > $(R12)/logs/abstract_final.log 2>&1
	$(PYTHON) scripts/check_abstract.py --released $(R12)/abstract_released.txt --new $(R12)/abstract_final.txt

r12-check-abstract-bad:
	$(call reject,check-abstract,$(wildcard tests/layout_cases/abstract_bad_*.json),$(PYTHON) scripts/check_abstract.py --case $$case)

# The released pin shapes, written from release 1.1's database; make
# r12-pins-check compares the committed list with a new one.
r12-pins: eco1
	PINS_DB=$(ECO1)/9_eco.odb PINS_TXT=$(R12_PINS) $(RUN_TCL) flow/r12/pins.tcl

r12-pins-check: eco1
	@mkdir -p $(R12)
	@PINS_DB=$(ECO1)/9_eco.odb PINS_TXT=$(R12)/released_pins.txt $(RUN_TCL) flow/r12/pins.tcl > /dev/null
	@cmp $(R12_PINS) $(R12)/released_pins.txt && echo "r12-pins-check: the committed pin list is release 1.1's"

# GDS from a DEF with KLayout, the kit's .lyt and the cells' GDS. The .lyt
# names its LEFs relative to the DEF's folder, so one is written beside
# each DEF: from elsewhere the signal vias are silently lost. The SRAMs
# have no layout, so their cells stay empty.
KIT       := $(FLOW_HOME)/platforms/asap7
KIT_LYT   := $(KIT)/KLayout/asap7.lyt
KIT_GDS   := $(foreach flavour,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
KIT_LEFS  := $(addprefix $(KIT_LEF)/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
             asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
             fakeram7_64x256.lef fakeram_256x64.lef fakeram7_64x28.lef)
KLAYOUT   ?= klayout

# $(call stream,DEF,GDS)
stream = $(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_LYT) \
	  --output $(dir $(1))klayout.lyt --reference-dir $(dir $(1)) --lef-files $(KIT_LEFS) && \
	GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=$(DESIGN) -rd in_def=$$(realpath $(1)) \
	  -rd in_files="$(KIT_GDS)" -rd seal_file= -rd out_file=$(2) \
	  -rd tech_file=$(dir $(1))klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py

# Everything from a clean checkout to GDS, release 1.0 and its ECO, then
# both sign-offs and the project's own checks on both databases. A whole
# sign-off peaks near 30 GB, so the two run one after the other, each with
# its database's own checks beside it (make -k); two side by side with the
# checks were killed by the out-of-memory handler on the 48 GB machine.
# Everything runs to the end, and the target fails if anything failed.
SIGNOFF_OUT  ?= build/signoff/$(DESIGN)
SIGNOFF_ECO1_OUT ?= build/signoff/$(DESIGN)_eco1
SIGNOFF_ARGS ?=
SIGNOFF_ECO1_ARGS ?= $(SIGNOFF_ARGS)
ECO1_CHECKS = FINAL_DB=$(ECO1)/9_eco SCAN_CHAINS=$(ECO1)/scan_chains.json \
              SIZE_FLOORPLAN_DB=$(RELEASED)/2_floorplan.odb RESET_X_DESIGN=$(ECO1)/src/design.json \
              CHECKS=build/checks_eco1 VIEWS=$(ECO1)/views

# Every release that is built from the last one: 1.0 and 1.1, then 1.3
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-11 || status=1; \
	$(MAKE) --no-print-directory signoff-13 || status=1; \
	exit $$status

signoff-11: eco1 views-11 eco1-handshake
	@mkdir -p $(LOGS); status=0; \
	$(MAKE) -k checks-database SCAN_STAGE=final > $(LOGS)/checks_final.log 2>&1 & checks=$$!; \
	signoff run signoff/prs.toml --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	wait $$checks || { status=1; echo "own checks of release 1.0: FAILED"; }; \
	$(MAKE) -k checks SCAN_STAGE=final $(ECO1_CHECKS) > $(LOGS)/checks_eco1.log 2>&1 & checks_eco1=$$!; \
	signoff run signoff/prs_eco1.toml --out $(SIGNOFF_ECO1_OUT) $(SIGNOFF_ECO1_ARGS) || status=1; \
	wait $$checks_eco1 || { status=1; echo "own checks of the ECO: FAILED"; }; \
	echo "own checks of release 1.0, from $(LOGS)/checks_final.log:"; cat $(LOGS)/checks_final.log; \
	echo "own checks of the ECO, from $(LOGS)/checks_eco1.log:"; cat $(LOGS)/checks_eco1.log; \
	exit $$status

# Release 1.3: the second ECO's sign-off, with its own checks beside it
SIGNOFF_ECO2_OUT  ?= build/signoff/$(DESIGN)_eco2
SIGNOFF_ECO2_ARGS ?= $(SIGNOFF_ARGS)
ECO2_CHECKS = FINAL_DB=$(ECO2)/10_eco SCAN_CHAINS=$(ECO2)/scan_chains.json \
              SIZE_FLOORPLAN_DB=$(RELEASED)/2_floorplan.odb RESET_X_DESIGN=$(ECO2)/src/design.json \
              CHECKS=build/checks_eco2 VIEWS=$(ECO2)/views

signoff-13: eco2 views-13 eco2-handshake
	@mkdir -p $(LOGS); status=0; \
	$(MAKE) -k checks SCAN_STAGE=final $(ECO2_CHECKS) > $(LOGS)/checks_eco2.log 2>&1 & checks=$$!; \
	signoff run signoff/prs_eco2.toml --out $(SIGNOFF_ECO2_OUT) $(SIGNOFF_ECO2_ARGS) || status=1; \
	wait $$checks || { status=1; echo "own checks of release 1.3: FAILED"; }; \
	echo "own checks of release 1.3, from $(LOGS)/checks_eco2.log:"; cat $(LOGS)/checks_eco2.log; \
	exit $$status

# Release 1.2: its database from a clean checkout, its views, its sign-off
# with the project's own checks beside it, and the checks that the outline,
# pins, macros and grid are release 1.1's. Release 1.1's database is built
# for the [frozen] start.
SIGNOFF_R12_OUT  ?= build/signoff/$(DESIGN)_r12
SIGNOFF_R12_ARGS ?= --record
R12_CHECKS = FINAL_DB=$(R12)/$(R12_FINAL) SCAN_CHAINS=$(R12)/scan_chains_tree.json \
             SIZE_FLOORPLAN_DB=$(R12)/2_floorplan.odb RESET_X_DESIGN=$(ECO1)/src/design.json \
             CHECKS=build/checks_r12 VIEWS=$(R12)/views BUILD=$(R12)

signoff-r12: eco1 $(R12_FINAL_TARGET) views-r12
	@mkdir -p $(R12)/logs; status=0; \
	$(MAKE) -k checks SCAN_STAGE=final $(R12_CHECKS) > $(R12)/logs/checks_r12.log 2>&1 & checks=$$!; \
	signoff run signoff/prs_r12.toml -D final=$(R12_FINAL) --out $(SIGNOFF_R12_OUT) $(SIGNOFF_R12_ARGS) || status=1; \
	wait $$checks || { status=1; echo "own checks of release 1.2: FAILED"; }; \
	$(MAKE) r12-check-abstract r12-pins-check > $(R12)/logs/checks_abstract.log 2>&1 || { status=1; echo "outline, macros, grid or pins not as released: FAILED"; }; \
	echo "own checks of release 1.2, from $(R12)/logs/checks_r12.log:"; cat $(R12)/logs/checks_r12.log; \
	cat $(R12)/logs/checks_abstract.log; \
	exit $$status

# Static IR on the floorplan's grid, fed only at the bump landing areas, with
# the load spread over the placed cells by area
early-ir: place
	$(call stage,early_power,$(REPORTS)/early_power.rpt $(REPORTS)/early_power_macros.rpt,$(BUILD)/4_place.odb flow/early_power.tcl $(SDC) $(SETTINGS),$(RUN_TCL) flow/early_power.tcl)
	$(call stage,early_ir,$(REPORTS)/early_ir_load.txt $(REPORTS)/early_ir_VDD.sp $(REPORTS)/early_ir_VSS.sp,$(BUILD)/4_place.odb $(REPORTS)/early_power.rpt $(REPORTS)/early_power_macros.rpt flow/early_ir.tcl $(SETTINGS),$(RUN_TCL) flow/early_ir.tcl)
	$(PYTHON) scripts/ir_split.py $(REPORTS) | tee $(REPORTS)/early_ir.rpt
	@grep -q "early-ir: WITHIN BUDGET" $(REPORTS)/early_ir.rpt

# CI: the flow through global placement and its checks
ci-flow: place-global ci-checks check-floorplan

ci-checks: place-global ci-checks-run

ci-checks-run:
	$(call stage,ci_checks,$(REPORTS)/ci_checks.rpt,$(BUILD)/4_1_global.odb flow/ci_checks.tcl $(SDC) $(SETTINGS),$(RUN_TCL) flow/ci_checks.tcl)
	@cat $(REPORTS)/ci_checks.rpt
	@if grep -E '^\[WARNING STA-0[0-9]+\].*(not found|no valid objects)' $(LOGS)/ci_checks.log; then \
	  echo "ci-checks: FAILED, a constraint matches nothing"; exit 1; fi
	@grep -q '^ci-checks: PASS' $(REPORTS)/ci_checks.rpt

# The placed facts come from global placement in CI, or from PLACED_DB.
PLACED_DB ?= $(BUILD)/4_1_global.odb
check-floorplan: place-global check-floorplan-run

check-floorplan-run:
	@FACTS_DB=$(BUILD)/2_floorplan.odb FACTS_JSON=$(BUILD)/floorplan_facts.json \
	  $(RUN_TCL) flow/facts.tcl > $(LOGS)/facts_floorplan.log 2>&1 || { tail -20 $(LOGS)/facts_floorplan.log; exit 1; }
	@FACTS_DB=$(PLACED_DB) FACTS_JSON=$(BUILD)/placed_facts.json \
	  $(RUN_TCL) flow/facts.tcl > $(LOGS)/facts_placed.log 2>&1 || { tail -20 $(LOGS)/facts_placed.log; exit 1; }
	$(PYTHON) scripts/check_floorplan.py --floorplan $(BUILD)/floorplan_facts.json \
	  --placed $(BUILD)/placed_facts.json --chains $(BUILD)/scan_chains.json

# The check must reject every bad case kept in tests/cases.
check-floorplan-bad:
	@status=0; log=$(or $(TMPDIR),/tmp)/check_floorplan_bad.log; \
	for case in tests/cases/floorplan_bad*.json; do \
	  expect=$$($(PYTHON) -c "import json,sys; print(json.load(open(sys.argv[1]))['expect'])" $$case); \
	  if $(PYTHON) scripts/check_floorplan.py --case $$case > $$log 2>&1; then \
	    echo "$$case: accepted, but must be rejected for $$expect"; status=1; \
	  elif grep -q "^FAIL $$expect:" $$log; then \
	    echo "$$case: rejected: $$(grep -m1 "^FAIL $$expect:" $$log)"; \
	  else \
	    echo "$$case: rejected, but not for $$expect:"; cat $$log; status=1; \
	  fi; \
	done; exit $$status

clean-stamps:
	rm -f $(BUILD)/*.stamp

# Own sign-off scripts: scan shift, reset X, size, macro hold
include checks.mk
