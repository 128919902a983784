# ============================================================================
# scripts.mk  The project's own measurements and their bad cases
# ============================================================================

OWN_STA      = sta -no_init -no_splash -threads 2 -exit
OWN_PYTHON   = openroad -python -no_init -no_splash -exit
OWN_DIR      = build/scripts/own
OWN_DEV_DIR  = build/scripts/dev
OWN_BAD_DIR  = build/scripts/bad
OWN_BAD_CASE = tests/cases/scripts_bad

PORT_FINAL ?= build/cad_port/7_final.odb
TOP_FINAL  ?= build/cad_top/7_final.odb
PORT_NETLIST ?= build/cad_port/7_final.v
TOP_NETLIST  ?= build/cad_top/7_final.v

.PHONY: own-scripts own-flat-timing own-clock-tree own-gray-spread own-slvt-share own-utilization \
        own-channels own-port-buffers own-scan-exceptions own-scripts-dev own-scripts-dev-inputs own-scripts-bad \
        own-scripts-bad-inputs

# Runs one measurement into its log, shows its result lines, and keeps its
# exit status for the loop around it.
# $(1) log name, $(2) command
define own_run
mkdir -p $(dir $(OWN_LOG)$(1)); \
$(2) > $(OWN_LOG)$(1).log 2>&1; status=$$?; \
grep -E "^(PASS|FAIL|INFO|DEVELOPMENT)" $(OWN_LOG)$(1).log; \
if [ $$status -ne 0 ]; then echo "$(1): exit $$status, log $(OWN_LOG)$(1).log"; failed=1; fi
endef

# ----------------------------------------------------------------------------
# Sign-off inputs
# ----------------------------------------------------------------------------
# Each level's netlist and SPEF come from its own full sign-off run under
# build/signoff, and the databases from the flow's final stage.
own-scripts: own-flat-timing own-clock-tree own-gray-spread own-slvt-share own-utilization own-channels \
             own-scan-exceptions own-port-buffers

own-flat-timing: OWN_LOG = $(OWN_DIR)/
own-flat-timing: flow-libs
	@failed=0; for mode in func shift; do for corner in SS FF; do \
	  $(call own_run,flat_timing_$${mode}_$$corner,env MODE=$$mode CORNER=$$corner $(OWN_STA) scripts/flat_timing.tcl); \
	done; done; exit $$failed

own-clock-tree: OWN_LOG = $(OWN_DIR)/
own-clock-tree: flow-libs
	@failed=0; for corner in SS FF; do \
	  $(call own_run,clock_tree_$$corner,env CORNER=$$corner $(OWN_STA) scripts/clock_tree.tcl); \
	done; exit $$failed

own-gray-spread: OWN_LOG = $(OWN_DIR)/
own-gray-spread: flow-libs
	@failed=0; for corner in SS FF; do \
	  $(call own_run,gray_spread_$$corner,env CORNER=$$corner $(OWN_STA) scripts/gray_spread.tcl); \
	done; exit $$failed

own-slvt-share: OWN_LOG = $(OWN_DIR)/
own-slvt-share:
	@failed=0; $(call own_run,slvt_share,$(OWN_PYTHON) scripts/slvt_share.py $(PORT_FINAL) $(TOP_FINAL)); exit $$failed

own-utilization: OWN_LOG = $(OWN_DIR)/
own-utilization:
	@failed=0; $(call own_run,utilization,$(OWN_PYTHON) scripts/utilization.py $(PORT_FINAL)); exit $$failed

own-channels: OWN_LOG = $(OWN_DIR)/
own-channels:
	@failed=0; $(call own_run,channels,$(OWN_PYTHON) scripts/channels.py $(TOP_FINAL)); exit $$failed

own-port-buffers: OWN_LOG = $(OWN_DIR)/
own-port-buffers:
	@failed=0; $(call own_run,port_buffers,$(OWN_PYTHON) scripts/port_buffers.py $(TOP_FINAL) $(PORT_FINAL)); exit $$failed

# The final netlists of both levels, read flat with the top's shift
# constraints, and the partition's netlist alone with its own
own-scan-exceptions: OWN_LOG = $(OWN_DIR)/
own-scan-exceptions: flow-libs
	@failed=0; $(call own_run,scan_exceptions,env TOP_NETLIST=$(TOP_NETLIST) PORT_NETLIST=$(PORT_NETLIST) \
	  $(OWN_STA) scripts/scan_exceptions.tcl); \
	$(call own_run,scan_exceptions_port,env DESIGN=cad_port TOP_NETLIST= PORT_NETLIST=$(PORT_NETLIST) \
	  SHIFT_SDC=constraints/cad_port/shift.sdc $(OWN_STA) scripts/scan_exceptions.tcl); exit $$failed

# ----------------------------------------------------------------------------
# Development inputs, before routing
# ----------------------------------------------------------------------------
# Netlists from the placed partition and the top floorplan, with the
# partition's parasitics estimated from placement. Every result line of
# these runs is marked DEVELOPMENT and is no result.
DEV_PORT_ODB ?= build/cad_port/3_place.odb
DEV_TOP_ODB  ?= build/cad_top/2_floorplan.odb

own-scripts-dev-inputs: flow-libs
	@mkdir -p $(OWN_DEV_DIR)
	env BLOCK=cad_port FLOW_OUT=$(OWN_DEV_DIR)/cad_port SOURCE_ODB=$(DEV_PORT_ODB) DEV_DIR=$(OWN_DEV_DIR) \
	  openroad -no_init -threads 2 -exit scripts/flat_timing.dev.tcl > $(OWN_DEV_DIR)/cad_port.log 2>&1
	env BLOCK=cad_top FLOW_OUT=$(OWN_DEV_DIR)/cad_top SOURCE_ODB=$(DEV_TOP_ODB) DEV_DIR=$(OWN_DEV_DIR) \
	  openroad -no_init -threads 2 -exit scripts/flat_timing.dev.tcl > $(OWN_DEV_DIR)/cad_top.log 2>&1

own-scripts-dev: OWN_LOG = $(OWN_DEV_DIR)/runs/
own-scripts-dev: own-scripts-dev-inputs
	@failed=0; dev="NO_SPEF=1 LEVELS_DIR=$(OWN_DEV_DIR)"; \
	for corner in SS FF; do \
	  $(call own_run,flat_timing_func_$$corner,env $$dev MODE=func CORNER=$$corner $(OWN_STA) scripts/flat_timing.tcl); \
	  $(call own_run,clock_tree_$$corner,env $$dev CORNER=$$corner $(OWN_STA) scripts/clock_tree.tcl); \
	  $(call own_run,gray_spread_$$corner,env $$dev CORNER=$$corner $(OWN_STA) scripts/gray_spread.tcl); \
	done; \
	$(call own_run,slvt_share,$(OWN_PYTHON) scripts/slvt_share.py $(DEV_PORT_ODB) $(DEV_TOP_ODB)); \
	$(call own_run,utilization,$(OWN_PYTHON) scripts/utilization.py $(DEV_PORT_ODB)); \
	$(call own_run,channels,$(OWN_PYTHON) scripts/channels.py $(DEV_TOP_ODB)); \
	exit $$failed

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------
# Every measurement runs on an input built to break it, and passes here only
# if it fails for the reason that was built in. The STA cases are small
# netlists of both levels with a few very slow wires in their SPEF, the
# others doctored databases. A run on missing inputs must fail as well.
own-scripts-bad-inputs:
	@mkdir -p $(OWN_BAD_DIR)
	python3 $(OWN_BAD_CASE)/make_cases.py $(OWN_BAD_DIR)/levels
	$(OWN_PYTHON) $(OWN_BAD_CASE)/make_odbs.py $(OWN_BAD_DIR) > $(OWN_BAD_DIR)/make_odbs.log 2>&1

# $(1) log name, $(2) command, $(3) grep -E pattern of the expected failure
define own_expect_fail
$(2) > $(OWN_BAD_DIR)/$(1).log 2>&1; status=$$?; \
grep -E "^FAIL" $(OWN_BAD_DIR)/$(1).log; \
if [ $$status -ne 0 ] && grep -qE '$(3)' $(OWN_BAD_DIR)/$(1).log; then \
  echo "own-scripts-bad: $(1) failed on its bad input, as it must"; \
else \
  echo "own-scripts-bad: $(1) did not fail for the expected reason (exit $$status)"; failed=1; \
fi
endef

BAD_LEVELS = LEVELS_DIR=$(OWN_BAD_DIR)/levels
SCAN_BAD   = TOP_NETLIST=tests/cases/scan_exceptions_bad/netlist.v PORT_NETLIST= \
             SHIFT_SDC=tests/cases/scan_exceptions_bad/shift.sdc

own-scripts-bad: own-scripts-bad-inputs flow-libs
	@failed=0; \
	$(call own_expect_fail,flat_timing,env $(BAD_LEVELS) MODE=func CORNER=SS $(OWN_STA) scripts/flat_timing.tcl,^FAIL setup func SS: .* at u_port3/); \
	$(call own_expect_fail,flat_timing_missing,env LEVELS_DIR=$(OWN_BAD_DIR)/none MODE=func CORNER=SS $(OWN_STA) scripts/flat_timing.tcl,^FAIL flat_timing: no netlist); \
	$(call own_expect_fail,clock_tree,env $(BAD_LEVELS) CORNER=SS $(OWN_STA) scripts/clock_tree.tcl,^FAIL core_clk skew SS: .* to u_port3/); \
	$(call own_expect_fail,clock_tree_lane,env $(BAD_LEVELS) CORNER=SS $(OWN_STA) scripts/clock_tree.tcl,^FAIL p3_l2_rx_clk skew SS); \
	$(call own_expect_fail,gray_spread,env $(BAD_LEVELS) CORNER=SS $(OWN_STA) scripts/gray_spread.tcl,^FAIL lane1 write_gray\[2\] SS); \
	$(call own_expect_fail,gray_spread_data,env $(BAD_LEVELS) CORNER=SS $(OWN_STA) scripts/gray_spread.tcl,^FAIL lane3 buffer data SS); \
	$(call own_expect_fail,slvt_share,$(OWN_PYTHON) scripts/slvt_share.py $(OWN_BAD_DIR)/cad_port_full.odb,^FAIL slvt_share cad_port: .* 50.0%); \
	$(call own_expect_fail,utilization,$(OWN_PYTHON) scripts/utilization.py $(OWN_BAD_DIR)/cad_port_full.odb,^FAIL utilization cad_port: 80.0%); \
	$(call own_expect_fail,channels,$(OWN_PYTHON) scripts/channels.py $(OWN_BAD_DIR)/cad_top_wide.odb,^FAIL channel u_port2 to u_port3: 20.000 um); \
	$(call own_expect_fail,channels_banks,$(OWN_PYTHON) scripts/channels.py $(OWN_BAD_DIR)/cad_top_wide.odb,^FAIL bank channel .*g_bank\[6\]); \
	$(call own_expect_fail,channels_missing,$(OWN_PYTHON) scripts/channels.py $(OWN_BAD_DIR)/none.odb,^FAIL channels .*not read); \
	$(call own_expect_fail,port_buffers,$(OWN_PYTHON) scripts/port_buffers.py $(OWN_BAD_DIR)/cad_top_lanes.odb $(OWN_BAD_DIR)/cad_port_lanes.odb,^FAIL port_buffers cad_top lanes: .*cad_port/l2_rx_block\[5\]); \
	$(call own_expect_fail,port_buffers_top,$(OWN_PYTHON) scripts/port_buffers.py $(OWN_BAD_DIR)/cad_top_lanes.odb $(OWN_BAD_DIR)/cad_port_lanes.odb,^FAIL port_buffers cad_top lanes: .*p1_l3_rx_valid); \
	$(call own_expect_fail,port_buffers_missing,$(OWN_PYTHON) scripts/port_buffers.py $(OWN_BAD_DIR)/none.odb $(OWN_BAD_DIR)/cad_port_lanes.odb,^FAIL port_buffers .*not read); \
	$(call own_expect_fail,scan_exceptions_input,env $(SCAN_BAD) $(OWN_STA) scripts/scan_exceptions.tcl,^FAIL scan_in\[1\]: .*u_port0/leak/A); \
	$(call own_expect_fail,scan_exceptions_output,env $(SCAN_BAD) $(OWN_STA) scripts/scan_exceptions.tcl,^FAIL scan_out\[1\]: driven by u_port0/scan_out_gate); \
	$(call own_expect_fail,scan_exceptions_enable,env $(SCAN_BAD) $(OWN_STA) scripts/scan_exceptions.tcl,^FAIL scan enable of scan flops: .*u_port0/third_q/SE); \
	$(call own_expect_fail,scan_exceptions_end,env $(SCAN_BAD) $(OWN_STA) scripts/scan_exceptions.tcl,^FAIL shift exception .*top_second_q/SI); \
	$(call own_expect_fail,scan_exceptions_cone,env $(SCAN_BAD) $(OWN_STA) scripts/scan_exceptions.tcl,^FAIL shift exception .*u_port0/third_q/SI); \
	$(call own_expect_fail,scan_exceptions_missing,env TOP_NETLIST=$(OWN_BAD_DIR)/none.v PORT_NETLIST= $(OWN_STA) scripts/scan_exceptions.tcl,^FAIL scan_exceptions: no netlist); \
	exit $$failed
