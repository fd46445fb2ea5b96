# Shift-mode views

# Timing views of the test modes and the capture constraints of a level
# One session a corner, so that each view has its own corner's delays, then the capture
# constraints. $(1) level, $(2) results folder, $(3) database stage, $(4) more settings of
# its sessions, $(5) sign-off's parasitics of the layout, where its views stage wrote
# them. Without $(5) one session writes the capture constraints of the slow corner.
shift_views_command = for corner in slow fast typical; do \
	    $(4) LEVEL=$(1) RESULTS=$(2) STAGE=$(3) CORNER=$$corner $(PNR) flow/common/shift_views.tcl || exit 1; \
	done; \
	$(if $(5),$(call capture_views_command,$(1),$(2),$(3),$(4),$(5)),$(4) LEVEL=$(1) RESULTS=$(2) STAGE=$(3) CORNER=slow MODE=capture $(PNR) flow/common/shift_views.tcl)

# Capture constraints of each corner
# As for the functional and shift modes, an openroad session picks the reference
# register of the port budgets on sign-off's parasitics, and the top's mode script
# writes the constraints with it.
capture_views_command = for corner in slow fast typical; do \
	    $(call reference_pins_command,$(2),capture,$$corner,$(4),$(5)) || exit 1; \
	    $(4) LEVEL=$(1) RESULTS=$(2) STAGE=$(3) CORNER=$$corner MODE=capture REFERENCE_SPEF=$(5) \
	        REFERENCE_PINS=$(2)/reports/reference_pins_capture_$$corner.txt $(PNR) flow/mindoro_eq/mode_views.tcl || exit 1; \
	done

# Reference registers of a mode and corner of the top
# $(1) results folder, $(2) mode, $(3) corner, $(4) more settings, $(5) sign-off's
# parasitics.
reference_pins_command = $(4) DEF=$(1)/final.def REFERENCE_SPEF=$(5) MODE=$(2) CORNER=$(3) \
	REFERENCE_PINS=$(1)/reports/reference_pins_$(2)_$(3).txt \
	openroad -no_splash -no_init -threads 1 -exit flow/mindoro_eq/reference_pins.tcl

# Layout of the top's shift views
# The top's own layout by default. Another layout of the top names its results folder
# under the build folder and its last stage, and its database and hand-off views must be
# built before.
SHIFT_VIEWS_FOLDER ?= mindoro_eq
SHIFT_VIEWS_STAGE ?= recover
SHIFT_VIEWS_RESULTS = $(BUILD)/$(SHIFT_VIEWS_FOLDER)

# Sign-off's parasitics of that layout
# Set only for a layout whose views stage writes them (release 1.3). The capture
# constraints are then written for each corner, and release 1.2 keeps one file.
SHIFT_VIEWS_REFERENCE_SPEF ?=

# Shift views of the top
# They read the parasitics that the views stage wrote, so that stage comes first. The
# slice needs none of its own: its views time the clk pin whichever clock drives it.
SHIFT_VIEW_INPUTS = $(SHIFT_VIEWS_RESULTS)/$(SHIFT_VIEWS_STAGE).digest $(SHIFT_VIEWS_RESULTS)/views.digest $(COMMON) \
	flow/mindoro_eq/setup.tcl flow/common/shift_views.tcl constraints/mindoro_eq.sdc constraints/mindoro_eq_capture.sdc \
	$(SLICE_VIEW_FILES) $(SLICE_VIEWS_DIR)/eq_slice_typical.lib
ifneq ($(SHIFT_VIEWS_REFERENCE_SPEF),)
SHIFT_VIEW_INPUTS += flow/mindoro_eq/reference_pins.tcl flow/mindoro_eq/mode_views.tcl
endif

.PHONY: views-shift-mindoro_eq
views-shift-mindoro_eq: $(if $(filter mindoro_eq,$(SHIFT_VIEWS_FOLDER)),views-mindoro_eq)
	$(call run_stage,$(SHIFT_VIEWS_FOLDER),views_shift,$(SHIFT_VIEW_INPUTS),$(call shift_views_command,mindoro_eq,$(SHIFT_VIEWS_RESULTS),$(SHIFT_VIEWS_STAGE),SLICE_VIEWS=$(SLICE_VIEWS_DIR),$(SHIFT_VIEWS_REFERENCE_SPEF)))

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
