# ============================================================================
# handoff.mk  Hand-off views of both levels
# ============================================================================

HANDOFF_DIR      ?= build/handoff
HANDOFF_PORT_DIR ?= $(PORT_DIR)
HANDOFF_TOP_DIR  ?= $(TOP_DIR)

# The top's sessions read the partition's views from <folder>/cad_port/, so
# a partition folder given here must be named cad_port.
HANDOFF_BLOCKS  = $(patsubst %/,%,$(dir $(HANDOFF_PORT_DIR)))
HANDOFF_PORT    = $(HANDOFF_DIR)/cad_port
HANDOFF_TOP     = $(HANDOFF_DIR)/cad_top
HANDOFF_STAMPS  = $(HANDOFF_DIR)/stamps
HANDOFF_LOGS    = $(HANDOFF_DIR)/logs
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES   = func shift
PORT_VIEW_LIBS  = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PORT_DIR)/cad_port_$(corner).lib)

# The kit has one set of extraction rules, so each level has one SPEF, at
# nominal RC, for every corner.
handoff_views = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef .v _nominal.spef \
                  $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_MODES:%=_%.sdc))

.PHONY: handoff handoff-port handoff-top

handoff: handoff-port handoff-top
handoff-port: $(call handoff_views,cad_port)
handoff-top: $(call handoff_views,cad_top)

# ----------------------------------------------------------------------------
# Copies of final files
# ----------------------------------------------------------------------------
# $(call handoff_copy,VIEW,SOURCE,STAMP,PREREQUISITE)
# The netlist and SPEF have no rule of their own, so they wait for the
# database that is written with them.
define handoff_copy
$(1): $(4) FORCE
	@$$(STAGE) --stamp $$(HANDOFF_STAMPS)/$(3) --log $$(HANDOFF_LOGS)/$(3).log \
	  --inputs $(2) --outputs $(1) -- \
	  install -D -m 644 $(2) $(1)
endef

$(eval $(call handoff_copy,$(HANDOFF_PORT)/cad_port.gds,$(HANDOFF_PORT_DIR)/7_final.gds,cad_port_gds,$(HANDOFF_PORT_DIR)/7_final.gds))
$(eval $(call handoff_copy,$(HANDOFF_PORT)/cad_port.lef,$(HANDOFF_PORT_DIR)/cad_port.lef,cad_port_lef,$(HANDOFF_PORT_DIR)/cad_port.lef))
$(eval $(call handoff_copy,$(HANDOFF_PORT)/cad_port.v,$(HANDOFF_PORT_DIR)/7_final.v,cad_port_netlist,$(HANDOFF_PORT_DIR)/7_final.odb))
$(eval $(call handoff_copy,$(HANDOFF_PORT)/cad_port_nominal.spef,$(HANDOFF_PORT_DIR)/7_final.spef,cad_port_spef,$(HANDOFF_PORT_DIR)/7_final.odb))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,$(HANDOFF_PORT)/cad_port_$(corner).lib,$(HANDOFF_PORT_DIR)/cad_port_$(corner).lib,cad_port_lib_$(corner),$(HANDOFF_PORT_DIR)/cad_port_$(corner).lib)))

HANDOFF_TOP_FINAL = $(HANDOFF_TOP_DIR)/$(TOP_FINAL_STAGE)
$(eval $(call handoff_copy,$(HANDOFF_TOP)/cad_top.gds,$(HANDOFF_TOP_FINAL).gds,cad_top_gds,$(HANDOFF_TOP_FINAL).gds))
$(eval $(call handoff_copy,$(HANDOFF_TOP)/cad_top.v,$(HANDOFF_TOP_FINAL).v,cad_top_netlist,$(HANDOFF_TOP_FINAL).odb))
$(eval $(call handoff_copy,$(HANDOFF_TOP)/cad_top_nominal.spef,$(HANDOFF_TOP_FINAL).spef,cad_top_spef,$(HANDOFF_TOP_FINAL).odb))

# ----------------------------------------------------------------------------
# Top abstract and timing views
# ----------------------------------------------------------------------------
$(HANDOFF_TOP)/cad_top.lef: $(HANDOFF_TOP_FINAL).odb FORCE
	@$(STAGE) --stamp $(HANDOFF_STAMPS)/cad_top_lef --log $(HANDOFF_LOGS)/cad_top_lef.log \
	  --inputs $< $(FLOW_LIB) flow/lib/handoff_abstract.tcl $(TOP_SETUP) \
	  --outputs $@ $(STAGE_ENV) -- \
	  env BLOCK=cad_top FLOW_OUT=$(HANDOFF_TOP_DIR) VIEW_STAGE=$(TOP_FINAL_STAGE) HANDOFF_LEF=$@ \
	    $(RUN_OR) flow/lib/handoff_abstract.tcl

# views.tcl reads the extraction only of a 7_final database and estimates
# parasitics for any other stage, so another final stage is refused here.
$(HANDOFF_TOP)/cad_top_%.lib: $(HANDOFF_TOP_FINAL).odb $(HANDOFF_PORT_DIR)/cad_port_%.lib FORCE
	$(if $(filter 7_final,$(TOP_FINAL_STAGE)),,$(error the top's timing views need the 7_final database))
	@$(STAGE) --stamp $(HANDOFF_STAMPS)/cad_top_lib_$* --log $(HANDOFF_LOGS)/cad_top_lib_$*.log \
	  --inputs $< $(HANDOFF_TOP_FINAL).spef $(HANDOFF_PORT_DIR)/cad_port_$*.lib $(HANDOFF_PORT_DIR)/cad_port.lef \
	    $(FLOW_LIB) flow/lib/views.tcl $(TOP_SETUP) $(TOP_SDC) constraints/views/cad_top.sdc \
	  --outputs $@ $(STAGE_ENV) -- \
	  env BLOCK=cad_top CORNER=$* TIMING_VIEW=1 FLOW_OUT=$(HANDOFF_TOP_DIR) VIEW_DIR=$(HANDOFF_TOP) \
	    BLOCK_VIEWS=$(HANDOFF_BLOCKS) $(RUN_OR) flow/lib/views.tcl

# ----------------------------------------------------------------------------
# Constraints by mode
# ----------------------------------------------------------------------------
# $(call handoff_sdc,LEVEL,SOURCE,STAGE,SETUP,SDC,BLOCK_LIBS)
define handoff_sdc
$$(HANDOFF_DIR)/$(1)/$(1)_%.sdc: $(2)/$(3).odb $(6) FORCE
	@$$(STAGE) --stamp $$(HANDOFF_STAMPS)/$(1)_sdc_$$* --log $$(HANDOFF_LOGS)/$(1)_sdc_$$*.log \
	  --inputs $$< $(2)/$(3).spef $(6) $$(FLOW_LIB) flow/lib/handoff_sdc.tcl flow/lib/corners.tcl $(4) $(5) /opt/signoff/sdc.tcl \
	  --outputs $$@ $$(STAGE_ENV) -- \
	  env BLOCK=$(1) MODE=$$* VIEW_STAGE=$(3) FLOW_OUT=$(2) BLOCK_VIEWS=$$(HANDOFF_BLOCKS) HANDOFF_SDC=$$@ \
	    $$(RUN_OR) flow/lib/handoff_sdc.tcl
endef

$(eval $(call handoff_sdc,cad_port,$(HANDOFF_PORT_DIR),7_final,$(PORT_SETUP),$(PORT_SDC),))
$(eval $(call handoff_sdc,cad_top,$(HANDOFF_TOP_DIR),$(TOP_FINAL_STAGE),$(TOP_SETUP),$(TOP_SDC),$(PORT_VIEW_LIBS)))
