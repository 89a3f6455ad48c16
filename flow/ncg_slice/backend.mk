SLICE_FINAL     := $(SLICE)/6_final
SLICE_VIEWS_DIR := $(SLICE)/views
SLICE_LEFS      := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
                   $(foreach flavour,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                   $(foreach macro,$(MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
SLICE_GDS       := $(foreach flavour,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

.PHONY: slice-cts slice-route slice-eco slice-final slice-views slice-signoff slice-final-image

slice-cts: slice-place
	@flow/stage.sh cts $(SLICE) $(SLICE)/5_cts.odb $(SLICE)/place.stamp flow/ncg_slice/clock.tcl tools/clock_tree.tcl $(SLICE_FLOW) $(SLICE_SDC) -- \
		$(call layout,$(SLICE),flow/ncg_slice/clock.tcl)

slice-route: slice-cts
	@flow/stage.sh route $(SLICE) $(SLICE)/5_route.odb $(SLICE)/cts.stamp flow/ncg_slice/route.tcl $(SLICE_FLOW) $(SLICE_SDC) -- \
		$(call layout,$(SLICE),flow/ncg_slice/route.tcl)

# the routed slice extracted as sign-off extracts it, for the ECO stage
slice-eco: slice-route
	@flow/stage.sh route_rc $(SLICE) $(SLICE)/5_route_rc.spef $(SLICE)/route.stamp flow/lib/extract.tcl flow/lib/platform.tcl -- \
		env MACROS="$(MACROS)" BLOCK_LEFS= DEF=$(SLICE)/5_route.def SPEF=$(SLICE)/5_route_rc.spef openroad -no_init -exit flow/lib/extract.tcl
	@flow/stage.sh eco $(SLICE) $(SLICE)/5_eco.odb $(SLICE)/route_rc.stamp flow/ncg_slice/eco.tcl tools/repair.tcl $(SLICE_FLOW) $(SLICE_SDC) -- \
		$(call layout,$(SLICE),flow/ncg_slice/eco.tcl)

# the stream reads the cells' LEFs by paths from the DEF's folder, or it drops their vias with a warning only
slice-final: slice-eco
	@flow/stage.sh final $(SLICE) $(SLICE_FINAL).def $(SLICE)/eco.stamp flow/ncg_slice/finish.tcl $(SLICE_FLOW) $(SLICE_SDC) -- \
		$(call layout,$(SLICE),flow/ncg_slice/finish.tcl)
	@flow/stage.sh final_rc $(SLICE) $(SLICE_FINAL)_rc.spef $(SLICE)/final.stamp flow/lib/extract.tcl flow/lib/platform.tcl -- \
		env MACROS="$(MACROS)" BLOCK_LEFS= DEF=$(SLICE_FINAL).def SPEF=$(SLICE_FINAL)_rc.spef openroad -no_init -exit flow/lib/extract.tcl
	@flow/stage.sh report $(SLICE) $(SLICE)/6_final_func.rpt $(SLICE)/final_rc.stamp flow/ncg_slice/report.tcl $(SLICE_FLOW) $(SLICE_SDC) -- \
		$(call layout,$(SLICE),flow/ncg_slice/report.tcl)
	@flow/stage.sh gds $(SLICE) $(SLICE_FINAL).gds $(SLICE)/final.stamp $(SLICE_FINAL).def -- \
		sh -c 'python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
			--output $(SLICE)/klayout.lyt --lef-files $(SLICE_LEFS) --reference-dir $(SLICE) && \
		GDS_ALLOW_EMPTY="fakeram.*" klayout -zz -rd design_name=ncg_slice -rd in_def=$(SLICE_FINAL).def -rd in_files="$(SLICE_GDS)" \
			-rd seal_file= -rd out_file=$(SLICE_FINAL).gds -rd tech_file=$(SLICE)/klayout.lyt -rd layer_map= \
			-r $(FLOW_HOME)/util/def2stream.py'

slice-final-image: slice-final
	@flow/stage.sh final_image $(SLICE) $(SLICE)/ncg_slice_final.png $(SLICE)/final.stamp flow/lib/picture.tcl -- \
		env QT_QPA_PLATFORM=offscreen MACROS="$(MACROS)" DEF=$(SLICE_FINAL).def IMAGE=$(SLICE)/ncg_slice_final.png \
		openroad -no_init -exit flow/lib/picture.tcl

# views, one session for each corner, from the routed slice and its wires extracted as sign-off extracts them
slice-views: slice-final
	@for corner in SS TT FF; do \
		flow/stage.sh final_view_$$corner $(SLICE) $(SLICE_VIEWS_DIR)/ncg_slice_$$corner.lib $(SLICE)/final_rc.stamp $(SLICE_SDC) flow/lib/abstract.tcl flow/lib/platform.tcl -- \
			env BLOCK=ncg_slice VIEWS=$(SLICE_VIEWS_DIR) CORNER=$$corner MACROS="$(MACROS)" DB=$(SLICE_FINAL).odb \
			SPEF=$(SLICE_FINAL)_rc.spef SDC=$(SLICE_CONSTRAINTS) \
			$(call layout,$(SLICE),flow/lib/abstract.tcl) || exit 1; \
	done

slice-signoff: slice-final
	signoff run $(SLICE_CONFIG) --record --out $(SLICE_RUN)
