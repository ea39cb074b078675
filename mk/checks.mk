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

# SPARE CELLS
# Every cell that spares.tcl listed must stay in the netlist as it was made,
# unloaded and tied. A copy without one spare must fail.
SPARES_NETLIST ?= $(FLOW_DIR)/3_scan.v
SPARES_FAULT_DIR ?= $(CHECKS_DIR)/spares_fault
CELL_LEFS = $(foreach vt,$(patsubst %VT,%,$(SYNTH_VT)),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
check_spares = python3 scripts/check_spares.py $(1) --list $(FLOW_DIR)/spares.txt --lef $(CELL_LEFS)

.PHONY: check_spares check_spares_fault
$(FLOW_DIR)/3_scan.v: $(FLOW_DIR)/3_scan.odb ;

check_spares: $(SPARES_NETLIST)
	$(call check_spares,$(SPARES_NETLIST))

check_spares_fault: $(SPARES_NETLIST)
	mkdir -p $(SPARES_FAULT_DIR)
	spare=$$(awk 'NR == 1 {print $$1}' $(FLOW_DIR)/spares.txt); \
	awk -v name="$$spare" '$$2 == name {skip = 1} !skip {print} skip && /\);/ {skip = 0}' \
	  $(SPARES_NETLIST) > $(SPARES_FAULT_DIR)/netlist.v; \
	if $(call check_spares,$(SPARES_FAULT_DIR)/netlist.v) > $(SPARES_FAULT_DIR)/check.log; then \
	  echo "check_spares passed a netlist without $$spare"; exit 1; \
	fi; \
	grep "^FAIL $$spare .* is missing" $(SPARES_FAULT_DIR)/check.log && \
	  echo "check_spares failed on the netlist without $$spare as expected"
