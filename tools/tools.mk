# Tool commands of the flow; the rest of the Makefile names none of these tools.
PNR_THREADS ?= 6
SYNTH_THREADS ?= 6

SYNTH = gatesyn
PNR = laypnr -threads $(PNR_THREADS) -exit
EQCHECK = eqcheck
SIM = poppy

# synthesis: $(1) log
define run_synth
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(SYNTH_NETLIST) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIBS="$(SLOW_LIBS)" TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
	SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(SDC) SYNTH_STAGES=$(BUILD)/synth/stages \
	$(SYNTH) tools/synth.tcl > $(1) 2>&1
endef

# reference for the equivalence check, without the scan outputs that the netlist drives from muxes
define run_eqcheck_ref
	$(SYNTH) ref --top $(TOP) $(foreach l,$(SLOW_LIBS),--lib $(l)) -o $(1) $(RTL_FILES)
endef

# one place-and-route step: $(1) script, $(2) log
define run_pnr
	$(PNR) $(1) > $(2) 2>&1
endef
