# synthesis
SYNTH         := gatesyn
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_THREADS ?= 8
synthesize     = env SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH) $(SYNTH_SCRIPT) $(1) $(2) $(3) $(4)
# a module's ports as the RTL gives them, as JSON in the layout of Yosys's: top, output file, sources
rtl_ports      = $(SYNTH) ports --top $(1) -o $(2) $(3)

# place and route
LAYOUT         := laypnr
LAYOUT_THREADS ?= 4
layout          = env THREADS=$(LAYOUT_THREADS) BUILD=$(1) $(LAYOUT) -exit $(2)

# equivalence
EQUIV         := eqcheck
equivalence    = tools/equivalence.sh $(1) $(2) $(3) $(4)

# simulation
SIM           := poppy
four_state    = $(SIM) sim -f $(1) --top $(2)
bench_run     = $(SIM) sim -f $(1) --top $(2) --timescale 1ns/1ps $(3)

# every tool of this file must be installed
TOOLS         := $(SYNTH) $(LAYOUT) $(SIM) $(EQUIV)
