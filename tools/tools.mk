# Tools of the adm flow

# Threads
SYNTH_THREADS ?= 4
NUM_THREADS ?= 8

# Synthesis: tools/synth.tcl, settings from the environment
SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)

# Place and route: plain OpenROAD Tcl, one script a stage
PNR = laypnr -exit -no_splash -threads $(NUM_THREADS)
PNR_LOG = -log
PNR_VERSION := $(shell laypnr --version 2>/dev/null)
# Timer settings that bring laypnr's reading of a sign-off run to sign-off's own
PNR_TIMING_HOOK = tools/timing_settings.tcl

# Four-state simulation
SIM = poppy
SIM_RUN = $(SIM) sim -f build/tb/files.f --top adm_tb --seed $(SIM_SEED)

# A run of the grade's bench in the four-state simulator: a file list and the
# run's plusargs follow
BENCH_SIM = $(SIM) sim --top adm_tb --seed 1 --timescale 1ns/1ps -DREGFILE_GATE_CHECK=adm -f

# Start of the line on which the simulator reports an $$error of the file $(1)
bench_sim_error = ^ERROR: .*/$(1):[0-9]*:

# Reset check from X: a file list follows; cells run without their specify blocks
XCHECK_SIM = $(SIM) sim --top xcheck_tb --seed 1 --timescale 1ns/1ps -nospecify -f

# Equivalence of a netlist with the RTL
EQUIV = eqcheck
EQUIV_VERSION := $(shell $(EQUIV) --version 2>/dev/null | head -1)

include tools/eqcheck.mk
