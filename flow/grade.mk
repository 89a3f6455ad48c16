# the 1.1 GHz speed grade (release 1.3)
# make GRADE=1100 TARGET builds any level's target for the grade, in its own folders. Its source is a copy of the
# RTL and testbench with register map revision 2 applied, with design descriptions of its own whose clk period is
# the one that the grade's func constraints set.
GRADE_SOURCE_INPUTS := $(REV2_PATCHES) $(REV2_INPUTS) designs/ncg_slice.json $(SLICE_CONSTRAINTS) $(TOP_CONSTRAINTS) flow/ncg/rev2_source.py

.PHONY: grade-source grade-own-checks signoff-1100 handoff-1100

grade-source:
	@[ -n "$(GRADE_SUFFIX)" ] || { echo "make grade-source: the 1.0 GHz grade builds from the repository's own RTL"; exit 1; }
	@flow/stage.sh source $(TOP) $(TOP_SOURCE)design.json $(GRADE_SOURCE_INPUTS) -- \
		python3 -B flow/ncg/rev2_source.py $(TOP_SOURCE) $(REV2_PATCHES) --grade $(TOP_CONSTRAINTS) $(SLICE_CONSTRAINTS) \
			--slice designs/ncg_slice.json

# the own checks on the grade's layouts and sign-off runs, with the grade's design description
grade-own-checks:
	@$(MAKE) --no-print-directory own-checks CHECKS=build/checks$(GRADE_SUFFIX) FOUR_STATE=build/checks$(GRADE_SUFFIX)/four_state \
		FOUR_STATE_DESIGN=$(TOP_SOURCE)design.json OWN_CHECKS="check-vt check-feedthrough check-scan check-flat check-ir check-top-cells four-state"

# the 1.1 GHz grade from the sources to GDS, both levels signed off, their IR maps and the own checks
signoff-1100:
	@$(MAKE) --no-print-directory signoff GRADE=1100

# the 1.1 GHz grade's hand-off set, from the layouts and sign-off runs of make signoff-1100
handoff-1100:
	@$(MAKE) --no-print-directory handoff GRADE=1100 HANDOFF=build/handoff_1100 HANDOFF_WORK=build/handoff_1100_work
