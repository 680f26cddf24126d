# Thrush-SDD: RTL to placed design, checks and CI

TOP := thrush_sdd
BUILD ?= build
DESIGN ?= design.json
SDC ?= constraints/func.sdc

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEFS := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(KIT)/sg13g2_io/lef/sg13g2_io.lef
BOND_PAD_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef
SLOW_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_slow_1p08V_125C.lib \
	$(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib

RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN)'))['files']))")
SDC_FILES := $(wildcard $(dir $(SDC))*.sdc)
SETUP_FILES := flow/setup.tcl flow/config.tcl flow/procs.tcl
FLOORPLAN_FILES := $(SETUP_FILES) flow/floorplan.tcl flow/notch.tcl flow/pads.tcl flow/macros.tcl \
	flow/scan_swap.tcl flow/power.tcl flow/pad_straps.tcl
PLACE_FILES := $(SETUP_FILES) flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/scan_order.py flow/checks.tcl

SYNTH_NETLIST := $(BUILD)/synth/$(TOP).v
FLOORPLAN := $(BUILD)/pnr/1_floorplan.odb
PLACED := $(BUILD)/pnr/2_place.def
PICTURE := $(BUILD)/pnr/2_place.png
# The layout that sign-off, the own checks and the hand-off read: the full-layer flow from the RTL.
# Release 1.3's metal-only change builds in $(BUILD)/eco (flow/eco.mk) from its own commit.
LAYOUT_DIR ?= $(BUILD)/pnr
ROUTED_NETLIST := $(LAYOUT_DIR)/final.v
HANDOFF := $(BUILD)/handoff
OTHER_LOAD_NAME := workload
OTHER_LOAD := --mode func --workload test=workload --from-ns workload_start_ns --to-ns workload_end_ns
OTHER_LOAD_IR := $(BUILD)/signoff/$(TOP)-$(OTHER_LOAD_NAME)/ir/VDD.voltage.csv

OPENROAD ?= openroad
PYTHON ?= python3
SIGNOFF_CORES ?= 8
SIGNOFF_ARGS ?=

include tools/tools.mk
include tools/sim.mk
include flow/backend.mk
include flow/release.mk
include flow/eco.mk

FINAL_DEF := $(LAYOUT_DIR)/final.def
FINAL_GDS := $(LAYOUT_DIR)/final.gds

export BUILD SDC PDK_ROOT FLOW_HOME

.PHONY: all synth floorplan place ci-flow check-floorplan check-grid early equivalence groute picture clean \
	ci model-test bench formal signoff signoff-run own-checks check-feeds check-tm2-gds check-hold routed-sims \
	check-clock-slew check-via-current test-via-current check-bond-pads test-bond-pads \
	handoff power-other check-handoff pad-docs check-spares test-spares spare-docs \
	check-clock-gating check-clock-gating-routed test-clock-gating

# A stage whose checks fail leaves no target behind, so that the next run fails again.
.DELETE_ON_ERROR:

all: ci-flow picture

# CI: model, unit benches, testbench with coverage and mutants, formal proofs, the flow through placement
# with its checks, the early sign-off, equivalence and the netlist simulations
ci: model-test unit-benches test-coverage-exclusions bench formal ci-flow early equivalence netlist-sims \
	test-clock-gating

model-test:
	$(PYTHON) -m pytest -q model

bench:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/bench

# the coverage exclusions of the hold arms, each pinned to its own line, and bad copies that must fail
.PHONY: test-coverage-exclusions
test-coverage-exclusions:
	tests/coverage_hold_arms/run.sh $(BUILD)/coverage_hold_arms

# proofs of tests/formal; an undecided or failed proof fails the target
formal:
	tests/formal/run.sh $(BUILD)/formal

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(SDC_FILES) tools/synth.tcl
	mkdir -p $(BUILD)/synth
	$(call run_synth,$(BUILD)/synth/synth.log) || (tail -20 $(BUILD)/synth/synth.log; exit 1)
	$(call synth_summary,$(BUILD)/synth/synth.log)

floorplan: $(FLOORPLAN)

$(FLOORPLAN): $(SYNTH_NETLIST) $(FLOORPLAN_FILES) $(SDC_FILES)
	mkdir -p $(BUILD)/pnr
	NETLIST=$(SYNTH_NETLIST) $(call run_pnr,flow/floorplan.tcl,$(BUILD)/pnr/1_floorplan.log) \
		|| (grep -E "ERROR|FAIL|Error" $(BUILD)/pnr/1_floorplan.log; exit 1)
	grep -E "^(floorplan|macros|scan):" $(BUILD)/pnr/1_floorplan.log

place: $(PLACED)

$(PLACED): $(FLOORPLAN) $(PLACE_FILES)
	$(call run_pnr,flow/place.tcl,$(BUILD)/pnr/2_place.log) \
		|| (grep -E "ERROR|FAIL|Error" $(BUILD)/pnr/2_place.log; exit 1)
	grep -E "^(scan|checks):|^wns|^tns" $(BUILD)/pnr/2_place.log

check-floorplan: $(LAYOUT_DIR)/2_place.def
	DEF=$(LAYOUT_DIR)/2_place.def FLOORPLAN_DEF=$(LAYOUT_DIR)/1_floorplan.def $(OPENROAD) -no_init -exit \
		scripts/check_floorplan.tcl

check-grid: $(FLOORPLAN)
	$(PYTHON) scripts/check_tm2_spacing.py $(FLOORPLAN:.odb=.def)

# Spare clusters and revision ties, of the final layout by default and of the placed design in CI.
# The test makes bad copies of the DEF (a spare gate removed, a gate input on a functional net, a
# spare flop's clock on a tie and on a data net, a revision bit taken from the other tie) and sees
# each fail with its own miss.
SPARES_DEF ?= $(FINAL_DEF)
SPARES_ARGS = --tech-lef $(TECH_LEF) --cell-lefs $(CELL_LEFS) $(BOND_PAD_LEF) $(wildcard $(KIT)/sg13g2_sram/lef/*.lef)

# Change list of a metal-only change on the layout, empty for a full-layer layout. With it the check
# holds the listed spares and pins to the list, and the test adds a listed spare left tied and an
# unlisted spare used.
SPARES_CHANGES ?= $(if $(filter $(ECO_DIR),$(LAYOUT_DIR)),$(ECO_CHANGES))

check-spares: $(SPARES_DEF)
	$(PYTHON) scripts/check_spares.py $(SPARES_DEF) $(SPARES_ARGS) $(if $(SPARES_CHANGES),--changes $(SPARES_CHANGES))

test-spares: $(SPARES_DEF)
	PYTHON=$(PYTHON) tests/spares/run.sh $(SPARES_DEF) $(BUILD)/spares $(SPARES_ARGS) \
		$(if $(SPARES_CHANGES),--changes $(SPARES_CHANGES))

ci-flow: place check-grid
	$(MAKE) check-floorplan LAYOUT_DIR=$(BUILD)/pnr
	$(MAKE) check-spares test-spares SPARES_DEF=$(PLACED) SPARES_CHANGES=

early: $(PLACED)
	signoff run signoff/$(TOP).toml --early $(PLACED) --out $(BUILD)/signoff/early

equivalence: $(PLACED)
	$(call run_equivalence,$(PLACED:.def=.v),$(BUILD)/equivalence)

groute: $(PLACED)
	$(call run_pnr,flow/groute.tcl,$(BUILD)/pnr/groute.log) \
		|| (grep -E "^groute:|ERROR|FAIL|Error" $(BUILD)/pnr/groute.log; exit 1)
	grep -E "^groute:" $(BUILD)/pnr/groute.log

picture: $(PICTURE)

$(PICTURE): $(PLACED) scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(PLACED) PNG=$@ $(OPENROAD) -no_init -exit scripts/picture.tcl > $(BUILD)/pnr/picture.log 2>&1

# Sign-off of the final layout: the sign-off command and the project's own checks. With make -k
# every one of them runs, and make still fails if one does.
signoff: signoff-run own-checks

# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the figures.
signoff-run: $(FINAL_GDS) $(SYNTH_NETLIST)
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$(TOP)

# The GDS comparison with a base (compare-gds, test-compare-gds) belongs to a metal-only change and
# is not among them for a full-layer layout.
own-checks: check-feeds check-floorplan check-tm2-gds check-bond-pads test-bond-pads check-hold routed-sims \
	check-clock-slew check-via-current test-via-current check-spares test-spares \
	check-clock-gating check-clock-gating-routed test-clock-gating

check-feeds: $(LAYOUT_DIR)/1_floorplan.log
	$(PYTHON) scripts/check_feeds.py $(LAYOUT_DIR)/1_floorplan.log signoff/$(TOP).toml

# Power and IR of the sign-off's load at the corner that draws the most, for the current check
HOT_CORNER := fast_1p32V_m40C
HOT_IR := $(BUILD)/signoff/$(TOP)-hot/ir/VDD.current.csv

.PHONY: power-hot
power-hot: $(HOT_IR)

$(HOT_IR): $(FINAL_GDS) signoff/$(TOP).toml scripts/power_load.py
	mkdir -p $(BUILD)/signoff
	$(PYTHON) scripts/power_load.py signoff/$(TOP).toml --name $(TOP)-hot --corner $(HOT_CORNER) \
		> $(BUILD)/signoff/$(TOP)-hot.toml
	signoff run $(BUILD)/signoff/$(TOP)-hot.toml --only power,ir -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/$(TOP)-hot

# The clock check reads the sign-off's outputs (its copy of the layout and parasitics) and the
# current check its own run at the hot corner. Beside the sign-off in make signoff they wait for
# it; on their own they read the last runs.
ifneq ($(filter signoff signoff-run,$(MAKECMDGOALS)),)
check-clock-slew check-via-current test-via-current $(HOT_IR): | signoff-run
endif

check-clock-slew:
	$(OPENROAD) -no_init -exit scripts/check_clock_slew.tcl

VIA_CURRENT_ARGS = --corner $(HOT_CORNER) --tech-lef $(TECH_LEF) \
	--cell-lefs $(CELL_LEFS) $(BOND_PAD_LEF) $(wildcard $(KIT)/sg13g2_sram/lef/*.lef)

check-via-current: $(HOT_IR)
	$(PYTHON) scripts/check_via_current.py --def $(FINAL_DEF) --ir $(dir $(HOT_IR)) $(VIA_CURRENT_ARGS)

# The current check on a copy of the final DEF with one pad strap landing cut into a one-row sliver,
# which must fail; the final DEF's own verdict is printed.
test-via-current: $(HOT_IR)
	PYTHON=$(PYTHON) tests/via_current/run.sh $(FINAL_DEF) $(dir $(HOT_IR)) $(BUILD)/via_current $(VIA_CURRENT_ARGS)

check-tm2-gds: $(FINAL_GDS)
	$(PYTHON) scripts/check_tm2_gds.py $(FINAL_GDS)

# Every pad cell with its bond pad and opening, and the kit's pad rules, on the flat GDS. The test
# makes bad copies of the GDS (a bond pad removed, moved off its pin, and others) and sees each fail.
check-bond-pads: $(FINAL_GDS)
	$(PYTHON) scripts/check_bond_pads.py $(FINAL_GDS)

test-bond-pads: $(FINAL_GDS)
	PYTHON=$(PYTHON) tests/bond_pads/run.sh $(FINAL_GDS) $(BUILD)/bond_pads

check-hold: $(FINAL_DEF)
	$(PYTHON) scripts/check_hold_cells.py $(FINAL_DEF) $(TECH_LEF) $(CELL_LEFS) $(BOND_PAD_LEF)

# Idle units' clock gates against the registers and macro clock pins that stay on the ungated clock,
# on the synthesized and the routed netlist. CLOCK_GATING_EXPECT=--expect-none passes a netlist
# without idle gates. The test sees edited netlists fail, and edited copies of
# CLOCK_GATING_NETLIST too when it is given.
CLOCK_GATING_EXPECT ?=
CLOCK_GATING_NETLIST ?=
CLOCK_GATING_ARGS = --liberty $(SLOW_LIBS) --design $(DESIGN) $(CLOCK_GATING_EXPECT)

check-clock-gating: $(SYNTH_NETLIST)
	$(PYTHON) scripts/check_clock_gating.py $(SYNTH_NETLIST) $(CLOCK_GATING_ARGS) --report $(BUILD)/synth/clock_gating.txt

check-clock-gating-routed: $(FINAL_DEF)
	$(PYTHON) scripts/check_clock_gating.py $(ROUTED_NETLIST) $(CLOCK_GATING_ARGS) --report $(LAYOUT_DIR)/clock_gating.txt

test-clock-gating:
	PYTHON=$(PYTHON) LIBERTY="$(SLOW_LIBS)" tests/clock_gating/run.sh $(BUILD)/clock_gating $(CLOCK_GATING_NETLIST)

# Scan shift, MBIST and the reset check on the routed netlist; the first two are hand-off results.
routed-sims: $(FINAL_DEF)
	$(MAKE) scan-sim mbist-sim mbist-faults xcheck-netlist NETLIST=$(ROUTED_NETLIST) SCAN_REPORT=$(LAYOUT_DIR)/2_place.log \
		SIM_BUILD=$(BUILD)/sim/routed
	mkdir -p $(HANDOFF)
	cp $(BUILD)/sim/routed/scan_shift.txt $(BUILD)/sim/routed/mbist.txt $(HANDOFF)/

# Read-back of the hand-off views as an integrator reads them: the abstract LEF, the netlist linked
# against the kit, and each corner's timing model against the flat sign-off. Every part runs, and a
# miss in any fails the target.
STA ?= sta
check-handoff:
	status=0; \
	for part in lef netlist; do \
		HANDOFF_DIR=$(HANDOFF) HANDOFF_PART=$$part FINAL_DEF=$(FINAL_DEF) $(OPENROAD) -no_init -exit \
			scripts/check_handoff.tcl > $(HANDOFF)/check_$$part.log 2>&1 || status=1; \
		grep -q "^check_handoff: $$part: pass$$" $(HANDOFF)/check_$$part.log || status=1; \
		grep "^check_handoff:" $(HANDOFF)/check_$$part.log || tail -5 $(HANDOFF)/check_$$part.log; \
	done; \
	for corner in $(HANDOFF_CORNERS); do \
		HANDOFF_DIR=$(HANDOFF) HANDOFF_PART=model HANDOFF_CORNER=$$corner SIGNOFF_TIMING=$(SIGNOFF_OUT)/timing \
			$(STA) -no_init -exit scripts/check_handoff.tcl > $(HANDOFF)/check_model_$$corner.log 2>&1 || status=1; \
		grep -q "^check_handoff: model $$corner: pass$$" $(HANDOFF)/check_model_$$corner.log || status=1; \
		grep "^check_handoff:" $(HANDOFF)/check_model_$$corner.log || tail -5 $(HANDOFF)/check_model_$$corner.log; \
	done; \
	exit $$status

# The other of the two loads, for the record; [power] of the configuration names the worse one.
# The hand-off reads its drop map, so the map is the target.
power-other: $(OTHER_LOAD_IR)

$(OTHER_LOAD_IR): $(FINAL_GDS) signoff/$(TOP).toml scripts/power_load.py
	mkdir -p $(BUILD)/signoff
	$(PYTHON) scripts/power_load.py signoff/$(TOP).toml --name $(TOP)-$(OTHER_LOAD_NAME) $(OTHER_LOAD) \
		> $(BUILD)/signoff/$(TOP)-$(OTHER_LOAD_NAME).toml
	signoff run $(BUILD)/signoff/$(TOP)-$(OTHER_LOAD_NAME).toml --only power,ir -j $(SIGNOFF_CORES) \
		--out $(BUILD)/signoff/$(TOP)-$(OTHER_LOAD_NAME)

# The energy load: the whole workload run, from the release of rst_n (201 ns in the bench) to the
# end of the simulation, which the bench ends right after checking the run's last response.
ENERGY_LOAD := --mode func --workload test=workload --from-ns 201
ENERGY_POWER := $(BUILD)/signoff/$(TOP)-energy/power/instances.tsv

.PHONY: power-energy power-breakdown test-power-breakdown
power-energy: $(ENERGY_POWER)

$(ENERGY_POWER): $(FINAL_GDS) signoff/$(TOP).toml scripts/power_load.py
	mkdir -p $(BUILD)/signoff
	$(PYTHON) scripts/power_load.py signoff/$(TOP).toml --name $(TOP)-energy $(ENERGY_LOAD) \
		> $(BUILD)/signoff/$(TOP)-energy.toml
	signoff run $(BUILD)/signoff/$(TOP)-energy.toml --only power -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/$(TOP)-energy

# Power by unit and kind of each power run that is present: the sign-off's load, the decode load
# and the energy load
POWER_RUNS ?= $(TOP) $(TOP)-$(OTHER_LOAD_NAME) $(TOP)-energy
power-breakdown:
	@status=0; \
	for run in $(POWER_RUNS); do \
		if [ -f $(BUILD)/signoff/$$run/power/instances.tsv ]; then \
			$(PYTHON) scripts/power_breakdown.py $(BUILD)/signoff/$$run || status=1; \
		else \
			echo "power_breakdown: $$run: no power run in $(BUILD)/signoff/$$run"; status=1; \
		fi; \
	done; \
	exit $$status

# The breakdown on bad copies of the decode load's tables, each of which must fail
test-power-breakdown:
	PYTHON=$(PYTHON) tests/power_breakdown/run.sh $(BUILD)/signoff/$(TOP)-$(OTHER_LOAD_NAME) $(BUILD)/power_breakdown

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pnr $(BUILD)/equivalence
