# Release 1.1: functional ECO on the routed release 1.0 top

ECO_RESULTS = $(BUILD)/mindoro_eq_1_1
mindoro_eq_1_1_RTL = $(call design_files,mindoro_eq_1_1)
ECO_PNR_ENV = LEVEL=mindoro_eq RESULTS=$(ECO_RESULTS) SLICE_VIEWS=$(SLICE_VIEWS_DIR) TOOL_HOOKS=$(PNR_HOOKS)

# Patched RTL
# The design description names the copy that source-1_1 patches.
.PHONY: synth-mindoro_eq_1_1
synth-mindoro_eq_1_1: source-1_1 handoff-eq_slice
	@test -n "$(mindoro_eq_1_1_RTL)" || { echo "synth-mindoro_eq_1_1: no sources (designs/mindoro_eq_1_1.json)"; exit 1; }
	$(call run_stage,mindoro_eq_1_1,synth,$(mindoro_eq_1_1_RTL) $(mindoro_eq_MACRO_LIBS) $(mindoro_eq_MACRO_LEFS) constraints/mindoro_eq.sdc tools/synth.tcl,SYNTH_BLACKBOXES="$(mindoro_eq_BLACKBOXES)" SYNTH_MACRO_LIBS="$(mindoro_eq_MACRO_LIBS)" SYNTH_MACRO_LEFS="$(mindoro_eq_MACRO_LEFS)" $(SYNTH) mindoro_eq $(ECO_RESULTS)/synth.v constraints/mindoro_eq.sdc $(mindoro_eq_1_1_RTL))

# Read entries
.PHONY: entry-mindoro_eq_1_1
entry-mindoro_eq_1_1:
	$(call run_stage,mindoro_eq_1_1,entry,eco/read_entry.sv,$(call synth_patch,eco_read_entry,$(ECO_RESULTS)/entry.v,eco/read_entry.sv))

# Edit list
# The new registers' cones come from the patched netlist, the read entries from
# their own netlist, bound to the base by the ECO's description.
ECO_PATCH_INPUTS = $(BUILD)/mindoro_eq/synth.digest $(BUILD)/mindoro_eq/eco.digest $(ECO_RESULTS)/synth.digest \
	$(ECO_RESULTS)/entry.digest eco/release_1_1.json scripts/eco_patch.py scripts/netlist.py scripts/cell_models.py
eco_patch_command = $(PYTHON) scripts/eco_patch.py --old $(BUILD)/mindoro_eq/synth.v --new $(ECO_RESULTS)/synth.v \
	--layout $(BUILD)/mindoro_eq/eco.v --entry $(ECO_RESULTS)/entry.v --bind eco/release_1_1.json --top mindoro_eq \
	--platform $(PLATFORM_DIR) --model rtl/macros/AO22x2_ASAP7_75t_R.sv --model rtl/macros/ICGx2_ASAP7_75t_R.sv \
	$(addprefix --lef ,$(mindoro_eq_MACRO_LEFS)) --tcl $(ECO_RESULTS)/eco_edits.tcl --report $(ECO_RESULTS)/reports/eco_patch.txt

.PHONY: patch-mindoro_eq_1_1
patch-mindoro_eq_1_1: synth-mindoro_eq_1_1 entry-mindoro_eq_1_1 eco-mindoro_eq
	$(call run_stage,mindoro_eq_1_1,patch,$(ECO_PATCH_INPUTS),$(eco_patch_command))

# Placement and repair of the new cells
.PHONY: place-mindoro_eq_1_1
place-mindoro_eq_1_1: patch-mindoro_eq_1_1
	$(call run_stage,mindoro_eq_1_1,place,$(ECO_RESULTS)/patch.digest $(COMMON) $(TOP_SCRIPTS) flow/mindoro_eq/eco_1_1.tcl constraints/mindoro_eq.sdc,ECO_BASE=$(BUILD)/mindoro_eq/eco.odb ECO_BASE_SPEF=$(BUILD)/mindoro_eq/eco.spef ECO_EDITS=$(ECO_RESULTS)/eco_edits.tcl $(ECO_PNR_ENV) $(PNR) flow/mindoro_eq/eco_1_1.tcl)

# Routing of the changed nets, every other wire held
.PHONY: route-mindoro_eq_1_1
route-mindoro_eq_1_1: place-mindoro_eq_1_1
	$(call run_stage,mindoro_eq_1_1,route,$(ECO_RESULTS)/place.digest $(COMMON) $(TOP_SCRIPTS) flow/mindoro_eq/eco_route.tcl scripts/def_splice.py,ECO_DEF_IN=$(ECO_RESULTS)/eco_placed.def ECO_NETS=$(ECO_RESULTS)/eco_nets.txt ECO_DEF_OUT=$(ECO_RESULTS)/eco_routed.def $(ECO_PNR_ENV) $(PNR) flow/mindoro_eq/eco_route.tcl)

# Database, netlist and parasitics of release 1.1
.PHONY: eco-mindoro_eq_1_1
eco-mindoro_eq_1_1: route-mindoro_eq_1_1
	$(call run_stage,mindoro_eq_1_1,eco,$(ECO_RESULTS)/route.digest $(COMMON) $(TOP_SCRIPTS) flow/mindoro_eq/eco_1_1_final.tcl constraints/mindoro_eq.sdc,$(ECO_PNR_ENV) $(PNR) flow/mindoro_eq/eco_1_1_final.tcl)

# Layout stream
eco_gds_command = klayout -zz -r flow/common/gds.py -rd def=$(ECO_RESULTS)/eco.def \
	-rd out=$(ECO_RESULTS)/final.gds -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	-rd lefs="$(CELL_LEFS) $(mindoro_eq_LEFS)" -rd cells="$(CELL_GDS) $(mindoro_eq_GDS)" \
	-rd empty="$(GDS_ALLOW_EMPTY)"

.PHONY: gds-mindoro_eq_1_1
gds-mindoro_eq_1_1: eco-mindoro_eq_1_1
	$(call run_stage,mindoro_eq_1_1,gds,$(ECO_RESULTS)/eco.digest $(SLICE_VIEWS_DIR)/final.gds flow/common/gds.py,$(eco_gds_command))

# Timing views and abstract
# One session a corner, then one a mode for the constraints, as for release 1.0.
eco_views_command = for corner in slow fast typical; do \
	    STAGE=eco $(ECO_PNR_ENV) CORNER=$$corner $(PNR) flow/common/views.tcl || exit 1; \
	done; \
	for mode in func shift; do \
	    STAGE=eco $(ECO_PNR_ENV) CORNER=slow MODE=$$mode $(PNR) flow/common/views.tcl || exit 1; \
	done

.PHONY: views-mindoro_eq_1_1
views-mindoro_eq_1_1: eco-mindoro_eq_1_1
	$(call run_stage,mindoro_eq_1_1,views,$(ECO_RESULTS)/eco.digest $(COMMON) flow/mindoro_eq/setup.tcl flow/common/views.tcl constraints/mindoro_eq.sdc $(SLICE_VIEW_FILES) $(SLICE_VIEWS_DIR)/eq_slice_typical.lib,$(eco_views_command))

.PHONY: handoff-mindoro_eq_1_1
handoff-mindoro_eq_1_1: gds-mindoro_eq_1_1 views-mindoro_eq_1_1

# Target checks and read-back of release 1.1
.PHONY: checks-1_1 readback-mindoro_eq_1_1
checks-1_1: handoff-mindoro_eq_1_1
	$(MAKE) checks TOP_RESULTS=$(ECO_RESULTS) TOP_DESIGN=mindoro_eq_1_1 CHECKS=$(BUILD)/checks_1_1

readback-mindoro_eq_1_1: handoff-mindoro_eq_1_1
	@mkdir -p $(BUILD)/readback
	$(CHECK_PYTHON)/readback.py --level mindoro_eq --views $(ECO_RESULTS) --slice-views $(SLICE_VIEWS_DIR) \
	    --pnr '$(PNR_CHECK)' --platform $(PLATFORM_DIR) --work $(BUILD)/readback/mindoro_eq_1_1 \
	    2>&1 | tee $(BUILD)/readback/mindoro_eq_1_1.log
