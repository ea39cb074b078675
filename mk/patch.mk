# RELEASE 1.4: CTRL.PRED_STRICT IN METAL ONLY
# Needs the flow settings, so flow/flow.mk must be included first.
# The base (release 1.3) is built in PATCH_BASE_DIR from the base RTL and
# must match flow/base-1.3.sha256 before anything is patched. The patch, its
# route and the final views of release 1.4 are built in PATCH_DIR, by the
# flow's own final stage run there with FLOW_DIR set to PATCH_DIR.
PATCH_BASE_DIR ?= build/$(DESIGN)
PATCH_DIR      ?= build/$(DESIGN)_1p4
# The changed nets are routed on these layers alone (M1 holds the pins).
PATCH_LAYERS   ?= M2-M4
PATCH_DRC_ROUNDS ?= 3
PATCH_STAMPS    = $(PATCH_DIR)/stamps
PATCH_LOGS      = $(PATCH_DIR)/logs
PATCH_ENV = $(FLOW_ENV) PATCH_DIR='$(PATCH_DIR)' PATCH_BASE_DEF='$(PATCH_BASE_DIR)/6_final.def' PATCH_LAYERS='$(PATCH_LAYERS)' PATCH_SYNTH='$(PATCH_DIR)/1_synth.v'
# Every target of the patched design, run by make in PATCH_DIR
PATCH_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(PATCH_DIR) FINAL_SOURCE=7_metal RTL_FILES='$(RTL_FILES_NEW)' \
  BASE_SETUP_MARGIN=$(ECO_SETUP_MARGIN) BASE_HOLD_MARGIN=$(ECO_HOLD_MARGIN)

run_patch_python = mkdir -p $(PATCH_LOGS) $(PATCH_DIR)/reports && \
  $(PATCH_ENV) $(STAGE_TIME) -o $(PATCH_LOGS)/$(1).time \
  openroad -python -no_splash -exit -threads $(or $(3),$(THREADS)) flow/scripts/$(2) > $(PATCH_LOGS)/$(1).log 2>&1 \
  || { tail -20 $(PATCH_LOGS)/$(1).log; exit 1; }

.PHONY: patch patch_final

# THE BASE
# A base that differs from the committed hashes stops the build here.
$(PATCH_BASE_DIR)/6_final.def: $(PATCH_BASE_DIR)/6_final.odb ;

# THE NETLIST PATCH
# It reads the resynthesized netlist of the new RTL for the name of the new
# register, so that netlist is made first, by make in PATCH_DIR.
patch:
	$(PATCH_MAKE) $(PATCH_DIR)/1_synth.v
	$(MAKE) --no-print-directory $(PATCH_DIR)/7_metal.odb

ifneq ($(FLOW_DIR),$(PATCH_DIR))
$(PATCH_DIR)/1_synth.v: ;
endif

PATCH_INPUTS = $(PATCH_BASE_DIR)/6_final.def $(PATCH_BASE_DIR)/6_final.v $(PATCH_BASE_DIR)/spares.txt $(BASE_HASHES) $(PATCH_DIR)/1_synth.v \
  scripts/base_hash.py flow/scripts/load.tcl flow/scripts/netsim.py flow/scripts/session.py flow/scripts/metal_patch.py
$(PATCH_STAMPS)/7_patch.in: $(PATCH_INPUTS) FORCE
	@$(call stamp,$@,$(PATCH_INPUTS),$(SYNTH_VT) $(SRAMS) $(TIELO_CELL_AND_PORT))

$(PATCH_DIR)/7_patch.def: $(PATCH_STAMPS)/7_patch.in
	python3 scripts/base_hash.py check --hashes $(BASE_HASHES) $(PATCH_BASE_DIR)/6_final.def $(PATCH_BASE_DIR)/6_final.v
	$(call run_patch_python,7_patch,metal_patch.py)
	cat $(PATCH_DIR)/reports/7_patch.rpt

$(PATCH_DIR)/7_patch_nets.txt $(PATCH_DIR)/7_renamed.txt $(PATCH_DIR)/spares.txt: $(PATCH_DIR)/7_patch.def ;

# THE ROUTE OF THE CHANGED NETS
ROUTE_PATCH_INPUTS = $(PATCH_DIR)/7_patch.def $(PATCH_DIR)/7_patch_nets.txt $(PATCH_DIR)/7_renamed.txt flow/scripts/load.tcl flow/scripts/session.py flow/scripts/metal_route.py \
  flow/scripts/metal_db.tcl flow/scripts/metal_base_drc.tcl flow/scripts/new_markers.py
$(PATCH_STAMPS)/7_metal.in: $(ROUTE_PATCH_INPUTS) FORCE
	@$(call stamp,$@,$(ROUTE_PATCH_INPUTS),$(PATCH_LAYERS) $(PATCH_DRC_ROUNDS) $(DR_END_ITER) $(ROUTE_THREADS) $(SYNTH_VT) $(SRAMS))

# Each round routes the changed nets around the keep-outs of the rounds
# before, and the router's rule check of the result against the base's gives
# the next round's keep-outs. After PATCH_DRC_ROUNDS rounds a new marker is
# printed, and sign-off judges the layout.
$(PATCH_DIR)/7_metal.odb: $(PATCH_STAMPS)/7_metal.in
	rm -f $(PATCH_DIR)/7_keepouts.txt $(PATCH_DIR)/reports/7_metal_markers.txt
	for round in $$(seq 1 $(PATCH_DRC_ROUNDS)); do \
	  $(call run_patch_python,7_metal_round$$round,metal_route.py,$(ROUTE_THREADS)); \
	  $(PATCH_ENV) openroad -no_init -no_splash -exit -threads $(THREADS) -log $(PATCH_LOGS)/7_metal_db_round$$round.log \
	    flow/scripts/metal_db.tcl > /dev/null || exit 1; \
	  $(PATCH_ENV) openroad -no_init -no_splash -exit -threads $(THREADS) -log $(PATCH_LOGS)/7_base_drc_round$$round.log \
	    flow/scripts/metal_base_drc.tcl > /dev/null || exit 1; \
	  python3 flow/scripts/new_markers.py $(PATCH_DIR)/reports/7_base_drc.rpt $(PATCH_DIR)/reports/7_metal_drc.rpt \
	    --keepouts $(PATCH_DIR)/7_keepouts.txt > $(PATCH_DIR)/reports/7_metal_markers_round$$round.txt; status=$$?; \
	  cat $(PATCH_DIR)/reports/7_metal_markers_round$$round.txt; \
	  if [ $$status = 0 ]; then echo "patch: round $$round: no marker that the base lacks"; break; fi; \
	  if [ $$status != 3 ]; then exit 1; fi; \
	  if [ $$round = $(PATCH_DRC_ROUNDS) ]; then echo "patch: WARNING: markers that the base lacks after $$round rounds"; fi; \
	done

# THE RESYNTHESIZED NETLIST AND THE FINAL VIEWS
patch_final: patch
	$(PATCH_MAKE) final

# THE MASKS THAT THE CHANGE TOUCHED
# Every DEF section but the nets must equal the base's, and the layers of the
# changed nets' old and new wiring are the masks that changed. A copy with
# one cell moved must fail.
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
PATCH_LAYERS_FAULT_DIR ?= $(PATCH_DIR)/layers_fault
.PHONY: patch_layers patch_layers_fault
patch_layers: $(PATCH_DIR)/7_metal.odb
	python3 scripts/def_layer_diff.py $(PATCH_BASE_DIR)/6_final.def $(PATCH_DIR)/7_metal.def --tech-lef $(TECH_LEF) \
	  --renamed $(PATCH_DIR)/7_renamed.txt --out $(PATCH_DIR)/reports/7_layers.rpt

patch_layers_fault: $(PATCH_DIR)/7_metal.odb
	rm -rf $(PATCH_LAYERS_FAULT_DIR) && mkdir -p $(PATCH_LAYERS_FAULT_DIR)
	sed '0,/+ PLACED ( \([0-9]*\)0 /s//+ PLACED ( \11 /' $(PATCH_DIR)/7_metal.def > $(PATCH_LAYERS_FAULT_DIR)/moved.def
	@if cmp -s $(PATCH_DIR)/7_metal.def $(PATCH_LAYERS_FAULT_DIR)/moved.def; then echo "patch_layers_fault: the copy was not altered"; exit 1; fi
	@if python3 scripts/def_layer_diff.py $(PATCH_BASE_DIR)/6_final.def $(PATCH_LAYERS_FAULT_DIR)/moved.def --tech-lef $(TECH_LEF) \
	    --renamed $(PATCH_DIR)/7_renamed.txt \
	    > $(PATCH_LAYERS_FAULT_DIR)/check.log 2>&1; then \
	  cat $(PATCH_LAYERS_FAULT_DIR)/check.log; echo "def_layer_diff passed a DEF with a moved cell"; exit 1; \
	fi; \
	grep "^FAIL section COMPONENTS differs" $(PATCH_LAYERS_FAULT_DIR)/check.log && \
	  echo "def_layer_diff failed on the moved cell as expected"

# TIMING OF THE TOUCHED PATHS
# The worst setup (SS) and hold (FF) slack through each changed net, on the
# base and on the patched database, one session each.
.PHONY: patch_paths
patch_paths: $(PATCH_DIR)/6_final.odb
	pids=; for dir in $(PATCH_BASE_DIR) $(PATCH_DIR); do for corner in SS FF; do \
	  $(FLOW_ENV) FLOW_DIR=$$dir REPORT_DIR=$$dir/reports TIMING_STAGE=6_final TIMING_MODE=func TIMING_CORNER=$$corner \
	    PATCH_NETS=$(PATCH_DIR)/7_patch_nets.txt openroad -no_init -no_splash -exit -threads 1 \
	    -log $(PATCH_LOGS)/patch_paths_$$(basename $$dir)_$$corner.log flow/scripts/patch_paths.tcl > /dev/null 2>&1 & pids="$$pids $$!"; \
	done; done; \
	for pid in $$pids; do wait $$pid || exit 1; done
	python3 flow/scripts/patch_paths.py $(PATCH_BASE_DIR) $(PATCH_DIR) $(PATCH_DIR)/reports/7_patch_paths.rpt
