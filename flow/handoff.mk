# Hand-off views of every level, for the base design and the change order
# Included at the end of the top-level Makefile, after flow/flow.mk.

HANDOFF_DIR ?= build/handoff
HANDOFF_REVISIONS := base eco
HANDOFF_CORNERS := $(PNR_CORNERS)
HANDOFF_MODES := func shift
ECO_PNR_DIR ?= build/eco/pnr

# Views sessions of the top run beside the layout, so they take fewer threads.
# The foreach binds PNR_THREADS for this one expansion of the layout command
# only: a target-specific value would reach the stages' hashes too.
HANDOFF_THREADS ?= 2
handoff_pnr = $(foreach PNR_THREADS,$(HANDOFF_THREADS),$(PNR))

.PHONY: handoff $(addprefix handoff-,$(HANDOFF_REVISIONS))

handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))

# Layout folders of each revision
# The change order replaces the bank alone. Its top is the base top's layout
# with the changed bank's GDS merged in, timed with the changed bank's views.
rev_dir = $(if $(filter eco,$(1)),$(if $(filter dir_bank ailanthus_dir,$(2)),$(ECO_PNR_DIR),$(PNR_DIR)),$(PNR_DIR))/$(2)

# Side files of the stages and views, for the dependencies
$(foreach level,$(PNR_LEVELS),$(eval $(PNR_DIR)/$(level)/final.v: $(PNR_DIR)/$(level)/11_eco.odb))
$(foreach level,$(PNR_PARTITIONS),$(foreach corner,$(PNR_CORNERS),\
  $(eval $(PNR_DIR)/$(level)/views/$(corner).spef: $(PNR_DIR)/$(level)/views/$(level).$(corner).lib)))

# The change order's bank comes from its own rules. Any of its files that
# nothing can make stops the eco hand-off here, with its name.
$(ECO_PNR_DIR)/dir_bank/%:
	@echo "handoff-eco: $@ does not exist and no rule makes it; the change order's bank layout must be built first" >&2
	@exit 1

# Stamp of a rule's inputs and command: $(call handoff_stamp,FILES,COMMAND)
define handoff_stamp
	@mkdir -p $(@D)
	@{ sha256sum $1; echo '$2'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# Top views, one corner a session
top_view_libs = $(call rev_dir,$(1),dir_bank)/views/dir_bank.$(2).lib $(call rev_dir,$(1),txn_tracker)/views/txn_tracker.$(2).lib
top_view_inputs = $(PNR_DIR)/ailanthus_dir/11_eco.odb $(FLOW_ROOT)/stages/top_views.tcl $(FLOW_COMMON) \
  $(PROJECT_ROOT)/constraints/ailanthus_dir.func.sdc $(call top_view_libs,$(1),$(2))

define top_view_rule
$(call rev_dir,$(1),ailanthus_dir)/views/$(2).inputs.sha256: FORCE $(call top_view_inputs,$(1),$(2))
	$$(call handoff_stamp,$(call top_view_inputs,$(1),$(2)),$$(handoff_pnr))

$(call rev_dir,$(1),ailanthus_dir)/views/ailanthus_dir.$(2).lib: $(call rev_dir,$(1),ailanthus_dir)/views/$(2).inputs.sha256
	@echo "views of ailanthus_dir, $(1), $(2)"
	@env FLOW_ROOT=$(FLOW_ROOT) FLOW_HOME=$(FLOW_HOME) LEVEL=ailanthus_dir STAGE=views CORNER=$(2) \
	  OUT_DIR=$(abspath $(call rev_dir,$(1),ailanthus_dir)) SOURCE_DB=$(PNR_DIR)/ailanthus_dir/11_eco.odb \
	  SDC=$(PROJECT_ROOT)/constraints/ailanthus_dir.func.sdc BLOCK_LIBS="$(abspath $(call top_view_libs,$(1),$(2)))" \
	  PNR_THREADS=$(HANDOFF_THREADS) $$(handoff_pnr) $(FLOW_ROOT)/stages/top_views.tcl \
	  > $(call rev_dir,$(1),ailanthus_dir)/views/$(2).log 2>&1 \
	  || (tail -30 $(call rev_dir,$(1),ailanthus_dir)/views/$(2).log; exit 1)

$(call rev_dir,$(1),ailanthus_dir)/views/$(2).spef: $(call rev_dir,$(1),ailanthus_dir)/views/ailanthus_dir.$(2).lib
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call top_view_rule,$(revision),$(corner)))))
$(foreach revision,$(HANDOFF_REVISIONS),$(eval \
  $(call rev_dir,$(revision),ailanthus_dir)/views/ailanthus_dir.lef: $(call rev_dir,$(revision),ailanthus_dir)/views/ailanthus_dir.slow.lib))

# Top GDS of the change order
eco_top_gds_inputs = $(PNR_DIR)/ailanthus_dir/final.def $(ECO_PNR_DIR)/dir_bank/final.gds $(ECO_PNR_DIR)/dir_bank/views/dir_bank.lef \
  $(PNR_DIR)/txn_tracker/final.gds $(PNR_DIR)/txn_tracker/views/txn_tracker.lef $(FLOW_ROOT)/merge_gds.py

$(PNR_DIR)/ailanthus_dir/final.def: $(PNR_DIR)/ailanthus_dir/11_eco.odb

$(ECO_PNR_DIR)/ailanthus_dir/gds.inputs.sha256: FORCE $(eco_top_gds_inputs)
	$(call handoff_stamp,$(eco_top_gds_inputs))

$(ECO_PNR_DIR)/ailanthus_dir/final.gds: $(ECO_PNR_DIR)/ailanthus_dir/gds.inputs.sha256
	@echo "GDS of ailanthus_dir, eco"
	@env FLOW_HOME=$(FLOW_HOME) klayout -zz -r $(FLOW_ROOT)/merge_gds.py -rd def_file=$(PNR_DIR)/ailanthus_dir/final.def \
	  -rd out=$@ -rd blocks="$(abspath $(ECO_PNR_DIR)/dir_bank/final.gds $(PNR_DIR)/txn_tracker/final.gds)" > $(@D)/gds.log 2>&1 \
	  || (tail -20 $(@D)/gds.log; exit 1)

# Hand-off files of a level, as NAME=SOURCE
handoff_sources = $(2).gds=$(call rev_dir,$(1),$(2))/final.gds \
  $(2).v=$(if $(filter ailanthus_dir,$(2)),$(PNR_DIR)/ailanthus_dir,$(call rev_dir,$(1),$(2)))/final.v \
  $(2).lef=$(call rev_dir,$(1),$(2))/views/$(2).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(2).$(corner).lib=$(call rev_dir,$(1),$(2))/views/$(2).$(corner).lib \
    $(2).$(corner).spef=$(call rev_dir,$(1),$(2))/views/$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(2).$(mode).sdc=constraints/$(2).$(mode).sdc)
handoff_inputs = $(foreach pair,$(call handoff_sources,$(1),$(2)),$(lastword $(subst =, ,$(pair))))

define handoff_rule
$(HANDOFF_DIR)/$(1)/$(2)/inputs.sha256: FORCE $(call handoff_inputs,$(1),$(2))
	$$(call handoff_stamp,$(call handoff_inputs,$(1),$(2)))

$(HANDOFF_DIR)/$(1)/$(2)/files.txt: $(HANDOFF_DIR)/$(1)/$(2)/inputs.sha256
	@echo "hand-off of $(2), $(1)"
	@find $$(@D) -mindepth 1 -maxdepth 1 ! -name inputs.sha256 -delete
	@for pair in $(call handoff_sources,$(1),$(2)); do \
	  cp $$$${pair#*=} $$(@D)/$$$${pair%%=*} || exit 1; \
	  echo $$$${pair%%=*} >> $$@.new; \
	done
	@mv $$@.new $$@
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(PNR_LEVELS),$(eval $(call handoff_rule,$(revision),$(level)))))

# Manifest of a revision: SHA-256, bytes and name of every file written
$(HANDOFF_DIR)/%/manifest.txt: $(foreach level,$(PNR_LEVELS),$(HANDOFF_DIR)/%/$(level)/files.txt)
	@cd $(@D) && for level in $(PNR_LEVELS); do \
	  while read -r name; do \
	    printf '%s  %12d  %s\n' $$(sha256sum < $$level/$$name | cut -d' ' -f1) $$(stat -c %s $$level/$$name) $$level/$$name; \
	  done < $$level/files.txt; \
	done > manifest.txt.new
	@mv $@.new $@
	@echo "hand-off of $*: $$(wc -l < $@) files in $(@D)"

$(foreach revision,$(HANDOFF_REVISIONS),$(eval handoff-$(revision): $(HANDOFF_DIR)/$(revision)/manifest.txt))
