# Top-level targets

TOP_SCRIPTS = flow/mindoro_eq/setup.tcl flow/mindoro_eq/trunk.tcl flow/mindoro_eq/bumps.tcl flow/mindoro_eq/scan.tcl
SLICE_VIEWS_DIR = $(BUILD)/eq_slice
SLICE_VIEW_FILES = $(addprefix $(SLICE_VIEWS_DIR)/,eq_slice.lef eq_slice_slow.lib eq_slice_fast.lib eq_slice_insertion.txt)

# Views for synthesis
# The SRAMs and the hardened slice stay instances, timed by their views.
mindoro_eq_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
	$(SLICE_VIEWS_DIR)/eq_slice_slow.lib
mindoro_eq_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	$(SLICE_VIEWS_DIR)/eq_slice.lef

# Layout stages
# Besides the common inputs, each stage depends on the top's own scripts and on the
# slice views, so a new slice abstract replaces the top's floorplan.
define top_rule
.PHONY: $(1)-mindoro_eq
$(1)-mindoro_eq: $($(1)_after)-mindoro_eq
	$$(call run_stage,mindoro_eq,$(1),$$(BUILD)/mindoro_eq/$($(1)_after).digest $$(COMMON) $$(TOP_SCRIPTS) $$(SLICE_VIEW_FILES) flow/mindoro_eq/$(1).tcl constraints/mindoro_eq.sdc,SLICE_VIEWS=$$(SLICE_VIEWS_DIR) $$(call pnr_command,mindoro_eq,$(1)))
endef
ir_after = place
$(foreach stage,floorplan pdn place ir,$(eval $(call top_rule,$(stage))))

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
