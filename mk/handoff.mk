# HAND-OFF VIEWS
# Needs the flow settings, so flow/flow.mk must be included first. The views
# come from the final database in HANDOFF_SOURCE, FLOW_DIR unless given. For
# a copy of a finished database, HANDOFF_SOURCE names the copy and FLOW_DIR
# stays elsewhere. Otherwise make checks the copy's stages against stamps
# that were written for another folder, and builds them again.
HANDOFF_DIR       ?= build/handoff
HANDOFF_SOURCE    ?= $(FLOW_DIR)
HANDOFF_CORNERS   ?= slow fast
HANDOFF_LOG_DIR   ?= $(HANDOFF_DIR)/logs
HANDOFF_ARC_PORTS ?= win_valid win_base fill_valid fill_data haddr hwdata early_valid early_data res_valid res_data

HANDOFF_LIBERTY = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib)
HANDOFF_VIEWS = $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_LIBERTY) \
  $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN).spef $(HANDOFF_DIR)/$(DESIGN)_func.sdc $(HANDOFF_DIR)/$(DESIGN)_shift.sdc
HANDOFF_ARCS = $(HANDOFF_DIR)/$(DESIGN)_arcs.rpt
handoff_check = python3 scripts/check_handoff.py $(1) --design $(DESIGN) --corners $(HANDOFF_CORNERS)

define run_handoff
mkdir -p $(HANDOFF_DIR)/work $(HANDOFF_LOG_DIR)
$(FLOW_ENV) HANDOFF_SOURCE='$(HANDOFF_SOURCE)' HANDOFF_DIR='$(HANDOFF_DIR)' HANDOFF_ARC_PORTS='$(HANDOFF_ARC_PORTS)' $(3) \
  $(STAGE_TIME) -o $(HANDOFF_LOG_DIR)/$(1).time \
  openroad -no_init -no_splash -exit -threads $(THREADS) -log $(HANDOFF_LOG_DIR)/$(1).log flow/scripts/$(2)
endef

.PHONY: handoff check_handoff_fault

handoff: $(HANDOFF_VIEWS) $(HANDOFF_ARCS)
	$(call handoff_check,$(HANDOFF_DIR))

# The final stage writes the SPEF beside the database.
$(HANDOFF_SOURCE)/6_final.spef: $(HANDOFF_SOURCE)/6_final.odb ;

# LAYOUT
# 6_final.gds already holds the fill and decap cells.
$(HANDOFF_DIR)/$(DESIGN).gds: $(HANDOFF_SOURCE)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN).lef: $(HANDOFF_SOURCE)/6_final.odb flow/scripts/load.tcl flow/scripts/abstract.tcl
	$(call run_handoff,abstract,abstract.tcl)

# NETLIST, PARASITICS AND CONSTRAINTS
$(HANDOFF_DIR)/$(DESIGN).v: $(HANDOFF_SOURCE)/6_final.v scripts/check_withdrawn.py
	mkdir -p $(@D)
	cp $< $@
	python3 scripts/check_withdrawn.py $@ || { rm -f $@; exit 1; }

$(HANDOFF_DIR)/$(DESIGN).spef: $(HANDOFF_SOURCE)/6_final.spef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN)_func.sdc: $(SDC_FUNC)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN)_shift.sdc: $(SDC_SHIFT)
	mkdir -p $(@D)
	cp $< $@

# TIMING MODELS
$(HANDOFF_DIR)/$(DESIGN)_%.lib: $(HANDOFF_SOURCE)/6_final.odb $(HANDOFF_SOURCE)/6_final.spef $(SDC_FUNC) \
    flow/scripts/load.tcl flow/scripts/views.tcl
	$(call run_handoff,views_$*,views.tcl,VIEW_CORNER=$*)

# Model against the routed database, at a few port groups
$(HANDOFF_DIR)/work/arcs_%.txt: $(HANDOFF_DIR)/$(DESIGN)_%.lib $(HANDOFF_SOURCE)/6_final.odb $(HANDOFF_SOURCE)/6_final.spef \
    $(SDC_FUNC) flow/scripts/load.tcl flow/scripts/handoff_arcs.tcl
	$(call run_handoff,arcs_$*,handoff_arcs.tcl,VIEW_CORNER=$*)

$(HANDOFF_ARCS): $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/work/arcs_$(corner).txt)
	{ echo "Port arcs of $(DESIGN), Liberty models against the routed database $(HANDOFF_SOURCE)/6_final.odb"; \
	  echo "setup and hold: before and after the clock edge at the clock pin"; \
	  echo "clock-to-output: from that edge to the port at 4 fF, the model giving the latest arrival only"; \
	  echo "model: the corner's Liberty view, without derate, with an ideal edge at the clock pin and no input driver"; \
	  echo "block: the routed database and its SPEF under the SDC as closed (BUFx2 at every input, clk included, 5% OCV)"; \
	  echo "diff: block less model"; \
	  echo "slack: the block's own slack against its port budget"; \
	  for part in $^; do echo; cat $$part; done; } > $@

# FAULTS
# Each broken copy of the views must fail the check at its own item. The
# copy links every view and replaces one by the edited file.
HANDOFF_FAULT_DIR ?= $(HANDOFF_DIR)/fault
HANDOFF_DROP_PIN = sed '/^  PIN win_valid$$/,/^  END win_valid$$/d'
HANDOFF_DROP_M8 = sed '/^  PIN VDD$$/,/^  END VDD$$/{/LAYER M8 ;/,/^    END$$/{/^    END$$/!d}}'
HANDOFF_DROP_LIB_PIN = sed '/pin("fill_valid")/,/^    }$$/d'
HANDOFF_EMPTY = true

# fault, view, edit, check item that must fail
define handoff_fault
rm -rf $(HANDOFF_FAULT_DIR)/$(1)
mkdir -p $(HANDOFF_FAULT_DIR)/$(1)
for view in $(notdir $(HANDOFF_VIEWS)); do ln -s $(abspath $(HANDOFF_DIR))/$$view $(HANDOFF_FAULT_DIR)/$(1)/$$view; done
rm $(HANDOFF_FAULT_DIR)/$(1)/$(2)
$(3) $(HANDOFF_DIR)/$(2) > $(HANDOFF_FAULT_DIR)/$(1)/$(2)
@if $(call handoff_check,$(HANDOFF_FAULT_DIR)/$(1)) > $(HANDOFF_FAULT_DIR)/$(1)/check.log; then \
  cat $(HANDOFF_FAULT_DIR)/$(1)/check.log; echo "check_handoff passed $(1)"; exit 1; \
elif grep -q '^FAIL $(4):' $(HANDOFF_FAULT_DIR)/$(1)/check.log; then \
  grep '^FAIL' $(HANDOFF_FAULT_DIR)/$(1)/check.log; echo "check_handoff failed on $(1) as expected"; \
else \
  cat $(HANDOFF_FAULT_DIR)/$(1)/check.log; echo "check_handoff failed on $(1), but not at $(4)"; exit 1; \
fi
endef

check_handoff_fault: $(HANDOFF_VIEWS)
	$(call handoff_fault,missing_pin,$(DESIGN).lef,$(HANDOFF_DROP_PIN),lef_pins)
	$(call handoff_fault,missing_supply,$(DESIGN).lef,$(HANDOFF_DROP_M8),lef_supply/power)
	$(call handoff_fault,missing_port,$(DESIGN)_$(lastword $(HANDOFF_CORNERS)).lib,$(HANDOFF_DROP_LIB_PIN),liberty_ports/$(lastword $(HANDOFF_CORNERS)))
	$(call handoff_fault,empty_spef,$(DESIGN).spef,$(HANDOFF_EMPTY),view/$(DESIGN).spef)
