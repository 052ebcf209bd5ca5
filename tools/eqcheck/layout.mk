# Equivalence of each level's routed netlist with its RTL
# Included at the end of the top-level Makefile, after LEVELS, SOURCES_* and stamp.
# Only the layout's output is read: nothing here runs the layout.

EQUIV_LAYOUT_SCRIPTS := tools/eqcheck/layout.sh tools/eqcheck/layout_netlist.py \
  $(wildcard tools/eqcheck/*.layout.yaml.in) tools/tools.mk
EQUIV_LAYOUT = GATESYN="$(GATESYN)" EQCHECK="$(EQCHECK)" tools/eqcheck/layout.sh

.PHONY: equiv-layout $(addprefix equiv-layout-,$(LEVELS))
.PRECIOUS: build/equiv-layout/%/inputs.sha256

equiv-layout: $(addprefix equiv-layout-,$(LEVELS))

$(foreach level,$(LEVELS),$(eval equiv-layout-$(level): build/equiv-layout/$(level)/proved))

build/equiv-layout/%/inputs.sha256: FORCE
	@test -s build/pnr/$*/final.v || { echo "equivalence of the $* layout: no build/pnr/$*/final.v" >&2; exit 1; }
	$(call stamp,build/pnr/$*/final.v build/synth/$*/synth.v build/synth/$*/libraries.txt $(SOURCES_$*) $(EQUIV_LAYOUT_SCRIPTS))

build/equiv-layout/%/proved: build/equiv-layout/%/inputs.sha256
	@rm -f $@
	@$(EQUIV_LAYOUT) $* build/pnr/$* build/synth/$* $(@D) $(SOURCES_$*)
	@cp $(@D)/result.txt $@
