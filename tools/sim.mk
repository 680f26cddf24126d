# Netlist and reset simulations of tests/netlist
NETLIST ?= $(BUILD)/pnr/2_place.v
SCAN_REPORT ?= $(BUILD)/pnr/2_place.log
SIM_BUILD ?= $(BUILD)/sim
SIM_RTL_DIR ?= rtl
SIM_THREADS ?= 3
SIM_SEED ?= 1
SIM_TIMEOUT ?= 900
MBIST_LIMIT ?= 40000
MBIST_IDCODE ?=
SIM_DEFINES ?=

SIM_RUN = timeout $(SIM_TIMEOUT) $(SIM) sim --timescale 1ns/1ps -D FUNCTIONAL --threads $(SIM_THREADS) --seed $(SIM_SEED) $(addprefix -D ,$(SIM_DEFINES))
SIM_NETLIST_RUN = $(SIM_RUN) -nospecify

# The kit's flops and latches get 0.1 ns from clock to Q. Without it a flop whose clock passes
# more tree buffers or a clock gate than its neighbour's can take the neighbour's new Q in the
# same time step and lose a scan bit.
SIM_CELLS := $(SIM_BUILD)/cells/sg13g2_stdcell.v

$(SIM_CELLS): $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
	mkdir -p $(dir $@)
	sed 's/^\([ \t]*\)buf (Q, int_fwire_IQ);/\1buf #(0.1) (Q, int_fwire_IQ);/' $< > $@.tmp
	grep -q 'buf #(0.1) (Q, int_fwire_IQ);' $@.tmp
	mv $@.tmp $@

SIM_MODELS := -f tests/netlist/kit_models.f $(SIM_CELLS)

.PHONY: scan-sim mbist-sim xcheck-rtl xcheck-netlist netlist-sims

netlist-sims: scan-sim mbist-sim mbist-faults mbist-faults-rtl xcheck-rtl xcheck-netlist

scan-sim: $(SIM_CELLS)
	mkdir -p $(SIM_BUILD)
	test -f $(NETLIST)
	test -f $(SCAN_REPORT)
	rm -f $(SIM_BUILD)/scan_shift.txt
	$(SIM_NETLIST_RUN) $(SIM_MODELS) $(NETLIST) tests/netlist/scan_tb.sv --top scan_tb \
		+netlist=$(NETLIST) +scan_report=$(SCAN_REPORT) +result=$(SIM_BUILD)/scan_shift.txt \
		> $(SIM_BUILD)/scan_shift.log 2>&1 || (tail -30 $(SIM_BUILD)/scan_shift.log; exit 1)
	grep -q '^SCAN PASS' $(SIM_BUILD)/scan_shift.txt || (cat $(SIM_BUILD)/scan_shift.txt; exit 1)
	cat $(SIM_BUILD)/scan_shift.txt

mbist-sim: $(SIM_CELLS)
	mkdir -p $(SIM_BUILD)
	test -f $(NETLIST)
	rm -f $(SIM_BUILD)/mbist.txt
	$(SIM_NETLIST_RUN) $(SIM_MODELS) $(NETLIST) rtl/sdd_pkg.sv tests/netlist/mbist_tb.sv --top mbist_tb \
		+netlist=$(NETLIST) +result=$(SIM_BUILD)/mbist.txt $(MBIST_ARGS) \
		> $(SIM_BUILD)/mbist.log 2>&1 || (tail -30 $(SIM_BUILD)/mbist.log; exit 1)
	grep -q '^MBIST PASS' $(SIM_BUILD)/mbist.txt || (cat $(SIM_BUILD)/mbist.txt; exit 1)
	cat $(SIM_BUILD)/mbist.txt

SIM_RTL_FILES = $(patsubst rtl/%,$(SIM_RTL_DIR)/%,$(RTL_FILES))

# MBIST with one stuck cell in each SRAM in turn, and once without: every run must end with exactly
# its own fail bit set
MBIST_ARGS = +limit=$(MBIST_LIMIT) $(if $(MBIST_IDCODE),+idcode=$(MBIST_IDCODE))
MBIST_FAULTS := none bank0 bank1 bank2 bank3 bank4 bank5 scratch index rctx0 rctx1 ictx0 ictx1

# $(1) simulator command with the design, $(2) design's name, $(3) result folder
define run_mbist_faults
	rm -rf $(3) && mkdir -p $(3)
	for fault in $(MBIST_FAULTS); do \
		$(1) tests/netlist/mbist_tb.sv --top mbist_tb +netlist=$(2) +result=$(3)/$$fault.txt \
			$(MBIST_ARGS) +fault=$$fault > $(3)/$$fault.log 2>&1; \
		if grep -qs '^MBIST PASS' $(3)/$$fault.txt; then verdict=pass; else verdict=FAIL; fi; \
		echo "$$verdict $$fault $$(grep -s '^fail ' $(3)/$$fault.txt | tr -s ' ')" >> $(3)/summary.txt; \
	done
	cat $(3)/summary.txt
	test $$(grep -c '^pass ' $(3)/summary.txt) -eq $(words $(MBIST_FAULTS))
endef

.PHONY: mbist-faults mbist-faults-rtl

mbist-faults: $(SIM_CELLS)
	test -f $(NETLIST)
	$(call run_mbist_faults,$(SIM_NETLIST_RUN) $(SIM_MODELS) $(NETLIST) rtl/sdd_pkg.sv,$(NETLIST),$(SIM_BUILD)/mbist_faults)

mbist-faults-rtl: $(SIM_CELLS)
	$(call run_mbist_faults,$(SIM_RUN) -D MBIST_RTL $(SIM_MODELS) $(SIM_RTL_FILES),$(SIM_RTL_DIR),$(SIM_BUILD)/mbist_faults_rtl)

xcheck-rtl: $(SIM_CELLS)
	mkdir -p $(SIM_BUILD)
	rm -f $(SIM_BUILD)/xcheck_rtl.txt
	$(SIM_RUN) $(SIM_MODELS) $(SIM_RTL_FILES) tests/netlist/xcheck_tb.sv --top xcheck_tb \
		+design=$(SIM_RTL_DIR) +result=$(SIM_BUILD)/xcheck_rtl.txt \
		> $(SIM_BUILD)/xcheck_rtl.log 2>&1 || (tail -30 $(SIM_BUILD)/xcheck_rtl.log; exit 1)
	grep -q '^XCHECK PASS' $(SIM_BUILD)/xcheck_rtl.txt || (cat $(SIM_BUILD)/xcheck_rtl.txt; exit 1)
	cat $(SIM_BUILD)/xcheck_rtl.txt

xcheck-netlist: $(SIM_CELLS)
	mkdir -p $(SIM_BUILD)
	test -f $(NETLIST)
	rm -f $(SIM_BUILD)/xcheck_netlist.txt
	$(SIM_NETLIST_RUN) $(SIM_MODELS) $(NETLIST) tests/netlist/xcheck_tb.sv --top xcheck_tb \
		+design=$(NETLIST) +result=$(SIM_BUILD)/xcheck_netlist.txt \
		> $(SIM_BUILD)/xcheck_netlist.log 2>&1 || (tail -30 $(SIM_BUILD)/xcheck_netlist.log; exit 1)
	grep -q '^XCHECK PASS' $(SIM_BUILD)/xcheck_netlist.txt || (cat $(SIM_BUILD)/xcheck_netlist.txt; exit 1)
	cat $(SIM_BUILD)/xcheck_netlist.txt

# Unit testbenches of tests/unit, each in its own folder; the parser's bench is also run on a copy
# of the parser whose clears of stat_full win over a refusal, and the store's on a blitter whose idle
# gate misses sink_start, where each must fail
UNIT_BUILD ?= $(BUILD)/unit
UNIT_JOBS ?= 3

.PHONY: unit-benches
unit-benches:
	BUILD=$(UNIT_BUILD)/front JOBS=$(UNIT_JOBS) tests/unit/front/run.sh
	BUILD=$(UNIT_BUILD)/front JOBS=$(UNIT_JOBS) tests/unit/front/run.sh clear-first
	BUILD=$(UNIT_BUILD)/front JOBS=$(UNIT_JOBS) tests/unit/front/run.sh detector-high
	BUILD=$(UNIT_BUILD)/store JOBS=$(UNIT_JOBS) tests/unit/store/run.sh
	BUILD=$(UNIT_BUILD)/store_wake JOBS=$(UNIT_JOBS) tests/unit/store_wake/run.sh
	BUILD=$(UNIT_BUILD)/store_wake JOBS=$(UNIT_JOBS) tests/unit/store_wake/run.sh drop-sink-start
	BUILD=$(UNIT_BUILD)/sram JOBS=$(UNIT_JOBS) tests/unit/sram/run.sh
	BUILD=$(UNIT_BUILD)/sram JOBS=$(UNIT_JOBS) tests/unit/sram/run.sh missed-bist
	BUILD=$(UNIT_BUILD)/rowbuf JOBS=$(UNIT_JOBS) tests/unit/rowbuf/run.sh
	BUILD=$(UNIT_BUILD)/rowbuf JOBS=$(UNIT_JOBS) tests/unit/rowbuf/run.sh offset
	JOBS=$(UNIT_JOBS) CLOCK_GATE_MODEL=tests/formal/kit_logic.sv tests/unit/decoder/run.sh $(UNIT_BUILD)/decoder
	JOBS=$(UNIT_JOBS) CLOCK_GATE_MODEL=tests/formal/kit_logic.sv tests/unit/abort/run.sh $(UNIT_BUILD)/abort
	BUILD=$(UNIT_BUILD)/streams JOBS=$(UNIT_JOBS) tests/unit/streams/run.sh
	BUILD=$(UNIT_BUILD)/streams_wide JOBS=$(UNIT_JOBS) tests/unit/streams/run.sh wide
	JOBS=$(UNIT_JOBS) CLOCK_GATE_MODEL=tests/formal/kit_logic.sv tests/unit/abort/drop_reads.sh $(UNIT_BUILD)/abort_drop_reads
	BUILD=$(UNIT_BUILD)/fetch_status JOBS=$(UNIT_JOBS) tests/unit/fetch_status/run.sh
