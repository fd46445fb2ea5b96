# Top-level targets

TOP_SCRIPTS = flow/mindoro_eq/setup.tcl flow/mindoro_eq/trunk.tcl flow/mindoro_eq/bumps.tcl flow/mindoro_eq/scan.tcl \
	flow/mindoro_eq/spares.tcl \
	$(PNR_HOOKS)
SLICE_VIEWS_DIR = $(BUILD)/eq_slice
SLICE_VIEW_FILES = $(addprefix $(SLICE_VIEWS_DIR)/,eq_slice.lef eq_slice_slow.lib eq_slice_fast.lib eq_slice_insertion.txt)

# Views for synthesis
# The SRAMs and the hardened slice stay instances, timed by their views.
mindoro_eq_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
	$(SLICE_VIEWS_DIR)/eq_slice_slow.lib
mindoro_eq_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	$(SLICE_VIEWS_DIR)/eq_slice.lef

# Unpack release 1.2's RTL first when synthesis reads it.
ifneq ($(filter $(RELEASE_1_2_SRC)/%,$(mindoro_eq_RTL)),)
synth-mindoro_eq: source-1_2
endif

# Build the slice's hand-off first when synthesis reads its views. Continuous integration
# gives other views on the command line and so skips the slice's layout.
ifneq ($(filter $(SLICE_VIEWS_DIR)/%,$(mindoro_eq_MACRO_LIBS)),)
synth-mindoro_eq: handoff-eq_slice
endif

# Layout stages
# Besides the common inputs, each stage depends on the top's own scripts and on the
# slice views, so a new slice abstract replaces the top's floorplan.
define top_rule
.PHONY: $(1)-mindoro_eq
$(1)-mindoro_eq: $($(1)_after)-mindoro_eq
	$$(call run_stage,mindoro_eq,$(1),$$(BUILD)/mindoro_eq/$($(1)_after).digest $$(COMMON) $$(TOP_SCRIPTS) $$(SLICE_VIEW_FILES) flow/mindoro_eq/$(1).tcl constraints/mindoro_eq.sdc,SLICE_VIEWS=$$(SLICE_VIEWS_DIR) TOOL_HOOKS=$$(PNR_HOOKS) $$(call pnr_command,mindoro_eq,$(1)))
endef
ir_after = place
eco_after = route
$(foreach stage,floorplan pdn place ir cts route,$(eval $(call top_rule,$(stage))))

# Checks on the placed top
.PHONY: check-mindoro_eq
check-mindoro_eq: place-mindoro_eq
	for mode in func shift; do \
	    LEVEL=mindoro_eq RESULTS=$(BUILD)/mindoro_eq STAGE=place SIGNOFF_MODE=$$mode SLICE_VIEWS=$(SLICE_VIEWS_DIR) \
	        $(PNR_CHECK) flow/common/check.tcl 2>&1 | tee $(BUILD)/mindoro_eq/logs/check.$$mode.log; \
	done

# Floorplan targets on the placed top
TOP_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	$(SLICE_VIEWS_DIR)/eq_slice.lef

.PHONY: check-floorplan-mindoro_eq
check-floorplan-mindoro_eq: place-mindoro_eq
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD)/mindoro_eq/place.def $(addprefix --lef ,$(TOP_LEFS)) \
	    2>&1 | tee $(BUILD)/mindoro_eq/logs/check_floorplan.log

# Early sign-off on the placed top
.PHONY: early-mindoro_eq
early-mindoro_eq: place-mindoro_eq
	signoff run signoff/mindoro_eq.toml --early $(BUILD)/mindoro_eq/place.def --out $(BUILD)/mindoro_eq/early

# Timing ECO on the routed top
# ECO_SPEF_SLOW and ECO_SPEF_FAST may name a sign-off run's parasitics to repair against.
.PHONY: eco-mindoro_eq
eco-mindoro_eq: route-mindoro_eq
	$(call run_stage,mindoro_eq,eco,$(BUILD)/mindoro_eq/route.digest $(COMMON) $(TOP_SCRIPTS) $(SLICE_VIEW_FILES) flow/mindoro_eq/eco.tcl flow/mindoro_eq/eco_legalize.tcl constraints/mindoro_eq.sdc $(ECO_SPEF_SLOW) $(ECO_SPEF_FAST),ECO_SPEF_SLOW=$(ECO_SPEF_SLOW) ECO_SPEF_FAST=$(ECO_SPEF_FAST) SLICE_VIEWS=$(SLICE_VIEWS_DIR) TOOL_HOOKS=$(PNR_HOOKS) $(call pnr_command,mindoro_eq,eco))

# Legalization trial of the top ECO
# The ECO's legalization runs on a copy of the routed top, with delay cells put in
# on the pins of the most crowded bins of the rows, and the result is checked. Nothing
# is routed or saved. ECO_TRIAL_LOAD (cells), ECO_TRIAL_BIN (bin edge in um) and
# ECO_TRIAL_FENCE (1 keeps each new cell in its bin) set the load. The routed top
# must have been built.
ECO_TRIAL_RESULTS ?= $(BUILD)/mindoro_eq_legalize_trial
.PHONY: eco-legalize-trial
eco-legalize-trial:
	@test -f $(BUILD)/mindoro_eq/route.odb || { echo "eco-legalize-trial: no $(BUILD)/mindoro_eq/route.odb"; exit 1; }
	mkdir -p $(ECO_TRIAL_RESULTS)/reports
	cp $(BUILD)/mindoro_eq/route.odb $(ECO_TRIAL_RESULTS)/route.odb
	LEVEL=mindoro_eq RESULTS=$(ECO_TRIAL_RESULTS) SLICE_VIEWS=$(SLICE_VIEWS_DIR) TOOL_HOOKS=$(PNR_HOOKS) \
	    ECO_TRIAL_LOAD=$(ECO_TRIAL_LOAD) ECO_TRIAL_BIN=$(ECO_TRIAL_BIN) ECO_TRIAL_FENCE=$(ECO_TRIAL_FENCE) \
	    $(PNR) scripts/eco_legalize_trial.tcl 2>&1 | tee $(ECO_TRIAL_RESULTS)/trial.log

# Power recovery on the routed top
# After the ECO, cells with setup slack to spare move to a higher threshold voltage,
# with the wires kept and the cells on paths through the slices' pins and the top's
# ports held. Its database is the top's last.
.PHONY: recover-mindoro_eq
recover-mindoro_eq: eco-mindoro_eq
	$(call run_stage,mindoro_eq,recover,$(BUILD)/mindoro_eq/eco.digest $(COMMON) $(TOP_SCRIPTS) $(SLICE_VIEW_FILES) \
	    flow/common/recover.tcl flow/mindoro_eq/recover.tcl constraints/mindoro_eq.sdc constraints/mindoro_eq_capture.sdc \
	    $(mindoro_eq_RECOVER_SPEF_SLOW) $(mindoro_eq_RECOVER_SPEF_FAST),RECOVER_SPEF_SLOW=$(mindoro_eq_RECOVER_SPEF_SLOW) \
	    RECOVER_SPEF_FAST=$(mindoro_eq_RECOVER_SPEF_FAST) SLICE_VIEWS=$(SLICE_VIEWS_DIR) TOOL_HOOKS=$(PNR_HOOKS) \
	    $(call pnr_command,mindoro_eq,recover))

# Layout stream
# The recovery's database is the top's last, so its DEF is streamed. The slice's own
# stream goes in as the drawing of its eight copies. The kit's SRAMs have no
# drawing, so their cells stay empty and sign-off takes them as black boxes.
mindoro_eq_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	$(abspath $(SLICE_VIEWS_DIR)/eq_slice.lef)
mindoro_eq_GDS = $(abspath $(SLICE_VIEWS_DIR)/final.gds)
GDS_ALLOW_EMPTY = fakeregfile_64x64 fakeram_256x128
top_gds_command = klayout -zz -r flow/common/gds.py -rd def=$(BUILD)/mindoro_eq/final.def \
	-rd out=$(BUILD)/mindoro_eq/final.gds -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	-rd lefs="$(CELL_LEFS) $(mindoro_eq_LEFS)" -rd cells="$(CELL_GDS) $(mindoro_eq_GDS)" \
	-rd empty="$(GDS_ALLOW_EMPTY)"

.PHONY: gds-mindoro_eq
gds-mindoro_eq: recover-mindoro_eq
	$(call run_stage,mindoro_eq,gds,$(BUILD)/mindoro_eq/recover.digest $(SLICE_VIEWS_DIR)/final.gds flow/common/gds.py,$(top_gds_command))

# Timing views and abstract of the top
# They are written from the recovery's database, with each corner's slice view.
TOP_VIEW_INPUTS = $(BUILD)/mindoro_eq/recover.digest $(COMMON) flow/mindoro_eq/setup.tcl flow/common/views.tcl \
	constraints/mindoro_eq.sdc $(SLICE_VIEW_FILES) $(SLICE_VIEWS_DIR)/eq_slice_typical.lib

.PHONY: views-mindoro_eq
views-mindoro_eq: recover-mindoro_eq
	$(call run_stage,mindoro_eq,views,$(TOP_VIEW_INPUTS),$(call views_command,mindoro_eq,STAGE=recover SLICE_VIEWS=$(SLICE_VIEWS_DIR)))

# Hand-off of the top
.PHONY: handoff-mindoro_eq
handoff-mindoro_eq: gds-mindoro_eq views-mindoro_eq

# Read-back of the top's hand-off views
# The top's abstract and timing views are linked into a wrapper of one instance, and
# its netlist with the slice's views.
.PHONY: readback-mindoro_eq
readback-mindoro_eq: handoff-mindoro_eq
	@mkdir -p $(BUILD)/readback
	$(CHECK_PYTHON)/readback.py --level mindoro_eq --views $(BUILD)/mindoro_eq --slice-views $(SLICE_VIEWS_DIR) \
	    --pnr '$(PNR_CHECK)' --platform $(PLATFORM_DIR) --work $(BUILD)/readback/mindoro_eq \
	    2>&1 | tee $(BUILD)/readback/mindoro_eq.log

# Shift-mode views of the top
include flow/common/views.mk
