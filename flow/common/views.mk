# Shift-mode views

# Timing views of the test modes and the capture constraints of a level
# One session a corner, so that each view has its own corner's delays, then one for the
# capture constraints. $(1) level, $(2) results folder, $(3) database stage, $(4) more
# settings of its sessions.
shift_views_command = for corner in slow fast typical; do \
	    $(4) LEVEL=$(1) RESULTS=$(2) STAGE=$(3) CORNER=$$corner $(PNR) flow/common/shift_views.tcl || exit 1; \
	done; \
	$(4) LEVEL=$(1) RESULTS=$(2) STAGE=$(3) CORNER=slow MODE=capture $(PNR) flow/common/shift_views.tcl

# Layout of the top's shift views
# The top's own layout by default. Another layout of the top names its results folder
# under the build folder and its last stage, and its database and hand-off views must be
# built before.
SHIFT_VIEWS_FOLDER ?= mindoro_eq
SHIFT_VIEWS_STAGE ?= recover
SHIFT_VIEWS_RESULTS = $(BUILD)/$(SHIFT_VIEWS_FOLDER)

# Shift views of the top
# They read the parasitics that the views stage wrote, so that stage comes first. The
# slice needs none of its own: its views time the clk pin whichever clock drives it.
SHIFT_VIEW_INPUTS = $(SHIFT_VIEWS_RESULTS)/$(SHIFT_VIEWS_STAGE).digest $(SHIFT_VIEWS_RESULTS)/views.digest $(COMMON) \
	flow/mindoro_eq/setup.tcl flow/common/shift_views.tcl constraints/mindoro_eq.sdc constraints/mindoro_eq_capture.sdc \
	$(SLICE_VIEW_FILES) $(SLICE_VIEWS_DIR)/eq_slice_typical.lib

.PHONY: views-shift-mindoro_eq
views-shift-mindoro_eq: $(if $(filter mindoro_eq,$(SHIFT_VIEWS_FOLDER)),views-mindoro_eq)
	$(call run_stage,$(SHIFT_VIEWS_FOLDER),views_shift,$(SHIFT_VIEW_INPUTS),$(call shift_views_command,mindoro_eq,$(SHIFT_VIEWS_RESULTS),$(SHIFT_VIEWS_STAGE),SLICE_VIEWS=$(SLICE_VIEWS_DIR)))

# Read-back of the shift views
# Each corner's view is linked into a wrapper of one instance and timed in shift and in
# capture, and the capture constraints are read with the top's netlist.
.PHONY: readback-shift-mindoro_eq
readback-shift-mindoro_eq: views-shift-mindoro_eq
	$(CHECK_PYTHON)/readback.py --mode shift --level mindoro_eq --views $(SHIFT_VIEWS_RESULTS) \
	    --slice-views $(SLICE_VIEWS_DIR) --pnr '$(PNR_CHECK)' --platform $(PLATFORM_DIR) \
	    --work $(SHIFT_VIEWS_RESULTS)/readback_shift 2>&1 | tee $(SHIFT_VIEWS_RESULTS)/logs/readback_shift.log

# Read-back of a damaged shift view
# The functional slow view, which has no scan_clk arcs, stands in for the slow shift
# view, and the read-back must fail on it.
.PHONY: readback-shift-damaged
readback-shift-damaged: views-shift-mindoro_eq
	@mkdir -p $(CHECKS)/damaged
	@failed=0; \
	$(call expect_failure,$(CHECK_PYTHON)/readback.py --mode shift --level mindoro_eq --views $(SHIFT_VIEWS_RESULTS) \
	    --slice-views $(SLICE_VIEWS_DIR) --pnr '$(PNR_CHECK)' --platform $(PLATFORM_DIR) \
	    --work $(CHECKS)/damaged/readback_shift --damage,readback_shift,mindoro_eq liberty_shift_slow) \
	test $$failed -eq 0
