# top
TOP             := build/ncg
TOP_VIEWS       := $(TOP)/views
TOP_RTL         := rtl/common/ncg_pkg.sv $(filter-out rtl/common/ncg_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) $(sort $(wildcard rtl/top/*.sv))
TOP_SDC         := constraints/ncg_func.sdc constraints/ocv.sdc
TOP_FLOW        := flow/ncg/setup.tcl $(FLOW_LIB)
TOP_PLACED      := $(TOP)/4_place.def
SLICE_STACKS    := $(SLICE)/power_stacks.tcl
SLICE_VIEWS     := $(TOP_VIEWS)/ncg_slice.lef $(foreach corner,SS TT FF,$(TOP_VIEWS)/ncg_slice_$(corner).lib)

.PHONY: top top-abstract top-synth top-floorplan top-pdn top-place top-image top-check top-early

top: top-place top-image

# slice views, one session for each corner
top-abstract: slice-place
	@for corner in SS TT FF; do \
		flow/stage.sh view_$$corner $(TOP) $(TOP_VIEWS)/ncg_slice_$$corner.lib $(SLICE)/4_place.odb $(SLICE_SDC) flow/lib/abstract.tcl flow/lib/platform.tcl -- \
			env BLOCK=ncg_slice VIEWS=$(TOP_VIEWS) CORNER=$$corner MACROS="$(MACROS)" DB=$(SLICE)/4_place.odb SDC=constraints/ncg_slice_func.sdc \
			$(call layout,$(TOP),flow/lib/abstract.tcl) || exit 1; \
	done

top-synth: top-abstract
	@mkdir -p $(TOP)/synth
	@printf '%s\n' $(TOP_RTL) > $(TOP)/synth/files.f
	@flow/stage.sh synth $(TOP) $(TOP)/synth/synth.v $(TOP)/synth/files.f $(TOP_RTL) $(TOP_SDC) $(SLICE_VIEWS) $(SYNTH_SCRIPT) -- \
		env SYNTH_BLOCKS="$(TOP_VIEWS)/ncg_slice_SS.lib $(TOP_VIEWS)/ncg_slice.lef" \
		$(call synthesize,ncg,constraints/ncg_func.sdc,$(TOP)/synth,$(TOP)/synth/files.f)

top-floorplan: top-synth
	@flow/stage.sh floorplan $(TOP) $(TOP)/2_floorplan.odb $(TOP)/synth.stamp $(SLICE_STACKS) flow/ncg/floorplan.tcl $(TOP_FLOW) $(TOP_SDC) -- \
		env SLICE_STACKS=$(SLICE_STACKS) $(call layout,$(TOP),flow/ncg/floorplan.tcl)

top-pdn: top-floorplan
	@flow/stage.sh pdn $(TOP) $(TOP)/3_pdn.odb $(TOP)/floorplan.stamp $(SLICE_STACKS) flow/ncg/pdn.tcl $(TOP_FLOW) -- \
		env SLICE_STACKS=$(SLICE_STACKS) $(call layout,$(TOP),flow/ncg/pdn.tcl)

top-place: top-pdn
	@flow/stage.sh place $(TOP) $(TOP)/4_place.odb $(TOP)/pdn.stamp flow/ncg/place.tcl flow/lib/scan.tcl $(TOP_FLOW) $(TOP_SDC) -- \
		$(call layout,$(TOP),flow/ncg/place.tcl)

top-image: top-place
	@flow/stage.sh image $(TOP) $(TOP)/ncg.png $(TOP)/place.stamp flow/ncg/picture.tcl -- \
		env QT_QPA_PLATFORM=offscreen SLICE_LEF=$(TOP_VIEWS)/ncg_slice.lef DEF=$(TOP_PLACED) IMAGE=$(TOP)/ncg.png \
		openroad -no_init -exit flow/ncg/picture.tcl

# checks
top-check: top-place
	SLICE_LEF=$(TOP_VIEWS)/ncg_slice.lef DEF=$(TOP_PLACED) \
		openroad -no_init -exit flow/ncg/check_floorplan.tcl

top-early: top-place
	signoff run signoff/ncg.toml --early $(TOP_PLACED)
