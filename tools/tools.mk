# commands of the synthesis, layout, simulation and equivalence tools

THREADS ?= 2

# synthesis: gatesyn runs tools/synth.tcl, with the words after it in $argv
SYNTH ?= gatesyn
SYNTH_RUN = $(SYNTH) tools/synth.tcl
SYNTH_VERSION = $(SYNTH) --version

# place and route: laypnr takes OpenROAD's command line and Tcl
PNR ?= laypnr
PNR_RUN = $(PNR) -no_init -no_splash -threads $(THREADS) -exit
PNR_VERSION = $(PNR) --version

# procedures of the layout scripts that call laypnr's own commands
PNR_HOOKS = tools/layout_hooks.tcl

# four-state simulation: poppy sim -f FILES.f --top TOP --seed N
SIM ?= poppy
SIM_RUN = $(SIM) sim --threads $(THREADS)

# a netlist runs from X with the kit's cell models and without their specify blocks
SIM_NETLIST = -nospecify

# a random two-state start of the module RANDOM_MODULE, drawn by RANDOM_SEED
SIM_RANDOM_START = --two-state=random:$(RANDOM_SEED) --two-state-module $(RANDOM_MODULE)

# equivalence: eqcheck --config JOB.yaml; tools/equiv.sh writes the reference and the job, and runs it
EQUIV ?= eqcheck
EQUIV_RUN = $(EQUIV) --config
EQUIV_CHECK = bash tools/equiv.sh
# units of the work tree against a base commit's RTL, from a reset; tools/equiv_base.sh runs synthesis and eqcheck
EQUIV_BASE = bash tools/equiv_base.sh
