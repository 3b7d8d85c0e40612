# synthesis: gatesyn on tools/synth.tcl (arguments: output folder, SDC, RTL files)
SYNTH_EXE = gatesyn
SYNTH_RUN = $(SYNTH_EXE) tools/synth.tcl

# place and route: laypnr in the stock ORFS flow, and for single scripts
PNR_EXE = /usr/local/bin/laypnr
PNR_RUN = $(PNR_EXE) -no_init -threads $(CORES) -exit
ORFS_TOOLS = OPENROAD_EXE=$(PNR_EXE)

# equivalence: eqcheck of a netlist against the RTL (arguments: netlist, folder, synthesis stages, RTL files)
EQUIV_RUN = tools/equiv.sh

# simulation: Poppy, four-state from unknown (arguments: -f FILES --top TOP --seed N, plusargs)
SIM_FOUR_STATE = poppy sim --threads 4 --build-threads 4 --timescale 1ns/1ps
# the same on a netlist with the kit's cell models, zero delay
SIM_GATE = $(SIM_FOUR_STATE) -nospecify
