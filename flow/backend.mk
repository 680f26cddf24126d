# Clock tree, routing and GDS, from the placed database

PLACED_DB := $(PLACED:.def=.odb)
CTS_DB := $(BUILD)/pnr/3_cts.odb
ROUTED_DB := $(BUILD)/pnr/4_route.odb
FINISHED_DB := $(BUILD)/pnr/5_final.odb
FULL_DEF := $(BUILD)/pnr/final.def
FULL_GDS := $(BUILD)/pnr/final.gds
BACKEND_FILES := flow/config.tcl flow/procs.tcl flow/scenes.tcl
KLAYOUT ?= klayout

.PHONY: cts route gds

cts: $(CTS_DB)

$(PLACED_DB): $(PLACED)

$(CTS_DB): $(PLACED_DB) flow/cts.tcl $(BACKEND_FILES) $(SDC_FILES)
	$(call run_pnr,flow/cts.tcl,$(BUILD)/pnr/3_cts.log) \
		|| (grep -E "ERROR|FAIL|Error" $(BUILD)/pnr/3_cts.log; exit 1)
	grep -E "^(cts|setup|hold):" $(BUILD)/pnr/3_cts.log

route: $(ROUTED_DB)

$(ROUTED_DB): $(CTS_DB) flow/route.tcl $(BACKEND_FILES)
	$(call run_pnr,flow/route.tcl,$(BUILD)/pnr/4_route.log) \
		|| (grep -E "ERROR|FAIL|Error" $(BUILD)/pnr/4_route.log; exit 1)
	grep -E "^(groute|antenna|droute|route):" $(BUILD)/pnr/4_route.log

gds: $(FULL_GDS)

$(FINISHED_DB): $(ROUTED_DB) flow/finish.tcl $(BACKEND_FILES)
	$(call run_pnr,flow/finish.tcl,$(BUILD)/pnr/5_finish.log) \
		|| (grep -E "ERROR|FAIL|Error" $(BUILD)/pnr/5_finish.log; exit 1)
	grep -E "^finish:" $(BUILD)/pnr/5_finish.log

# The last repair, at the sign-off's corners, on the finished database; it writes the final views.
# The output port paths are judged first one corner at a time, and the repair starts by taking their
# excess hold cells off.
PORT_FILES := flow/port_slack.tcl scripts/port_hold_trade.py

$(FULL_DEF): $(FINISHED_DB) flow/eco.tcl $(PORT_FILES) $(BACKEND_FILES)
	for corner in slow fast; do \
		PORT_CORNER=$$corner PORT_DB=$(FINISHED_DB) PORT_SPEF=$(BUILD)/pnr/5_final_$$corner.spef \
		PORT_OUT=$(BUILD)/pnr/6_ports_$$corner.tsv $(call run_pnr,flow/port_slack.tcl,$(BUILD)/pnr/6_ports_$$corner.log) \
			|| { grep -E "ERROR|FAIL|Error" $(BUILD)/pnr/6_ports_$$corner.log; exit 1; }; \
	done
	$(PYTHON) scripts/port_hold_trade.py --slow $(BUILD)/pnr/6_ports_slow.tsv --fast $(BUILD)/pnr/6_ports_fast.tsv \
		-o $(BUILD)/pnr/6_port_changes.txt
	PORT_CHANGES=$(BUILD)/pnr/6_port_changes.txt $(call run_pnr,flow/eco.tcl,$(BUILD)/pnr/6_eco.log) \
		|| (grep -E "ERROR|FAIL|Error" $(BUILD)/pnr/6_eco.log; exit 1)
	grep -E "^(eco|final):" $(BUILD)/pnr/6_eco.log

# The kit's seal ring script runs where it lies; it spans the die from its origin. Our own fill
# follows it: Activ and GatPoly in tiles around the cells, then metal where density needs it.
KLAYOUT_KIT := PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_SCRIPTS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
FILL_THREADS ?= 4

$(FULL_GDS): $(FULL_DEF) scripts/merge_gds.py scripts/fill.py
	$(KLAYOUT_KIT) $(KLAYOUT) -n sg13g2 -zz -r scripts/merge_gds.py \
		-rd source=$(FULL_DEF) -rd target=$(BUILD)/pnr/merged.gds -rd top=$(TOP) > $(BUILD)/pnr/6_merge.log 2>&1 \
		|| (tail -20 $(BUILD)/pnr/6_merge.log; exit 1)
	grep -E "^merge:" $(BUILD)/pnr/6_merge.log
	side=$$(awk '/^DIEAREA/ {print $$7 / 1000.0}' $(FULL_DEF)); \
	$(KLAYOUT_KIT) $(KLAYOUT) -n sg13g2 -zz -r $(KIT_SCRIPTS)/sealring.py -rd input=$(BUILD)/pnr/merged.gds \
		-rd width=$$side -rd height=$$side -rd output=$(BUILD)/pnr/sealed.gds > $(BUILD)/pnr/7_seal.log 2>&1 \
		|| (tail -20 $(BUILD)/pnr/7_seal.log; exit 1)
	$(KLAYOUT_KIT) $(KLAYOUT) -n sg13g2 -zz -r scripts/fill.py -rd input=$(BUILD)/pnr/sealed.gds -rd output=$@ \
		-rd threads=$(FILL_THREADS) > $(BUILD)/pnr/8_fill.log 2>&1 || (tail -20 $(BUILD)/pnr/8_fill.log; exit 1)
	grep -E "^fill:" $(BUILD)/pnr/8_fill.log | tail -5
	test -s $@

# Hand-off views: GDS, abstract LEF, a timing model at each corner, netlist, parasitics and
# constraints, with the routed-netlist simulations, the sign-off's timing and IR of both loads, and
# a manifest. The simulations come from make routed-sims, and the sign-off's timing, IR and
# extracted parasitics (which the models are written from) from make signoff; the other load's IR
# is built here when it is missing.
# each corner with the sign-off's parasitics of it
HANDOFF_SPEFS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
HANDOFF_CORNERS := $(foreach pair,$(HANDOFF_SPEFS),$(firstword $(subst :, ,$(pair))))
SIGNOFF_OUT := $(BUILD)/signoff/$(TOP)
POWER_WORKLOAD = $(shell sed -n 's/^workload = "test=\(.*\)"/\1/p' signoff/$(TOP).toml)
RUN ?=

handoff: $(FINAL_GDS) $(OTHER_LOAD_IR)
	test -n "$(RUN)" || { echo "handoff: name the run, as in make handoff RUN=009"; exit 1; }
	for result in scan_shift mbist; do \
		grep -qE "^(SCAN|MBIST) PASS$$" $(HANDOFF)/$$result.txt 2>/dev/null \
			|| { echo "handoff: no passing $(HANDOFF)/$$result.txt, from make routed-sims"; exit 1; }; \
	done
	for pair in $(HANDOFF_SPEFS); do \
		corner=$${pair%%:*}; spef=$(SIGNOFF_OUT)/parasitics/$${pair#*:}.spef; \
		HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF) LAYOUT_DIR=$(LAYOUT_DIR) HANDOFF_SPEF=$$spef \
			$(call run_pnr,flow/handoff.tcl,$(HANDOFF)/handoff_$$corner.log) \
			|| { tail -20 $(HANDOFF)/handoff_$$corner.log; exit 1; }; \
		grep -E "^handoff:" $(HANDOFF)/handoff_$$corner.log; \
		cp $$spef $(HANDOFF)/final$$(test $$corner = typ || echo _$$corner).spef; \
	done
	$(PYTHON) scripts/bond_pad_lef.py --def $(FINAL_DEF) --lef $(HANDOFF)/$(TOP).lef
	cp $(FINAL_GDS) $(LAYOUT_DIR)/final.v $(HANDOFF)/
	cp $(SDC_FILES) $(HANDOFF)/
	$(PYTHON) scripts/timing_report.py --signoff $(SIGNOFF_OUT) --run $(RUN) -o $(HANDOFF)/timing.txt
	rm -f $(HANDOFF)/ir_*.png
	$(PYTHON) scripts/ir_report.py --load $(POWER_WORKLOAD)=$(SIGNOFF_OUT)/ir \
		--load $(OTHER_LOAD_NAME)=$(SIGNOFF_OUT)-$(OTHER_LOAD_NAME)/ir \
		--die $$(awk '/^DIEAREA/ {print $$7 / 1000.0}' $(FINAL_DEF)) --run $(RUN) --out $(HANDOFF)
	$(PYTHON) scripts/handoff_manifest.py --folder $(HANDOFF) --run $(RUN) --layout $(LAYOUT_DIR)

# Pad table and bonding diagram of the final layout, for the documents
IO_LEF := $(KIT)/sg13g2_io/lef/sg13g2_io.lef
BOND_GDS := $(FLOW_HOME)/platforms/ihp-sg13g2/gds/bondpad_70x70.gds

pad-docs: $(FINAL_DEF)
	test -n "$(RUN)" || { echo "pad-docs: name the run, as in make pad-docs RUN=011"; exit 1; }
	$(PYTHON) scripts/pad_table.py --def $(FINAL_DEF) --floorplan-log $(LAYOUT_DIR)/1_floorplan.log \
		--place-log $(LAYOUT_DIR)/2_place.log --io-lef $(IO_LEF) --bond-lef $(BOND_PAD_LEF) --bond-gds $(BOND_GDS) \
		--run $(RUN) -o doc/pad_table.rst
	$(PYTHON) scripts/bond_diagram.py --def $(FINAL_DEF) --io-lef $(IO_LEF) --bond-lef $(BOND_PAD_LEF) \
		--run $(RUN) -o doc/bonding_diagram.png

# Spare cluster table of the final layout for the integration notes, written only when the check passes
spare-docs: $(FINAL_DEF)
	test -n "$(RUN)" || { echo "spare-docs: name the run, as in make spare-docs RUN=012"; exit 1; }
	$(PYTHON) scripts/check_spares.py $(FINAL_DEF) $(SPARES_ARGS) $(if $(SPARES_CHANGES),--changes $(SPARES_CHANGES)) \
		--table doc/spare_table.rst --run $(RUN)
