# Project's own checks, beside sign-off

include tools/checks/tools.mk

CHECK_DIR ?= build/checks
CHECK_THREADS ?= 4
CHECK_PENDING ?= signoff/pending
CHECK_PNR ?= build/pnr
CHECK_SIGNOFF ?= build/signoff
CHECK_SYNTH ?= build/synth
FLOW_HOME ?= /opt/orfs/flow

CHECK_LEVELS := dir_bank txn_tracker ailanthus_dir
CHECK_PARTITIONS := dir_bank txn_tracker
CHECK_VIEWS = $(foreach block,$(CHECK_PARTITIONS),$(CHECK_PNR)/$(block)/views/$(block).lef)
check_libs = $(foreach block,$(CHECK_PARTITIONS),$(CHECK_PNR)/$(block)/views/$(block).$(1).lib)
CHECK_ENV = env FLOW_HOME=$(FLOW_HOME) TCL_PRELUDE=$(abspath $(CHECK_TCL_PRELUDE)) CHECK_PENDING=$(CHECK_PENDING)
CHECK_PYTHON = $(CHECK_ENV) python3 scripts/checks

# Netlists of a layout stage: build/checks/netlists/LEVEL/STAGE.v
CHECK_STAGE ?= 11_eco
stage_netlist = $(CHECK_DIR)/netlists/$(1)/$(CHECK_STAGE).v

$(CHECK_DIR)/netlists/%.v: $(CHECK_PNR)/%.odb scripts/checks/write_netlist.tcl
	@mkdir -p $(@D)
	@$(CHECK_ENV) ODB=$< NETLIST=$@ $(if $(filter ailanthus_dir/%,$*),BLOCK_LEFS="$(CHECK_VIEWS)") \
	  $(CHECK_LAYOUT_TOOL) scripts/checks/write_netlist.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

.PHONY: own-checks check-flat-timing check-scan check-fourstate check-vt check-floorplan-figures \
        check-clocks check-ir check-scripts check-flow-gate report-flat-arrivals

# Every check, each to its end
OWN_CHECKS := check-flat-timing check-scan check-fourstate check-vt check-floorplan-figures check-clocks check-ir

own-checks:
	@passed=0; failed=0; \
	for target in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Flat timing, one session for each corner and mode
FLAT_TOP ?= ailanthus_dir
FLAT_CORNERS ?= slow fast
FLAT_MODES ?= func shift
FLAT_NETLISTS ?= $(foreach level,$(CHECK_LEVELS),$(call stage_netlist,$(level)))
# The layout flow's own extraction of its last stage. ASAP7 has one set of
# extraction rules, so both corners read the same file.
flat_spef = $(CHECK_PNR)/$(1)/$(CHECK_STAGE).spef
FLAT_TOP_SPEF_slow ?= $(call flat_spef,ailanthus_dir,slow)
FLAT_TOP_SPEF_fast ?= $(call flat_spef,ailanthus_dir,fast)
flat_blocks = $(foreach bank,0 1 2 3,u_bank$(bank) $(call flat_spef,dir_bank,$(1))) u_tracker $(call flat_spef,txn_tracker,$(1))
FLAT_BLOCK_SPEFS_slow ?= $(call flat_blocks,slow)
FLAT_BLOCK_SPEFS_fast ?= $(call flat_blocks,fast)
FLAT_SDC_func ?= constraints/ailanthus_dir.func.sdc
FLAT_SDC_shift ?= constraints/ailanthus_dir.shift.sdc

check-flat-timing: $(FLAT_NETLISTS)
	@rm -rf $(CHECK_DIR)/flat_timing
	@mkdir -p $(CHECK_DIR)/flat_timing
	@$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),\
	  $(CHECK_ENV) CORNER=$(corner) MODE=$(mode) TOP=$(FLAT_TOP) NETLISTS="$(FLAT_NETLISTS)" SDC=$(FLAT_SDC_$(mode)) \
	    TOP_SPEF=$(FLAT_TOP_SPEF_$(corner)) BLOCK_SPEFS="$(FLAT_BLOCK_SPEFS_$(corner))" \
	    RESULT=$(CHECK_DIR)/flat_timing/$(corner).$(mode).txt \
	    timeout 3600 $(CHECK_LAYOUT_TOOL) scripts/checks/flat_timing.tcl > $(CHECK_DIR)/flat_timing/$(corner).$(mode).log 2>&1 \
	    || grep -h "^ERROR\|^Error" $(CHECK_DIR)/flat_timing/$(corner).$(mode).log | head -3;))
	@$(CHECK_PYTHON)/flat_timing.py --corners "$(FLAT_CORNERS)" --modes "$(FLAT_MODES)" \
	  $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(CHECK_DIR)/flat_timing/$(corner).$(mode).txt))

# Flops' clock arrival by partition in the flat session, for the records
report-flat-arrivals: $(FLAT_NETLISTS)
	@mkdir -p $(CHECK_DIR)/flat_timing
	@$(CHECK_ENV) CORNER=slow TOP=$(FLAT_TOP) NETLISTS="$(FLAT_NETLISTS)" SDC=$(FLAT_SDC_func) \
	  TOP_SPEF=$(FLAT_TOP_SPEF_slow) BLOCK_SPEFS="$(FLAT_BLOCK_SPEFS_slow)" RESULT=$(CHECK_DIR)/flat_timing/arrivals.slow.txt \
	  timeout 3600 $(CHECK_LAYOUT_TOOL) scripts/checks/flat_arrivals.tcl > $(CHECK_DIR)/flat_timing/arrivals.slow.log 2>&1 \
	  || { grep -h "^ERROR\|^Error" $(CHECK_DIR)/flat_timing/arrivals.slow.log | head -3; exit 1; }
	@cat $(CHECK_DIR)/flat_timing/arrivals.slow.txt

# Scan shift through every chain of each level; the top runs with its partitions
SCAN_LEVELS ?= $(CHECK_LEVELS)
SCAN_NETLISTS_dir_bank ?= $(call stage_netlist,dir_bank)
SCAN_NETLISTS_txn_tracker ?= $(call stage_netlist,txn_tracker)
SCAN_NETLISTS_ailanthus_dir ?= $(foreach level,ailanthus_dir $(CHECK_PARTITIONS),$(call stage_netlist,$(level)))

check-scan: $(foreach level,$(SCAN_LEVELS),$(SCAN_NETLISTS_$(level)))
	@failed=0; \
	$(foreach level,$(SCAN_LEVELS),\
	  $(CHECK_PYTHON)/scan_shift.py --top $(level) --work $(CHECK_DIR)/scan/$(level) $(SCAN_NETLISTS_$(level)) || failed=1;) \
	[ $$failed -eq 0 ]

# Four-state power-up of the top RTL
FOURSTATE_SOURCES ?= $(SOURCES_lint) $(wildcard sim/fakeram*.sv) tb/cells/icg_model.sv

check-fourstate:
	@$(CHECK_ENV) $(CHECK_FOURSTATE) $(CHECK_DIR)/fourstate $(FOURSTATE_SOURCES)

# SLVT share of every level and of the whole die
VT_TOP ?= $(call stage_netlist,ailanthus_dir)
VT_PARTITIONS ?= $(foreach level,$(CHECK_PARTITIONS),$(call stage_netlist,$(level)))

check-vt: $(VT_TOP) $(VT_PARTITIONS)
	@$(CHECK_PYTHON)/vt_share.py --top $(VT_TOP) $(addprefix --partition ,$(VT_PARTITIONS))

# Starting utilization and channel widths, from the placed DEFs
FLOORPLAN_STAGE ?= 6_resize
FLOORPLAN_PARTITIONS ?= $(foreach level,$(CHECK_PARTITIONS),$(CHECK_PNR)/$(level)/1_floorplan.def $(CHECK_PNR)/$(level)/$(FLOORPLAN_STAGE).def)
FLOORPLAN_TOP_DEF ?= $(CHECK_PNR)/ailanthus_dir/$(FLOORPLAN_STAGE).def
FLOORPLAN_LEFS ?= $(CHECK_VIEWS)

check-floorplan-figures:
	@$(CHECK_PYTHON)/floorplan_figures.py $(foreach pair,$(shell seq 1 2 $(words $(FLOORPLAN_PARTITIONS))),\
	  --partition $(word $(pair),$(FLOORPLAN_PARTITIONS)) $(word $(shell expr $(pair) + 1),$(FLOORPLAN_PARTITIONS))) \
	  $(if $(FLOORPLAN_TOP_DEF),--top $(FLOORPLAN_TOP_DEF)) $(addprefix --lef ,$(FLOORPLAN_LEFS))

# Clock arrivals of each level after the tree, one session for each corner
CLOCK_STAGE ?= 7_cts
CLOCK_CORNERS ?= slow fast
$(foreach level,$(CHECK_LEVELS),$(eval CLOCK_ODB_$(level) ?= $(CHECK_PNR)/$(level)/$(CLOCK_STAGE).odb))
CLOCK_RESULTS ?= $(foreach corner,$(CLOCK_CORNERS),$(foreach level,$(CHECK_LEVELS),$(level) $(corner) $(CHECK_DIR)/clocks/$(level).$(corner).txt))

check-clocks:
	@$(if $(filter $(CHECK_DIR)/clocks/%,$(CLOCK_RESULTS)),rm -rf $(CHECK_DIR)/clocks; mkdir -p $(CHECK_DIR)/clocks;)
	@$(if $(filter $(CHECK_DIR)/clocks/%,$(CLOCK_RESULTS)),$(foreach corner,$(CLOCK_CORNERS),$(foreach level,$(CHECK_LEVELS),\
	  $(CHECK_ENV) LEVEL=$(level) CORNER=$(corner) ODB=$(CLOCK_ODB_$(level)) SDC=constraints/$(level).func.sdc \
	    $(if $(filter ailanthus_dir,$(level)),BLOCK_LEFS="$(CHECK_VIEWS)" BLOCK_LIBS="$(call check_libs,$(corner))") \
	    RESULT=$(CHECK_DIR)/clocks/$(level).$(corner).txt \
	    timeout 1800 $(CHECK_LAYOUT_TOOL) scripts/checks/clocks.tcl > $(CHECK_DIR)/clocks/$(level).$(corner).log 2>&1 \
	    || grep -h "^ERROR\|^Error" $(CHECK_DIR)/clocks/$(level).$(corner).log | head -3;)))
	@$(CHECK_PYTHON)/clock_figures.py $(foreach index,$(shell seq 1 3 $(words $(CLOCK_RESULTS))),\
	  --result $(wordlist $(index),$(shell expr $(index) + 2),$(CLOCK_RESULTS)))

# Static IR drop of each level from its sign-off report
IR_TOP ?= $(CHECK_SIGNOFF)/ailanthus_dir
IR_PARTITIONS ?= $(foreach level,$(CHECK_PARTITIONS),$(CHECK_SIGNOFF)/$(level))

# The top's share comes from its own cells: sign-off joins each partition's
# current to one node of the instance (see signoff/pending).
IR_EXCLUDE ?= u_bank0 u_bank1 u_bank2 u_bank3 u_tracker

check-ir:
	@$(CHECK_PYTHON)/ir_split.py --top $(IR_TOP) $(addprefix --partition ,$(IR_PARTITIONS)) \
	  $(addprefix --exclude-instance ,$(IR_EXCLUDE))

# Hand-off gate of each routed level: macros, supplies, routing, constraints
# and slack, against signoff/pending
GATE_LEVELS ?= $(CHECK_LEVELS)
GATE_STAGE ?= 11_eco
gate_stage_logs = $(wildcard $(CHECK_PNR)/$(1)/[0-9]*_*.log)
GATE_ARGS ?= $(foreach level,$(GATE_LEVELS),--level $(level) $(CHECK_PNR)/$(level)/$(GATE_STAGE).gate.txt \
  $(CHECK_PNR)/$(level)/9_drt.log,$(CHECK_PNR)/$(level)/10_finish.log,$(CHECK_PNR)/$(level)/11_eco.log \
  $(foreach log,$(call gate_stage_logs,$(level)),--log $(level) $(log)))

check-flow-gate:
	@$(CHECK_PYTHON)/flow_gate.py $(GATE_ARGS)

# Each check on its bad input under tests/cases/checks, where it must fail
CASES := tests/cases/checks
CHECK_CASES := flat_timing scan_shift fourstate vt_share floorplan_figures clock_figures ir_split flow_gate
CASE_flat_timing := check-flat-timing FLAT_TOP=mini_top FLAT_CORNERS=slow FLAT_MODES=func \
  FLAT_NETLISTS="$(CASES)/flat_timing/block.v $(CASES)/flat_timing/top.v" FLAT_SDC_func=$(CASES)/flat_timing/func.sdc \
  FLAT_TOP_SPEF_slow=$(CASES)/flat_timing/top.spef \
  FLAT_BLOCK_SPEFS_slow="u_first $(CASES)/flat_timing/block.spef u_second $(CASES)/flat_timing/block.spef"
CASE_scan_shift := check-scan SCAN_LEVELS=scan_case SCAN_NETLISTS_scan_case=$(CASES)/scan_shift/scan_case.v
CASE_fourstate := check-fourstate FOURSTATE_SOURCES=$(CASES)/fourstate/ailanthus_dir.sv
CASE_vt_share := check-vt VT_TOP=$(CASES)/vt_share/top.v VT_PARTITIONS=
CASE_floorplan_figures := check-floorplan-figures FLOORPLAN_PARTITIONS= FLOORPLAN_TOP_DEF=$(CASES)/floorplan_figures/top.def \
  FLOORPLAN_LEFS=$(CASES)/floorplan_figures/partitions.lef
CASE_clock_figures := check-clocks \
  CLOCK_RESULTS="$(foreach level,$(CHECK_LEVELS),$(level) slow $(CASES)/clock_figures/$(level).slow.txt)"
CASE_flow_gate := check-flow-gate GATE_ARGS="--level case_level $(CASES)/flow_gate/gate.txt $(CASES)/flow_gate/route.log \
  --log case_level $(CASES)/flow_gate/route.log"
CASE_ir_split := check-ir IR_TOP=$(CASES)/ir_split/ailanthus_dir \
  IR_PARTITIONS="$(CASES)/ir_split/dir_bank $(CASES)/ir_split/txn_tracker"

check-scripts:
	@passed=0; failed=0; \
	$(foreach case,$(CHECK_CASES),\
	  log=$(CHECK_DIR)/cases/$(case).log; mkdir -p $(CHECK_DIR)/cases; \
	  $(MAKE) --no-print-directory $(CASE_$(case)) CHECK_PENDING=/dev/null CHECK_DIR=$(CHECK_DIR)/cases/$(case) > $$log 2>&1; \
	  status=$$?; grep "^$(case): " $$log | head -1; \
	  if [ $$status -ne 0 ] && grep -q "^$(case): FAIL" $$log; then \
	    passed=$$((passed + 1)); echo "check-scripts $(case): fails on its bad input"; \
	  else \
	    failed=$$((failed + 1)); echo "check-scripts $(case): did not fail on its bad input (status $$status), see $$log"; \
	  fi;) \
	echo "check-scripts: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Figures of the bank's macro clock gates: enable setup at SS, macro pin hold at FF
.PHONY: macro-timing
macro-timing:
	@mkdir -p $(CHECK_DIR)/macro_timing
	@$(foreach corner,slow fast,\
	  $(CHECK_ENV) CORNER=$(corner) ODB=$(CHECK_PNR)/dir_bank/$(CHECK_STAGE).odb SDC=constraints/dir_bank.func.sdc \
	    SPEF=$(CHECK_PNR)/dir_bank/$(CHECK_STAGE).spef $(CHECK_LAYOUT_TOOL) scripts/checks/macro_timing.tcl \
	    > $(CHECK_DIR)/macro_timing/$(corner).log 2>&1 || { tail -3 $(CHECK_DIR)/macro_timing/$(corner).log; exit 1; }; \
	  grep "^macro" $(CHECK_DIR)/macro_timing/$(corner).log;)
