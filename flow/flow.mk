# DESIGN
DESIGN       ?= lsu_early
FLOW_DIR     ?= build/$(DESIGN)
REPORT_DIR   ?= $(FLOW_DIR)/reports
LOG_DIR      ?= $(FLOW_DIR)/logs
STAMP_DIR    ?= $(FLOW_DIR)/stamps
KIT_DIR      ?= build/kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS      ?= 6
RTL_FILES    ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SDC_FUNC     ?= flow/constraints/lsu_early_func.sdc
SDC_SHIFT    ?= flow/constraints/lsu_early_shift.sdc
SRAMS        ?= fakeram_256x64 fakeram7_64x28 fakeram7_128x64
WITHDRAWN_FIXTURE ?= tests/fixtures/withdrawn_netlist.v

# SYNTHESIS
# The first flavour carries the flops, ties and fixed buffers.
CLOCK_PERIOD   ?= 1176
SYNTH_VT       ?= RVT LVT SLVT
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQNx2* DFFHQNx3* DFFHQx4* DFFL* DFFASR* DHL* DLL*
ABC_DRIVER_CELL ?= BUFx2_ASAP7_75t_R
ABC_LOAD_IN_FF  ?= 4
TIEHI_CELL_AND_PORT    ?= TIEHIx1_ASAP7_75t_R H
TIELO_CELL_AND_PORT    ?= TIELOx1_ASAP7_75t_R L
MIN_BUF_CELL_AND_PORTS ?= BUFx2_ASAP7_75t_R A Y

# FLOORPLAN
CORE_UTILIZATION ?= 0.53
CORE_ASPECT      ?= 2.0
CORE_MARGIN      ?= 1.08
MACRO_HALO       ?= 1.0
BANK_CHANNEL     ?= 13.0
TAP_CELL         ?= TAPCELL_ASAP7_75t_R
TAP_DISTANCE     ?= 25

# PLACEMENT
PLACE_DENSITY     ?= 0.62
MIN_ROUTING_LAYER ?= M2
MAX_ROUTING_LAYER ?= M7
SETUP_MARGIN      ?= 0

# CHECKS
SCAN_STITCHED ?= 0

FLOW_ENV = DESIGN='$(DESIGN)' FLOW_DIR='$(FLOW_DIR)' REPORT_DIR='$(REPORT_DIR)' \
  KIT_DIR='$(KIT_DIR)' PLATFORM_DIR='$(PLATFORM_DIR)' THREADS='$(THREADS)' \
  RTL_FILES='$(RTL_FILES)' SDC_FUNC='$(SDC_FUNC)' SDC_SHIFT='$(SDC_SHIFT)' SRAMS='$(SRAMS)' \
  CLOCK_PERIOD='$(CLOCK_PERIOD)' SYNTH_VT='$(SYNTH_VT)' DONT_USE_CELLS='$(DONT_USE_CELLS)' \
  ABC_DRIVER_CELL='$(ABC_DRIVER_CELL)' ABC_LOAD_IN_FF='$(ABC_LOAD_IN_FF)' \
  TIEHI_CELL_AND_PORT='$(TIEHI_CELL_AND_PORT)' TIELO_CELL_AND_PORT='$(TIELO_CELL_AND_PORT)' \
  MIN_BUF_CELL_AND_PORTS='$(MIN_BUF_CELL_AND_PORTS)' \
  CORE_UTILIZATION='$(CORE_UTILIZATION)' CORE_ASPECT='$(CORE_ASPECT)' CORE_MARGIN='$(CORE_MARGIN)' \
  MACRO_HALO='$(MACRO_HALO)' BANK_CHANNEL='$(BANK_CHANNEL)' TAP_CELL='$(TAP_CELL)' TAP_DISTANCE='$(TAP_DISTANCE)' \
  PLACE_DENSITY='$(PLACE_DENSITY)' MIN_ROUTING_LAYER='$(MIN_ROUTING_LAYER)' \
  MAX_ROUTING_LAYER='$(MAX_ROUTING_LAYER)' SETUP_MARGIN='$(SETUP_MARGIN)' TMPDIR=/tmp

STAGE_TIME = /usr/bin/time -f '%e s elapsed, %M kB peak'

# A stage reruns only when the hash of its inputs and settings changes.
define stamp
mkdir -p $(dir $(1)); \
{ sha256sum $(2); printf '%s\n' '$(3)'; } > $(1).new; \
if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); fi
endef

define run_openroad
mkdir -p $(LOG_DIR) $(REPORT_DIR)
$(FLOW_ENV) $(STAGE_TIME) -o $(LOG_DIR)/$(1).time \
  openroad -no_init -no_splash -exit -threads $(THREADS) -log $(LOG_DIR)/$(1).log flow/scripts/$(2)
endef

.PHONY: flow kit synth floorplan pdn place check_withdrawn check_withdrawn_fixture check_floorplan check_floorplan_fault flow_clean FORCE
FORCE:

flow: place

# KIT MEMORIES
kit: $(KIT_DIR)/memories.txt

KIT_INPUTS = scripts/kit_memories.py $(wildcard $(PLATFORM_DIR)/lef/fakeram*.lef $(PLATFORM_DIR)/lib/NLDM/fakeram*.lib $(PLATFORM_DIR)/verilog/fakeram*)
$(STAMP_DIR)/kit.in: $(KIT_INPUTS) FORCE
	@$(call stamp,$@,$(KIT_INPUTS),$(PLATFORM_DIR))

$(KIT_DIR)/memories.txt: $(STAMP_DIR)/kit.in
	python3 scripts/kit_memories.py $(KIT_DIR)

# SYNTHESIS
synth: $(FLOW_DIR)/1_synth.v

SYNTH_INPUTS = $(RTL_FILES) flow/scripts/synth.tcl $(KIT_DIR)/memories.txt
$(STAMP_DIR)/1_synth.in: $(SYNTH_INPUTS) FORCE
	@$(call stamp,$@,$(SYNTH_INPUTS),$(DESIGN) $(CLOCK_PERIOD) $(SYNTH_VT) $(SRAMS) $(DONT_USE_CELLS) $(ABC_DRIVER_CELL) $(ABC_LOAD_IN_FF) $(TIEHI_CELL_AND_PORT) $(TIELO_CELL_AND_PORT) $(MIN_BUF_CELL_AND_PORTS))

$(FLOW_DIR)/1_synth.v: $(STAMP_DIR)/1_synth.in
	mkdir -p $(LOG_DIR) $(REPORT_DIR)
	$(FLOW_ENV) $(STAGE_TIME) -o $(LOG_DIR)/1_synth.time yosys -q -l $(LOG_DIR)/1_synth.log -c flow/scripts/synth.tcl
	python3 scripts/check_withdrawn.py $@

# FLOORPLAN
floorplan: $(FLOW_DIR)/2_floorplan.odb

FLOORPLAN_INPUTS = $(FLOW_DIR)/1_synth.v $(SDC_FUNC) flow/scripts/load.tcl flow/scripts/floorplan.tcl flow/scripts/scan_swap.tcl $(KIT_DIR)/memories.txt
$(STAMP_DIR)/2_floorplan.in: $(FLOORPLAN_INPUTS) FORCE
	@$(call stamp,$@,$(FLOORPLAN_INPUTS),$(CORE_UTILIZATION) $(CORE_ASPECT) $(CORE_MARGIN) $(MACRO_HALO) $(BANK_CHANNEL) $(TAP_CELL) $(TAP_DISTANCE) $(SYNTH_VT) $(TIELO_CELL_AND_PORT))

$(FLOW_DIR)/2_floorplan.odb: $(STAMP_DIR)/2_floorplan.in
	$(call run_openroad,2_floorplan,floorplan.tcl)

# POWER GRID
pdn: $(FLOW_DIR)/2_pdn.odb

PDN_INPUTS = $(FLOW_DIR)/2_floorplan.odb flow/scripts/load.tcl flow/scripts/pdn.tcl
$(STAMP_DIR)/2_pdn.in: $(PDN_INPUTS) FORCE
	@$(call stamp,$@,$(PDN_INPUTS),$(SYNTH_VT))

$(FLOW_DIR)/2_pdn.odb: $(STAMP_DIR)/2_pdn.in
	$(call run_openroad,2_pdn,pdn.tcl)

# PLACEMENT
place: $(FLOW_DIR)/3_place.odb

PLACE_INPUTS = $(FLOW_DIR)/2_pdn.odb $(SDC_FUNC) flow/scripts/load.tcl flow/scripts/place.tcl flow/scripts/images.py
$(STAMP_DIR)/3_place.in: $(PLACE_INPUTS) FORCE
	@$(call stamp,$@,$(PLACE_INPUTS),$(PLACE_DENSITY) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(SETUP_MARGIN) $(SYNTH_VT) $(DONT_USE_CELLS) $(TIELO_CELL_AND_PORT) $(TIEHI_CELL_AND_PORT) $(MIN_BUF_CELL_AND_PORTS))

$(FLOW_DIR)/3_place.odb: $(STAMP_DIR)/3_place.in
	$(call run_openroad,3_place,place.tcl)
	$(FLOW_ENV) openroad -no_splash -python flow/scripts/images.py 3_place

# CHECKS
check_withdrawn: $(FLOW_DIR)/1_synth.v
	python3 scripts/check_withdrawn.py $(FLOW_DIR)/1_synth.v

# The fixture instantiates the withdrawn shape, so the check must fail on it.
check_withdrawn_fixture:
	@if python3 scripts/check_withdrawn.py $(WITHDRAWN_FIXTURE); then \
	  echo "check_withdrawn passed $(WITHDRAWN_FIXTURE), which instantiates the withdrawn shape"; exit 1; \
	else \
	  echo "check_withdrawn failed on $(WITHDRAWN_FIXTURE) as expected"; \
	fi

check_floorplan: $(FLOW_DIR)/3_place.odb
	$(FLOW_ENV) python3 scripts/check_floorplan.py $(if $(filter 0,$(SCAN_STITCHED)),--unstitched-ok) \
	  --log $(REPORT_DIR)/check_floorplan.log $(FLOW_DIR)/3_place.odb

# A copy with one bank turned by 180 degrees must fail the check.
FAULT_DIR ?= $(FLOW_DIR)/fault_rotated_bank
check_floorplan_fault: $(FLOW_DIR)/3_place.odb
	mkdir -p $(FAULT_DIR)
	cp $(FLOW_DIR)/2_floorplan.odb $(FAULT_DIR)/2_floorplan.odb
	SOURCE_DB=$(FLOW_DIR)/3_place.odb TARGET_DB=$(FAULT_DIR)/3_place.odb MACRO=u_data.u_bank_w1_even.u_ram \
	  openroad -no_init -no_splash -exit flow/scripts/rotate_macro.tcl > $(FAULT_DIR)/rotate.log
	@if $(FLOW_ENV) python3 scripts/check_floorplan.py --unstitched-ok $(FAULT_DIR)/3_place.odb > $(FAULT_DIR)/check.log; then \
	  cat $(FAULT_DIR)/check.log; echo "check_floorplan passed a database with a rotated bank"; exit 1; \
	else \
	  grep -E '^FAIL' $(FAULT_DIR)/check.log; echo "check_floorplan failed on the rotated bank as expected"; \
	fi

flow_clean:
	rm -rf $(FLOW_DIR)
