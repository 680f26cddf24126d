# Release 1.3: the metal-only change of eco/ on release 1.2's layout (the base, flow/release.mk), and the
# resynthesized RTL's netlist that the sign-off compares it with

ECO_DIR := $(BUILD)/eco
ECO_CHANGES := eco/change_list.txt
ECO_BASE_ODB := $(BASE_DIR)/6_eco.odb
ECO_LEFS := $(TECH_LEF) $(CELL_LEFS)
ECO_ENV = ECO_DIR=$(ECO_DIR) ECO_BASE_ODB=$(ECO_BASE_ODB) ECO_CHANGES=$(ECO_CHANGES)
ECO_DEF := $(ECO_DIR)/final.def
ECO_GDS := $(ECO_DIR)/final.gds
ECO_SPEF := $(ECO_DIR)/final.spef

.PHONY: eco release eco-picture

eco: $(ECO_SPEF)

release: $(ECO_GDS) $(SYNTH_NETLIST)

# the change list's pin moves on the base database
$(ECO_DIR)/1_edit.def: $(BASE_RECORD) $(ECO_CHANGES) flow/eco_edit.tcl flow/config.tcl
	mkdir -p $(ECO_DIR)
	$(ECO_ENV) $(call run_pnr,flow/eco_edit.tcl,$(ECO_DIR)/1_edit.log) \
		|| (grep -E "FAIL|ERROR|Error" $(ECO_DIR)/1_edit.log; exit 1)
	grep -E "^eco:" $(ECO_DIR)/1_edit.log

# the wiring cut from the touched nets, and the connections to route
$(ECO_DIR)/2_pruned.def: $(ECO_DIR)/1_edit.def scripts/eco_wires.py
	$(PYTHON) scripts/eco_wires.py prune $< --changes $(ECO_CHANGES) --lefs $(ECO_LEFS) --output $@ \
		--plan $(ECO_DIR)/2_plan.txt --report $(ECO_DIR)/2_prune.txt

# the new connections, routed in a scratch session around fixed wiring, spliced into the pruned layout
$(ECO_DIR)/4_spliced.def: $(ECO_DIR)/2_pruned.def flow/eco_route.tcl flow/config.tcl
	$(ECO_ENV) $(call run_pnr,flow/eco_route.tcl,$(ECO_DIR)/3_route.log) \
		|| (grep -E "FAIL|ERROR|Error" $(ECO_DIR)/3_route.log; exit 1)
	grep -E "^eco:" $(ECO_DIR)/3_route.log
	$(PYTHON) scripts/eco_wires.py splice $< --routed $(ECO_DIR)/3_scratch.def --plan $(ECO_DIR)/2_plan.txt \
		--lefs $(ECO_LEFS) --output $@ --layers $(ECO_DIR)/4_layers.txt

# checks and views of the changed layout; the floorplan and placement records are the base's
$(ECO_DEF): $(ECO_DIR)/4_spliced.def flow/eco_final.tcl flow/config.tcl
	$(ECO_ENV) $(call run_pnr,flow/eco_final.tcl,$(ECO_DIR)/5_final.log) \
		|| (grep -E "FAIL|ERROR|Error" $(ECO_DIR)/5_final.log; exit 1)
	grep -E "^eco:" $(ECO_DIR)/5_final.log
	cp $(BASE_DIR)/1_floorplan.def $(BASE_DIR)/1_floorplan.log $(BASE_DIR)/2_place.def $(BASE_DIR)/2_place.log \
		$(ECO_DIR)/

$(addprefix $(ECO_DIR)/,1_floorplan.def 1_floorplan.log 2_place.def 2_place.log final.v): $(ECO_DEF)

$(ECO_SPEF): $(ECO_DEF) flow/eco_timing.tcl $(BACKEND_FILES) $(SDC_FILES)
	$(ECO_ENV) $(call run_pnr,flow/eco_timing.tcl,$(ECO_DIR)/6_timing.log) \
		|| (grep -E "FAIL|ERROR|Error" $(ECO_DIR)/6_timing.log; exit 1)
	grep -E "^eco_path:.* (slow max|fast min) " $(ECO_DIR)/6_timing.log | grep "^eco_path: func"

# The GDS as the base's, with fill redrawn only on the metals that the change touched
$(ECO_GDS): $(ECO_SPEF) scripts/merge_gds.py scripts/fill.py
	$(KLAYOUT_KIT) $(KLAYOUT) -n sg13g2 -zz -r scripts/merge_gds.py \
		-rd source=$(ECO_DEF) -rd target=$(ECO_DIR)/merged.gds -rd top=$(TOP) > $(ECO_DIR)/7_merge.log 2>&1 \
		|| (tail -20 $(ECO_DIR)/7_merge.log; exit 1)
	grep -E "^merge:" $(ECO_DIR)/7_merge.log
	side=$$(awk '/^DIEAREA/ {print $$7 / 1000.0}' $(ECO_DEF)); \
	$(KLAYOUT_KIT) $(KLAYOUT) -n sg13g2 -zz -r $(KIT_SCRIPTS)/sealring.py -rd input=$(ECO_DIR)/merged.gds \
		-rd width=$$side -rd height=$$side -rd output=$(ECO_DIR)/sealed.gds > $(ECO_DIR)/7_seal.log 2>&1 \
		|| (tail -20 $(ECO_DIR)/7_seal.log; exit 1)
	redraw=$$(tr ' ' '\n' < $(ECO_DIR)/4_layers.txt | grep '^Metal' | paste -sd, -); \
	$(KLAYOUT_KIT) $(KLAYOUT) -n sg13g2 -zz -r scripts/fill.py -rd input=$(ECO_DIR)/sealed.gds -rd output=$@ \
		-rd threads=$(FILL_THREADS) -rd base=$(BASE_GDS) -rd redraw=$$redraw > $(ECO_DIR)/8_fill.log 2>&1 \
		|| (tail -20 $(ECO_DIR)/8_fill.log; exit 1)
	grep -E "^fill:" $(ECO_DIR)/8_fill.log | tail -5
	test -s $@

# Picture of the change for the documents: the touched nets around the two clusters
eco-picture: $(ECO_DEF)
	test -n "$(RUN)" || { echo "eco-picture: name the run, as in make eco-picture RUN=013"; exit 1; }
	$(PYTHON) scripts/eco_picture.py --final $(ECO_DEF) --prune-report $(ECO_DIR)/2_prune.txt \
		--plan $(ECO_DIR)/2_plan.txt --routed $(ECO_DIR)/3_scratch.def --changes $(ECO_CHANGES) --lefs $(ECO_LEFS) \
		--box 1040 1595 1390 1685 --scale 5 --run $(RUN) -o doc/eco_change.png
