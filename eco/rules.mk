# Release sources

# Release 1.2 RTL
# The top's layout is release 1.2's, and release 1.3 changes it in metal only, so the
# top is synthesized from release 1.2's own RTL, unpacked from that release's commit.
# rtl/ holds release 1.3. Synthesis gives the same netlist from either folder.
RELEASE_1_2_SRC = $(BUILD)/release_1_2/src
release_1_2_command = rm -rf $(RELEASE_1_2_SRC) $(RELEASE_1_2_SRC).new && mkdir -p $(RELEASE_1_2_SRC).new \
	&& git archive $(RELEASE_1_2_COMMIT) rtl | tar -x -C $(RELEASE_1_2_SRC).new \
	&& mv $(RELEASE_1_2_SRC).new $(RELEASE_1_2_SRC)

.PHONY: source-1_2
source-1_2:
	@test -d $(RELEASE_1_2_SRC)/rtl || rm -f $(BUILD)/release_1_2/source.digest
	$(call run_stage,release_1_2,source,scripts/releases.mk eco/rules.mk,$(release_1_2_command))

# Fold of release 1.3
# rtl/ must equal release 1.2's RTL with the release 1.3 patch applied. The bench has
# changed since the fold, so only its difference is listed.
FOLD_CHECK = $(BUILD)/release_1_3/fold
.PHONY: check-fold
check-fold:
	rm -rf $(FOLD_CHECK) && mkdir -p $(FOLD_CHECK)
	git archive $(RELEASE_1_2_COMMIT) rtl tb | tar -x -C $(FOLD_CHECK)
	patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(FOLD_CHECK) < eco/release_1_3.patch
	diff -r $(FOLD_CHECK)/rtl rtl
	@echo "check-fold: rtl/ equals release 1.2's RTL with the release 1.3 patch"
	@diff -r -q $(FOLD_CHECK)/tb tb && echo "check-fold: tb/ equals release 1.2's bench with the patch" \
	    || echo "check-fold: tb/ has changed since the fold (listed above)"
