# RELEASE 1.4 INPUTS
# The committed files that the release 1.3 base build, the 1.4 patch and the
# final and hand-off views of 1.4 read. A change to one of the base's inputs
# moves its DEF off flow/base-1.3.sha256 and stops the 1.4 build, so the
# 950 MHz grade keeps its settings, scripts and constraints in files of its own.
RELEASE_INPUTS_LIST ?= flow/release-1.4-inputs.sha256
RELEASE_INPUTS_FAULT_DIR ?= build/release_inputs/fault

# settings, constraints and sign-off configuration
RELEASE_SETTINGS = design.json flow/flow.mk mk/patch.mk mk/checks.mk mk/handoff.mk flow/base-1.3.sha256 \
  flow/constraints/lsu_early_func.sdc flow/constraints/lsu_early_shift.sdc \
  signoff/lsu_early.toml signoff/lsu_early.limits.toml

# base RTL and the RTL that 1.4 is resynthesized from, both in the order of design.json
RELEASE_RTL = $(patsubst rtl/%,base/1.3/rtl/%,$(RTL_FILES_NEW)) $(RTL_FILES_NEW)

# base build, kit copy to final views
RELEASE_BASE_SCRIPTS = $(addprefix scripts/,kit_memories.py check_withdrawn.py scan_stitch.tcl check_spares.py) \
  $(addprefix flow/scripts/,synth.tcl load.tcl floorplan.tcl scan_swap.tcl pdn.tcl place.tcl mirror.tcl \
    scan.tcl spares.tcl corners.tcl cts.tcl grt.tcl route.tcl extract.tcl eco.tcl eco_procs.tcl eco_route.tcl \
    corner_timing.tcl margins.py final.tcl typical.tcl stream.py render.py)

# metal-only patch and its route
RELEASE_PATCH_SCRIPTS = scripts/base_hash.py \
  $(addprefix flow/scripts/,netsim.py session.py metal_patch.py metal_route.py metal_db.tcl metal_base_drc.tcl new_markers.py)

# hand-off views
RELEASE_HANDOFF_SCRIPTS = scripts/liberty_model.py $(addprefix flow/scripts/,abstract.tcl views.tcl handoff_arcs.tcl liberty_copy.tcl handoff_sdc.tcl)

RELEASE_INPUTS = $(RELEASE_SETTINGS) $(RELEASE_RTL) $(RELEASE_BASE_SCRIPTS) $(RELEASE_PATCH_SCRIPTS) $(RELEASE_HANDOFF_SCRIPTS)

.PHONY: release_inputs_hash release_inputs_check release_inputs_check_fault

release_inputs_hash:
	python3 scripts/release_inputs.py write --list $(RELEASE_INPUTS_LIST) $(RELEASE_INPUTS)

release_inputs_check:
	python3 scripts/release_inputs.py check --list $(RELEASE_INPUTS_LIST)

# A copy of the listed files with the OpenROAD thread count changed must fail
# the check at flow/flow.mk and nowhere else.
release_inputs_check_fault:
	rm -rf $(RELEASE_INPUTS_FAULT_DIR) && mkdir -p $(RELEASE_INPUTS_FAULT_DIR)
	grep -v '^#' $(RELEASE_INPUTS_LIST) | awk '{print $$2}' | xargs cp --parents -t $(RELEASE_INPUTS_FAULT_DIR)
	sed -i 's/^\(THREADS *?= *\)7$$/\18/' $(RELEASE_INPUTS_FAULT_DIR)/flow/flow.mk
	@if cmp -s flow/flow.mk $(RELEASE_INPUTS_FAULT_DIR)/flow/flow.mk; then echo "release_inputs_check_fault: the copy was not altered"; exit 1; fi
	@if python3 scripts/release_inputs.py check --list $(RELEASE_INPUTS_LIST) --root $(RELEASE_INPUTS_FAULT_DIR) \
	    > $(RELEASE_INPUTS_FAULT_DIR)/check.log 2>&1; then \
	  cat $(RELEASE_INPUTS_FAULT_DIR)/check.log; echo "release_inputs_check passed a copy with flow/flow.mk altered"; exit 1; \
	fi; \
	cat $(RELEASE_INPUTS_FAULT_DIR)/check.log; \
	if [ "$$(grep -c '^FAIL' $(RELEASE_INPUTS_FAULT_DIR)/check.log)" = 1 ] && \
	   grep -q '^FAIL flow/flow.mk ' $(RELEASE_INPUTS_FAULT_DIR)/check.log; then \
	  echo "release_inputs_check failed on the altered flow/flow.mk alone as expected"; \
	else \
	  echo "release_inputs_check failed, but not on flow/flow.mk alone"; exit 1; \
	fi
