# ============================================================================
# tools.mk : the tools that run each step of the flow
# ============================================================================

THREADS ?= 4

# Synthesis
SYNTH      := gatesyn
SYNTH_RUN   = $(SYNTH) --threads $(THREADS)

# Place and route (OpenROAD's commands and Tcl)
PNR        := laypnr
PNR_RUN     = $(PNR) -threads $(THREADS) -no_splash -exit

# Simulation
SIM        := poppy
SIM_RUN     = $(SIM) sim
SIM_NETLIST = -nospecify
SIM_UNITS   = --timescale 1ns/1ps
SIM_PARAM   = -G
SIM_DEFINE  = +define+

# Equivalence
EQCHECK    := eqcheck

# Static timing (OpenSTA), one session a corner
STA        := sta
STA_RUN     = $(STA) -threads 1 -no_init -no_splash -exit
