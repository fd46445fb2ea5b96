# Release sources

# Release 1.2 RTL
# The top's layout is release 1.2's, and releases 1.3 and 1.4 change it in metal only,
# so the top is synthesized from release 1.2's own RTL, unpacked from that release's
# commit. rtl/ holds release 1.4.
RELEASE_1_2_SRC = $(BUILD)/release_1_2/src
release_1_2_command = rm -rf $(RELEASE_1_2_SRC) $(RELEASE_1_2_SRC).new && mkdir -p $(RELEASE_1_2_SRC).new \
	&& git archive $(RELEASE_1_2_COMMIT) rtl | tar -x -C $(RELEASE_1_2_SRC).new \
	&& mv $(RELEASE_1_2_SRC).new $(RELEASE_1_2_SRC)

.PHONY: source-1_2
source-1_2:
	@test -d $(RELEASE_1_2_SRC)/rtl || rm -f $(BUILD)/release_1_2/source.digest
	$(call run_stage,release_1_2,source,scripts/releases.mk eco/rules.mk,$(release_1_2_command))

# Fold of releases 1.3 and 1.4
# Release 1.3.1 (commit RELEASE_1_3_1_COMMIT) holds release 1.2's RTL with the release
# 1.3 patch applied, and rtl/ and tb/ must equal release 1.3.1's with the release 1.4
# patch applied. The bench changed between release 1.2 and the fold of release 1.3,
# so only its difference there is listed.
RELEASE_1_3_1_COMMIT = 0d0d6f3
FOLD_CHECK = $(BUILD)/release_1_4/fold
.PHONY: check-fold
check-fold:
	rm -rf $(FOLD_CHECK) && mkdir -p $(FOLD_CHECK)/1_3 $(FOLD_CHECK)/1_3_1 $(FOLD_CHECK)/1_4
	git archive $(RELEASE_1_2_COMMIT) rtl tb | tar -x -C $(FOLD_CHECK)/1_3
	patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(FOLD_CHECK)/1_3 < eco/release_1_3.patch
	git archive $(RELEASE_1_3_1_COMMIT) rtl tb | tar -x -C $(FOLD_CHECK)/1_3_1
	diff -r $(FOLD_CHECK)/1_3/rtl $(FOLD_CHECK)/1_3_1/rtl
	@echo "check-fold: release 1.3.1's rtl/ equals release 1.2's RTL with the release 1.3 patch"
	@diff -r -q $(FOLD_CHECK)/1_3/tb $(FOLD_CHECK)/1_3_1/tb && echo "check-fold: release 1.3.1's tb/ equals release 1.2's bench with the patch" \
	    || echo "check-fold: release 1.3.1's tb/ differs from release 1.2's bench with the patch (listed above)"
	git archive $(RELEASE_1_3_1_COMMIT) rtl tb | tar -x -C $(FOLD_CHECK)/1_4
	patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(FOLD_CHECK)/1_4 < eco/release_1_4.patch
	diff -r $(FOLD_CHECK)/1_4/rtl rtl
	diff -r $(FOLD_CHECK)/1_4/tb tb
	@echo "check-fold: rtl/ and tb/ equal release 1.3.1's with the release 1.4 patch"
