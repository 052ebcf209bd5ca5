# Second revision: the change order applied to a copy of the sources
# Included at the end of the top-level Makefile, after LEVELS, SOURCES_* and stamp.
# The patches apply in this order, each to the copy that the one before left.

ECO_PATCHES := $(wildcard eco/rtl.patch eco/murphi.patch eco/bench.patch)
ECO_TREES := rtl tb model tests murphi sim
ECO_SRC := build/eco/src

.PHONY: eco-src synth-eco

eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/inputs.sha256: FORCE
	$(call stamp,$(ECO_PATCHES) $(shell find $(ECO_TREES) -type f | sort))

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.sha256
	@rm -rf $(ECO_SRC)/tree && mkdir -p $(ECO_SRC)/tree
	@cp -r $(ECO_TREES) $(ECO_SRC)/tree/
	@for patch in $(ECO_PATCHES); do \
	  patch --no-backup-if-mismatch -s -d $(ECO_SRC)/tree -p1 < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@printf '%s\n' $(ECO_PATCHES) > $@

# Synthesis of the changed bank, from the copy
ECO_SOURCES_dir_bank := $(patsubst rtl/%,$(ECO_SRC)/tree/rtl/%,$(SOURCES_dir_bank))

synth-eco: build/eco/synth/dir_bank/synth.v

build/eco/synth/dir_bank/inputs.sha256: $(ECO_SRC)/applied FORCE
	$(call stamp,$(ECO_SOURCES_dir_bank) constraints/dir_bank.func.sdc $(SYNTH_SCRIPTS))

build/eco/synth/dir_bank/synth.v: build/eco/synth/dir_bank/inputs.sha256
	@echo "synthesis of the changed dir_bank"
	@rm -rf $(@D)/stages $(@D)/reports
	@$(SYNTH) dir_bank $(@D) $(ECO_SOURCES_dir_bank) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@cp constraints/dir_bank.func.sdc $(@D)/synth.sdc

# Protocol models of the changed bank, from the copy: every run, then every counterexample
.PHONY: model-eco

model-eco: $(ECO_SRC)/applied
	MURPHI_BUILD=$(CURDIR)/build/eco/murphi bash $(ECO_SRC)/tree/murphi/run.sh
	MURPHI_BUILD=$(CURDIR)/build/eco/murphi bash $(ECO_SRC)/tree/murphi/run.sh --counterexamples

# Patch: the changed logic against the routed base bank
ECO_PNR := $(abspath build/eco/pnr)
ECO_PATCH := build/eco/patch/dir_bank
ECO_PATCH_SCRIPTS := $(wildcard scripts/eco/*.py)
BASE_PNR := $(abspath build/pnr)

.PHONY: eco-patch eco-layout eco-views eco-gds equiv-eco eco

$(ECO_PATCH)/inputs.sha256: build/eco/synth/dir_bank/synth.v $(BASE_PNR)/dir_bank/final.gds FORCE
	$(call stamp,build/pnr/dir_bank/final.v build/eco/synth/dir_bank/synth.v build/synth/dir_bank/libraries.txt $(ECO_PATCH_SCRIPTS))

$(ECO_PATCH)/patch.tcl: $(ECO_PATCH)/inputs.sha256
	@echo "patch of the changed dir_bank"
	@python3 scripts/eco/eco_patch.py --base build/pnr/dir_bank/final.v --new build/eco/synth/dir_bank/synth.v \
	  --libs build/synth/dir_bank/libraries.txt --out $(@D) > $(@D)/patch.log 2>&1 || { tail -20 $(@D)/patch.log; exit 1; }
	@tail -3 $(@D)/patch.log

eco-patch: $(ECO_PATCH)/patch.tcl

# Layout: the patch on a copy of the routed base bank
$(ECO_PNR)/dir_bank/12_change.hash: $(ECO_PATCH)/patch.tcl FORCE
	@mkdir -p $(@D)
	$(call stamp,$(BASE_PNR)/dir_bank/11_eco.odb $(BASE_PNR)/dir_bank/11_eco.log $(ECO_PATCH)/patch.tcl flow/stages/12_change.tcl $(FLOW_COMMON))

$(ECO_PNR)/dir_bank/12_change.odb: $(ECO_PNR)/dir_bank/12_change.hash
	@echo "layout of the changed dir_bank"
	@cp $(BASE_PNR)/dir_bank/11_eco.odb $(@D)/11_eco.odb
	@/usr/bin/time -v -o $(@D)/12_change.time env FLOW_ROOT=$(FLOW_ROOT) FLOW_HOME=$(FLOW_HOME) LEVEL=dir_bank STAGE=12_change \
	  OUT_DIR=$(@D) NETLIST=$(abspath build/eco/synth/dir_bank/synth.v) SDC=$(abspath build/eco/synth/dir_bank/synth.sdc) \
	  HOOK_DIR=$(HOOK_DIR) PNR_THREADS=$(PNR_THREADS) ECO_PATCH=$(abspath $(ECO_PATCH)/patch.tcl) \
	  BASE_SLACK=$$(sed -n 's/^stage 11_eco: wns \([-0-9.]*\) .*/\1/p' $(BASE_PNR)/dir_bank/11_eco.log) \
	  $(PNR) $(FLOW_ROOT)/stages/12_change.tcl > $(@D)/12_change.log 2>&1 || (tail -30 $(@D)/12_change.log; exit 1)
	@grep -h "^stage \|^eco:" $(@D)/12_change.log || true

eco-layout: $(ECO_PNR)/dir_bank/12_change.odb

# Views of the changed bank, one session a corner
define eco_view_rule
$(ECO_PNR)/dir_bank/views/dir_bank.$(1).lib: $(ECO_PNR)/dir_bank/12_change.odb $(FLOW_ROOT)/stages/views.tcl $(FLOW_COMMON) constraints/dir_bank.views.sdc
	@mkdir -p $$(@D)
	env FLOW_ROOT=$(FLOW_ROOT) FLOW_HOME=$(FLOW_HOME) LEVEL=dir_bank STAGE=views OUT_DIR=$(ECO_PNR)/dir_bank \
	  NETLIST=$(abspath build/eco/synth/dir_bank/synth.v) SDC=$(abspath build/eco/synth/dir_bank/synth.sdc) HOOK_DIR=$(HOOK_DIR) \
	  PNR_THREADS=$(PNR_THREADS) CORNER=$(1) SOURCE_STAGE=12_change $(PNR) $(FLOW_ROOT)/stages/views.tcl \
	  > $(ECO_PNR)/dir_bank/views/$(1).log 2>&1 || (tail -30 $(ECO_PNR)/dir_bank/views/$(1).log; exit 1)
endef
$(foreach corner,$(PNR_CORNERS),$(eval $(call eco_view_rule,$(corner))))
$(ECO_PNR)/dir_bank/views/dir_bank.lef: $(ECO_PNR)/dir_bank/views/dir_bank.slow.lib

eco-views: $(foreach corner,$(PNR_CORNERS),$(ECO_PNR)/dir_bank/views/dir_bank.$(corner).lib) $(ECO_PNR)/dir_bank/views/dir_bank.lef

# GDS: the changed bank, and the base top's layout assembled with it
$(ECO_PNR)/dir_bank/final.gds: $(ECO_PNR)/dir_bank/12_change.odb $(FLOW_ROOT)/merge_gds.py
	env FLOW_HOME=$(FLOW_HOME) klayout -zz -r $(FLOW_ROOT)/merge_gds.py -rd def_file=$(ECO_PNR)/dir_bank/final.def \
	  -rd out=$@ -rd blocks="" > $(ECO_PNR)/dir_bank/gds.log 2>&1

$(ECO_PNR)/ailanthus_dir/final.gds: $(ECO_PNR)/dir_bank/final.gds $(BASE_PNR)/ailanthus_dir/final.gds $(FLOW_ROOT)/merge_gds.py
	@mkdir -p $(@D)
	env FLOW_HOME=$(FLOW_HOME) klayout -zz -r $(FLOW_ROOT)/merge_gds.py -rd def_file=$(BASE_PNR)/ailanthus_dir/final.def \
	  -rd out=$@ -rd blocks="$(ECO_PNR)/dir_bank/final.gds $(BASE_PNR)/txn_tracker/final.gds" > $(@D)/gds.log 2>&1

# The second revision's top is the base top's layout. It gets a copy of its
# own, so that sign-off's frozen check compares the two files.
$(ECO_PNR)/ailanthus_dir/final.def: $(BASE_PNR)/ailanthus_dir/final.gds
	@mkdir -p $(@D)
	@cp $(BASE_PNR)/ailanthus_dir/final.def $@

eco-gds: $(ECO_PNR)/dir_bank/final.gds $(ECO_PNR)/ailanthus_dir/final.gds $(ECO_PNR)/ailanthus_dir/final.def

# Equivalence of the changed bank's routed netlist with the changed RTL
build/eco/equiv-layout/dir_bank/inputs.sha256: $(ECO_PNR)/dir_bank/12_change.odb FORCE
	$(call stamp,$(ECO_PNR)/dir_bank/final.v build/eco/synth/dir_bank/synth.v $(ECO_SOURCES_dir_bank) $(EQUIV_LAYOUT_SCRIPTS))

build/eco/equiv-layout/dir_bank/proved: build/eco/equiv-layout/dir_bank/inputs.sha256
	@rm -f $@
	@$(EQUIV_LAYOUT) dir_bank $(ECO_PNR)/dir_bank build/eco/synth/dir_bank $(@D) $(ECO_SOURCES_dir_bank)
	@cp $(@D)/result.txt $@

equiv-eco: build/eco/equiv-layout/dir_bank/proved

# Base cells that the patch removes, excepted from the frozen placement of
# the changed bank's sign-off
ECO_FROZEN := $(ECO_PATCH)/frozen.toml

$(ECO_FROZEN): $(ECO_PNR)/dir_bank/12_change.odb scripts/eco/frozen_except.py
	@python3 scripts/eco/frozen_except.py $(ECO_PNR)/dir_bank/12_change.removed.txt > $@.tmp && mv $@.tmp $@

# The second revision, to GDS and views
eco: eco-gds eco-views equiv-eco $(ECO_FROZEN)
