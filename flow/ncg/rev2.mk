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
	@printf '%s\n' $(addprefix $(REV2_SOURCE)/,$(TOP_RTL)) > $(REV2)/synth/files.f
	@flow/stage.sh synth $(REV2) $(REV2)/synth/synth.v $(REV2)/synth/files.f $(REV2)/source.stamp $(TOP_SDC) $(SLICE_VIEWS) $(SYNTH_SCRIPT) -- \
		env SYNTH_BLOCKS="$(USED_VIEWS)/ncg_slice_SS.lib $(USED_VIEWS)/ncg_slice.lef" \
		$(call synthesize,ncg,constraints/ncg_func.sdc,$(REV2)/synth,$(REV2)/synth/files.f)

# the ECO reads the routed top that make builds for release 1.1, and writes its own folder
rev2-eco: top-final
	@flow/stage.sh eco $(REV2) $(REV2_FINAL).def $(TOP)/final.stamp flow/ncg/eco_rev2.tcl $(BACKEND_FILES) -- \
		env VIEWS=$(USED_VIEWS) START=$(TOP_FINAL).odb $(call layout,$(REV2),flow/ncg/eco_rev2.tcl)

rev2-final: rev2-eco
	@flow/stage.sh gds $(REV2) $(REV2_FINAL).gds $(REV2)/eco.stamp $(TOP_GDS) -- \
		sh -c 'python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
			--output $(REV2)/klayout.lyt --lef-files $(TOP_LEFS) --reference-dir $(REV2) && \
		GDS_ALLOW_EMPTY="$(TOP_EMPTY)" klayout -zz -rd design_name=ncg -rd in_def=$(REV2_FINAL).def -rd in_files="$(TOP_GDS)" \
			-rd seal_file= -rd out_file=$(REV2_FINAL).gds -rd tech_file=$(REV2)/klayout.lyt -rd layer_map= \
			-r $(FLOW_HOME)/util/def2stream.py'
