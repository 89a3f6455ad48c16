# register map revision 2: a change in metal alone on release 1.1's routed top
# The RTL and testbench of release 1.1 stay as they are. The change is a pair of patches in eco/, applied to a
# copy, whose synthesis is the reference for equivalence, and a script that wires spare cells on the routed top.
REV2          := build/ncg_rev2
REV2_SOURCE   := $(REV2)/source
REV2_PATCHES  := eco/ncg_rev2_rtl.patch eco/ncg_rev2_tb.patch
REV2_INPUTS   := design.json $(sort $(wildcard rtl/*/*.sv tb/*.sv tb/models/*.v))
REV2_FINAL    := $(REV2)/6_final

.PHONY: rev2-source rev2-synth rev2-eco rev2-final

rev2-source:
	@flow/stage.sh source $(REV2) $(REV2_SOURCE)/design.json $(REV2_PATCHES) $(REV2_INPUTS) flow/ncg/rev2_source.py -- \
		python3 -B flow/ncg/rev2_source.py $(REV2_SOURCE) $(REV2_PATCHES)

rev2-synth: rev2-source $(VIEWS_TARGET)
	@mkdir -p $(REV2)/synth
	@printf '%s\n' $(addprefix $(REV2_SOURCE)/,$(TOP_FILES)) > $(REV2)/synth/files.f
	@flow/stage.sh synth $(REV2) $(REV2)/synth/synth.v $(REV2)/synth/files.f $(REV2)/source.stamp $(TOP_SDC) $(SLICE_VIEWS) $(SYNTH_SCRIPT) -- \
		env SYNTH_BLOCKS="$(USED_VIEWS)/ncg_slice_SS.lib $(USED_VIEWS)/ncg_slice.lef" \
		$(call synthesize,ncg,$(TOP_CONSTRAINTS),$(REV2)/synth,$(REV2)/synth/files.f)

# the ECO reads the routed top that make builds for release 1.1, and writes its own folder
rev2-eco: top-final
	@flow/stage.sh eco $(REV2) $(REV2_FINAL).def $(TOP)/final.stamp flow/ncg/eco_rev2.tcl $(BACKEND_FILES) -- \
		env VIEWS=$(USED_VIEWS) START=$(TOP_FINAL).odb $(call layout,$(REV2),flow/ncg/eco_rev2.tcl)

rev2-final: rev2-eco rev2-image
	@flow/stage.sh gds $(REV2) $(REV2_FINAL).gds $(REV2)/eco.stamp $(TOP_GDS) -- \
		sh -c 'python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
			--output $(REV2)/klayout.lyt --lef-files $(TOP_LEFS) --reference-dir $(REV2) && \
		GDS_ALLOW_EMPTY="$(TOP_EMPTY)" klayout -zz -rd design_name=ncg -rd in_def=$(REV2_FINAL).def -rd in_files="$(TOP_GDS)" \
			-rd seal_file= -rd out_file=$(REV2_FINAL).gds -rd tech_file=$(REV2)/klayout.lyt -rd layer_map= \
			-r $(FLOW_HOME)/util/def2stream.py'

# sign-off of the changed top, with the slice as released in 1.1
rev2-signoff: rev2-final rev2-synth
	signoff run signoff/ncg_rev2.toml -j $(SIGNOFF_CORES) --record --out build/signoff/ncg_rev2

# spare cells that the change wires: the plan in the ECO's record uses eight
REV2_SPARES_MAX := 8

.PHONY: rev2-spares rev2-spares-bad rev2-own-checks rev2-ir-maps handoff-rev2
rev2-spares:
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/eco_spares.py $(TOP_FINAL).def $(REV2_FINAL).def --max $(REV2_SPARES_MAX)

# the own checks on the changed top, its sign-off run and the patched RTL, with the spare count
rev2-own-checks:
	@$(MAKE) --no-print-directory own-checks CHECKS=build/checks/rev2 CHECK_TOP=$(REV2) CHECK_TOP_RUN=build/signoff/ncg_rev2 \
		FOUR_STATE=build/checks/rev2/four_state FOUR_STATE_DESIGN=$(REV2_SOURCE)/design.json \
		OWN_CHECKS="check-vt check-feedthrough check-scan check-flat check-ir four-state rev2-spares"

rev2-ir-maps:
	@$(MAKE) --no-print-directory ir-maps IR_MAP_RUNS="ncg_slice ncg_rev2"

# hand-off set of revision 2: the slice as in revision 1, the changed top
handoff-rev2:
	@$(MAKE) --no-print-directory handoff HANDOFF=build/handoff_rev2 HANDOFF_WORK=build/handoff_rev2_work \
		HANDOFF_TOP=$(REV2) HANDOFF_TOP_RUN=build/signoff/ncg_rev2

# the spare count must fail on a copy of the changed top with one more spare wired
rev2-spares-bad:
	@mkdir -p $(BAD)
	@$(CHECK_PYTHON) $(CHECK_SCRIPTS)/bad_inputs.py use-spare $(REV2_FINAL).def $(BAD)/rev2_extra_spare.def
	@$(call must_fail,rev2_spares,$(CHECK_PYTHON) $(CHECK_SCRIPTS)/eco_spares.py $(TOP_FINAL).def $(BAD)/rev2_extra_spare.def --max $(REV2_SPARES_MAX),^FAIL spares used: 9 )

# picture of the changed region, with the cells and nets that the ECO's report lists
# A list whose count differs from its heading's fails, so that a cut report gives no picture.
eco_list = awk -v title='$(1)' '$$0 ~ "^" title ": [0-9]+$$" {want = $$NF; inside = 1; found = 1; next} /^[^ ]/ {inside = 0} inside {print $$1; count++} END {exit !(found && count == want)}' $(REV2)/eco_rev2.rpt

.PHONY: rev2-image
rev2-image: rev2-eco
	@cells=$$($(call eco_list,spare cells used)) && nets=$$($(call eco_list,nets routed again)) && \
	flow/stage.sh image $(REV2) $(REV2)/ncg_rev2.png $(REV2)/eco.stamp flow/ncg/rev2_picture.tcl -- \
		env QT_QPA_PLATFORM=offscreen SLICE_LEF=$(USED_VIEWS)/ncg_slice.lef DEF=$(REV2_FINAL).def CELLS="$$cells" NETS="$$nets" \
		IMAGE=$(REV2)/ncg_rev2.png openroad -no_init -threads 4 -exit flow/ncg/rev2_picture.tcl
