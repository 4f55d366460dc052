# tools of this flow, their versions are in tools/README.rst

THREADS ?= 8
SIDE_THREADS ?= 4

SYNTH ?= gatesyn
SYNTH_SCRIPT := $(abspath tools/synth.tcl)
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)
SYNTH_COUNTS = $(SYNTH) counts

PNR ?= laypnr
PNR_RUN = $(PNR) -no_init -no_splash -threads $(THREADS) -exit
export PNR_HOOKS := $(abspath tools/pnr_hooks.tcl)

SIM ?= poppy
SIM_RUN = $(SIM) sim

EQUIV ?= eqcheck
EQUIV_SCRIPT := $(abspath tools/equiv.sh)
EQUIV_RUN = $(EQUIV) --config

LAYOUT_VIEWER ?= openroad

# register-by-register comparison of two gate netlists, with a counterexample on a difference
NETLIST_COMPARE := python3 $(abspath tools/netlist_compare.py)
