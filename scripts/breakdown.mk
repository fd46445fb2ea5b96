# Power, area and hold buffers by class of a signed-off level

# Sign-off folders to read
# BREAKDOWN_SIGNOFF names the folder that holds each level's sign-off run, and
# BREAKDOWN_BUILD the build folder whose views those runs read.
BREAKDOWN_SIGNOFF ?= $(BUILD)/signoff
BREAKDOWN_BUILD ?= $(BUILD)
BREAKDOWN_TOP ?= mindoro_eq
BREAKDOWN = $(BUILD)/breakdown

.PHONY: breakdown breakdown-eq_slice breakdown-mindoro_eq
breakdown: breakdown-eq_slice breakdown-mindoro_eq

# Split the slice's cells into classes and its hold buffers into chains
breakdown-eq_slice:
	@mkdir -p $(BREAKDOWN)
	$(CHECK_PYTHON)/cell_classes.py $(BREAKDOWN_SIGNOFF)/eq_slice eq_slice --pnr '$(PNR_CHECK)' \
	    --work $(BREAKDOWN)/eq_slice 2>&1 | tee $(BREAKDOWN)/eq_slice.classes.log
	$(CHECK_PYTHON)/hold_chains.py --signoff $(BREAKDOWN_SIGNOFF)/eq_slice --build $(BREAKDOWN_BUILD) \
	    --pnr '$(PNR_CHECK)' --work $(BREAKDOWN)/eq_slice_hold 2>&1 | tee $(BREAKDOWN)/eq_slice.hold.log

# The same for the top, whose SRAM power and slices come from the configuration and the slice run
breakdown-mindoro_eq:
	@mkdir -p $(BREAKDOWN)
	$(CHECK_PYTHON)/cell_classes.py $(BREAKDOWN_SIGNOFF)/$(BREAKDOWN_TOP) $(BREAKDOWN_TOP) --config signoff/mindoro_eq.toml \
	    --pnr '$(PNR_CHECK)' --work $(BREAKDOWN)/mindoro_eq --lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
	    --lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef --lef $(BREAKDOWN_BUILD)/eq_slice/eq_slice.lef \
	    --block eq_slice=$(BREAKDOWN_SIGNOFF)/eq_slice 2>&1 | tee $(BREAKDOWN)/mindoro_eq.classes.log
	$(CHECK_PYTHON)/hold_chains.py --signoff $(BREAKDOWN_SIGNOFF)/$(BREAKDOWN_TOP) --build $(BREAKDOWN_BUILD) \
	    --pnr '$(PNR_CHECK)' --work $(BREAKDOWN)/mindoro_eq_hold 2>&1 | tee $(BREAKDOWN)/mindoro_eq.hold.log
