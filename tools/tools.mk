# Tools of the flow

SYNTH_EXE := gatesyn
PNR_EXE := /usr/local/bin/laypnr
SIM_EXE := poppy
EQUIV_EXE := eqcheck

# synthesis: netlist, reports and eqcheck stages in SYNTH_OUT_DIR
# It reads SYNTH_TOP, SYNTH_SOURCES, SYNTH_SDC, SYNTH_LIBS, SYNTH_MACRO_LIBS,
# SYNTH_DONT_USE, SYNTH_OUT_DIR and NUM_CORES from the environment.
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_CMD = $(SYNTH_EXE) $(SYNTH_SCRIPT)

# router: the stock flow runs its stages in laypnr
export OPENROAD_EXE := $(PNR_EXE)

# timing scripts of the project on a saved database
PNR_TCL_CMD = $(PNR_EXE) -no_init -threads $(NUM_CORES) -exit

# equivalence of a netlist to the RTL: tools/eqcheck.sh DIR
# It reads EQ_TOP, EQ_SOURCES, EQ_NETLIST, EQ_LIBS, EQ_MACRO_LIBS, EQ_STAGES,
# EQ_CLOCKS, EQ_CONSTANTS (name=value), EQ_REMOVE_PORTS, EQ_IGNORED_CELLS and
# EQ_WALL_S from the environment.
EQUIV_SCRIPT := tools/eqcheck.sh
EQUIV_CMD = $(EQUIV_SCRIPT)
EQUIV_REPORT := report.json

# simulator
SIM_CMD = $(SIM_EXE) sim
