# register map revision 2 at 1.0 GHz
# The repository's RTL and testbench are revision 1's. Revision 2 is a pair of patches in eco/, applied to a copy,
# and its top is laid out from that copy in build/ncg_rev2 by the top's own rules (make REVISION=2 TARGET), on the
# slice of the 1.0 GHz grade, which the patches leave as it is.
REV2          := build/ncg_rev2
REV2_SOURCE   := $(REV2)/source
REV2_PATCHES  := eco/ncg_rev2_rtl.patch eco/ncg_rev2_tb.patch
REV2_INPUTS   := design.json $(sort $(wildcard rtl/*/*.sv tb/*.sv tb/models/*.v))

.PHONY: rev2-source rev2-synth rev2-place rev2-final rev2-signoff rev2-own-checks rev2-ir-maps handoff-rev2

rev2-source:
	@flow/stage.sh source $(REV2) $(REV2_SOURCE)/design.json $(REV2_PATCHES) $(REV2_INPUTS) flow/ncg/rev2_source.py -- \
		python3 -B flow/ncg/rev2_source.py $(REV2_SOURCE) $(REV2_PATCHES)

# revision 2's top from its synthesis to GDS, and its whole sign-off with the figures recorded
rev2-synth rev2-place rev2-final rev2-signoff:
	@$(MAKE) --no-print-directory REVISION=2 $(patsubst rev2-%,top-%,$@)

# the own checks on revision 2's top, its sign-off run and the patched RTL
rev2-own-checks:
	@$(MAKE) --no-print-directory REVISION=2 own-checks CHECKS=build/checks/rev2 FOUR_STATE=build/checks/rev2/four_state \
		FOUR_STATE_DESIGN=$(REV2_SOURCE)/design.json \
		OWN_CHECKS="check-vt check-feedthrough check-scan check-flat check-ir check-top-cells four-state"

rev2-ir-maps:
	@$(MAKE) --no-print-directory ir-maps IR_MAP_RUNS="ncg_slice ncg_rev2"

# hand-off set of revision 2: the slice and revision 2's top
handoff-rev2:
	@$(MAKE) --no-print-directory REVISION=2 handoff HANDOFF=build/handoff_rev2 HANDOFF_WORK=build/handoff_rev2_work
