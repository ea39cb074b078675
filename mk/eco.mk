# RELEASE 1.4 CHANGE
# The RTL, model and testbench change of CTRL.PRED_STRICT is a patch that
# make applies to a copy of the project, so that the base keeps building
# from the sources it was signed off from. The copy has its own build folder.
ECO_PATCH   ?= eco/pred_strict.patch
ECO_MUTANTS ?= $(sort $(wildcard eco/mutants/*.patch))
ECO_TREE    ?= build/eco/tree
ECO_JOBS    ?= 4

.PHONY: eco_tree eco_bench eco_function eco_mutants eco_ci

eco_tree:
	rm -rf $(ECO_TREE) && mkdir -p $(ECO_TREE)
	tar -cf - --exclude=./build --exclude=./.git . | tar -xf - -C $(ECO_TREE)
	patch -p1 --batch --forward -d $(ECO_TREE) < $(ECO_PATCH)

# Vectors, every run with RTL assertions, and every run at the CI seeds
eco_bench: eco_tree
	$(MAKE) -C $(ECO_TREE) --no-print-directory vectors_check bench_assert bench_seeds

# signoff's design, bench, coverage and mutants on the changed RTL
eco_function: eco_tree
	$(MAKE) -C $(ECO_TREE) --no-print-directory function

# Each hand mutant of the new logic is applied to a copy of the changed RTL
# and must make at least one run fail.
eco_mutants: eco_tree
	@printf '%s\n' $(ECO_MUTANTS) | xargs -P $(ECO_JOBS) -I{} sh -c '\
	  name=$$(basename {} .patch); dir=build/mutants/$$name; \
	  cd $(ECO_TREE) && rm -rf $$dir && mkdir -p $$dir && cp -r rtl $$dir/rtl && \
	  patch -p1 --batch --quiet -d $$dir < $(CURDIR)/{} || { echo "eco_mutants: $$name does not apply"; exit 255; }; \
	  if python3 scripts/run_bench.py --rtl $$dir/rtl --out $$dir/bench --jobs 2 > $$dir/bench.log 2>&1; then \
	    echo "eco_mutants: $$name survived"; exit 255; \
	  fi; \
	  grep -q "BUILD FAILED" $$dir/bench.log && { echo "eco_mutants: $$name does not build"; exit 255; }; \
	  echo "eco_mutants: $$name killed, failing $$(grep -c "^FAIL" $$dir/bench.log) runs"'
	@echo "eco_mutants: every hand mutant of the change was killed"

eco_ci: eco_bench eco_function eco_mutants
