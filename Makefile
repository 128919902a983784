# ============================================================================
# Makefile  Build, test and sign-off entry points
# ============================================================================

SHELL      := /bin/bash
NUM_CORES  ?= 4
BUILD      := build
export NUM_CORES

.PHONY: ci-scan all ci ci-layout ci-function model signoff-function signoff-early picture picture-routed port top signoff \
        signoff-port signoff-top

all: ci

include tb/tb.mk
include flow/flow.mk
include flow/handoff.mk
include scripts/scripts.mk
include tb/scan/scan.mk

# ---------------------------------------------------------------------------
# Sign-off groups run in CI
# ---------------------------------------------------------------------------
# Function checks of both levels, mutants included
signoff-function:
	signoff run signoff/cad_top.toml --only lock,design,bench,mutants
	signoff run signoff/cad_port.toml --only lock,design,bench,mutants

signoff-early: $(BUILD)/cad_port/3_place.odb $(BUILD)/cad_top/1_synth.v
	signoff run signoff/cad_port.toml --early $(BUILD)/cad_port/3_place.odb
	signoff run signoff/cad_top.toml --early $(BUILD)/cad_top/1_synth.v

# ---------------------------------------------------------------------------
# Both levels to GDS and the whole sign-off
# ---------------------------------------------------------------------------
# The partition is signed off first, because the top's check of its levels
# reads the partition's own run.
port: final-port views-port
top: port final-top

# Sign-off runs at a fixed number of cores, so that a run repeats exactly;
# SIGNOFF_FLAGS adds --record or --release.
SIGNOFF_JOBS  ?= 8
SIGNOFF_FLAGS ?=

signoff-port: port
	signoff run signoff/cad_port.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top: top signoff-port
	signoff run signoff/cad_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff: signoff-top
	$(MAKE) own-scripts
	$(MAKE) scan-port scan-top

# ---------------------------------------------------------------------------
# Protocol models, outside CI
# ---------------------------------------------------------------------------
model:
	$(MAKE) -C model/murphi

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
# The layout checks and the function checks share no files, so they run
# side by side, each target's output kept together in the log.
ci:
	$(MAKE) -j2 --output-sync=target ci-layout ci-function

ci-layout: ci-flow ci-floorplan-check floorplan-check-top signoff-early own-scripts-bad ci-scan sources-top

ci-function: model-test signoff-function coverage fourstate bench-bad

# The placed partition already carries its stitched chains, so CI shifts
# through them and through a copy with one link broken.
ci-scan: $(BUILD)/cad_port/3_place.odb
	env BLOCK=cad_port STAGE=3_place $(OPENROAD) -no_init -threads $(NUM_CORES) -exit flow/lib/netlist.tcl
	$(MAKE) scan-port scan-bad SCAN_PORT_NETLIST=$(BUILD)/cad_port/3_place.v

# ---------------------------------------------------------------------------
# Layout picture for the README
# ---------------------------------------------------------------------------
# Pictures of both routed layouts, from their GDS.
picture-routed: $(BUILD)/cad_port/7_final.gds $(BUILD)/cad_top/$(TOP_FINAL_STAGE).gds
	klayout -zz -r scripts/gds_picture.py -rd gds=$(BUILD)/cad_port/7_final.gds \
	  -rd png=doc/images/cad_port_routed.png -rd width=1000
	klayout -zz -r scripts/gds_picture.py -rd gds=$(BUILD)/cad_top/$(TOP_FINAL_STAGE).gds \
	  -rd png=doc/images/cad_top_routed.png -rd width=1600

picture: $(BUILD)/cad_port/3_place.odb
	openroad -python -exit scripts/layout_picture.py $< $(BUILD)/cad_port/place_boxes.txt
	klayout -zz -r scripts/layout_picture.py -rd boxes=$(BUILD)/cad_port/place_boxes.txt -rd png=doc/images/cad_port_placed.png
