include tools/tools.mk

FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl))
MACROS   := fakeram7_256x32 fakeram_256x64 fakeram_256x128

# slice
SLICE           := build/ncg_slice
SLICE_RTL       := rtl/common/ncg_pkg.sv $(filter-out rtl/common/ncg_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) $(sort $(wildcard rtl/slice/*.sv))
SLICE_SDC       := constraints/ncg_slice_func.sdc constraints/ocv.sdc
SLICE_FLOW      := flow/ncg_slice/setup.tcl $(FLOW_LIB)
SLICE_PLACED    := $(SLICE)/4_place.def

.PHONY: slice slice-synth slice-floorplan slice-pdn slice-place slice-image slice-check slice-early slice-equiv

slice: slice-place slice-image

slice-synth:
	@mkdir -p $(SLICE)/synth
	@printf '%s\n' $(SLICE_RTL) > $(SLICE)/synth/files.f
	@flow/stage.sh synth $(SLICE) $(SLICE)/synth/synth.v $(SLICE)/synth/files.f $(SLICE_RTL) $(SLICE_SDC) $(SYNTH_SCRIPT) -- \
		$(call synthesize,ncg_slice,constraints/ncg_slice_func.sdc,$(SLICE)/synth,$(SLICE)/synth/files.f)

slice-floorplan: slice-synth
	@flow/stage.sh floorplan $(SLICE) $(SLICE)/2_floorplan.odb $(SLICE)/synth.stamp flow/ncg_slice/floorplan.tcl $(SLICE_FLOW) $(SLICE_SDC) -- \
		$(call layout,$(SLICE),flow/ncg_slice/floorplan.tcl)

slice-pdn: slice-floorplan
	@flow/stage.sh pdn $(SLICE) $(SLICE)/3_pdn.odb $(SLICE)/floorplan.stamp flow/ncg_slice/pdn.tcl $(SLICE_FLOW) -- \
		$(call layout,$(SLICE),flow/ncg_slice/pdn.tcl)

slice-place: slice-pdn
	@flow/stage.sh place $(SLICE) $(SLICE)/4_place.odb $(SLICE)/pdn.stamp flow/ncg_slice/place.tcl flow/lib/scan.tcl $(SLICE_FLOW) $(SLICE_SDC) -- \
		$(call layout,$(SLICE),flow/ncg_slice/place.tcl)

slice-image: slice-place
	@flow/stage.sh image $(SLICE) $(SLICE)/ncg_slice.png $(SLICE)/place.stamp flow/lib/picture.tcl -- \
		env QT_QPA_PLATFORM=offscreen MACROS="$(MACROS)" DEF=$(SLICE_PLACED) IMAGE=$(SLICE)/ncg_slice.png \
		openroad -no_init -exit flow/lib/picture.tcl

# checks
slice-check: slice-place
	MACROS="$(MACROS)" DEF=$(SLICE_PLACED) SYNTH_NETLIST=$(SLICE)/synth/synth.v \
		openroad -no_init -exit flow/ncg_slice/check_floorplan.tcl

slice-early: slice-place
	signoff run signoff/ncg_slice.toml --early $(SLICE_PLACED)

slice-equiv: slice-place
	$(call equivalence,ncg_slice,$(SLICE)/synth/files.f,$(SLICE)/4_place.v,$(SLICE)/equiv)

# top level
include flow/ncg/ncg.mk

# function
FOUR_STATE := build/four_state

.PHONY: tool-check four-state function ci

tool-check:
	@for tool in $(TOOLS); do command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; done

four-state:
	@mkdir -p $(FOUR_STATE)
	@python3 -c "import json; d = json.load(open('design.json')); print('\n'.join(d['files'] + [f for f in d['bench']['files'] if f.startswith('tb/models/')] + ['tests/four_state_tb.sv']))" > $(FOUR_STATE)/files.f
	$(call four_state,$(FOUR_STATE)/files.f,four_state_tb)

function:
	signoff run signoff/ncg.toml --only lock,design,bench,mutants --out build/signoff/function

ci:
	tests/run_ci.sh
