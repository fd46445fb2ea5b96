# Release 1.3: metal-only ECO on the routed top of release 1.2

ECO_1_3 = $(BUILD)/mindoro_eq_1_3
mindoro_eq_1_3_RTL = $(call design_files,mindoro_eq)
ECO_1_3_PNR_ENV = LEVEL=mindoro_eq RESULTS=$(ECO_1_3) SLICE_VIEWS=$(SLICE_VIEWS_DIR) TOOL_HOOKS=$(PNR_HOOKS)

# Routed DEF of the release 1.2 top, which the ECO must start from
RELEASE_1_2_TOP_DEF_SHA256 = c8cd69deddd959ce8ce91bc76027534a5dca1990e708170b0274c12b1bfc318f

# Highest layer of the ECO's wires
ECO_1_3_TOP_LAYER = M5

# Release 1.3 RTL
# rtl/, synthesized as the top is, for the equivalence of the ECO's netlist; the layout
# takes nothing from it.
.PHONY: synth-mindoro_eq_1_3
synth-mindoro_eq_1_3: handoff-eq_slice
	@test -n "$(mindoro_eq_1_3_RTL)" || { echo "synth-mindoro_eq_1_3: no sources (designs/mindoro_eq.json)"; exit 1; }
	$(call run_stage,mindoro_eq_1_3,synth,$(mindoro_eq_1_3_RTL) $(mindoro_eq_MACRO_LIBS) $(mindoro_eq_MACRO_LEFS) constraints/mindoro_eq.sdc tools/synth.tcl,SYNTH_BLACKBOXES="$(mindoro_eq_BLACKBOXES)" SYNTH_MACRO_LIBS="$(mindoro_eq_MACRO_LIBS)" SYNTH_MACRO_LEFS="$(mindoro_eq_MACRO_LEFS)" $(SYNTH) mindoro_eq $(ECO_1_3)/synth.v constraints/mindoro_eq.sdc $(mindoro_eq_1_3_RTL))

# Start of the ECO
# The routed top must be release 1.2's, byte for byte, or the ECO stops.
.PHONY: start-mindoro_eq_1_3
start-mindoro_eq_1_3: handoff-mindoro_eq
	@mkdir -p $(ECO_1_3)
	@digest=$$(sha256sum $(BUILD)/mindoro_eq/final.def | cut -d' ' -f1); \
	if [ "$$digest" != "$(RELEASE_1_2_TOP_DEF_SHA256)" ]; then \
	    echo "start-mindoro_eq_1_3: $(BUILD)/mindoro_eq/final.def has sha256 $$digest, not release 1.2's $(RELEASE_1_2_TOP_DEF_SHA256)"; \
	    exit 1; \
	fi; \
	echo "start-mindoro_eq_1_3: the routed top is release 1.2's ($$digest)"

# Spare cells wired to the change
.PHONY: patch-mindoro_eq_1_3
patch-mindoro_eq_1_3: start-mindoro_eq_1_3
	$(call run_stage,mindoro_eq_1_3,patch,$(BUILD)/mindoro_eq/recover.digest $(COMMON) $(TOP_SCRIPTS) flow/mindoro_eq/eco_1_3.tcl,ECO_BASE=$(BUILD)/mindoro_eq/recover.odb $(ECO_1_3_PNR_ENV) $(PNR) flow/mindoro_eq/eco_1_3.tcl)

# Routing of the changed nets, every other wire held
.PHONY: route-mindoro_eq_1_3
route-mindoro_eq_1_3: patch-mindoro_eq_1_3
	$(call run_stage,mindoro_eq_1_3,route,$(ECO_1_3)/patch.digest $(COMMON) $(TOP_SCRIPTS) flow/mindoro_eq/eco_route.tcl scripts/def_splice.py,ECO_DEF_IN=$(ECO_1_3)/eco_placed.def ECO_NETS=$(ECO_1_3)/eco_nets.txt ECO_DEF_OUT=$(ECO_1_3)/eco_routed.def ECO_TOP_LAYER=$(ECO_1_3_TOP_LAYER) $(ECO_1_3_PNR_ENV) $(PNR) flow/mindoro_eq/eco_route.tcl)

# Database, netlist and parasitics of release 1.3
.PHONY: eco-mindoro_eq_1_3
eco-mindoro_eq_1_3: route-mindoro_eq_1_3
	$(call run_stage,mindoro_eq_1_3,eco,$(ECO_1_3)/route.digest $(COMMON) $(TOP_SCRIPTS) flow/mindoro_eq/eco_1_3_final.tcl constraints/mindoro_eq.sdc,$(ECO_1_3_PNR_ENV) $(PNR) flow/mindoro_eq/eco_1_3_final.tcl)

# Layout stream
eco_1_3_gds_command = klayout -zz -r flow/common/gds.py -rd def=$(ECO_1_3)/final.def \
	-rd out=$(ECO_1_3)/final.gds -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	-rd lefs="$(CELL_LEFS) $(mindoro_eq_LEFS)" -rd cells="$(CELL_GDS) $(mindoro_eq_GDS)" \
	-rd empty="$(GDS_ALLOW_EMPTY)"

.PHONY: gds-mindoro_eq_1_3
gds-mindoro_eq_1_3: eco-mindoro_eq_1_3
	$(call run_stage,mindoro_eq_1_3,gds,$(ECO_1_3)/eco.digest $(SLICE_VIEWS_DIR)/final.gds flow/common/gds.py,$(eco_1_3_gds_command))

# Masks that change
# The slice's GDS must equal release 1.2's, and the ECO's GDS is compared with
# release 1.2's top layer by layer, each via placement counted on the layers that
# the via draws. M1 to M5 and the vias V1 to V4 may differ (ECO_1_3_TOP_LAYER), with
# their label and pin layers; any other layer, or a changed placement of a cell, fails
# the target.
ECO_1_3_MASKS = 19/0 19/2 19/251 21/0 20/0 20/2 20/251 25/0 30/0 30/2 30/251 35/0 40/0 40/2 40/251 \
	45/0 50/0 50/2 50/251
.PHONY: masks-mindoro_eq_1_3
masks-mindoro_eq_1_3: gds-mindoro_eq_1_3 gds-mindoro_eq gds-eq_slice
	$(KLAYOUT_PYTHON) scripts/gds_layers.py $(BUILD)/eq_slice/final.gds --reference runs/releases/eq_slice_1_2.layers \
	    2>&1 | tee $(ECO_1_3)/reports/slice_layers.txt
	$(KLAYOUT_PYTHON) scripts/gds_layers.py --vias-by-layer $(BUILD)/mindoro_eq/final.gds > $(ECO_1_3)/reports/layers_1_2.txt
	$(KLAYOUT_PYTHON) scripts/gds_layers.py --vias-by-layer $(ECO_1_3)/final.gds --reference $(ECO_1_3)/reports/layers_1_2.txt \
	    --allowed "$(ECO_1_3_MASKS)" 2>&1 | tee $(ECO_1_3)/reports/masks.txt

# Timing views and abstract, one session a corner, then two a mode and corner
# Each corner's Liberty view gets the reset pins' bound in its setup tables. The
# constraints of each mode are written for each corner, since sign-off takes the
# reference register of a port budget at each corner apart, from wires extracted
# with the cut resistances that the technology LEF lacks (openroad's extraction, as
# sign-off's; the place-and-route tool's extraction leaves the cuts at zero). An
# openroad session picks the registers on those wires, as sign-off's timer does, and
# the place-and-route tool writes the constraints with them. The slow corner's file
# keeps the name of the mode alone.
eco_1_3_views_command = for corner in slow fast typical; do \
	    STAGE=eco $(ECO_1_3_PNR_ENV) CORNER=$$corner $(PNR) flow/common/views.tcl || exit 1; \
	    STAGE=eco $(ECO_1_3_PNR_ENV) CORNER=$$corner $(PNR) flow/mindoro_eq/reset_arcs.tcl || exit 1; \
	done; \
	MACRO_LEFS="$(mindoro_eq_LEFS)" DEF=$(ECO_1_3)/final.def SPEF=$(ECO_1_3)/reference.spef \
	    openroad -no_splash -no_init -threads 1 -exit flow/mindoro_eq/reference_spef.tcl || exit 1; \
	for mode in func shift; do \
	    for corner in slow fast typical; do \
	        $(call reference_pins_command,$(ECO_1_3),$${mode},$$corner,SLICE_VIEWS=$(SLICE_VIEWS_DIR),$(ECO_1_3)/reference.spef) || exit 1; \
	        STAGE=eco $(ECO_1_3_PNR_ENV) CORNER=$$corner MODE=$$mode REFERENCE_SPEF=$(ECO_1_3)/reference.spef \
	            REFERENCE_PINS=$(ECO_1_3)/reports/reference_pins_$${mode}_$$corner.txt $(PNR) flow/mindoro_eq/mode_views.tcl || exit 1; \
	    done; \
	done

.PHONY: views-mindoro_eq_1_3
views-mindoro_eq_1_3: eco-mindoro_eq_1_3
	$(call run_stage,mindoro_eq_1_3,views,$(ECO_1_3)/eco.digest $(COMMON) flow/mindoro_eq/setup.tcl flow/common/views.tcl flow/mindoro_eq/reset_arcs.tcl flow/mindoro_eq/reference_spef.tcl flow/mindoro_eq/reference_pins.tcl flow/mindoro_eq/mode_views.tcl constraints/mindoro_eq.sdc $(SLICE_VIEW_FILES) $(SLICE_VIEWS_DIR)/eq_slice_typical.lib,$(eco_1_3_views_command))

.PHONY: handoff-mindoro_eq_1_3
handoff-mindoro_eq_1_3: gds-mindoro_eq_1_3 views-mindoro_eq_1_3

# Target checks, read-back and shift views of release 1.3
.PHONY: checks-1_3 readback-mindoro_eq_1_3 views-shift-mindoro_eq_1_3 readback-shift-mindoro_eq_1_3
checks-1_3: handoff-mindoro_eq_1_3
	$(MAKE) checks TOP_RESULTS=$(ECO_1_3) TOP_DESIGN=mindoro_eq CHECKS=$(BUILD)/checks_1_3

readback-mindoro_eq_1_3: handoff-mindoro_eq_1_3
	@mkdir -p $(BUILD)/readback
	$(CHECK_PYTHON)/readback.py --level mindoro_eq --views $(ECO_1_3) --slice-views $(SLICE_VIEWS_DIR) \
	    --pnr '$(PNR_CHECK)' --platform $(PLATFORM_DIR) --work $(BUILD)/readback/mindoro_eq_1_3 \
	    2>&1 | tee $(BUILD)/readback/mindoro_eq_1_3.log

# Both pass the views stage's parasitics, so that the capture constraints of each corner
# keep one digest.
eco_1_3_shift_settings = SHIFT_VIEWS_FOLDER=mindoro_eq_1_3 SHIFT_VIEWS_STAGE=eco SHIFT_VIEWS_REFERENCE_SPEF=$(ECO_1_3)/reference.spef

views-shift-mindoro_eq_1_3: views-mindoro_eq_1_3
	$(MAKE) views-shift-mindoro_eq $(eco_1_3_shift_settings)

readback-shift-mindoro_eq_1_3: views-shift-mindoro_eq_1_3
	$(MAKE) readback-shift-mindoro_eq $(eco_1_3_shift_settings)

# Drop-in check of the release 1.3 abstracts
# Release 1.2 kept the pins of release 1.1, so both levels compare with those.
.PHONY: check-pins-1_3
check-pins-1_3: handoff-eq_slice handoff-mindoro_eq_1_3
	$(PYTHON) scripts/lef_pins.py $(BUILD)/eq_slice/eq_slice.lef --reference runs/releases/eq_slice.pins
	$(PYTHON) scripts/lef_pins.py $(ECO_1_3)/mindoro_eq.lef --reference runs/releases/mindoro_eq_1_1.pins

# Spare cells of release 1.3, used and free by region
.PHONY: spare-inventory-1_3
spare-inventory-1_3: eco-mindoro_eq_1_3
	$(PYTHON) scripts/spare_inventory.py --def $(ECO_1_3)/final.def --level mindoro_eq --used $(ECO_1_3)/eco_cells.txt \
	    --out $(ECO_1_3)/spares.tsv 2>&1 | tee $(ECO_1_3)/reports/spares.txt
