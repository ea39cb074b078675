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

HANDOFF_LIBERTY = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib $(HANDOFF_DIR)/$(DESIGN)_$(corner)_min.lib)
HANDOFF_SDC = $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(mode)_$(corner).sdc))
HANDOFF_VIEWS = $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_LIBERTY) \
  $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN).spef $(HANDOFF_SDC)
HANDOFF_ARCS = $(HANDOFF_DIR)/$(DESIGN)_arcs.rpt
handoff_check = python3 scripts/check_handoff.py $(1) --design $(DESIGN) --corners $(HANDOFF_CORNERS) --records $(HANDOFF_DIR)/work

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

# Each mode and corner is read as sign-off reads it, and written by the timer
# with the reference register's clock arrival as a number. The writer also
# records the port slacks and libraries that check_handoff.py times against.
HANDOFF_SDC_INPUTS = $(HANDOFF_SOURCE)/6_final.odb $(HANDOFF_SOURCE)/6_final.spef $(KIT_DIR)/memories.txt \
  flow/scripts/load.tcl flow/scripts/liberty_copy.tcl flow/scripts/handoff_sdc.tcl

$(HANDOFF_DIR)/$(DESIGN)_func_%.sdc: $(SDC_FUNC) $(HANDOFF_SDC_INPUTS)
	$(call run_handoff,sdc_func_$*,handoff_sdc.tcl,VIEW_CORNER=$* SDC_MODE=func SDC_FILE='$(SDC_FUNC)')

$(HANDOFF_DIR)/$(DESIGN)_shift_%.sdc: $(SDC_SHIFT) $(HANDOFF_SDC_INPUTS)
	$(call run_handoff,sdc_shift_$*,handoff_sdc.tcl,VIEW_CORNER=$* SDC_MODE=shift SDC_FILE='$(SDC_SHIFT)')

# TIMING MODELS
# write_timing_model leaves VDD and VSS as plain pins and gives each output
# its latest arrival only. liberty_model.py declares the supply pins and
# relates every signal pin to them, and sta must then time every port as it
# timed the file that write_timing_model wrote. The min library differs only
# in the clock-to-output tables, which take the earliest arrival that
# views.tcl measured, and sta must read every other figure from the pair as
# from the model alone.
HANDOFF_WRAPPER = $(HANDOFF_DIR)/work/$(DESIGN)_model.v
model_lib = python3 scripts/liberty_model.py --design $(DESIGN)

# corner, model, min library or nothing, figures, log
define run_model_arcs
$(FLOW_ENV) HANDOFF_DIR='$(HANDOFF_DIR)' VIEW_CORNER=$(1) ARC_SIDE=model ARC_MODEL='$(2)' $(if $(3),ARC_MIN_MODEL='$(3)') \
  ARC_FIGURES='$(4)' $(STAGE_TIME) -o $(HANDOFF_LOG_DIR)/$(5).time \
  sta -no_init -no_splash -exit flow/scripts/handoff_arcs.tcl > $(HANDOFF_LOG_DIR)/$(5).log 2>&1 \
  || { tail $(HANDOFF_LOG_DIR)/$(5).log; exit 1; }
endef

# views.tcl writes the earliest arrivals beside the model.
$(HANDOFF_DIR)/work/$(DESIGN)_%_raw.lib: $(HANDOFF_SOURCE)/6_final.odb $(HANDOFF_SOURCE)/6_final.spef $(SDC_FUNC) \
    $(KIT_DIR)/memories.txt flow/scripts/load.tcl flow/scripts/views.tcl
	$(call run_handoff,views_$*,views.tcl,VIEW_CORNER=$*)

$(HANDOFF_WRAPPER): $(HANDOFF_DIR)/$(DESIGN).v scripts/liberty_model.py
	mkdir -p $(@D)
	$(model_lib) wrapper $< $@

$(HANDOFF_DIR)/$(DESIGN)_%.lib: $(HANDOFF_DIR)/work/$(DESIGN)_%_raw.lib $(HANDOFF_WRAPPER) scripts/liberty_model.py \
    flow/scripts/load.tcl flow/scripts/handoff_arcs.tcl
	$(model_lib) supply $< $(HANDOFF_DIR)/work/$(DESIGN)_$*_supply.lib
	$(call run_model_arcs,$*,$<,,$(HANDOFF_DIR)/work/arcs_$*_raw.txt,model_arcs_$*_raw)
	$(call run_model_arcs,$*,$(HANDOFF_DIR)/work/$(DESIGN)_$*_supply.lib,,$(HANDOFF_DIR)/work/arcs_$*_supply.txt,model_arcs_$*_supply)
	cmp $(HANDOFF_DIR)/work/arcs_$*_raw.txt $(HANDOFF_DIR)/work/arcs_$*_supply.txt
	mv $(HANDOFF_DIR)/work/$(DESIGN)_$*_supply.lib $@

$(HANDOFF_DIR)/$(DESIGN)_%_min.lib: $(HANDOFF_DIR)/$(DESIGN)_%.lib $(HANDOFF_DIR)/work/$(DESIGN)_%_raw.lib \
    scripts/liberty_model.py flow/scripts/load.tcl flow/scripts/handoff_arcs.tcl
	$(model_lib) min $< $(HANDOFF_DIR)/work/$(DESIGN)_$*_early.txt $(HANDOFF_DIR)/work/$(DESIGN)_$*_min.lib
	$(call run_model_arcs,$*,$<,$(HANDOFF_DIR)/work/$(DESIGN)_$*_min.lib,$(HANDOFF_DIR)/work/arcs_$*_model.txt,model_arcs_$*)
	grep -v ' earliest ' $(HANDOFF_DIR)/work/arcs_$*_supply.txt > $(HANDOFF_DIR)/work/arcs_$*_latest.txt
	grep -v ' earliest ' $(HANDOFF_DIR)/work/arcs_$*_model.txt | cmp - $(HANDOFF_DIR)/work/arcs_$*_latest.txt
	mv $(HANDOFF_DIR)/work/$(DESIGN)_$*_min.lib $@

# Kept for inspection, and so that make does not time them again
.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/work/$(DESIGN)_$(corner)_raw.lib \
  $(HANDOFF_DIR)/work/arcs_$(corner)_terms.txt $(HANDOFF_DIR)/work/arcs_$(corner).txt)

# Model against the routed database, at a few port groups. The terms side
# times the block as the model was made, the closed side as it was closed,
# and writes the table.
$(HANDOFF_DIR)/work/arcs_%_terms.txt: $(HANDOFF_DIR)/$(DESIGN)_%_min.lib $(HANDOFF_SOURCE)/6_final.odb $(HANDOFF_SOURCE)/6_final.spef \
    $(KIT_DIR)/memories.txt flow/scripts/load.tcl flow/scripts/handoff_arcs.tcl
	$(call run_handoff,arcs_terms_$*,handoff_arcs.tcl,VIEW_CORNER=$* ARC_SIDE=terms)

$(HANDOFF_DIR)/work/arcs_%.txt: $(HANDOFF_DIR)/work/arcs_%_terms.txt $(HANDOFF_SOURCE)/6_final.odb $(HANDOFF_SOURCE)/6_final.spef \
    $(SDC_FUNC) $(KIT_DIR)/memories.txt flow/scripts/load.tcl flow/scripts/handoff_arcs.tcl
	$(call run_handoff,arcs_closed_$*,handoff_arcs.tcl,VIEW_CORNER=$* ARC_SIDE=closed)

$(HANDOFF_ARCS): $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/work/arcs_$(corner).txt)
	{ echo "Port arcs of $(DESIGN), Liberty models against the routed database $(HANDOFF_SOURCE)/6_final.odb"; \
	  echo "Setup and hold: before and after the clock edge at the clock pin. Clock-to-output: from that edge"; \
	  echo "to the port at 4 fF. Each figure is that of the group's worst bit, the worst of its rise and fall."; \
	  echo "Model: the corner's Liberty view and its min library, timed in sta with an ideal edge at the clock pins."; \
	  echo "Block: the routed database and its SPEF on the model's terms: the model's own SDC, no input"; \
	  echo "  driver (ideal edges at every input, clk included), 4 fF at every output, no derate."; \
	  echo "Error: block less model, the largest over the group's bits."; \
	  echo "OCV: what the 5% derate alone adds to the block's figure, the largest over the bits."; \
	  echo "Driver: what a BUFx2_ASAP7_75t_R at every input, clk included, alone adds, the largest over the bits."; \
	  echo "Closed: the block under the SDC as closed (driver, 4 fF, 5% OCV), worst bit, with its slack."; \
	  for part in $^; do echo; cat $$part; done; } > $@

# FAULTS
# Each broken copy of the views must fail the check at its own item. The
# copy links every view and replaces one by the edited file.
HANDOFF_FAULT_DIR ?= $(HANDOFF_DIR)/fault
HANDOFF_DROP_PIN = sed '/^  PIN win_valid$$/,/^  END win_valid$$/d'
HANDOFF_DROP_M8 = sed '/^  PIN VDD$$/,/^  END VDD$$/{/LAYER M8 ;/,/^    END$$/{/^    END$$/!d}}'
HANDOFF_DROP_LIB_PIN = sed '/pin("fill_valid")/,/^    }$$/d'
HANDOFF_EMPTY = true
HANDOFF_LATE_MIN = sed '/cell_rise(template_/,/values(/s/values("/values("9/'
HANDOFF_SOURCES_HELPER = sed '1i source /opt/signoff/sdc.tcl'
HANDOFF_DROP_LIB_SUPPLY = sed -e '/^ *voltage_map *(/d' -e '/^ *related_\(power\|ground\)_pin *:/d' -e '/^ *pg_pin(/,/^ *}$$/d'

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
	$(call handoff_fault,late_min_library,$(DESIGN)_$(lastword $(HANDOFF_CORNERS))_min.lib,$(HANDOFF_LATE_MIN),liberty_min/$(lastword $(HANDOFF_CORNERS)))
	$(call handoff_fault,sdc_sources_helper,$(DESIGN)_func_$(firstword $(HANDOFF_CORNERS)).sdc,$(HANDOFF_SOURCES_HELPER),sdc_standalone/func_$(firstword $(HANDOFF_CORNERS)))
	$(call handoff_fault,liberty_without_supply,$(DESIGN)_$(lastword $(HANDOFF_CORNERS)).lib,$(HANDOFF_DROP_LIB_SUPPLY),liberty_supply/$(lastword $(HANDOFF_CORNERS)))
