# Rebuild of the released layouts

# Release commits
# Release 1.0 is built from its own commit. Release 1.1 is the ECO that the commit of
# release 1.1 runs on the routed top of release 1.0, in the same build folder, whose
# release 1.0 stages it finds up to date by content. Release 1.2 rebuilt both levels,
# so its commit builds in a folder of its own.
RELEASE_1_0_COMMIT = dbedb75
RELEASE_1_1_COMMIT = bb53888
RELEASE_1_2_COMMIT = 2c43826
RELEASES = $(abspath $(BUILD))/releases
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

# Unpack a commit and run its own make in the shared release build folder
# $(1) release, $(2) commit, $(3) targets, $(4) build folder under the releases folder.
# Each checkout's build/ is a link to that folder, as in a developer's checkout, because the design description of release 1.1
# names its patched sources under build/. The make of the commit sees none of this make's
# variables, as from a fresh checkout. It runs no bench and no sign-off, so the lock,
# which holds the bench of today, is not read.
define release_build
	rm -rf $(RELEASES)/source_$(1) && mkdir -p $(RELEASES)/source_$(1) $(RELEASES)/$(4)
	git archive $(2) | tar -x -C $(RELEASES)/source_$(1)
	ln -sfn $(RELEASES)/$(4) $(RELEASES)/source_$(1)/build
	cd $(RELEASES)/source_$(1) && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u BUILD make $(3)
endef

.PHONY: release-1_0 release-1_1 release-1_2 release-1_3 release-1_4 releases
release-1_0:
	$(call release_build,1_0,$(RELEASE_1_0_COMMIT),handoff-eq_slice handoff-mindoro_eq,build)

release-1_1: release-1_0
	$(call release_build,1_1,$(RELEASE_1_1_COMMIT),handoff-mindoro_eq_1_1,build)

release-1_2:
	$(call release_build,1_2,$(RELEASE_1_2_COMMIT),handoff-eq_slice handoff-mindoro_eq,build_1_2)

# Releases 1.3 and 1.4 are the ECOs that this checkout builds on the release 1.2 top,
# which it synthesizes from release 1.2's RTL, in its own build folder.
release-1_3: gds-mindoro_eq_1_3 gds-eq_slice

release-1_4: gds-mindoro_eq_1_4 gds-eq_slice

# Compare the rebuilt layouts with the releases
# The routed DEFs must be the same files, and the GDS the same geometry layer by layer,
# since the GDS writer stamps the time.
releases: release-1_1 release-1_2 release-1_3 release-1_4
	cd $(RELEASES)/build && sha256sum -c $(CURDIR)/runs/releases/files.sha256
	$(KLAYOUT_PYTHON) scripts/gds_layers.py $(RELEASES)/build/eq_slice/final.gds --reference runs/releases/eq_slice.layers
	$(KLAYOUT_PYTHON) scripts/gds_layers.py $(RELEASES)/build/mindoro_eq/final.gds --reference runs/releases/mindoro_eq_1_0.layers
	$(KLAYOUT_PYTHON) scripts/gds_layers.py $(RELEASES)/build/mindoro_eq_1_1/final.gds --reference runs/releases/mindoro_eq_1_1.layers
	cd $(RELEASES)/build_1_2 && sha256sum -c $(CURDIR)/runs/releases/files_1_2.sha256
	$(KLAYOUT_PYTHON) scripts/gds_layers.py $(RELEASES)/build_1_2/eq_slice/final.gds --reference runs/releases/eq_slice_1_2.layers
	$(KLAYOUT_PYTHON) scripts/gds_layers.py $(RELEASES)/build_1_2/mindoro_eq/final.gds --reference runs/releases/mindoro_eq_1_2.layers
	cd $(BUILD) && sha256sum -c $(CURDIR)/runs/releases/files_1_3.sha256
	$(KLAYOUT_PYTHON) scripts/gds_layers.py $(BUILD)/eq_slice/final.gds --reference runs/releases/eq_slice_1_2.layers
	$(KLAYOUT_PYTHON) scripts/gds_layers.py $(BUILD)/mindoro_eq_1_3/final.gds --reference runs/releases/mindoro_eq_1_3.layers
	cd $(BUILD) && sha256sum -c $(CURDIR)/runs/releases/files_1_4.sha256
	$(KLAYOUT_PYTHON) scripts/gds_layers.py $(BUILD)/mindoro_eq_1_4/final.gds --reference runs/releases/mindoro_eq_1_4.layers

# Drop-in check of this layout's abstracts
# Outline, pins, their layers and shapes, the order along each edge and the supply pins
# must be those of release 1.1 at both levels.
.PHONY: check-pins check-pins-damaged
check-pins: handoff-eq_slice handoff-mindoro_eq
	$(PYTHON) scripts/lef_pins.py $(BUILD)/eq_slice/eq_slice.lef --reference runs/releases/eq_slice.pins
	$(PYTHON) scripts/lef_pins.py $(BUILD)/mindoro_eq/mindoro_eq.lef --reference runs/releases/mindoro_eq_1_1.pins

# The same check on the top's abstract with one output pin moved by a track must fail
check-pins-damaged: handoff-mindoro_eq
	if $(PYTHON) scripts/lef_pins.py $(BUILD)/mindoro_eq/mindoro_eq.lef --reference runs/releases/mindoro_eq_1_1.pins \
	    --damage-move 'scan_out[3]'; then echo "check-pins passed a moved pin"; exit 1; fi
