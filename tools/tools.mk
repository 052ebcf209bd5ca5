# Tool commands for the top-level Makefile

GATESYN := gatesyn
EQCHECK := eqcheck
POPPY := poppy
# The simulator that tools/bench.sh runs for quick runs
BENCH_QUICK := poppy
LAYPNR := laypnr

# Versions, hashed into every stamp that a tool's output depends on
TOOL_VERSIONS = { $(GATESYN) --version; $(EQCHECK) --version; }

# Synthesis: $(SYNTH) LEVEL OUT_DIR SOURCES..
SYNTH_SCRIPTS := tools/synth.tcl tools/tools.mk
SYNTH = $(GATESYN) tools/synth.tcl

# Equivalence: $(EQUIV) LEVEL SYNTH_DIR WORK_DIR SOURCES..
EQUIV_SCRIPTS := tools/eqcheck/run.sh $(wildcard tools/eqcheck/*.yaml.in) tools/tools.mk
EQUIV = tools/eqcheck/run.sh

# Lint: $(LINT) LEVEL SOURCES..
# The cell and macro models stand in for the library, which lint does not read.
LINT_MODELS := tb/cells/icg_model.sv $(wildcard sim/fakeram*.sv)
LINT = $(GATESYN) lint --rules chip $(addprefix --ours ,$(LINT_MODELS)) --top

# Layout: $(PNR) SCRIPT, with the flow's settings in the environment
PNR = $(LAYPNR) -exit -no_init -no_splash -threads $(PNR_THREADS)
