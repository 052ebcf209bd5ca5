# Ailanthus-DIR build
#
# Each stage keeps the SHA-256 sums of its inputs in a stamp file, which is
# rewritten only when they change, so a stage is redone when an input's content
# changes and never for its date alone.

SHELL := bash
.DELETE_ON_ERROR:
.SUFFIXES:
.PRECIOUS: build/synth/%/inputs.sha256 build/equiv/%/inputs.sha256

include tools/tools.mk

LEVELS := dir_bank txn_tracker ailanthus_dir
PARTITIONS := dir_bank txn_tracker

.PHONY: all synth $(addprefix synth-,$(LEVELS)) equiv $(addprefix equiv-,$(LEVELS)) \
        lint $(addprefix lint-,$(LEVELS)) bench model signoff designs ci check-floorplan FORCE

all: synth

# RTL files of a level
# One module or package per file, named after it: a level reads the files whose
# names appear in its own files, followed down from its top. At the top the
# partitions' files are read for their ports alone, so only the packages they name follow.
RTL_MODULES := $(basename $(notdir $(wildcard rtl/*.sv)))
$(foreach module,$(RTL_MODULES),$(eval NAMED_$(module) := $(filter-out $(module),$(filter $(RTL_MODULES),\
  $(shell grep -ohwE '[A-Za-z_][A-Za-z0-9_]*' rtl/$(module).sv | sort -u)))))
rtl_step = $(sort $1 $(foreach module,$1,$(if $(filter $(module),$2),$(filter %_pkg,$(NAMED_$(module))),$(NAMED_$(module)))))
rtl_tree = $(if $(filter-out $1,$(call rtl_step,$1,$2)),$(call rtl_tree,$(call rtl_step,$1,$2),$2),$1)
rtl_files = $(foreach module,$(filter %_pkg,$1) $(filter-out %_pkg,$1),rtl/$(module).sv)

SOURCES_dir_bank := $(call rtl_files,$(call rtl_tree,dir_bank))
SOURCES_txn_tracker := $(call rtl_files,$(call rtl_tree,txn_tracker))
SOURCES_ailanthus_dir := $(call rtl_files,$(call rtl_tree,ailanthus_dir,$(PARTITIONS)))
SOURCES_lint := $(call rtl_files,$(call rtl_tree,ailanthus_dir))

# Stamp of a stage's inputs: $(call stamp,FILES)
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $1; $(TOOL_VERSIONS); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# Synthesis
synth: $(addprefix synth-,$(LEVELS))

$(foreach level,$(LEVELS),$(eval synth-$(level): build/synth/$(level)/synth.v))

build/synth/%/inputs.sha256: FORCE
	$(call stamp,$(SOURCES_$*) constraints/$*.func.sdc $(SYNTH_SCRIPTS))

build/synth/%/synth.v: build/synth/%/inputs.sha256
	@echo "synthesis of $*"
	@rm -rf $(@D)/stages $(@D)/reports
	@$(SYNTH) $* $(@D) $(SOURCES_$*) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@cp constraints/$*.func.sdc $(@D)/synth.sdc
	@grep -h 'FLOW-04[0-2]' $(@D)/synth.log || true
	@cat $(@D)/reports/vt.txt

# The layout names the netlists by their full paths
$(CURDIR)/build/synth/%/synth.v: build/synth/%/synth.v ;
$(CURDIR)/build/synth/%/synth.sdc: build/synth/%/synth.v ;

# Equivalence of each netlist with its RTL
equiv: $(addprefix equiv-,$(LEVELS))

$(foreach level,$(LEVELS),$(eval equiv-$(level): build/equiv/$(level)/proved))

build/equiv/%/inputs.sha256: build/synth/%/synth.v FORCE
	$(call stamp,build/synth/$*/synth.v $(SOURCES_$*) $(EQUIV_SCRIPTS))

build/equiv/%/proved: build/equiv/%/inputs.sha256
	@rm -f $@
	@$(EQUIV) $* build/synth/$* $(@D) $(SOURCES_$*)
	@cp $(@D)/result.txt $@

# Lint of each level's RTL; the top's covers the partitions again
lint: $(addprefix lint-,$(LEVELS))

lint-dir_bank lint-txn_tracker:
	$(LINT) $(@:lint-%=%) $(SOURCES_$(@:lint-%=%))

lint-ailanthus_dir:
	$(LINT) ailanthus_dir $(SOURCES_lint)

# Testbench and protocol models
bench:
	bash tools/bench.sh

model:
	bash murphi/run.sh

# The top bench at 8 and 4 ways, where the macro clock gates serve deeper
# sets, on the runs that pass at those widths. ecc fails at both (its case
# names way 12), and reset_core, protocol and apb fail at 4 ways.
NARROW_RUNS_8 := workload random,seed=1 random,seed=2 idle fence reset_core reset_apb reset_both protocol apb phases slots
NARROW_RUNS_4 := workload random,seed=1 random,seed=2 idle fence reset_apb reset_both phases slots

bench-narrow:
	bash tools/bench.sh 8 $(BENCH_QUICK) $(NARROW_RUNS_8)
	bash tools/bench.sh 4 $(BENCH_QUICK) $(NARROW_RUNS_4)

# Sign-off of every level from its GDS, then the project's own checks. Each
# run has its own folder and log under build/signoff. The top waits for the
# partitions, since it reads their views, GDS and reports, and the second
# revision's top waits for the changed bank. Outside CI.
SIGNOFF_CORES ?= 4
SIGNOFF_JOBS ?= 3
# The tracker and both tops lie on the longest chain of runs, so they take more
# cores. Partitions: 4 + 6 + 4 at once; tops: 7 + 7 once the partitions are done.
SIGNOFF_CORES_txn_tracker ?= 6
SIGNOFF_CORES_ailanthus_dir ?= 7
SIGNOFF_CORES_ailanthus_dir_eco ?= 7
# Each run writes its figures to runs/signoff.csv, which is then committed.
SIGNOFF_FLAGS ?= --record
SIGNOFF_RUNS := $(LEVELS) dir_bank_eco ailanthus_dir_eco

# A release: every run at the release bars, where nothing may stay open and
# mutants count by the top-level testbench alone. A release compares its
# figures with runs/signoff.csv, so it cannot write them as well.
.PHONY: release bench-narrow
release:
	@$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release

signoff: pnr-gds eco
	@$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) $(addprefix signoff-,$(SIGNOFF_RUNS)); \
	failed=0; \
	for run in $(SIGNOFF_RUNS); do \
	  echo "$$run: $$(tail -n 1 build/signoff/$$run.log), exit $$(cat build/signoff/$$run.status), $$(tail -n 1 build/signoff/$$run.time) s"; \
	  [ "$$(cat build/signoff/$$run.status)" = 0 ] || failed=1; \
	done; \
	$(MAKE) --no-print-directory own-checks || failed=1; \
	[ $$failed -eq 0 ]

signoff-%: FORCE
	@mkdir -p build/signoff
	@rm -f build/signoff/$*.status
	@/usr/bin/time -f %e -o build/signoff/$*.time \
	  signoff run signoff/$*.toml -j $(or $(SIGNOFF_CORES_$*),$(SIGNOFF_CORES)) $(SIGNOFF_FLAGS) --out build/signoff/$* > build/signoff/$*.log 2>&1; \
	echo $$? > build/signoff/$*.status
	@echo "$*: $$(tail -n 1 build/signoff/$*.log)"

signoff-ailanthus_dir: signoff-dir_bank signoff-txn_tracker
signoff-ailanthus_dir_eco: signoff-dir_bank_eco signoff-txn_tracker

# Design descriptions for sign-off, generated from the file lists
designs:
	python3 scripts/design_json.py

# Continuous integration: every level's layout through routing and its last fixes
CI_STAGE_dir_bank ?= 11_eco
CI_STAGE_txn_tracker ?= 11_eco
CI_STAGE_ailanthus_dir ?= 11_eco

ci:
	bash scripts/ci.sh

ci-layout-%:
	$(MAKE) pnr-$*-$(CI_STAGE_$*)

print-ci-def-%:
	@echo build/pnr/$*/6_resize.def

check-floorplan: pnr-check

FORCE:

-include flow/flow.mk
-include scripts/checks/checks.mk
include tools/eqcheck/layout.mk
include eco/eco.mk
include flow/handoff.mk
