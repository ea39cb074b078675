# DESIGN
DESIGN       ?= lsu_early
FLOW_DIR     ?= build/$(DESIGN)
REPORT_DIR   ?= $(FLOW_DIR)/reports
LOG_DIR      ?= $(FLOW_DIR)/logs
STAMP_DIR    ?= $(FLOW_DIR)/stamps
KIT_DIR      ?= build/kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
# Results repeat exactly only at the same thread counts, so these are the
# counts of the release run: THREADS for every stage and ROUTE_THREADS for
# detailed routing.
THREADS      ?= 7
ROUTE_THREADS ?= 12
# The base of release 1.3 is built from its own RTL, kept in BASE_RTL_DIR;
# design.json names the RTL of the current release, which the patched
# release is resynthesized from (mk/patch.mk).
BASE_RTL_DIR ?= base/1.3/rtl
RTL_FILES_NEW := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
RTL_FILES    ?= $(patsubst rtl/%,$(BASE_RTL_DIR)/%,$(RTL_FILES_NEW))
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
# The outline is that of the frozen RTL at 53% and 2:1, fixed so that later
# RTL changes keep it. check_floorplan holds the utilization to the plan.
CORE_WIDTH       ?= 204.336
CORE_HEIGHT      ?= 100.440
CORE_UTILIZATION ?= 0.53
CORE_ASPECT      ?= 2.0
CORE_MARGIN      ?= 1.08
MACRO_HALO       ?= 1.0
BANK_CHANNEL     ?= 13.0
BANK_PIN_KEEPOUT ?= 3.0
TAP_CELL         ?= TAPCELL_ASAP7_75t_R
TAP_DISTANCE     ?= 25

# PLACEMENT
PLACE_DENSITY     ?= 0.55
MIN_ROUTING_LAYER ?= M2
MAX_ROUTING_LAYER ?= M7
SETUP_MARGIN      ?= 0

# CLOCK TREE AND TIMING REPAIR
CTS_BUFFERS       ?= BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
CTS_ROOT_BUFFER   ?= BUFx12_ASAP7_75t_R
CLOCK_WIRE_LAYER  ?= M5
# The SRAMs lead their drivers by MACRO_CLOCK_EARLY at the fast corner, and
# each clock pin has its own MACRO_CLOCK_PIN_BUFFER beside it.
MACRO_CLOCK_EARLY ?= 60
MACRO_CLOCK_PIN_BUFFER ?= BUFx8_ASAP7_75t_R
# Flop clock pins over CTS_CLOCK_SLEW at the typical corner, on the tree's
# estimate, get a leaf buffer of their own; routing adds about 5 ps.
CTS_CLOCK_SLEW    ?= 45
CTS_LEAF_BUFFER   ?= BUFx8_ASAP7_75t_R
# The margins before routing cover the drift to routed wires, which took
# 10 ps of hold at FF and 4 ps of setup at SS from the global route of
# release 1.2, and the ECO repairs what is left on extracted parasitics.
HOLD_MARGIN       ?= 10

# ROUTING
ROUTING_ADJUSTMENT ?= M2 0.50 M3 0.30 M4 0.15 M5 0.10 M6 0.10 M7 0.10
# Detailed routing runs until no marker is left. The bound on its iterations
# only stops a run whose markers no longer fall.
DR_END_ITER        ?= 20
GRT_SETUP_MARGIN   ?= 15
# A metal-only change must end at ECO_SETUP_MARGIN and ECO_HOLD_MARGIN on
# the extraction of its wires. The base holds those margins and the route
# allowance of such a change in hand, 8 ps of setup and 3 ps of hold (DR-17),
# and its ECO holds the final extraction to BASE_SETUP_MARGIN and
# BASE_HOLD_MARGIN. A round repairs what misses them and routes the database
# again, and the next round starts from the new extraction.
ECO_SETUP_MARGIN   ?= 5
ECO_HOLD_MARGIN    ?= 5
BASE_SETUP_MARGIN  ?= 13
BASE_HOLD_MARGIN   ?= 8
ECO_ROUNDS         ?= 2
# full routes every signal net again from its guides after the repair;
# incremental keeps every untouched wire, which was slower on this block.
ECO_ROUTE          ?= full
# The repair aims beyond the base margins by what a full route of a repaired
# database took away in earlier runs, and for hold by how much higher the
# repair session reads port paths than sign-off too (doc/flow.rst).
ECO_SETUP_ALLOWANCE ?= 12
ECO_HOLD_ALLOWANCE  ?= 6
ECO_CLOCK_ALLOWANCE ?= 5
# Register clock pins over ECO_CLOCK_SLEW at the typical corner get a leaf
# buffer of their own; sign-off's limit is 60 ps.
ECO_CLOCK_SLEW     ?= 55
ECO_CLOCK_BUFFER   ?= BUFx8_ASAP7_75t_R
ECO                ?= 1
FINAL_SOURCE       := $(if $(filter 1,$(ECO)),5_eco,5_route)
# Fill comes in every flavour, since filler_placement matches each gap to the
# implant of the cells beside it.
FILL_CELLS         ?= $(foreach vt,R L SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))

# CHECKS
SCAN_STITCHED ?= 1

FLOW_ENV = DESIGN='$(DESIGN)' FLOW_DIR='$(FLOW_DIR)' REPORT_DIR='$(REPORT_DIR)' \
  KIT_DIR='$(KIT_DIR)' PLATFORM_DIR='$(PLATFORM_DIR)' THREADS='$(THREADS)' ROUTE_THREADS='$(ROUTE_THREADS)' \
  RTL_FILES='$(RTL_FILES)' SDC_FUNC='$(SDC_FUNC)' SDC_SHIFT='$(SDC_SHIFT)' SRAMS='$(SRAMS)' \
  CLOCK_PERIOD='$(CLOCK_PERIOD)' SYNTH_VT='$(SYNTH_VT)' DONT_USE_CELLS='$(DONT_USE_CELLS)' \
  ABC_DRIVER_CELL='$(ABC_DRIVER_CELL)' ABC_LOAD_IN_FF='$(ABC_LOAD_IN_FF)' \
  TIEHI_CELL_AND_PORT='$(TIEHI_CELL_AND_PORT)' TIELO_CELL_AND_PORT='$(TIELO_CELL_AND_PORT)' \
  MIN_BUF_CELL_AND_PORTS='$(MIN_BUF_CELL_AND_PORTS)' \
  CORE_WIDTH='$(CORE_WIDTH)' CORE_HEIGHT='$(CORE_HEIGHT)' \
  CORE_UTILIZATION='$(CORE_UTILIZATION)' CORE_ASPECT='$(CORE_ASPECT)' CORE_MARGIN='$(CORE_MARGIN)' \
  MACRO_HALO='$(MACRO_HALO)' BANK_CHANNEL='$(BANK_CHANNEL)' BANK_PIN_KEEPOUT='$(BANK_PIN_KEEPOUT)' TAP_CELL='$(TAP_CELL)' TAP_DISTANCE='$(TAP_DISTANCE)' \
  PLACE_DENSITY='$(PLACE_DENSITY)' MIN_ROUTING_LAYER='$(MIN_ROUTING_LAYER)' \
  MAX_ROUTING_LAYER='$(MAX_ROUTING_LAYER)' SETUP_MARGIN='$(SETUP_MARGIN)' \
  CTS_BUFFERS='$(CTS_BUFFERS)' CTS_ROOT_BUFFER='$(CTS_ROOT_BUFFER)' CLOCK_WIRE_LAYER='$(CLOCK_WIRE_LAYER)' \
  MACRO_CLOCK_EARLY='$(MACRO_CLOCK_EARLY)' MACRO_CLOCK_PIN_BUFFER='$(MACRO_CLOCK_PIN_BUFFER)' CTS_CLOCK_SLEW='$(CTS_CLOCK_SLEW)' CTS_LEAF_BUFFER='$(CTS_LEAF_BUFFER)' HOLD_MARGIN='$(HOLD_MARGIN)' \
  ROUTING_ADJUSTMENT='$(ROUTING_ADJUSTMENT)' DR_END_ITER='$(DR_END_ITER)' GRT_SETUP_MARGIN='$(GRT_SETUP_MARGIN)' ECO_SETUP_MARGIN='$(ECO_SETUP_MARGIN)' ECO_HOLD_MARGIN='$(ECO_HOLD_MARGIN)' BASE_SETUP_MARGIN='$(BASE_SETUP_MARGIN)' BASE_HOLD_MARGIN='$(BASE_HOLD_MARGIN)' ECO_ROUNDS='$(ECO_ROUNDS)' ECO_ROUTE='$(ECO_ROUTE)' ECO_SETUP_ALLOWANCE='$(ECO_SETUP_ALLOWANCE)' ECO_HOLD_ALLOWANCE='$(ECO_HOLD_ALLOWANCE)' ECO_CLOCK_ALLOWANCE='$(ECO_CLOCK_ALLOWANCE)' ECO_CLOCK_SLEW='$(ECO_CLOCK_SLEW)' ECO_CLOCK_BUFFER='$(ECO_CLOCK_BUFFER)' FINAL_SOURCE='$(FINAL_SOURCE)' FILL_CELLS='$(FILL_CELLS)' TMPDIR=/tmp

STAGE_TIME = /usr/bin/time -f '%e s elapsed, %M kB peak'

# A stage reruns only when the hash of its inputs and settings changes.
define stamp
mkdir -p $(dir $(1)); \
{ sha256sum $(2); printf '%s\n' '$(3)'; } > $(1).new; \
if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); fi
endef

define run_openroad
mkdir -p $(LOG_DIR) $(REPORT_DIR)
$(FLOW_ENV) $(3) $(STAGE_TIME) -o $(LOG_DIR)/$(1).time \
  openroad -no_init -no_splash -exit -threads $(or $(4),$(THREADS)) -log $(LOG_DIR)/$(1).log flow/scripts/$(2)
endef

.PHONY: flow kit synth floorplan pdn place scan cts grt route eco final signoff_run release congestion_picture check_withdrawn check_withdrawn_fixture check_margins_fault check_floorplan check_floorplan_fault check_floorplan_chain_fault flow_clean FORCE
FORCE:

flow: final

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
	python3 scripts/check_withdrawn.py $@ || { rm -f $@; exit 1; }

# FLOORPLAN
floorplan: $(FLOW_DIR)/2_floorplan.odb

FLOORPLAN_INPUTS = $(FLOW_DIR)/1_synth.v $(SDC_FUNC) flow/scripts/load.tcl flow/scripts/floorplan.tcl flow/scripts/scan_swap.tcl $(KIT_DIR)/memories.txt
$(STAMP_DIR)/2_floorplan.in: $(FLOORPLAN_INPUTS) FORCE
	@$(call stamp,$@,$(FLOORPLAN_INPUTS),$(CORE_WIDTH) $(CORE_HEIGHT) $(CORE_MARGIN) $(MACRO_HALO) $(BANK_CHANNEL) $(BANK_PIN_KEEPOUT) $(TAP_CELL) $(TAP_DISTANCE) $(SYNTH_VT) $(TIELO_CELL_AND_PORT))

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

PLACE_INPUTS = $(FLOW_DIR)/2_pdn.odb $(SDC_FUNC) flow/scripts/load.tcl flow/scripts/place.tcl flow/scripts/mirror.tcl
$(STAMP_DIR)/3_place.in: $(PLACE_INPUTS) FORCE
	@$(call stamp,$@,$(PLACE_INPUTS),$(PLACE_DENSITY) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(SETUP_MARGIN) $(SYNTH_VT) $(DONT_USE_CELLS) $(TIELO_CELL_AND_PORT) $(TIEHI_CELL_AND_PORT) $(MIN_BUF_CELL_AND_PORTS))

$(FLOW_DIR)/3_place.odb: $(STAMP_DIR)/3_place.in
	$(call run_openroad,3_place,place.tcl)
	$(call run_openroad,3_place_mirror,mirror.tcl,MIRROR_STAGE=3_place)

# Pictures are drawn from a database and change nothing in it.
$(REPORT_DIR)/%_placement.png: $(FLOW_DIR)/%.odb flow/scripts/images.py
	$(FLOW_ENV) openroad -no_splash -python flow/scripts/images.py $*

place: $(REPORT_DIR)/3_place_placement.png

# SCAN CHAINS
scan: $(FLOW_DIR)/3_scan.odb

SCAN_INPUTS = $(FLOW_DIR)/3_place.odb $(SDC_FUNC) flow/scripts/load.tcl flow/scripts/scan.tcl flow/scripts/spares.tcl flow/scripts/mirror.tcl scripts/scan_stitch.tcl
$(STAMP_DIR)/3_scan.in: $(SCAN_INPUTS) FORCE
	@$(call stamp,$@,$(SCAN_INPUTS),$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(SYNTH_VT) $(DONT_USE_CELLS) $(TIELO_CELL_AND_PORT) $(MIN_BUF_CELL_AND_PORTS))

$(FLOW_DIR)/3_scan.odb: $(STAMP_DIR)/3_scan.in
	$(call run_openroad,3_scan,scan.tcl)
	$(call run_openroad,3_scan_mirror,mirror.tcl,MIRROR_STAGE=3_scan)
	python3 scripts/check_withdrawn.py $(FLOW_DIR)/3_scan.v || { rm -f $@; exit 1; }

# CLOCK TREE AND TIMING REPAIR
cts: $(FLOW_DIR)/4_cts.odb

CTS_INPUTS = $(FLOW_DIR)/3_scan.odb $(SDC_FUNC) flow/scripts/load.tcl flow/scripts/corners.tcl flow/scripts/cts.tcl flow/scripts/mirror.tcl
$(STAMP_DIR)/4_cts.in: $(CTS_INPUTS) FORCE
	@$(call stamp,$@,$(CTS_INPUTS),$(CTS_BUFFERS) $(CTS_ROOT_BUFFER) $(CLOCK_WIRE_LAYER) $(MACRO_CLOCK_EARLY) $(MACRO_CLOCK_PIN_BUFFER) $(CTS_CLOCK_SLEW) $(CTS_LEAF_BUFFER) $(MACRO_HALO) $(HOLD_MARGIN) $(SETUP_MARGIN) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(SYNTH_VT) $(DONT_USE_CELLS))

$(FLOW_DIR)/4_cts.odb: $(STAMP_DIR)/4_cts.in
	$(call run_openroad,4_cts,cts.tcl)
	$(call run_openroad,4_cts_mirror,mirror.tcl,MIRROR_STAGE=4_cts)

# GLOBAL ROUTING AND REPAIR
grt: $(FLOW_DIR)/5_grt.odb

GRT_INPUTS = $(FLOW_DIR)/4_cts.odb $(SDC_FUNC) flow/scripts/load.tcl flow/scripts/corners.tcl flow/scripts/grt.tcl
$(STAMP_DIR)/5_grt.in: $(GRT_INPUTS) FORCE
	@$(call stamp,$@,$(GRT_INPUTS),$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(ROUTING_ADJUSTMENT) $(GRT_SETUP_MARGIN) $(HOLD_MARGIN) $(CLOCK_WIRE_LAYER) $(SYNTH_VT) $(DONT_USE_CELLS))

$(FLOW_DIR)/5_grt.odb: $(STAMP_DIR)/5_grt.in
	$(call run_openroad,5_grt,grt.tcl)

# GCells over capacity, drawn after grt.tcl stops on overflow
congestion_picture:
	$(FLOW_ENV) openroad -no_splash -python flow/scripts/markers.py 5_grt_failed $(REPORT_DIR)/5_grt_congestion.rpt

# DETAILED ROUTING
route: $(FLOW_DIR)/5_route.odb

ROUTE_INPUTS = $(FLOW_DIR)/5_grt.odb $(SDC_FUNC) flow/scripts/load.tcl flow/scripts/corners.tcl flow/scripts/route.tcl
$(STAMP_DIR)/5_route.in: $(ROUTE_INPUTS) FORCE
	@$(call stamp,$@,$(ROUTE_INPUTS),$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(ROUTING_ADJUSTMENT) $(DR_END_ITER) $(FILL_CELLS) $(CLOCK_WIRE_LAYER) $(SYNTH_VT))

$(FLOW_DIR)/5_route.odb: $(STAMP_DIR)/5_route.in
	$(call run_openroad,5_route,route.tcl,,$(ROUTE_THREADS))

# Markers left by detailed routing, over the floorplan
$(REPORT_DIR)/5_route_drc.png: $(FLOW_DIR)/5_route.odb flow/scripts/markers.py flow/scripts/images.py
	$(FLOW_ENV) openroad -no_splash -python flow/scripts/markers.py 5_route $(REPORT_DIR)/5_route_drc.rpt

route: $(REPORT_DIR)/5_route_drc.png

# TIMING ONE CORNER AND ONE MODE A SESSION
# Six sessions of one thread side by side, func and shift at SS, FF and TT,
# each reading the Liberty, the database, the parasitics and then the SDC, as
# sign-off reads them. $(1) names the stage, whose .odb and .spef they read.
# A session that fails, or leaves no figures, stops the recipe.
corner_timing = mkdir -p $(LOG_DIR) $(REPORT_DIR); \
  rm -f $(REPORT_DIR)/$(1)_timing_*.txt $(REPORT_DIR)/$(1)_timing_*.rpt; \
  pids=; \
  for mode in func shift; do for corner in SS FF TT; do \
    $(FLOW_ENV) TIMING_STAGE=$(1) TIMING_MODE=$$mode TIMING_CORNER=$$corner \
      openroad -no_init -no_splash -exit -threads 1 -log $(LOG_DIR)/$(1)_timing_$${mode}_$$corner.log \
      flow/scripts/corner_timing.tcl > /dev/null 2>&1 & pids="$$pids $$!"; \
  done; done; \
  failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
  if [ $$failed != 0 ]; then echo "timing sessions of $(1) failed: $(LOG_DIR)/$(1)_timing_*.log"; exit 1; fi
CORNER_TIMING_SCRIPTS = flow/scripts/load.tcl flow/scripts/corner_timing.tcl flow/scripts/margins.py $(SDC_FUNC) $(SDC_SHIFT)
MARGINS = python3 flow/scripts/margins.py --reports $(REPORT_DIR) --setup $(BASE_SETUP_MARGIN) \
  --hold $(BASE_HOLD_MARGIN) --clock-slew $(ECO_CLOCK_SLEW)

# ECO ON THE ROUTED DATABASE
# Each round is repaired on the extraction of the round before, made in a
# session of its own, and routed again where it changed. The rounds stop
# when the margins hold, and after ECO_ROUNDS the last one is reported.
eco: $(FLOW_DIR)/5_eco.odb

$(FLOW_DIR)/5_route.spef: $(FLOW_DIR)/5_route.odb $(SDC_FUNC) flow/scripts/load.tcl flow/scripts/corners.tcl flow/scripts/extract.tcl
	$(call run_openroad,5_route_extract,extract.tcl,EXTRACT_STAGE=5_route)

ECO_INPUTS = $(FLOW_DIR)/5_route.odb $(FLOW_DIR)/5_route.spef $(SDC_FUNC) $(CORNER_TIMING_SCRIPTS) \
  $(foreach script,load corners extract eco eco_procs eco_route,flow/scripts/$(script).tcl)
$(STAMP_DIR)/5_eco.in: $(ECO_INPUTS) FORCE
	@$(call stamp,$@,$(ECO_INPUTS),$(BASE_SETUP_MARGIN) $(BASE_HOLD_MARGIN) $(ECO_ROUNDS) $(ECO_ROUTE) $(ECO_SETUP_ALLOWANCE) $(ECO_HOLD_ALLOWANCE) $(ECO_CLOCK_ALLOWANCE) $(ROUTE_THREADS) $(DR_END_ITER) $(ECO_CLOCK_SLEW) $(ECO_CLOCK_BUFFER) $(ROUTING_ADJUSTMENT) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(FILL_CELLS) $(SYNTH_VT) $(DONT_USE_CELLS))

$(FLOW_DIR)/5_eco.odb: $(STAMP_DIR)/5_eco.in
	mkdir -p $(LOG_DIR) $(REPORT_DIR)
	rm -f $(REPORT_DIR)/5_eco.met $(REPORT_DIR)/5_eco.missed $(REPORT_DIR)/5_eco_timing.rpt $(FLOW_DIR)/5_eco_round*
	source=5_route; \
	for round in $$(seq 1 $$(($(ECO_ROUNDS) + 1))); do \
	  $(call corner_timing,$${source}); \
	  verdict=$$($(MARGINS) --stage $$source --append $(REPORT_DIR)/5_eco_timing.rpt \
	    --title "ECO round $$round: the margins on the extraction of $$source.odb") || exit 1; \
	  echo "eco: round $$round: $$verdict"; \
	  case "$$verdict" in met\ *) echo "$$verdict" > $(REPORT_DIR)/5_eco.met; break;; esac; \
	  if [ $$round -gt $(ECO_ROUNDS) ]; then echo "$$verdict" > $(REPORT_DIR)/5_eco.missed; break; fi; \
	  $(FLOW_ENV) ECO_SOURCE=$$source ECO_ROUND=$$round $(STAGE_TIME) -o $(LOG_DIR)/5_eco_round$$round.time \
	    openroad -no_init -no_splash -exit -threads $(THREADS) -log $(LOG_DIR)/5_eco_round$$round.log flow/scripts/eco.tcl || exit 1; \
	  source=5_eco_round$$round; \
	  $(FLOW_ENV) EXTRACT_STAGE=$$source $(STAGE_TIME) -o $(LOG_DIR)/$${source}_extract.time \
	    openroad -no_init -no_splash -exit -threads $(THREADS) -log $(LOG_DIR)/$${source}_extract.log flow/scripts/extract.tcl || exit 1; \
	done; \
	if [ -e $(REPORT_DIR)/5_eco.missed ]; then echo "eco: WARNING: margins missed, $$(cat $(REPORT_DIR)/5_eco.missed)"; fi; \
	cp $(FLOW_DIR)/$$source.odb $@

# FINAL DATABASE, NETLIST AND LAYOUT
# The layout is streamed by the KLayout Python module.
STREAM_PYTHON ?= $(or $(PYTHON_EXE),python3)
final: $(FLOW_DIR)/6_final.gds $(REPORT_DIR)/6_final_layout.png

FINAL_INPUTS = $(FLOW_DIR)/$(FINAL_SOURCE).odb $(SDC_FUNC) $(CORNER_TIMING_SCRIPTS) flow/scripts/corners.tcl flow/scripts/final.tcl flow/scripts/typical.tcl
$(STAMP_DIR)/6_final.in: $(FINAL_INPUTS) FORCE
	@$(call stamp,$@,$(FINAL_INPUTS),$(FINAL_SOURCE) $(SYNTH_VT) $(SRAMS))

$(FLOW_DIR)/6_final.odb: $(STAMP_DIR)/6_final.in
	$(call run_openroad,6_final,final.tcl)
	python3 scripts/check_withdrawn.py $(FLOW_DIR)/6_final.v || { rm -f $@; exit 1; }
	$(call check_spares,$(FLOW_DIR)/6_final.v) > $(REPORT_DIR)/6_final_spares.rpt || { cat $(REPORT_DIR)/6_final_spares.rpt; rm -f $@; exit 1; }
	$(call run_openroad,6_typical,typical.tcl)
	$(call corner_timing,6_final)
	$(MARGINS) --stage 6_final --out $(REPORT_DIR)/6_final_timing.rpt

# final.tcl writes the netlist beside the database.
$(FLOW_DIR)/6_final.v: $(FLOW_DIR)/6_final.odb ;

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb flow/scripts/stream.py
	$(FLOW_ENV) $(STAGE_TIME) -o $(LOG_DIR)/6_stream.time \
	  $(STREAM_PYTHON) flow/scripts/stream.py > $(LOG_DIR)/6_stream.log 2>&1 || { tail $(LOG_DIR)/6_stream.log; exit 1; }

$(REPORT_DIR)/6_final_layout.png: $(FLOW_DIR)/6_final.gds flow/scripts/render.py $(KIT_DIR)/memories.txt
	$(FLOW_ENV) IMAGE_WIDTH=800 $(STREAM_PYTHON) flow/scripts/render.py

# SIGN-OFF
# From a clean checkout through the final layout of release 1.4 (the base,
# its hash check and the patch, mk/patch.mk), then every sign-off check.
FULL_SIGNOFF_OUT ?= build/signoff/full
signoff_run: patch_final
	signoff run signoff/lsu_early.toml -j 8 --record --out $(FULL_SIGNOFF_OUT)

# The release bars on the 1.4 database, with nothing open
RELEASE_SIGNOFF_OUT ?= build/signoff/release
release: patch_final
	signoff run signoff/lsu_early.toml -j 8 --release --out $(RELEASE_SIGNOFF_OUT)

# CHECKS
# Every netlist that the flow writes; the stages also run it on their own.
WITHDRAWN_NETLISTS = $(foreach netlist,1_synth 3_scan 6_final,$(wildcard $(FLOW_DIR)/$(netlist).v))
check_withdrawn: $(FLOW_DIR)/1_synth.v
	python3 scripts/check_withdrawn.py $(WITHDRAWN_NETLISTS)

# The fixture instantiates the withdrawn shape, so the check must fail on it.
check_withdrawn_fixture:
	@if python3 scripts/check_withdrawn.py $(WITHDRAWN_FIXTURE); then \
	  echo "check_withdrawn passed $(WITHDRAWN_FIXTURE), which instantiates the withdrawn shape"; exit 1; \
	else \
	  echo "check_withdrawn failed on $(WITHDRAWN_FIXTURE) as expected"; \
	fi

# The margin reader on the six sessions of the final database of run
# 2026-12-21-release (tests/cases/margins): met at the flow's margins, missed
# with a hold margin above its worst hold of 5.068 ps, and an error, not a
# verdict, with a session missing or with a figure that does not parse.
MARGINS_CASES = tests/cases/margins
MARGINS_FAULT_DIR ?= build/margins_fault
MARGINS_CASE = python3 flow/scripts/margins.py --stage 6_final --setup 5 --clock-slew 55
check_margins_fault:
	$(MARGINS_CASE) --reports $(MARGINS_CASES) --hold 5 | grep '^met 6_final: setup 13.8 ps (func SS.*hold 5.1 ps (func FF'
	$(MARGINS_CASE) --reports $(MARGINS_CASES) --hold 5.1 | grep '^missed 6_final: '
	rm -rf $(MARGINS_FAULT_DIR) && mkdir -p $(MARGINS_FAULT_DIR)/missing $(MARGINS_FAULT_DIR)/unparsed
	cp $(MARGINS_CASES)/* $(MARGINS_FAULT_DIR)/missing && rm $(MARGINS_FAULT_DIR)/missing/6_final_timing_shift_FF.txt
	cp $(MARGINS_CASES)/* $(MARGINS_FAULT_DIR)/unparsed && sed -i 's/hold=5.068/hold=5.068ps/' $(MARGINS_FAULT_DIR)/unparsed/6_final_timing_func_FF.txt
	for fault in missing unparsed; do \
	  if $(MARGINS_CASE) --reports $(MARGINS_FAULT_DIR)/$$fault --hold 5 > $(MARGINS_FAULT_DIR)/$$fault.out 2>&1; then \
	    echo "margins.py gave a verdict on the $$fault case: $$(cat $(MARGINS_FAULT_DIR)/$$fault.out)"; exit 1; \
	  fi; \
	  grep '^margins: ' $(MARGINS_FAULT_DIR)/$$fault.out || { cat $(MARGINS_FAULT_DIR)/$$fault.out; exit 1; }; \
	done
	@echo "check_margins_fault: met, missed and both faults as expected"

# The stitched database is the last one before the tree and the routes.
CHECKED_DB = $(FLOW_DIR)/$(if $(filter 0,$(SCAN_STITCHED)),3_place,3_scan).odb
check_floorplan: $(CHECKED_DB)
	$(FLOW_ENV) python3 scripts/check_floorplan.py $(if $(filter 0,$(SCAN_STITCHED)),--unstitched-ok) \
	  --log $(REPORT_DIR)/check_floorplan.log $(CHECKED_DB)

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

# A copy with one scan link cut must fail the chain item.
CHAIN_FAULT_DIR ?= $(FLOW_DIR)/fault_broken_chain
check_floorplan_chain_fault: $(FLOW_DIR)/3_scan.odb
	mkdir -p $(CHAIN_FAULT_DIR)
	cp $(FLOW_DIR)/2_floorplan.odb $(CHAIN_FAULT_DIR)/2_floorplan.odb
	SOURCE_DB=$(FLOW_DIR)/3_scan.odb TARGET_DB=$(CHAIN_FAULT_DIR)/3_scan.odb \
	  openroad -no_init -no_splash -exit flow/scripts/break_chain.tcl > $(CHAIN_FAULT_DIR)/break.log
	@if $(FLOW_ENV) python3 scripts/check_floorplan.py $(CHAIN_FAULT_DIR)/3_scan.odb > $(CHAIN_FAULT_DIR)/check.log; then \
	  cat $(CHAIN_FAULT_DIR)/check.log; echo "check_floorplan passed a database with a broken scan chain"; exit 1; \
	elif grep -q '^FAIL scan_chains' $(CHAIN_FAULT_DIR)/check.log; then \
	  grep -E '^FAIL' $(CHAIN_FAULT_DIR)/check.log; echo "check_floorplan failed on the broken chain as expected"; \
	else \
	  cat $(CHAIN_FAULT_DIR)/check.log; echo "check_floorplan failed, but not on the scan chains"; exit 1; \
	fi

flow_clean:
	rm -rf $(FLOW_DIR)

# BASE HASHES
# The signed-off base's DEF and netlist, which a metal-only change must start
# from. base_hash writes them after a release run; base_check stops a build
# whose base differs, and must fail on a copy with one coordinate changed.
BASE_RELEASE ?= 1.3
BASE_HASHES  ?= flow/base-$(BASE_RELEASE).sha256
BASE_FILES    = $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.v
BASE_FAULT_DIR ?= build/base_fault
.PHONY: base_hash base_check base_check_fault
base_hash: $(FLOW_DIR)/6_final.odb
	python3 scripts/base_hash.py write --hashes $(BASE_HASHES) --release $(BASE_RELEASE) $(BASE_FILES)

base_check: $(FLOW_DIR)/6_final.odb
	python3 scripts/base_hash.py check --hashes $(BASE_HASHES) $(BASE_FILES)

base_check_fault: $(FLOW_DIR)/6_final.odb
	rm -rf $(BASE_FAULT_DIR) && mkdir -p $(BASE_FAULT_DIR)
	cp $(BASE_FILES) $(BASE_FAULT_DIR)/
	sed -i '0,/^    - /s/( \([0-9]*\)0 /( \11 /' $(BASE_FAULT_DIR)/6_final.def
	@if cmp -s $(FLOW_DIR)/6_final.def $(BASE_FAULT_DIR)/6_final.def; then echo "base_check_fault: the copy was not altered"; exit 1; fi
	@if python3 scripts/base_hash.py check --hashes $(BASE_HASHES) $(BASE_FAULT_DIR)/6_final.def $(BASE_FAULT_DIR)/6_final.v \
	    > $(BASE_FAULT_DIR)/check.log 2>&1; then \
	  cat $(BASE_FAULT_DIR)/check.log; echo "base_check passed an altered DEF"; exit 1; \
	fi; \
	cat $(BASE_FAULT_DIR)/check.log; \
	if grep -q "^FAIL $(BASE_FAULT_DIR)/6_final.def is not the committed base" $(BASE_FAULT_DIR)/check.log && \
	   grep -q "^PASS $(BASE_FAULT_DIR)/6_final.v matches" $(BASE_FAULT_DIR)/check.log; then \
	  echo "base_check failed on the altered DEF as expected"; \
	else \
	  echo "base_check failed for another reason than the altered DEF"; exit 1; \
	fi
