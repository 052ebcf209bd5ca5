# Layout flow from floorplan to hand-off views, one database a stage.
# A stage is redone when the hash of its inputs changes.

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_ROOT)/..)
FLOW_HOME ?= /opt/orfs/flow

# The layout tool's command line comes from the tools' make include.
PNR ?= $(error PNR is not set: the tools' make include names the layout command)
IMAGE_TOOL ?= openroad -exit -no_init -no_splash
PNR_THREADS ?= 8
PNR_DIR ?= $(PROJECT_ROOT)/build/pnr
HOOK_DIR ?= $(PROJECT_ROOT)/tools/hooks
SYNTH_DIR ?= $(PROJECT_ROOT)/build/synth

PNR_LEVELS := dir_bank txn_tracker ailanthus_dir
PNR_PARTITIONS := dir_bank txn_tracker
PNR_STAGES := 1_floorplan 2_pdn 3_scan_swap 4_place 5_scan_stitch 6_resize 7_cts 8_grt 9_drt 10_finish 11_eco
PNR_PLACED := 6_resize
PNR_CORNERS := slow typical fast

# Stage of the partitions whose views the top reads. The placed stage served
# until both partitions routed.
ABSTRACT_STAGE ?= 11_eco

netlist_of = $(SYNTH_DIR)/$(1)/synth.v
sdc_of = $(SYNTH_DIR)/$(1)/synth.sdc

FLOW_COMMON := $(FLOW_ROOT)/settings.tcl $(FLOW_ROOT)/common.tcl
previous_stage = $(word $(words $(filter-out $(1) $(wordlist $(call stage_index,$(1)),99,$(PNR_STAGES)),$(PNR_STAGES))),$(PNR_STAGES))
stage_index = $(words $(shell echo $(PNR_STAGES) | tr ' ' '\n' | sed -n '1,/^$(1)$$/p'))

block_views = $(foreach block,$(PNR_PARTITIONS),$(PNR_DIR)/$(block)/views/$(block).lef $(foreach corner,$(PNR_CORNERS),$(PNR_DIR)/$(block)/views/$(block).$(corner).lib))

block_clocks = $(foreach block,$(PNR_PARTITIONS),$(PNR_DIR)/$(block)/views/$(block).slow.clock)

stage_inputs = $(FLOW_COMMON) $(FLOW_ROOT)/stages/$(2).tcl $(wildcard $(HOOK_DIR)/$(2).tcl) \
  $(if $(filter 1_floorplan,$(2)),$(FLOW_ROOT)/floorplan_procs.tcl $(FLOW_ROOT)/floorplan/$(1).tcl $(call netlist_of,$(1)) $(call sdc_of,$(1)) \
    $(if $(filter ailanthus_dir,$(1)),$(block_views)),$(PNR_DIR)/$(1)/$(call previous_stage,$(2)).odb) \
  $(if $(filter 2_pdn,$(2)),$(wildcard $(FLOW_ROOT)/pdn/*.tcl)) \
  $(if $(filter ailanthus_dir,$(1)),$(if $(filter 7_cts 11_eco,$(2)),$(FLOW_ROOT)/clock_balance.tcl $(block_clocks))) \
  $(if $(filter 3_scan_swap 5_scan_stitch,$(2)),$(FLOW_ROOT)/scan.tcl)

pnr_env = FLOW_ROOT=$(FLOW_ROOT) FLOW_HOME=$(FLOW_HOME) LEVEL=$(1) STAGE=$(2) OUT_DIR=$(PNR_DIR)/$(1) \
  NETLIST=$(call netlist_of,$(1)) SDC=$(call sdc_of,$(1)) HOOK_DIR=$(HOOK_DIR) PNR_THREADS=$(PNR_THREADS) \
  $(if $(filter ailanthus_dir,$(1)),BLOCK_LEFS="$(foreach b,$(PNR_PARTITIONS),$(PNR_DIR)/$(b)/views/$(b).lef)" \
    BLOCK_LIBS_SLOW="$(foreach b,$(PNR_PARTITIONS),$(PNR_DIR)/$(b)/views/$(b).slow.lib)" \
    BLOCK_LIBS_FAST="$(foreach b,$(PNR_PARTITIONS),$(PNR_DIR)/$(b)/views/$(b).fast.lib)")

define stage_rule
$(PNR_DIR)/$(1)/$(2).hash: FORCE $(call stage_inputs,$(1),$(2))
	@mkdir -p $$(@D)
	@new=$$@.new.$$$$$$$$; ( echo "$(PNR) $(PNR_THREADS)"; cat $(call stage_inputs,$(1),$(2)) ) | sha256sum > $$$$new; \
	  if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi

$(PNR_DIR)/$(1)/$(2).odb: $(PNR_DIR)/$(1)/$(2).hash
	@echo "layout $(1) $(2)"
	@/usr/bin/time -v -o $(PNR_DIR)/$(1)/$(2).time \
	  env $(call pnr_env,$(1),$(2)) $(PNR) $(FLOW_ROOT)/stages/$(2).tcl > $(PNR_DIR)/$(1)/$(2).log 2>&1 \
	  || (tail -30 $(PNR_DIR)/$(1)/$(2).log; exit 1)
	@grep -h "^stage \|^floorplan" $(PNR_DIR)/$(1)/$(2).log || true

pnr-$(1)-$(2): $(PNR_DIR)/$(1)/$(2).odb
.PHONY: pnr-$(1)-$(2)
endef

$(foreach level,$(PNR_LEVELS),$(foreach stage,$(PNR_STAGES),$(eval $(call stage_rule,$(level),$(stage)))))

# Partition views, one session a corner
define view_rule
$(PNR_DIR)/$(1)/views/$(1).$(2).lib: $(PNR_DIR)/$(1)/$(ABSTRACT_STAGE).odb $(FLOW_ROOT)/stages/views.tcl $(FLOW_COMMON) $(PROJECT_ROOT)/constraints/$(1).views.sdc
	@mkdir -p $$(@D)
	env $(call pnr_env,$(1),views) CORNER=$(2) SOURCE_STAGE=$(ABSTRACT_STAGE) $(PNR) $(FLOW_ROOT)/stages/views.tcl > $(PNR_DIR)/$(1)/views/$(2).log 2>&1 \
	  || (tail -30 $(PNR_DIR)/$(1)/views/$(2).log; exit 1)
endef

define lef_rule
$(PNR_DIR)/$(1)/views/$(1).lef: $(PNR_DIR)/$(1)/views/$(1).slow.lib
$(PNR_DIR)/$(1)/views/$(1).slow.clock: $(PNR_DIR)/$(1)/views/$(1).slow.lib
endef

$(foreach level,$(PNR_PARTITIONS),$(foreach corner,$(PNR_CORNERS),$(eval $(call view_rule,$(level),$(corner)))))
$(foreach level,$(PNR_PARTITIONS),$(eval $(call lef_rule,$(level))))

# Pictures and GDS
$(PNR_DIR)/%.png: $(PNR_DIR)/%.def $(FLOW_ROOT)/image.tcl
	env FLOW_ROOT=$(FLOW_ROOT) FLOW_HOME=$(FLOW_HOME) DEF=$< IMAGE=$@ LEVEL=$(firstword $(subst /, ,$*)) \
	  BLOCK_LEFS="$(foreach b,$(PNR_PARTITIONS),$(PNR_DIR)/$(b)/views/$(b).lef)" \
	  QT_QPA_PLATFORM=offscreen $(IMAGE_TOOL) $(FLOW_ROOT)/image.tcl > $(basename $@).image.log 2>&1

top_blocks = $(if $(filter ailanthus_dir,$(1)),$(foreach b,$(PNR_PARTITIONS),$(PNR_DIR)/$(b)/final.gds))

$(PNR_DIR)/ailanthus_dir/final.gds: $(call top_blocks,ailanthus_dir)
$(PNR_DIR)/%/final.gds: $(PNR_DIR)/%/11_eco.odb $(FLOW_ROOT)/merge_gds.py
	env FLOW_HOME=$(FLOW_HOME) klayout -zz -r $(FLOW_ROOT)/merge_gds.py -rd def_file=$(PNR_DIR)/$*/final.def \
	  -rd out=$@ -rd blocks="$(call top_blocks,$*)" > $(PNR_DIR)/$*/gds.log 2>&1

# Level and stage groups
pnr-placed: $(foreach level,$(PNR_LEVELS),$(PNR_DIR)/$(level)/$(PNR_PLACED).odb)
pnr-routed: $(foreach level,$(PNR_LEVELS),$(PNR_DIR)/$(level)/9_drt.odb)
pnr-views: $(block_views)
pnr-gds: $(foreach level,$(PNR_LEVELS),$(PNR_DIR)/$(level)/final.gds)
pnr-images: $(foreach level,$(PNR_LEVELS),$(PNR_DIR)/$(level)/$(PNR_PLACED).png)
pnr-check: $(foreach level,$(PNR_LEVELS),$(PNR_DIR)/$(level)/$(PNR_PLACED).odb)
	python3 $(PROJECT_ROOT)/scripts/check_floorplan.py --flow $(FLOW_ROOT) \
	  $(foreach level,$(PNR_LEVELS),$(PNR_DIR)/$(level)/$(PNR_PLACED).def)
pnr-early-%: $(PNR_DIR)/%/$(PNR_PLACED).odb
	cd $(PROJECT_ROOT) && signoff run signoff/$*.toml --early $(PNR_DIR)/$*/$(PNR_PLACED).def

.PHONY: pnr-placed pnr-routed pnr-views pnr-gds pnr-images pnr-check FORCE
FORCE:
