SHELL := /bin/bash
.DEFAULT_GOAL := help

ifdef GRADE_SETTINGS
include $(GRADE_SETTINGS)
endif
include flow/flow.mk
include mk/checks.mk
include mk/handoff.mk
include mk/floorplan.mk
include mk/eco.mk
include mk/patch.mk
include mk/release_inputs.mk
include mk/grade.mk

CONFIG      ?= signoff/lsu_early.toml
SIGNOFF_OUT ?= build/signoff
SIGNOFF_J   ?= 8
BENCH_DIR   ?= build/bench_assert
SEEDS       ?= 3 13 18 23 31 33 34 36 46 47
SEEDS_DIR   ?= $(BENCH_DIR)
SWEEP_SEEDS ?= $(shell seq 1 100)
SWEEP_DIR   ?= build/seed_sweep
SIM_JOBS    ?= 4

.PHONY: help ci bench bench_assert bench_seeds seed_sweep function early vectors vectors_check model signoff

help:
	@echo "make ci          what CI runs: bench, flow through placement, early sign-off, checks"
	@echo "make bench       signoff lock, design and bench checks on the RTL"
	@echo "make bench_assert testbench with RTL assertions on"
	@echo "make bench_seeds every bench run at each of SEEDS (default $(SEEDS)), on the bench_assert build"
	@echo "make seed_sweep  every bench run at seeds 1 to 100 in build/seed_sweep (not in CI)"
	@echo "make function    bench, coverage and mutants"
	@echo "make place       flow through global placement and placement repair"
	@echo "make early       signoff --early on the placed database"
	@echo "make vectors     regenerate tests/cases from the Python model"
	@echo "make model       Murphi models (not in CI)"
	@echo "make signoff     everything from a clean checkout to the 1.4 GDS, signoff run, the own checks and the hand-off views"
	@echo "make handoff     hand-off views of a final database in build/handoff (FLOW_DIR, the base unless given)"
	@echo "make release     signoff run --release on the 1.4 database"
	@echo "make eco_mutants hand mutants of the CTRL.PRED_STRICT logic, each of which must fail the bench"
	@echo "make final       the release 1.3 base, from base/1.3/rtl, in build/lsu_early"
	@echo "make base_check  the base's DEF and netlist against flow/base-1.3.sha256"
	@echo "make patch       release 1.4: the netlist patch on the base's spares and the route of its nets"
	@echo "make patch_final release 1.4: the resynthesized netlist and the final views in build/lsu_early_1p4"
	@echo "make grade_TARGET the flow's TARGET for the 950 MHz grade in build/lsu_early_950 (grade_place, grade_final, ...)"
	@echo "make grade_ci    the grade's part of make ci"

# FUNCTION
bench:
	signoff run $(CONFIG) -j $(SIGNOFF_J) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

bench_assert:
	python3 scripts/run_bench.py --out $(BENCH_DIR)

# A build in SEEDS_DIR is reused while it is newer than every source.
bench_seeds:
	python3 scripts/run_bench.py --out $(SEEDS_DIR) --reuse --parallel $(SIM_JOBS) --seeds $(SEEDS) \
	  $(if $(BENCH_PLUSARGS),--plusargs "$(BENCH_PLUSARGS)")

seed_sweep:
	$(MAKE) --no-print-directory bench_seeds SEEDS="$(SWEEP_SEEDS)" SEEDS_DIR=$(SWEEP_DIR)

function:
	signoff run $(CONFIG) -j $(SIGNOFF_J) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

vectors:
	python3 model/lsu_model.py --out tests/cases

# The committed vectors must be what the model makes now.
vectors_check:
	rm -rf build/vectors
	python3 model/lsu_model.py --out build/vectors
	diff -r build/vectors tests/cases --exclude=README* --exclude=margins > /dev/null

model:
	$(MAKE) -C model/murphi

# LAYOUT CHECKS
early: $(FLOW_DIR)/3_place.odb
	signoff run $(CONFIG) -j $(SIGNOFF_J) --early $(FLOW_DIR)/3_place.odb --out $(SIGNOFF_OUT)/early

# CI
ci: release_inputs_check release_inputs_check_fault vectors_check check_withdrawn_fixture check_margins_fault bench_assert bench_seeds xprop_rtl function place check_withdrawn early check_floorplan check_floorplan_utilization_fault check_spares check_spares_fault eco_mutants grade_ci

# FULL SIGN-OFF
# The flow is built first and stops the target if it fails, so that no
# check starts it again. Every check then runs even when an earlier one
# fails, and the target fails if any did.
OWN_CHECKS = check_withdrawn check_spares check_spares_fault scan_sim xprop_rtl xprop_netlist physical_checks \
  patch_layers patch_layers_fault patch_paths handoff check_handoff_fault
# The release is 1.4: the 1.3 base is built and held to its hashes, the patch
# is applied and routed in PATCH_DIR, and every check judges PATCH_DIR.
signoff:
	$(MAKE) --no-print-directory patch_final
	@failed=""; \
	for target in signoff_run $(OWN_CHECKS); do \
	  $(PATCH_MAKE) $$target XPROP_NETLIST=$(PATCH_DIR)/6_final.v PHYSICAL_DB=$(PATCH_DIR)/6_final.odb \
	    SCAN_NETLIST=$(PATCH_DIR)/6_final.v SPARES_NETLIST=$(PATCH_DIR)/6_final.v || failed="$$failed $$target"; \
	done; \
	$(MAKE) --no-print-directory base_check_fault || failed="$$failed base_check_fault"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"
