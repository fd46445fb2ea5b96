# Release 1.1 sources

RELEASE_1_1_SRC = $(BUILD)/release_1_1/src
RELEASE_1_1_INPUTS = $(sort $(shell find rtl tb -type f)) eco/release_1_1.patch
release_1_1_command = rm -rf $(RELEASE_1_1_SRC) $(RELEASE_1_1_SRC).new && mkdir -p $(RELEASE_1_1_SRC).new \
	&& cp -r rtl tb $(RELEASE_1_1_SRC).new/ \
	&& patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(RELEASE_1_1_SRC).new < eco/release_1_1.patch \
	&& mv $(RELEASE_1_1_SRC).new $(RELEASE_1_1_SRC)

# Copy the release 1.0 RTL and bench and apply the ECO patch
# The copy is made again only when rtl/, tb/ or the patch change. A patch that does not
# apply exactly fails the target and leaves no copy behind, only the rejects in src.new.
.PHONY: source-1_1
source-1_1:
	@test -d $(RELEASE_1_1_SRC)/rtl || rm -f $(BUILD)/release_1_1/source.digest
	$(call run_stage,release_1_1,source,$(RELEASE_1_1_INPUTS),$(release_1_1_command))
