# commands of the team's tools; nothing outside tools/ names them
THREADS ?= 4

SYNTH_TOOL = gatesyn
PNR_TOOL = laypnr
SIM_TOOL = poppy
EQUIV_TOOL = eqcheck

# synthesis: words are the output folder, the SDC and the RTL files
SYNTH = $(SYNTH_TOOL) tools/synth.tcl

# place and route: an OpenROAD Tcl script, run to its end
PNR = $(PNR_TOOL) -exit

# simulation: file list, then options
SIM = $(SIM_TOOL) sim

# equivalence: reference from the RTL, then the proof of a job file
EQUIV_REF = $(SYNTH_TOOL) ref --threads $(THREADS)
EQUIV = $(EQUIV_TOOL) --config
EQUIV_JOB = $(PYTHON) tools/equiv_job.py

# synthesis of the chip level: word is the output netlist, CHIP_RTL the files
SYNTH_CHIP = $(SYNTH_TOOL) tools/synth_chip.tcl
