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

EQCHECK_THREADS ?= 6
EQCHECK_WALL ?= 3600

# Equivalence of the placed netlist with the RTL: $(1) netlist, $(2) folder.
# The checker refuses inputs in its working folder and paths through a symbolic link, so it runs
# in the folder's real path with its inputs one folder below. Scan is held off by scan_en = 0,
# and the three clocks make the pulse rule meaningless, so it is off.
# eqcheck takes the pad cells for black boxes, so scan_en = 0 on the port would stop at its pad
# and a constant on the pad's output is refused. The copies of the reference, the netlist and the
# synthesis stages get plain connections in place of the pads (scripts/unpad.py).
# The row buffer can index past the end of its 384-bit lines (gatesyn's SV-276), which the reference
# holds as x and synthesis as any value, so golden_x is dont_care: with free, the context SRAMs'
# A_ADDR came out undecided.
define run_equivalence
	rm -rf $(2) && mkdir -p $(2)/in
	$(SYNTH) ref --top $(TOP) $(foreach l,$(SLOW_LIBS),--lib $(l)) --findings $(2)/in/findings.txt \
		-o $(2)/in/reference.v $(RTL_FILES) > $(2)/reference.log 2>&1 || (tail -20 $(2)/reference.log; exit 1)
	cp $(1) $(2)/in/netlist.v
	cp -r $(BUILD)/synth/stages $(2)/in/stages
	$(PYTHON) scripts/unpad.py $(2)/in/reference.v $(2)/in/netlist.v $(2)/in/stages/*.v > $(2)/unpad.log
	sed -e 's|@TOP@|$(TOP)|' -e "s|@LIBS@|$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS)))|" \
		-e 's|@THREADS@|$(EQCHECK_THREADS)|' -e 's|@WALL@|$(EQCHECK_WALL)|' tools/eqcheck.yaml > $(2)/job.yaml
	cd $$(realpath $(2)) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
		tail -20 run.log; echo "equivalence: exit $$status"; exit $$status
endef

comma := ,
space := $(subst ,, )

# one place-and-route step: $(1) script, $(2) log
define run_pnr
	$(PNR) $(1) > $(2) 2>&1
endef

# cell count and timing estimate from the synthesis log
define synth_summary
	grep -E "FLOW-040|cells$$" $(1) | head -2
endef

# options that only the place-and-route tool's own commands take; the flow reads them from the environment
# the tree builder otherwise spends skew on timing
export CTS_ARGS = -max_skew 0.2
# the port nets end on the pads' bond pins with no wire, which extraction would count as open
export EXTRACT_ARGS = -allow_connection_faults
