# top
TOP             := build/ncg$(TOP_SUFFIX)
TOP_VIEWS       := $(TOP)/views
TOP_FILES       := rtl/common/ncg_pkg.sv $(filter-out rtl/common/ncg_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) $(sort $(wildcard rtl/top/*.sv))
TOP_RTL         := $(addprefix $(TOP_SOURCE),$(TOP_FILES))
TOP_SDC         := $(TOP_CONSTRAINTS) constraints/ncg_func_common.sdc constraints/ocv.sdc
TOP_FLOW        := flow/ncg/setup.tcl $(GRADE_SETTINGS) tools/repair.tcl $(FLOW_LIB)
TOP_PLACED      := $(TOP)/4_place.def
SLICE_STACKS    := $(SLICE)/power_stacks.tcl

# The top is built on the routed slice's views once the slice has them, and on the placed slice's until then.
# With the routed slice, the top takes its timing views as they are and an abstract of its own (see
# flow/ncg/slice_abstract.tcl).
SLICE_ROUTED    := $(SLICE)/views

# make chooses the slice's views when it reads the makefiles. A goal past the top's placement needs the routed
# slice's views: while they are missing, the rule of routed-views.mk builds them in a make of its own and writes that
# file, and since it is an included makefile, make then reads the makefiles again with the views in place.
ROUTED_GOALS    := top-cts top-route top-eco top-final top-signoff top-views own-checks ir-maps handoff \
                   rev2-final rev2-signoff rev2-own-checks rev2-ir-maps handoff-rev2 grade-own-checks
ifneq ($(filter $(ROUTED_GOALS),$(MAKECMDGOALS)),)
ifeq ($(wildcard $(SLICE_ROUTED)/ncg_slice_FF.lib),)
include $(SLICE)/routed-views.mk
endif
endif
$(SLICE)/routed-views.mk: routed-views-force
	@echo "make: the routed slice's views are missing, so the slice is built first"
	@$(MAKE) --no-print-directory slice-views
	@echo "# written by make once the routed slice's views were built (flow/ncg/ncg.mk)" > $@
.PHONY: routed-views-force

ifneq ($(wildcard $(SLICE_ROUTED)/ncg_slice_FF.lib),)
USED_VIEWS      := $(TOP)/slice_views
VIEWS_TARGET    := top-slice-views
SLICE_LAYOUT    := $(SLICE)/6_final.gds
else
USED_VIEWS      := $(TOP_VIEWS)
VIEWS_TARGET    := top-abstract
SLICE_LAYOUT    :=
endif
SLICE_VIEWS     := $(USED_VIEWS)/ncg_slice.lef $(foreach corner,SS TT FF,$(USED_VIEWS)/ncg_slice_$(corner).lib)

.PHONY: top top-abstract top-slice-views top-synth top-floorplan top-pdn top-place top-image top-check top-early

top: top-place top-image

# slice views, one session for each corner
top-abstract: slice-place
	@for corner in SS TT FF; do \
		flow/stage.sh view_$$corner $(TOP) $(TOP_VIEWS)/ncg_slice_$$corner.lib $(SLICE)/4_place.odb $(SLICE_SDC) flow/lib/abstract.tcl flow/lib/platform.tcl -- \
			env BLOCK=ncg_slice VIEWS=$(TOP_VIEWS) CORNER=$$corner MACROS="$(MACROS)" DB=$(SLICE)/4_place.odb SDC=$(SLICE_CONSTRAINTS) \
			$(call layout,$(TOP),flow/lib/abstract.tcl) || exit 1; \
	done

top-slice-views: slice-views
	@flow/stage.sh slice_views $(TOP) $(USED_VIEWS)/ncg_slice.lef $(SLICE)/6_final.odb $(SLICE_ROUTED)/ncg_slice.lef \
		$(foreach corner,SS TT FF,$(SLICE_ROUTED)/ncg_slice_$(corner).lib) $(SLICE_STACKS) flow/ncg/slice_abstract.tcl $(TOP_FLOW) -- \
		env VIEWS=$(USED_VIEWS) LIBS=$(SLICE_ROUTED) MACROS="$(MACROS)" DB=$(SLICE)/6_final.odb SLICE_STACKS=$(SLICE_STACKS) \
		$(call layout,$(TOP),flow/ncg/slice_abstract.tcl)

top-synth: $(VIEWS_TARGET) $(TOP_SOURCE_TARGET)
	@mkdir -p $(TOP)/synth
	@printf '%s\n' $(TOP_RTL) > $(TOP)/synth/files.f
	@flow/stage.sh synth $(TOP) $(TOP)/synth/synth.v $(TOP)/synth/files.f $(TOP_RTL) $(TOP_SDC) $(SLICE_VIEWS) $(SYNTH_SCRIPT) -- \
		env SYNTH_BLOCKS="$(USED_VIEWS)/ncg_slice_SS.lib $(USED_VIEWS)/ncg_slice.lef" \
		$(call synthesize,ncg,$(TOP_CONSTRAINTS),$(TOP)/synth,$(TOP)/synth/files.f)

top-floorplan: top-synth
	@flow/stage.sh floorplan $(TOP) $(TOP)/2_floorplan.odb $(TOP)/synth.stamp $(SLICE_STACKS) $(SLICE_VIEWS) flow/ncg/floorplan.tcl $(TOP_FLOW) $(TOP_SDC) -- \
		env VIEWS=$(USED_VIEWS) SLICE_STACKS=$(SLICE_STACKS) $(call layout,$(TOP),flow/ncg/floorplan.tcl)

top-pdn: top-floorplan
	@flow/stage.sh pdn $(TOP) $(TOP)/3_pdn.odb $(TOP)/floorplan.stamp $(SLICE_STACKS) flow/ncg/pdn.tcl $(TOP_FLOW) -- \
		env VIEWS=$(USED_VIEWS) SLICE_STACKS=$(SLICE_STACKS) $(call layout,$(TOP),flow/ncg/pdn.tcl)

top-place: top-pdn
	@flow/stage.sh place $(TOP) $(TOP)/4_place.odb $(TOP)/pdn.stamp flow/ncg/place.tcl flow/lib/scan.tcl $(TOP_FLOW) $(TOP_SDC) -- \
		env VIEWS=$(USED_VIEWS) $(call layout,$(TOP),flow/ncg/place.tcl)

top-image: top-place
	@flow/stage.sh image $(TOP) $(TOP)/ncg.png $(TOP)/place.stamp flow/ncg/picture.tcl -- \
		env QT_QPA_PLATFORM=offscreen SLICE_LEF=$(USED_VIEWS)/ncg_slice.lef DEF=$(TOP_PLACED) IMAGE=$(TOP)/ncg.png \
		openroad -no_init -exit flow/ncg/picture.tcl

# checks
top-check: top-place
	SLICE_LEF=$(USED_VIEWS)/ncg_slice.lef DEF=$(TOP_PLACED) \
		openroad -no_init -exit flow/ncg/check_floorplan.tcl

top-early: top-place
	signoff run $(TOP_CONFIG) --early $(TOP_PLACED)

# back end
BACKEND_FILES   := $(SLICE_VIEWS) flow/ncg/backend.tcl $(TOP_FLOW) $(TOP_SDC)

.PHONY: top-cts top-route top-eco top-final top-signoff

top-cts: top-place
	@flow/stage.sh cts $(TOP) $(TOP)/5_cts.odb $(TOP)/place.stamp flow/ncg/clock.tcl tools/clock_tree.tcl $(BACKEND_FILES) -- \
		env VIEWS=$(USED_VIEWS) $(call layout,$(TOP),flow/ncg/clock.tcl)

top-route: top-cts
	@flow/stage.sh route $(TOP) $(TOP)/5_route.odb $(TOP)/cts.stamp flow/ncg/route.tcl flow/ncg/feedthrough.tcl $(BACKEND_FILES) -- \
		env VIEWS=$(USED_VIEWS) $(call layout,$(TOP),flow/ncg/route.tcl)

# the routed top extracted as sign-off extracts it, for the ECO stage
# A grade with two ECO rounds extracts the first round's result afresh and repairs what its cells and wires took.
TOP_ECO_ROUNDS  := $(shell sed -n 's/^set eco_rounds \([12]\)$$/\1/p' $(GRADE_SETTINGS))
ifeq ($(TOP_ECO_ROUNDS),)
$(error $(GRADE_SETTINGS) sets no eco_rounds of 1 or 2)
endif
TOP_ECO_LAST    := $(if $(filter 2,$(TOP_ECO_ROUNDS)),5_eco2,5_eco)
TOP_ECO_STAMP   := $(if $(filter 2,$(TOP_ECO_ROUNDS)),eco2,eco)
top-eco: top-route
	@flow/stage.sh route_rc $(TOP) $(TOP)/5_route_rc.spef $(TOP)/route.stamp flow/lib/extract.tcl flow/lib/platform.tcl $(USED_VIEWS)/ncg_slice.lef -- \
		env MACROS= BLOCK_LEFS=$(USED_VIEWS)/ncg_slice.lef DEF=$(TOP)/5_route.def SPEF=$(TOP)/5_route_rc.spef openroad -no_init -exit flow/lib/extract.tcl
	@flow/stage.sh eco $(TOP) $(TOP)/5_eco.odb $(TOP)/route_rc.stamp flow/ncg/eco.tcl $(BACKEND_FILES) -- \
		env VIEWS=$(USED_VIEWS) $(call layout,$(TOP),flow/ncg/eco.tcl)
ifeq ($(TOP_ECO_LAST),5_eco2)
	@flow/stage.sh eco_rc $(TOP) $(TOP)/5_eco_rc.spef $(TOP)/eco.stamp flow/lib/extract.tcl flow/lib/platform.tcl $(USED_VIEWS)/ncg_slice.lef -- \
		env MACROS= BLOCK_LEFS=$(USED_VIEWS)/ncg_slice.lef DEF=$(TOP)/5_eco.def SPEF=$(TOP)/5_eco_rc.spef openroad -no_init -exit flow/lib/extract.tcl
	@flow/stage.sh eco2 $(TOP) $(TOP)/5_eco2.odb $(TOP)/eco_rc.stamp flow/ncg/eco.tcl $(BACKEND_FILES) -- \
		env ROUND=2 VIEWS=$(USED_VIEWS) $(call layout,$(TOP),flow/ncg/eco.tcl)
endif

# The stream reads the LEFs by paths from the DEF's folder, or it drops their vias with a warning only. The
# slices come from the routed slice's GDS, or stay empty abstracts while the top runs on the placed views.
TOP_FINAL       := $(TOP)/6_final
TOP_LEFS        := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
                   $(foreach flavour,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                   $(USED_VIEWS)/ncg_slice.lef
TOP_GDS         := $(foreach flavour,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) $(SLICE_LAYOUT)
TOP_EMPTY       := $(if $(SLICE_LAYOUT),fakeram.*,ncg_slice)

top-final: top-eco
	@flow/stage.sh final $(TOP) $(TOP_FINAL).def $(TOP)/$(TOP_ECO_STAMP).stamp flow/ncg/finish.tcl $(BACKEND_FILES) -- \
		env VIEWS=$(USED_VIEWS) ECO_STAGE=$(TOP_ECO_LAST) $(call layout,$(TOP),flow/ncg/finish.tcl)
	@flow/stage.sh final_rc $(TOP) $(TOP_FINAL)_rc.spef $(TOP)/final.stamp flow/lib/extract.tcl flow/lib/platform.tcl $(USED_VIEWS)/ncg_slice.lef -- \
		env MACROS= BLOCK_LEFS=$(USED_VIEWS)/ncg_slice.lef DEF=$(TOP_FINAL).def SPEF=$(TOP_FINAL)_rc.spef openroad -no_init -exit flow/lib/extract.tcl
	@flow/stage.sh report $(TOP) $(TOP)/6_final_func.rpt $(TOP)/final_rc.stamp $(TOP_FINAL).def flow/ncg/report.tcl flow/ncg/feedthrough_report.tcl $(BACKEND_FILES) -- \
		env VIEWS=$(USED_VIEWS) $(call layout,$(TOP),flow/ncg/report.tcl)
	@flow/stage.sh gds $(TOP) $(TOP_FINAL).gds $(TOP)/final.stamp $(TOP_FINAL).def $(TOP_GDS) -- \
		sh -c 'python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
			--output $(TOP)/klayout.lyt --lef-files $(TOP_LEFS) --reference-dir $(TOP) && \
		GDS_ALLOW_EMPTY="$(TOP_EMPTY)" klayout -zz -rd design_name=ncg -rd in_def=$(TOP_FINAL).def -rd in_files="$(TOP_GDS)" \
			-rd seal_file= -rd out_file=$(TOP_FINAL).gds -rd tech_file=$(TOP)/klayout.lyt -rd layer_map= \
			-r $(FLOW_HOME)/util/def2stream.py'
	@flow/stage.sh final_image $(TOP) $(TOP)/ncg_final.png $(TOP)/final.stamp flow/ncg/picture.tcl -- \
		env QT_QPA_PLATFORM=offscreen SLICE_LEF=$(USED_VIEWS)/ncg_slice.lef DEF=$(TOP_FINAL).def IMAGE=$(TOP)/ncg_final.png \
		openroad -no_init -exit flow/ncg/picture.tcl

# ASAP7 sign-off took 36 GB at 90,000 cells, so the top runs on four cores
SIGNOFF_CORES ?= 4

top-signoff: top-final
	signoff run $(TOP_CONFIG) -j $(SIGNOFF_CORES) --record --out $(TOP_RUN)
