# UTILIZATION FAULT
# A floorplan database with cells added just past the upper bound, as a
# larger netlist would start, must fail the utilization item.
GROW_FAULT_DIR ?= $(FLOW_DIR)/fault_grown_netlist
GROW_TARGET_PCT ?= 54.2

.PHONY: check_floorplan_utilization_fault

check_floorplan_utilization_fault: $(FLOW_DIR)/3_place.odb
	mkdir -p $(GROW_FAULT_DIR)
	SOURCE_DB=$(FLOW_DIR)/2_floorplan.odb TARGET_DB=$(GROW_FAULT_DIR)/2_floorplan.odb FILL_MASTER=DECAPx10_ASAP7_75t_R \
	  TARGET_PCT=$(GROW_TARGET_PCT) openroad -no_init -no_splash -exit flow/scripts/grow_cells.tcl > $(GROW_FAULT_DIR)/grow.log
	@grep '^grow_cells:' $(GROW_FAULT_DIR)/grow.log
	@if $(FLOW_ENV) python3 scripts/check_floorplan.py --unstitched-ok --floorplan $(GROW_FAULT_DIR)/2_floorplan.odb \
	    $(FLOW_DIR)/3_place.odb > $(GROW_FAULT_DIR)/check.log; then \
	  cat $(GROW_FAULT_DIR)/check.log; echo "check_floorplan passed a floorplan above the bound"; exit 1; \
	elif grep -q '^FAIL floorplan_utilization' $(GROW_FAULT_DIR)/check.log; then \
	  grep -E '^FAIL' $(GROW_FAULT_DIR)/check.log; echo "check_floorplan failed on the grown floorplan as expected"; \
	else \
	  cat $(GROW_FAULT_DIR)/check.log; echo "check_floorplan failed, but not on the utilization"; exit 1; \
	fi
