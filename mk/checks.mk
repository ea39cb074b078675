# OWN CHECKS
FLOW_DIR      ?= build/lsu_early
CHECKS_DIR    ?= build/checks
SCAN_NETLIST  ?= $(FLOW_DIR)/3_scan.v
XPROP_NETLIST ?= $(FLOW_DIR)/1_synth.v
PHYSICAL_DB   ?= $(FLOW_DIR)/4_cts.odb
CHECK_THREADS ?= 2

.PHONY: scan_sim xprop_rtl xprop_netlist physical_checks

scan_sim: $(SCAN_NETLIST)
	python3 scripts/scan_shift_sim.py $(SCAN_NETLIST) --out $(CHECKS_DIR)/scan_sim

xprop_rtl:
	python3 scripts/xprop_sim.py --rtl design.json --out $(CHECKS_DIR)/xprop_rtl

xprop_netlist: $(XPROP_NETLIST)
	python3 scripts/xprop_sim.py --netlist $(XPROP_NETLIST) --out $(CHECKS_DIR)/xprop_netlist

# Needs the flow settings, so flow/flow.mk must be included first.
physical_checks: $(PHYSICAL_DB)
	$(FLOW_ENV) python3 scripts/physical_checks.py $(PHYSICAL_DB) --threads $(CHECK_THREADS) \
	  --out $(CHECKS_DIR)/physical
