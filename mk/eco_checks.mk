# The merge of an ECO round's wire estimates into its input's extraction (flow/scripts/spef_merge.py),
# on a small case of its own: an extracted net with escapes of its own in the database is replaced,
# a new net is added, a net that no estimate names is kept, and an estimated net that is neither
# extracted nor listed as new must fail.
SPEF_MERGE_CASE := tests/cases/spef_merge
.PHONY: check-spef-merge
check-spef-merge:
	@mkdir -p $(BUILD)/spef_merge
	python3 flow/scripts/spef_merge.py $(SPEF_MERGE_CASE)/extraction.spef $(SPEF_MERGE_CASE)/estimates.spef $(BUILD)/spef_merge/merged.spef
	grep -q '^\*D_NET \*2 0\.005$$' $(BUILD)/spef_merge/merged.spef
	if grep -q ' 900$$' $(BUILD)/spef_merge/merged.spef; then echo "the replaced net's extracted parasitics are still there"; exit 1; fi
	sed -n '/^\*D_NET \*1 0\.004$$/,$$p' $(BUILD)/spef_merge/merged.spef | grep -v '^$$' | diff - <(grep -v '^$$' $(SPEF_MERGE_CASE)/expected.spef)
	if python3 flow/scripts/spef_merge.py $(SPEF_MERGE_CASE)/extraction.spef $(SPEF_MERGE_CASE)/estimates_unnamed.spef $(BUILD)/spef_merge/bad.spef \
	  > $(BUILD)/spef_merge/bad.log 2>&1; then echo "the merge passed an estimate of a net that is neither extracted nor new"; exit 1; fi
	grep -q "neither in .* nor new, first net7" $(BUILD)/spef_merge/bad.log
	@echo "spef merge: replaced, added and kept as expected, and fails on its bad input"
