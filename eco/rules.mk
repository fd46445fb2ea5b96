# Release 1.3 sources

RELEASE_1_3_SRC = $(BUILD)/release_1_3/src
RELEASE_1_3_INPUTS = $(sort $(shell find rtl tb -type f)) eco/release_1_3.patch
release_1_3_command = rm -rf $(RELEASE_1_3_SRC) $(RELEASE_1_3_SRC).new && mkdir -p $(RELEASE_1_3_SRC).new \
	&& cp -r rtl tb $(RELEASE_1_3_SRC).new/ \
	&& patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(RELEASE_1_3_SRC).new < eco/release_1_3.patch \
	&& mv $(RELEASE_1_3_SRC).new $(RELEASE_1_3_SRC)

# Copy the release 1.2 RTL and bench and apply the release 1.3 patch
# The copy is made again only when rtl/, tb/ or the patch change. A patch that does not
# apply exactly fails the target and leaves no copy behind, only the rejects in src.new.
.PHONY: source-1_3
source-1_3:
	@test -d $(RELEASE_1_3_SRC)/rtl || rm -f $(BUILD)/release_1_3/source.digest
	$(call run_stage,release_1_3,source,$(RELEASE_1_3_INPUTS),$(release_1_3_command))
