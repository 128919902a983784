# ============================================================================
# flow.mk  Synthesis, floorplan and placement of both levels
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
PYTHON    ?= python3
YOSYS     ?= yosys
OPENROAD  ?= openroad

export FLOW_HOME NUM_CORES

# Every stage target is forced, and stage.py reruns the tool only when the
# hash of the stage's inputs differs from its stamp.
STAGE     = $(PYTHON) flow/lib/stage.py
STAGE_ENV = --env FLOW_HOME NUM_CORES
RUN_OR    = $(OPENROAD) -no_init -threads $(NUM_CORES) -exit

KIT_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIB_CACHE   = build/flow/lib
RTL_FILES   = $(sort $(wildcard rtl/*.sv))
FLOW_LIB    = flow/lib/kit.tcl flow/lib/stage.tcl flow/lib/checks.tcl flow/lib/scan.tcl

PORT_DIR = build/cad_port
TOP_DIR  = build/cad_top

.PHONY: FORCE flow-libs synth-port floorplan-port shift-sdc-port gpl-port \
        place-port cts-port grt-port route-port final-port abstract-port views-port early-views-port synth-top \
        floorplan-top sdc-top sources-top place-top cts-top grt-top route-top final-top eco-top ci-flow \
        ci-floorplan-check floorplan-check floorplan-check-bad pin-order-check-bad floorplan-check-top

# ----------------------------------------------------------------------------
# Run-time copies of the kit's compressed Liberty
# ----------------------------------------------------------------------------
# The SS, TT and FF views are unpacked once, and every tool reads the copies.
KIT_GZ = $(foreach group,AO_%_211120 INVBUF_%_220122 OA_%_211120 SIMPLE_%_211120,\
           $(foreach vt,LVT RVT SLVT,$(foreach corner,SS TT FF,\
             $(subst %,$(vt)_$(corner)_nldm,asap7sc7p5t_$(group)).lib)))
KIT_UNPACKED = $(addprefix $(LIB_CACHE)/,$(KIT_GZ))

flow-libs: $(KIT_UNPACKED)

$(LIB_CACHE)/%.lib: $(KIT_LIB_DIR)/%.lib.gz
	@mkdir -p $(LIB_CACHE)
	gzip -dc $< > $@.part && mv $@.part $@

# ----------------------------------------------------------------------------
# Partition cad_port
# ----------------------------------------------------------------------------
PORT_SETUP = flow/cad_port/setup.tcl
PORT_RTL   = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/cad_port.json"))["files"]))')
PORT_SDC   = $(wildcard constraints/cad_port/*.sdc constraints/common/*.sdc)

synth-port: $(PORT_DIR)/1_synth.v
$(PORT_DIR)/1_synth.v: FORCE | $(KIT_UNPACKED)
	@$(STAGE) --stamp $(PORT_DIR)/stamps/1_synth --log $(PORT_DIR)/logs/1_synth.log \
	  --inputs $(PORT_RTL) flow/lib/synth.tcl flow/lib/kit.tcl $(PORT_SETUP) \
	  --outputs $@ $(STAGE_ENV) -- \
	  env BLOCK=cad_port $(YOSYS) -q -l $(PORT_DIR)/logs/1_synth.yosys.log -c flow/lib/synth.tcl
	@$(PYTHON) flow/lib/cells.py $(PORT_DIR)/reports/synth_stat.json cad_port

floorplan-port: $(PORT_DIR)/2_floorplan.odb
$(PORT_DIR)/2_floorplan.odb: $(PORT_DIR)/1_synth.v FORCE
	@$(STAGE) --stamp $(PORT_DIR)/stamps/2_floorplan --log $(PORT_DIR)/logs/2_floorplan.log \
	  --inputs $< $(FLOW_LIB) flow/lib/pins.tcl flow/lib/grid.tcl flow/cad_port/pins.order $(PORT_SETUP) \
	    flow/cad_port/floorplan.tcl $(PORT_SDC) \
	  --outputs $@ $(STAGE_ENV) -- \
	  env BLOCK=cad_port $(RUN_OR) flow/cad_port/floorplan.tcl

# The floorplan stage holds the functional constraints to the design, and
# this one the shift constraints.
shift-sdc-port: $(PORT_DIR)/2_floorplan.odb
	@$(STAGE) --stamp $(PORT_DIR)/stamps/2_shift_sdc --log $(PORT_DIR)/logs/2_shift_sdc.log \
	  --inputs $< $(FLOW_LIB) flow/lib/check_sdc.tcl $(PORT_SETUP) $(PORT_SDC) $(STAGE_ENV) -- \
	  env BLOCK=cad_port MODE=shift $(RUN_OR) flow/lib/check_sdc.tcl

# The top takes the partition as a macro. Its abstract comes from the
# floorplan, which already fixes the outline and pins and blocks every layer
# up to M6, so the top can be floorplanned early. The timing views come from
# the routed partition, one corner a session.
abstract-port: $(PORT_DIR)/cad_port.lef
$(PORT_DIR)/cad_port.lef: $(PORT_DIR)/2_floorplan.odb FORCE
	@$(STAGE) --stamp $(PORT_DIR)/stamps/abstract --log $(PORT_DIR)/logs/abstract.log \
	  --inputs $< $(FLOW_LIB) flow/lib/abstract.tcl $(PORT_SETUP) \
	  --outputs $@ $(STAGE_ENV) -- \
	  env BLOCK=cad_port $(RUN_OR) flow/lib/abstract.tcl

# The final views hold both modes, from their own constraints.
VIEW_SDC  = constraints/views/cad_port.sdc
PORT_LIBS = $(foreach corner,SS TT FF,$(PORT_DIR)/cad_port_$(corner).lib)
views-port: $(PORT_LIBS)
$(PORT_DIR)/cad_port_%.lib: $(PORT_DIR)/7_final.odb FORCE
	@$(STAGE) --stamp $(PORT_DIR)/stamps/views_$* --log $(PORT_DIR)/logs/views_$*.log \
	  --inputs $< $(PORT_DIR)/7_final.spef $(FLOW_LIB) flow/lib/views.tcl $(PORT_SETUP) $(PORT_SDC) $(VIEW_SDC) \
	  --outputs $@ $(STAGE_ENV) -- \
	  env BLOCK=cad_port CORNER=$* TIMING_VIEW=1 $(RUN_OR) flow/lib/views.tcl

# Early views from the partition's global-route stage, with routed-estimate
# parasitics, let the top be placed, given its trees and routed while the
# partition is still being routed. The top's ECO round and sign-off read the
# final views.
EARLY_ROOT  = build/early
EARLY_DIR   = $(EARLY_ROOT)/cad_port
EARLY_VIEWS = $(foreach corner,SS TT FF,$(EARLY_DIR)/cad_port_$(corner).lib) $(EARLY_DIR)/cad_port.lef
early-views-port: $(EARLY_VIEWS)
$(EARLY_DIR)/cad_port_%.lib: $(PORT_DIR)/5_1_grt.odb FORCE
	@$(STAGE) --stamp $(EARLY_DIR)/stamps/views_$* --log $(EARLY_DIR)/logs/views_$*.log \
	  --inputs $< $(FLOW_LIB) flow/lib/views.tcl $(PORT_SETUP) $(PORT_SDC) \
	  --outputs $@ $(STAGE_ENV) -- \
	  env BLOCK=cad_port CORNER=$* TIMING_VIEW=1 VIEW_STAGE=5_1_grt VIEW_DIR=$(EARLY_DIR) \
	    $(RUN_OR) flow/lib/views.tcl

$(EARLY_DIR)/cad_port.lef: $(PORT_DIR)/cad_port.lef
	@mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# Top cad_top
# ----------------------------------------------------------------------------
TOP_SETUP = flow/cad_top/setup.tcl
TOP_SDC   = $(wildcard constraints/cad_top/*.sdc constraints/common/*.sdc)

synth-top: $(TOP_DIR)/1_synth.v
$(TOP_DIR)/1_synth.v: FORCE | $(KIT_UNPACKED)
	@$(STAGE) --stamp $(TOP_DIR)/stamps/1_synth --log $(TOP_DIR)/logs/1_synth.log \
	  --inputs $(RTL_FILES) flow/lib/synth.tcl flow/lib/kit.tcl $(TOP_SETUP) \
	  --outputs $@ $(STAGE_ENV) -- \
	  env BLOCK=cad_top $(YOSYS) -q -l $(TOP_DIR)/logs/1_synth.yosys.log -c flow/lib/synth.tcl
	@$(PYTHON) flow/lib/cells.py $(TOP_DIR)/reports/synth_stat.json cad_top

floorplan-top: $(TOP_DIR)/2_floorplan.odb
$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/1_synth.v $(PORT_DIR)/cad_port.lef FORCE
	@$(STAGE) --stamp $(TOP_DIR)/stamps/2_floorplan --log $(TOP_DIR)/logs/2_floorplan.log \
	  --inputs $(TOP_DIR)/1_synth.v $(PORT_DIR)/cad_port.lef $(FLOW_LIB) flow/lib/pins.tcl \
	    flow/lib/grid.tcl flow/cad_top/pins.order $(TOP_SETUP) flow/cad_top/floorplan.tcl $(TOP_SDC) \
	  --outputs $@ $(STAGE_ENV) -- \
	  env BLOCK=cad_top $(RUN_OR) flow/cad_top/floorplan.tcl

# Both modes' constraints on the top floorplan. Until the partition has its
# own Liberty, endpoints behind its pins are not judged.
sdc-top: $(TOP_DIR)/2_floorplan.odb
	@for mode in func shift; do \
	  $(STAGE) --stamp $(TOP_DIR)/stamps/2_sdc_$$mode --log $(TOP_DIR)/logs/2_sdc_$$mode.log \
	    --inputs $< $(FLOW_LIB) flow/lib/check_sdc.tcl $(TOP_SETUP) $(TOP_SDC) $(STAGE_ENV) -- \
	    env BLOCK=cad_top MODE=$$mode $(RUN_OR) flow/lib/check_sdc.tcl || exit 1; \
	done

# The bump feed points for sign-off's IR check follow the top's M9 rails.
# The committed copy must equal the one made from the current floorplan.
sources-top: $(TOP_DIR)/2_floorplan.odb
	$(OPENROAD) -python -no_init -exit scripts/bump_sources.py $< $(TOP_DIR)/sources.toml
	diff -q $(TOP_DIR)/sources.toml signoff/cad_top.sources.toml

# ----------------------------------------------------------------------------
# Placement to GDS, the same stages at both levels
# ----------------------------------------------------------------------------
# $(call back_end,LEVEL,DIR,SETUP,SDC,CLOCK_SCRIPT,EXTRA_VIEWS,CLOCK_LIBRARY,
#        ECO_VIEWS,EARLY_ENV,ECO_SCRIPTS,FINAL_SCRIPTS,ROUTE_SCRIPT,POST_ROUTE)
# At the top, placement to the routed database read the partition's early
# views (EARLY_ENV), and the ECO round reads its final ones (ECO_VIEWS).
# A level with its own ECO_SCRIPTS runs the first of them, given the
# OpenROAD command, in place of flow/lib/eco.tcl, and the rest are its inputs.
# FINAL_SCRIPTS stand in the same way for flow/lib/vt_trim.tcl in 7_final.
# ROUTE_SCRIPT stands in for flow/lib/global_route.tcl in 5_1_grt.
# A level with a POST_ROUTE stage (the top's 7_3_eco, below) gives its name
# as the thirteenth argument, and 7_final starts from it.
define back_end
$(2)/3_1_gpl.odb: $(2)/2_floorplan.odb FORCE
	@$$(STAGE) --stamp $(2)/stamps/3_1_gpl --log $(2)/logs/3_1_gpl.log \
	  --inputs $$< $$(FLOW_LIB) flow/lib/global_place.tcl $(3) $(4) \
	  --outputs $$@ $$(STAGE_ENV) -- \
	  env BLOCK=$(1) $(9) $$(RUN_OR) flow/lib/global_place.tcl

$(2)/3_place.odb: $(2)/3_1_gpl.odb FORCE
	@$$(STAGE) --stamp $(2)/stamps/3_place --log $(2)/logs/3_place.log \
	  --inputs $$< $$(FLOW_LIB) flow/lib/place.tcl $(3) $(4) \
	  --outputs $$@ $$(STAGE_ENV) -- \
	  env BLOCK=$(1) $(9) $$(RUN_OR) flow/lib/place.tcl

$(2)/4_1_cts.odb: $(2)/3_place.odb FORCE
	@$$(STAGE) --stamp $(2)/stamps/4_1_cts --log $(2)/logs/4_1_cts.log \
	  --inputs $$< $$(FLOW_LIB) $(5) $(7) flow/lib/corners.tcl flow/lib/clock_balance.tcl $(3) $(4) \
	  --outputs $$@ $$(STAGE_ENV) -- \
	  env BLOCK=$(1) $(9) $$(RUN_OR) $(5)

$(2)/4_cts.odb: $(2)/4_1_cts.odb FORCE
	@$$(STAGE) --stamp $(2)/stamps/4_cts --log $(2)/logs/4_cts.log \
	  --inputs $$< $$(FLOW_LIB) flow/lib/shift_hold.tcl flow/lib/corners.tcl $(3) $(4) \
	  --outputs $$@ $$(STAGE_ENV) -- \
	  env BLOCK=$(1) $(9) $$(RUN_OR) flow/lib/shift_hold.tcl

$(2)/5_1_grt.odb: $(2)/4_cts.odb FORCE
	@$$(STAGE) --stamp $(2)/stamps/5_1_grt --log $(2)/logs/5_1_grt.log \
	  --inputs $$< $$(FLOW_LIB) flow/lib/global_route.tcl flow/lib/corners.tcl $(3) $(4) $(12) \
	  --outputs $$@ $$(STAGE_ENV) -- \
	  env BLOCK=$(1) $(9) $$(RUN_OR) $(if $(12),$(12),flow/lib/global_route.tcl)

$(2)/5_2_route.odb: $(2)/5_1_grt.odb FORCE
	@$$(STAGE) --stamp $(2)/stamps/5_2_route --log $(2)/logs/5_2_route.log \
	  --inputs $$< $$(FLOW_LIB) flow/lib/detail_route.tcl $(3) \
	  --outputs $$@ $$(STAGE_ENV) -- \
	  env BLOCK=$(1) $(9) $$(RUN_OR) flow/lib/detail_route.tcl

$(2)/6_final.odb: $(2)/5_2_route.odb FORCE
	@$$(STAGE) --stamp $(2)/stamps/6_final --log $(2)/logs/6_final.log \
	  --inputs $$< $$(FLOW_LIB) flow/lib/final.tcl flow/lib/outputs.tcl $(3) \
	  --outputs $$@ $(2)/6_final.def $(2)/6_final.v $(2)/6_final.spef $$(STAGE_ENV) -- \
	  env BLOCK=$(1) $(9) $$(RUN_OR) flow/lib/final.tcl

$(2)/6_final.gds: $(2)/6_final.odb $(6) FORCE
	@$$(STAGE) --stamp $(2)/stamps/6_gds --log $(2)/logs/6_gds.log \
	  --inputs $(2)/6_final.def flow/lib/gds.sh $(6) \
	  --outputs $$@ $$(STAGE_ENV) -- \
	  flow/lib/gds.sh $(1) $(2) 6_final $(6)

$(2)/7_1_eco.odb: $(2)/6_final.odb $(8) FORCE
	@$$(STAGE) --stamp $(2)/stamps/7_1_eco --log $(2)/logs/7_1_eco.log \
	  --inputs $$< $(2)/6_final.spef $$(FLOW_LIB) flow/lib/eco.tcl flow/lib/budgets.tcl flow/lib/corners.tcl \
	    $(3) $(4) $(8) $(10) \
	  --outputs $$@ $$(STAGE_ENV) -- \
	  env BLOCK=$(1) $(if $(10),$(firstword $(10)) $$(RUN_OR),$$(RUN_OR) flow/lib/eco.tcl)

$(2)/7_2_route.odb: $(2)/7_1_eco.odb FORCE
	@$$(STAGE) --stamp $(2)/stamps/7_2_route --log $(2)/logs/7_2_route.log \
	  --inputs $$< $$(FLOW_LIB) flow/lib/eco_route.tcl flow/lib/outputs.tcl $(3) \
	  --outputs $$@ $(2)/7_2_route.def $(2)/7_2_route.v $(2)/7_2_route.spef $$(STAGE_ENV) -- \
	  env BLOCK=$(1) $$(RUN_OR) flow/lib/eco_route.tcl

$(2)/7_final.odb: $(2)/$(or $(13),7_2_route).odb $(8) FORCE
	@$$(STAGE) --stamp $(2)/stamps/7_final --log $(2)/logs/7_final.log \
	  --inputs $$< $(2)/$(or $(13),7_2_route).spef $$(FLOW_LIB) flow/lib/vt_trim.tcl flow/lib/budgets.tcl \
	    flow/lib/corners.tcl flow/lib/outputs.tcl $(3) $(4) $(8) $(11) \
	  --outputs $$@ $(2)/7_final.def $(2)/7_final.v $(2)/7_final.spef $$(STAGE_ENV) -- \
	  env BLOCK=$(1) $(if $(13),TRIM_SOURCE=$(13)) $(if $(11),$(firstword $(11)) $$(RUN_OR),$$(RUN_OR) flow/lib/vt_trim.tcl)

$(2)/7_final.gds: $(2)/7_final.odb $(6) FORCE
	@$$(STAGE) --stamp $(2)/stamps/7_gds --log $(2)/logs/7_gds.log \
	  --inputs $(2)/7_final.def flow/lib/gds.sh $(6) \
	  --outputs $$@ $$(STAGE_ENV) -- \
	  flow/lib/gds.sh $(1) $(2) 7_final $(6)
endef

$(eval $(call back_end,cad_port,$(PORT_DIR),$(PORT_SETUP),$(PORT_SDC),flow/cad_port/clock.tcl,,flow/lib/gates.tcl))
$(eval $(call back_end,cad_top,$(TOP_DIR),$(TOP_SETUP),$(TOP_SDC) $(EARLY_VIEWS),flow/cad_top/clock.tcl,$(PORT_DIR)/cad_port.lef $(PORT_DIR)/7_final.gds,flow/lib/gates.tcl,$(PORT_LIBS),BLOCK_VIEWS=$(EARLY_ROOT),flow/cad_top/eco.sh flow/cad_top/eco_mode.tcl,flow/cad_top/trim.sh flow/cad_top/flop_trim.tcl,flow/cad_top/global_route.tcl,7_3_eco))

# The top's last repair round, on the routed database after the full
# reroute: only the nets that it changes are routed again, with the nets
# of any pin that the router finds without an access point, or every net
# on its guides if the route in place still stops (post_route.sh).
$(TOP_DIR)/7_3_eco.odb: $(TOP_DIR)/7_2_route.odb $(PORT_LIBS) FORCE
	@$(STAGE) --stamp $(TOP_DIR)/stamps/7_3_eco --log $(TOP_DIR)/logs/7_3_eco.log \
	  --inputs $< $(TOP_DIR)/7_2_route.spef $(FLOW_LIB) flow/cad_top/post_route.sh flow/cad_top/post_route.tcl flow/lib/budgets.tcl \
	    flow/lib/corners.tcl flow/lib/outputs.tcl $(TOP_SETUP) $(TOP_SDC) $(PORT_LIBS) \
	  --outputs $@ $(TOP_DIR)/7_3_eco.def $(TOP_DIR)/7_3_eco.v $(TOP_DIR)/7_3_eco.spef $(STAGE_ENV) -- \
	  env BLOCK=cad_top flow/cad_top/post_route.sh $(RUN_OR)

gpl-port: $(PORT_DIR)/3_1_gpl.odb
place-port: $(PORT_DIR)/3_place.odb
cts-port: $(PORT_DIR)/4_cts.odb
grt-port: $(PORT_DIR)/5_1_grt.odb
route-port: $(PORT_DIR)/5_2_route.odb
final-port: $(PORT_DIR)/7_final.gds
place-top: $(TOP_DIR)/3_place.odb
cts-top: $(TOP_DIR)/4_cts.odb
grt-top: $(TOP_DIR)/5_1_grt.odb
route-top: $(TOP_DIR)/5_2_route.odb

# The top is signed off after its ECO round, which reads the partition's
# final views.
TOP_FINAL_STAGE = 7_final
final-top: $(TOP_DIR)/$(TOP_FINAL_STAGE).gds
eco-top: final-top

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Global placement is followed by the short repair and legalization stage,
# because the floorplan check and sign-off's early run need legal cells.
ci-flow: shift-sdc-port $(PORT_DIR)/3_place.odb

FLOORPLAN_CHECK = $(OPENROAD) -python -no_init -exit scripts/check_floorplan.py

floorplan-check: $(PORT_DIR)/3_place.odb
	$(FLOORPLAN_CHECK) --design $(PORT_DIR)/3_place.odb --setup $(PORT_SETUP) \
	  --floorplan $(PORT_DIR)/reports/floorplan.json --pins flow/cad_port/pins.order

# The committed bad floorplan is the first outline of the plan (99 x 93 um),
# with the macros, pins and layers also wrong. The target passes only if the
# check runs and fails on the south region among the rest.
BAD_CASE = tests/cases/floorplan_bad
floorplan-check-bad: pin-order-check-bad
	@mkdir -p build/flow
	@$(FLOORPLAN_CHECK) --design $(BAD_CASE)/cad_port.def --setup $(BAD_CASE)/setup.tcl \
	  --floorplan $(BAD_CASE)/floorplan.json --pins flow/cad_port/pins.order > build/flow/floorplan_bad.txt 2>&1; \
	status=$$?; grep -E "^(PASS|FAIL)" build/flow/floorplan_bad.txt; \
	if [ $$status -ne 0 ] && grep -q "^FAIL south_region" build/flow/floorplan_bad.txt; then \
	  echo "floorplan-check-bad: the bad floorplan failed, as it must"; \
	else \
	  echo "floorplan-check-bad: the check passed the bad floorplan or did not run"; exit 1; \
	fi

# The committed bad pin order swaps the clock and reset pins of lane 2. On
# the placed partition the check must fail on the north edge's order and
# name the swapped pins. A patch that no longer applies fails the target.
pin-order-check-bad: $(PORT_DIR)/3_place.odb
	@mkdir -p build/flow
	patch -s --fuzz=0 -o - flow/cad_port/pins.order tests/cases/pins_swapped.patch > build/flow/pins_swapped.order
	@$(FLOORPLAN_CHECK) --design $(PORT_DIR)/3_place.odb --setup $(PORT_SETUP) \
	  --floorplan $(PORT_DIR)/reports/floorplan.json --pins build/flow/pins_swapped.order \
	  > build/flow/pins_swapped.txt 2>&1; \
	status=$$?; grep -E "^(PASS|FAIL) (pin_order|floorplan check)" build/flow/pins_swapped.txt; \
	if [ $$status -ne 0 ] && grep -q "^FAIL pin_order north:.*l2_rx_clk where the file has l2_rx_rst_n" \
	     build/flow/pins_swapped.txt; then \
	  echo "pin-order-check-bad: the swapped pin order failed, as it must"; \
	else \
	  echo "pin-order-check-bad: the check passed the swapped pin order or did not run"; exit 1; \
	fi

ci-floorplan-check: floorplan-check floorplan-check-bad

# Outside CI, which builds no top: the partition and the top floorplan.
floorplan-check-top: $(PORT_DIR)/3_place.odb $(TOP_DIR)/2_floorplan.odb
	$(FLOORPLAN_CHECK) --design $(PORT_DIR)/3_place.odb --setup $(PORT_SETUP) \
	  --floorplan $(PORT_DIR)/reports/floorplan.json --pins flow/cad_port/pins.order \
	  --top $(TOP_DIR)/2_floorplan.odb --top-setup $(TOP_SETUP) --top-pins flow/cad_top/pins.order

# The top's placement waits for the partition's early views.
$(TOP_DIR)/3_1_gpl.odb: $(EARLY_VIEWS)
