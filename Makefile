# Mindoro-EQ implementation

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

include tools/tools.mk
include scripts/checks.mk
include scripts/releases.mk
include scripts/breakdown.mk
include eco/rules.mk

BUILD ?= build
PYTHON ?= python3
LEVELS = eq_slice mindoro_eq

.PHONY: all
all: handoff-eq_slice

# Sources of a level, as its design description lists them
design_files = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))' 2>/dev/null)
eq_slice_RTL ?= $(call design_files,eq_slice)

# The top's layout is synthesized from release 1.2's RTL (eco/rules.mk), on which
# releases 1.3 and 1.4 are metal-only changes. Continuous integration synthesizes rtl/ instead.
mindoro_eq_RTL ?= $(patsubst rtl/%,$(RELEASE_1_2_SRC)/rtl/%,$(call design_files,mindoro_eq))

# Run a stage only when its inputs changed
# $(1) level, $(2) stage, $(3) input files, $(4) command. The digest covers the inputs'
# names and contents, the command with its options and the tool versions, never file
# dates, so a fresh checkout with an old build folder reruns nothing that is still valid.
# Names and the command are hashed with the build folder and the checkout written as
# {build} and {root}, so the same stage in a folder of another name, or named by an
# absolute path, has the same digest.
BUILD_PATHS = $(sort $(realpath $(BUILD)) $(abspath $(BUILD)))
digest_paths = sed $(foreach path,$(BUILD_PATHS),-e 's|$(path)/|{build}/|g') \
	-e 's;\(^\|[ ="]\)$(BUILD)/;\1{build}/;g' -e 's|$(CURDIR)/|{root}/|g'
define run_stage
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@for file in $(3); do test -f "$$file" || { echo "$(1) $(2): missing input $$file"; exit 1; }; done
	@digest=$$( { for file in $(3); do echo "$$file" | $(digest_paths); cat "$$file"; done; \
	    echo '$(subst ','\'',$(4))' | $(digest_paths); echo '$(TOOL_VERSIONS)'; } | sha256sum | cut -d' ' -f1 ); \
	stamp=$(BUILD)/$(1)/$(2).digest; \
	if [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$digest" ]; then \
	    echo "$(1) $(2): up to date"; \
	else \
	    echo "$(1) $(2): running"; \
	    rm -f $$stamp; \
	    ( $(4) ) 2>&1 | tee $(BUILD)/$(1)/logs/$(2).log; \
	    echo $$digest > $$stamp; \
	fi
endef

# Place-and-route command of a stage
pnr_command = LEVEL=$(1) RESULTS=$(BUILD)/$(1) CTS_OPTIONS="$(CTS_OPTIONS)" $(PNR) flow/$(1)/$(2).tcl

# Synthesis
# LEVEL_BLACKBOXES stay instances (the hardened slice in the top), and LEVEL_MACRO_LIBS and
# LEVEL_MACRO_LEFS give the views of the SRAMs and of the hardened slice.
mindoro_eq_BLACKBOXES = eq_slice
synth_command = SYNTH_BLACKBOXES="$($(1)_BLACKBOXES)" SYNTH_MACRO_LIBS="$($(1)_MACRO_LIBS)" SYNTH_MACRO_LEFS="$($(1)_MACRO_LEFS)" \
	$(SYNTH) $(1) $(BUILD)/$(1)/synth.v constraints/$(1).sdc $($(1)_RTL)

define synth_rule
.PHONY: synth-$(1)
synth-$(1):
	@test -n "$$($(1)_RTL)" || { echo "synth-$(1): no sources (designs/$(1).json)"; exit 1; }
	$$(call run_stage,$(1),synth,$$($(1)_RTL) $$($(1)_MACRO_LIBS) $$($(1)_MACRO_LEFS) constraints/$(1).sdc tools/synth.tcl,$$(call synth_command,$(1)))
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rule,$(level))))

# Layout stages
# Each stage reads the database of the one before it and saves its own under build/LEVEL/.
COMMON = flow/common/setup.tcl flow/common/scan.tcl flow/common/spares.tcl
floorplan_after = synth
pdn_after = floorplan
place_after = pdn
cts_after = place
route_after = cts

define pnr_rule
.PHONY: $(2)-$(1)
$(2)-$(1): $($(2)_after)-$(1)
	$$(call run_stage,$(1),$(2),$$(BUILD)/$(1)/$($(2)_after).digest $(COMMON) flow/$(1)/spares.tcl flow/$(1)/$(2).tcl constraints/$(1).sdc,$$(call pnr_command,$(1),$(2)))
endef
$(foreach stage,floorplan pdn place cts route,$(eval $(call pnr_rule,eq_slice,$(stage))))

# Checks on the placed level
# The flow fails on an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro or an unconnected supply, in either mode.
.PHONY: check-eq_slice
check-eq_slice: place-eq_slice
	for mode in func shift; do \
	    LEVEL=eq_slice RESULTS=$(BUILD)/eq_slice STAGE=place SIGNOFF_MODE=$$mode \
	        $(PNR_CHECK) flow/common/check.tcl 2>&1 | tee $(BUILD)/eq_slice/logs/check.$$mode.log; \
	done

# Floorplan and scan targets of the placed slice
.PHONY: targets-eq_slice
targets-eq_slice: place-eq_slice
	LEVEL=eq_slice RESULTS=$(BUILD)/eq_slice STAGE=place $(PNR_CHECK) flow/eq_slice/targets.tcl 2>&1 \
	    | tee $(BUILD)/eq_slice/logs/targets.log

# Equivalence of the placed slice with its RTL
.PHONY: equiv-eq_slice
equiv-eq_slice: place-eq_slice
	$(call run_stage,eq_slice,equiv,$(BUILD)/eq_slice/place.digest flow/common/drop_ports.py,$(call equiv_command,eq_slice,$(BUILD)/eq_slice/place.v))

# Early sign-off on the placed level
.PHONY: early-eq_slice
early-eq_slice: place-eq_slice
	signoff run signoff/eq_slice.toml --early $(BUILD)/eq_slice/place.def --out $(BUILD)/eq_slice/early

# Timing views and abstract of a level
# One session a corner, so that each view has its own corner's delays, then one a mode
# for the constraints. $(1) level, $(2) more settings of its sessions.
views_command = for corner in slow fast typical; do \
	    $(2) LEVEL=$(1) RESULTS=$(BUILD)/$(1) CORNER=$$corner $(PNR) flow/common/views.tcl || exit 1; \
	done; \
	for mode in func shift; do \
	    $(2) LEVEL=$(1) RESULTS=$(BUILD)/$(1) CORNER=slow MODE=$$mode $(PNR) flow/common/views.tcl || exit 1; \
	done

.PHONY: views-eq_slice
views-eq_slice: recover-eq_slice
	$(call run_stage,eq_slice,views,$(BUILD)/eq_slice/recover.digest $(COMMON) flow/common/views.tcl constraints/eq_slice.sdc,$(call views_command,eq_slice,STAGE=recover))

# Layout stream
# The routed DEF takes the cells' own drawings; LEF and GDS lists of a level's macros
# go in LEVEL_LEFS and LEVEL_GDS.
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
gds_command = klayout -zz -r flow/common/gds.py -rd def=$(BUILD)/$(1)/final.def -rd out=$(BUILD)/$(1)/final.gds \
	-rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(CELL_LEFS) $($(1)_LEFS)" -rd cells="$(CELL_GDS) $($(1)_GDS)"

.PHONY: gds-eq_slice
gds-eq_slice: recover-eq_slice
	$(call run_stage,eq_slice,gds,$(BUILD)/eq_slice/recover.digest flow/common/gds.py,$(call gds_command,eq_slice))

# Timing ECO on the routed slice
# ECO_SPEF_SLOW and ECO_SPEF_FAST may name a sign-off run's parasitics to repair against.
.PHONY: eco-eq_slice
eco-eq_slice: route-eq_slice
	$(call run_stage,eq_slice,eco,$(BUILD)/eq_slice/route.digest $(COMMON) flow/eq_slice/eco.tcl constraints/eq_slice.sdc $(ECO_SPEF_SLOW) $(ECO_SPEF_FAST),ECO_SPEF_SLOW=$(ECO_SPEF_SLOW) ECO_SPEF_FAST=$(ECO_SPEF_FAST) $(call pnr_command,eq_slice,eco))

# Power recovery on the routed slice
# Cells with setup slack to spare move to a higher threshold voltage, with the wires
# kept. eq_slice_RECOVER_SPEF_SLOW and _FAST may name a sign-off run's parasitics to
# time against beside the slice's own.
.PHONY: recover-eq_slice
recover-eq_slice: eco-eq_slice
	$(call run_stage,eq_slice,recover,$(BUILD)/eq_slice/eco.digest $(COMMON) flow/common/recover.tcl \
	    flow/eq_slice/recover.tcl constraints/eq_slice.sdc constraints/eq_slice_capture.sdc \
	    $(eq_slice_RECOVER_SPEF_SLOW) $(eq_slice_RECOVER_SPEF_FAST),RECOVER_SPEF_SLOW=$(eq_slice_RECOVER_SPEF_SLOW) \
	    RECOVER_SPEF_FAST=$(eq_slice_RECOVER_SPEF_FAST) $(call pnr_command,eq_slice,recover))

# Spare-cell inventory of a routed level, for a fix in metal alone
.PHONY: spare-inventory
spare-inventory: handoff-eq_slice handoff-mindoro_eq
	$(PYTHON) scripts/spare_inventory.py --def $(BUILD)/eq_slice/final.def --level eq_slice --out $(BUILD)/eq_slice/spares.tsv
	$(PYTHON) scripts/spare_inventory.py --def $(BUILD)/mindoro_eq/final.def --level mindoro_eq --out $(BUILD)/mindoro_eq/spares.tsv

# Layout pictures of both levels for the README
# Drawn from each level's GDS: M4 blue, M6 red, M7 green and the M9 mesh light grey
# (the slice without M9, which it does not use).
PICTURE_LAYERS_mindoro_eq = 40:4060d0 60:d03030 70:2ca02c 90:d8d8d8
PICTURE_LAYERS_eq_slice = 40:4060d0 60:d03030 70:2ca02c
PICTURE_WIDTH_mindoro_eq = 960
PICTURE_WIDTH_eq_slice = 360
# The top is drawn from the release 1.4 ECO's stream.
PICTURE_GDS_eq_slice = $(BUILD)/eq_slice/final.gds
PICTURE_GDS_mindoro_eq = $(BUILD)/mindoro_eq_1_4/final.gds
.PHONY: pictures
pictures: gds-eq_slice gds-mindoro_eq_1_4
	$(foreach level,eq_slice mindoro_eq,klayout -zz -r scripts/picture.py -rd gds=$(PICTURE_GDS_$(level)) \
	    -rd out=runs/$(level).png -rd width=$(PICTURE_WIDTH_$(level)) -rd lyp=$(PLATFORM_DIR)/KLayout/asap7.lyp \
	    -rd layers="$(PICTURE_LAYERS_$(level))" &&) true

# Hand-off views of the slice
.PHONY: handoff-eq_slice
handoff-eq_slice: gds-eq_slice views-eq_slice

# Read-back of the slice's hand-off views
# The slice's abstract and timing views are linked into the top's last netlist.
.PHONY: readback-eq_slice
readback-eq_slice: handoff-eq_slice
	@mkdir -p $(BUILD)/readback
	$(CHECK_PYTHON)/readback.py --level eq_slice --views $(BUILD)/eq_slice --host-netlist $(TOP_NETLIST) \
	    --pnr '$(PNR_CHECK)' --platform $(PLATFORM_DIR) --work $(BUILD)/readback/eq_slice \
	    2>&1 | tee $(BUILD)/readback/eq_slice.log

# Read-back of a damaged view
# The slow Liberty view is cut off at half its length, and the read-back must fail on it.
.PHONY: readback-damaged
readback-damaged: handoff-eq_slice
	@mkdir -p $(CHECKS)/damaged
	@failed=0; \
	$(call expect_failure,$(CHECK_PYTHON)/readback.py --level eq_slice --views $(BUILD)/eq_slice \
	    --host-netlist $(TOP_NETLIST) --pnr '$(PNR_CHECK)' --platform $(PLATFORM_DIR) \
	    --work $(CHECKS)/damaged/readback --damage,readback_liberty,eq_slice liberty_slow) \
	test $$failed -eq 0

# Top level
-include flow/mindoro_eq/rules.mk

# Release 1.3, a metal-only ECO on the routed top of release 1.2
include flow/mindoro_eq/eco_1_3.mk

# Release 1.4, a metal-only ECO on the routed top of release 1.3
include flow/mindoro_eq/eco_1_4.mk

# Continuous integration
# The model's self-test, the function checks of both levels with coverage, the benches
# at the 1.1 GHz grade's clocks,
# the slice through placement with its checks, equivalence and early sign-off, and the top's
# constraints on its netlist.
.PHONY: ci
ci:
	$(PYTHON) model/test_model.py
	for level in $(LEVELS); do \
	    signoff run signoff/$$level.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/ci/$$level.function || exit 1; \
	done
	for level in $(LEVELS); do \
	    signoff run signoff/$${level}_1g1.toml --only design,bench --out $(BUILD)/ci/$$level.bench_1g1 || exit 1; \
	done
	$(MAKE) check-eq_slice targets-eq_slice equiv-eq_slice
	signoff run signoff/eq_slice.toml --early $(BUILD)/eq_slice/place.def --out $(BUILD)/ci/eq_slice.early
	$(MAKE) check-xcheck
	$(MAKE) BUILD=$(BUILD)/ci/blackbox synth-mindoro_eq mindoro_eq_RTL="$(call design_files,mindoro_eq)" \
	    mindoro_eq_MACRO_LIBS="$(CI_TOP_MACRO_LIBS)" mindoro_eq_MACRO_LEFS="$(CI_TOP_MACRO_LEFS)"
	signoff run signoff/mindoro_eq.toml --early $(BUILD)/ci/blackbox/mindoro_eq/synth.v --out $(BUILD)/ci/mindoro_eq.early

# CI places only the slice, so the top is synthesized in a folder of its own with the
# slice as a black box without views, and its early sign-off judges the top's own paths.
CI_TOP_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
CI_TOP_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef

# Sign-off
# The slice and the release 1.2 top from their sources to GDS and views, the release 1.3
# ECO on that top (which must be release 1.2's routed DEF) and the release 1.4 ECO on
# the release 1.3 top (which must be release 1.3's routed DEF), the sign-off command on
# the slice and on the release 1.4 top, then the project's own target checks and the
# read-back of the hand-off views, the top's shift views among them.
# SIGNOFF_OPTIONS may add, for example, --release, --record or -j 8.
SIGNOFF_OPTIONS ?=
.PHONY: signoff
signoff: handoff-eq_slice handoff-mindoro_eq_1_4 synth-mindoro_eq_1_4 masks-mindoro_eq_1_4
	signoff run signoff/eq_slice.toml $(SIGNOFF_OPTIONS)
	signoff run signoff/mindoro_eq_1_4.toml $(SIGNOFF_OPTIONS)
	$(MAKE) checks-1_4 check-pins-1_4 spare-inventory-1_4
	$(MAKE) readback-eq_slice TOP_RESULTS=$(ECO_1_4)
	$(MAKE) readback-mindoro_eq_1_4 readback-shift-mindoro_eq_1_4

.PHONY: clean-%
clean-%:
	rm -rf $(BUILD)/$*
