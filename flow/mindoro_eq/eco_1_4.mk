# Release 1.4: metal-only ECO on the routed top of release 1.3

ECO_1_4 = $(BUILD)/mindoro_eq_1_4
mindoro_eq_1_4_RTL = $(call design_files,mindoro_eq)
ECO_1_4_PNR_ENV = LEVEL=mindoro_eq RESULTS=$(ECO_1_4) SLICE_VIEWS=$(SLICE_VIEWS_DIR) TOOL_HOOKS=$(PNR_HOOKS)

# Routed DEF of the release 1.3 top, which the ECO must start from
RELEASE_1_3_TOP_DEF_SHA256 = b1b6529912d613965e6b776f1f1980ae9bd9d65aad97ec506a493745e59cb928

# Highest layer of the ECO's wires
ECO_1_4_TOP_LAYER = M5

# Release 1.4 RTL
# rtl/, synthesized as the top is, for the equivalence of the ECO's netlist; the layout
# takes nothing from it.
.PHONY: synth-mindoro_eq_1_4
synth-mindoro_eq_1_4: handoff-eq_slice
	@test -n "$(mindoro_eq_1_4_RTL)" || { echo "synth-mindoro_eq_1_4: no sources (designs/mindoro_eq.json)"; exit 1; }
	$(call run_stage,mindoro_eq_1_4,synth,$(mindoro_eq_1_4_RTL) $(mindoro_eq_MACRO_LIBS) $(mindoro_eq_MACRO_LEFS) constraints/mindoro_eq.sdc tools/synth.tcl,SYNTH_BLACKBOXES="$(mindoro_eq_BLACKBOXES)" SYNTH_MACRO_LIBS="$(mindoro_eq_MACRO_LIBS)" SYNTH_MACRO_LEFS="$(mindoro_eq_MACRO_LEFS)" $(SYNTH) mindoro_eq $(ECO_1_4)/synth.v constraints/mindoro_eq.sdc $(mindoro_eq_1_4_RTL))

# Start of the ECO
# The routed top must be release 1.3's, byte for byte, or the ECO stops.
.PHONY: start-mindoro_eq_1_4
start-mindoro_eq_1_4: eco-mindoro_eq_1_3
	@mkdir -p $(ECO_1_4)
	@digest=$$(sha256sum $(ECO_1_3)/final.def | cut -d' ' -f1); \
	if [ "$$digest" != "$(RELEASE_1_3_TOP_DEF_SHA256)" ]; then \
	    echo "start-mindoro_eq_1_4: $(ECO_1_3)/final.def has sha256 $$digest, not release 1.3's $(RELEASE_1_3_TOP_DEF_SHA256)"; \
	    exit 1; \
	fi; \
	echo "start-mindoro_eq_1_4: the routed top is release 1.3's ($$digest)"

# Spare cells wired to the change
.PHONY: patch-mindoro_eq_1_4
patch-mindoro_eq_1_4: start-mindoro_eq_1_4
	$(call run_stage,mindoro_eq_1_4,patch,$(ECO_1_3)/eco.digest $(COMMON) $(TOP_SCRIPTS) flow/mindoro_eq/eco_1_4.tcl flow/mindoro_eq/eco_spares.tcl,ECO_BASE=$(ECO_1_3)/eco.odb $(ECO_1_4_PNR_ENV) $(PNR) flow/mindoro_eq/eco_1_4.tcl)

# Routing of the changed nets, every other wire held
.PHONY: route-mindoro_eq_1_4
route-mindoro_eq_1_4: patch-mindoro_eq_1_4
	$(call run_stage,mindoro_eq_1_4,route,$(ECO_1_4)/patch.digest $(COMMON) $(TOP_SCRIPTS) flow/mindoro_eq/eco_route.tcl scripts/def_splice.py,ECO_DEF_IN=$(ECO_1_4)/eco_placed.def ECO_NETS=$(ECO_1_4)/eco_nets.txt ECO_DEF_OUT=$(ECO_1_4)/eco_routed.def ECO_TOP_LAYER=$(ECO_1_4_TOP_LAYER) $(ECO_1_4_PNR_ENV) $(PNR) flow/mindoro_eq/eco_route.tcl)

# Database, netlist and parasitics of release 1.4
.PHONY: eco-mindoro_eq_1_4
eco-mindoro_eq_1_4: route-mindoro_eq_1_4
	$(call run_stage,mindoro_eq_1_4,eco,$(ECO_1_4)/route.digest $(COMMON) $(TOP_SCRIPTS) flow/mindoro_eq/eco_final.tcl constraints/mindoro_eq.sdc,$(ECO_1_4_PNR_ENV) $(PNR) flow/mindoro_eq/eco_final.tcl)

# Layout stream
eco_1_4_gds_command = klayout -zz -r flow/common/gds.py -rd def=$(ECO_1_4)/final.def \
	-rd out=$(ECO_1_4)/final.gds -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	-rd lefs="$(CELL_LEFS) $(mindoro_eq_LEFS)" -rd cells="$(CELL_GDS) $(mindoro_eq_GDS)" \
	-rd empty="$(GDS_ALLOW_EMPTY)"

.PHONY: gds-mindoro_eq_1_4
gds-mindoro_eq_1_4: eco-mindoro_eq_1_4
	$(call run_stage,mindoro_eq_1_4,gds,$(ECO_1_4)/eco.digest $(SLICE_VIEWS_DIR)/final.gds flow/common/gds.py,$(eco_1_4_gds_command))

# Masks that change
# The slice's GDS must equal release 1.2's, and the ECO's GDS is compared with
# release 1.3's top layer by layer, each via placement counted on the layers that
# the via draws. M1 to M5 and the vias V1 to V4 may differ, with their label and pin
# layers; any other layer, or a changed placement of a cell, fails the target.
ECO_1_4_MASKS = $(ECO_1_3_MASKS)
.PHONY: masks-mindoro_eq_1_4
masks-mindoro_eq_1_4: gds-mindoro_eq_1_4 gds-mindoro_eq_1_3 gds-eq_slice
	@mkdir -p $(ECO_1_4)/reports
	$(KLAYOUT_PYTHON) scripts/gds_layers.py $(BUILD)/eq_slice/final.gds --reference runs/releases/eq_slice_1_2.layers \
	    2>&1 | tee $(ECO_1_4)/reports/slice_layers.txt
	$(KLAYOUT_PYTHON) scripts/gds_layers.py --vias-by-layer $(ECO_1_3)/final.gds > $(ECO_1_4)/reports/layers_1_3.txt
	$(KLAYOUT_PYTHON) scripts/gds_layers.py --vias-by-layer $(ECO_1_4)/final.gds --reference $(ECO_1_4)/reports/layers_1_3.txt \
	    --allowed "$(ECO_1_4_MASKS)" 2>&1 | tee $(ECO_1_4)/reports/masks.txt

# Timing views and abstract, one session a corner, then two a mode and corner
# The same steps as release 1.3's views (eco_1_3.mk) on the release 1.4 database.
eco_1_4_views_command = for corner in slow fast typical; do \
	    STAGE=eco $(ECO_1_4_PNR_ENV) CORNER=$$corner $(PNR) flow/common/views.tcl || exit 1; \
	    STAGE=eco $(ECO_1_4_PNR_ENV) CORNER=$$corner $(PNR) flow/mindoro_eq/reset_arcs.tcl || exit 1; \
	done; \
	MACRO_LEFS="$(mindoro_eq_LEFS)" DEF=$(ECO_1_4)/final.def SPEF=$(ECO_1_4)/reference.spef \
	    openroad -no_splash -no_init -threads 1 -exit flow/mindoro_eq/reference_spef.tcl || exit 1; \
	for mode in func shift; do \
	    for corner in slow fast typical; do \
	        $(call reference_pins_command,$(ECO_1_4),$${mode},$$corner,SLICE_VIEWS=$(SLICE_VIEWS_DIR),$(ECO_1_4)/reference.spef) || exit 1; \
	        STAGE=eco $(ECO_1_4_PNR_ENV) CORNER=$$corner MODE=$$mode REFERENCE_SPEF=$(ECO_1_4)/reference.spef \
	            REFERENCE_PINS=$(ECO_1_4)/reports/reference_pins_$${mode}_$$corner.txt $(PNR) flow/mindoro_eq/mode_views.tcl || exit 1; \
	    done; \
	done

.PHONY: views-mindoro_eq_1_4
views-mindoro_eq_1_4: eco-mindoro_eq_1_4
	$(call run_stage,mindoro_eq_1_4,views,$(ECO_1_4)/eco.digest $(COMMON) flow/mindoro_eq/setup.tcl flow/common/views.tcl flow/mindoro_eq/reset_arcs.tcl flow/mindoro_eq/reference_spef.tcl flow/mindoro_eq/reference_pins.tcl flow/mindoro_eq/mode_views.tcl constraints/mindoro_eq.sdc $(SLICE_VIEW_FILES) $(SLICE_VIEWS_DIR)/eq_slice_typical.lib,$(eco_1_4_views_command))

.PHONY: handoff-mindoro_eq_1_4
handoff-mindoro_eq_1_4: gds-mindoro_eq_1_4 views-mindoro_eq_1_4

# Target checks, read-back and shift views of release 1.4
.PHONY: checks-1_4 readback-mindoro_eq_1_4 views-shift-mindoro_eq_1_4 readback-shift-mindoro_eq_1_4
checks-1_4: handoff-mindoro_eq_1_4
	$(MAKE) checks TOP_RESULTS=$(ECO_1_4) TOP_DESIGN=mindoro_eq CHECKS=$(BUILD)/checks_1_4

readback-mindoro_eq_1_4: handoff-mindoro_eq_1_4
	@mkdir -p $(BUILD)/readback
	$(CHECK_PYTHON)/readback.py --level mindoro_eq --views $(ECO_1_4) --slice-views $(SLICE_VIEWS_DIR) \
	    --pnr '$(PNR_CHECK)' --platform $(PLATFORM_DIR) --work $(BUILD)/readback/mindoro_eq_1_4 \
	    2>&1 | tee $(BUILD)/readback/mindoro_eq_1_4.log

eco_1_4_shift_settings = SHIFT_VIEWS_FOLDER=mindoro_eq_1_4 SHIFT_VIEWS_STAGE=eco SHIFT_VIEWS_REFERENCE_SPEF=$(ECO_1_4)/reference.spef

views-shift-mindoro_eq_1_4: views-mindoro_eq_1_4
	$(MAKE) views-shift-mindoro_eq $(eco_1_4_shift_settings)

readback-shift-mindoro_eq_1_4: views-shift-mindoro_eq_1_4
	$(MAKE) readback-shift-mindoro_eq $(eco_1_4_shift_settings)

# Drop-in check of the release 1.4 abstracts
.PHONY: check-pins-1_4
check-pins-1_4: handoff-eq_slice handoff-mindoro_eq_1_4
	$(PYTHON) scripts/lef_pins.py $(BUILD)/eq_slice/eq_slice.lef --reference runs/releases/eq_slice.pins
	$(PYTHON) scripts/lef_pins.py $(ECO_1_4)/mindoro_eq.lef --reference runs/releases/mindoro_eq_1_1.pins

# Spare cells of release 1.4, used and free by region
# Used are the cells of both ECOs.
.PHONY: spare-inventory-1_4
spare-inventory-1_4: eco-mindoro_eq_1_4
	cat $(ECO_1_3)/eco_cells.txt $(ECO_1_4)/eco_cells.txt > $(ECO_1_4)/used_cells.txt
	$(PYTHON) scripts/spare_inventory.py --def $(ECO_1_4)/final.def --level mindoro_eq --used $(ECO_1_4)/used_cells.txt \
	    --out $(ECO_1_4)/spares.tsv 2>&1 | tee $(ECO_1_4)/reports/spares.txt

# Extra rule-deck draws on the release 1.4 top
# The seeds that release 1.3 fixed before its runs, 5 and 11, about an hour each, side
# by side at three cores each. The count of the ECO's windows that the default draw
# and the seeds read, and the list of those unread, follow the runs.
DRC_SEEDS_1_4 = 5 11
DRC_DIE = 452.736 282.96
DRC_GRID = 46 29
.PHONY: drc-seeds-1_4
drc-seeds-1_4: gds-mindoro_eq_1_4
	@mkdir -p $(BUILD)/so
	pids=""; for seed in $(DRC_SEEDS_1_4); do \
	    signoff run signoff/mindoro_eq_1_4.toml --only drc --seed $$seed -j 3 --out $(BUILD)/so/drc_1_4_s$$seed \
	        > $(BUILD)/so/drc_1_4_s$$seed.log 2>&1 & pids="$$pids $$!"; \
	done; failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	tail -n 3 $(addprefix $(BUILD)/so/drc_1_4_s,$(addsuffix .log,$(DRC_SEEDS_1_4))); test $$failed -eq 0
	$(KLAYOUT_PYTHON) scripts/drc_windows.py $(BUILD)/signoff/mindoro_eq-1_4 $(addprefix $(BUILD)/so/drc_1_4_s,$(DRC_SEEDS_1_4)) \
	    --objects $(ECO_1_4)/reports/eco_objects.txt --die $(DRC_DIE) --grid $(DRC_GRID) \
	    2>&1 | tee $(ECO_1_4)/reports/drc_windows.txt
