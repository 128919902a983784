# ============================================================================
# scan.mk  Scan shift simulation of the partition and the top
# ============================================================================

SCAN_PORT_NETLIST ?= build/cad_port/7_final.v
SCAN_TOP_NETLIST  ?= build/cad_top/7_final.v
SCAN_BUILD        ?= build/scansim
SCAN_BAD_CHAIN    ?= 5

.PHONY: scan scan-port scan-top scan-bad

scan: scan-port scan-top scan-bad

scan-port:
	python3 tb/scan/run_scan.py port $(SCAN_PORT_NETLIST) --build $(SCAN_BUILD)/port

scan-top:
	python3 tb/scan/run_scan.py top $(SCAN_PORT_NETLIST) $(SCAN_TOP_NETLIST) --build $(SCAN_BUILD)/top

# ---------------------------------------------------------------------------
# Broken chain link, which the bench must catch on that chain alone
# ---------------------------------------------------------------------------
scan-bad:
	mkdir -p $(SCAN_BUILD)/bad
	python3 tests/cases/scan_bad/make_broken.py $(SCAN_PORT_NETLIST) $(SCAN_BUILD)/bad/broken.v --chain $(SCAN_BAD_CHAIN)
	python3 tb/scan/run_scan.py port $(SCAN_BUILD)/bad/broken.v --build $(SCAN_BUILD)/bad --expect-fail $(SCAN_BAD_CHAIN)
