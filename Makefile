include tools/tools.mk

FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl))
MACROS   := fakeram7_256x32 fakeram_256x64 fakeram_256x128

# speed grade: 1000 (1.0 GHz) or 1100 (1.1 GHz)
# Each grade has its own build folders, constraints, configurations and sign-off runs, named with its suffix, and
# the layout scripts read its settings from flow/grades. The 1.1 GHz grade is built from a copy of the RTL with
# register map revision 2 applied.
GRADE             ?= 1000
export GRADE
GRADE_SUFFIX      := $(if $(filter 1000,$(GRADE)),,_$(GRADE))
GRADE_SETTINGS    := flow/grades/$(GRADE).tcl

# register map revision of the 1.0 GHz top: 1, the repository's RTL, or 2, the copy of flow/ncg/rev2.mk
# Revision 2's top has its own build folder, configuration and sign-off run, named ncg_rev2. Both revisions use the
# same slice.
REVISION          ?= 1
ifeq ($(filter 1 2,$(REVISION)),)
$(error REVISION is 1 or 2)
endif
TOP_SUFFIX        := $(if $(GRADE_SUFFIX),$(GRADE_SUFFIX),$(if $(filter 2,$(REVISION)),_rev2,))
SLICE_SOURCE      := $(if $(GRADE_SUFFIX),build/ncg$(GRADE_SUFFIX)/source/,)
SLICE_SOURCE_TARGET := $(if $(GRADE_SUFFIX),grade-source,)
TOP_SOURCE        := $(if $(GRADE_SUFFIX),$(SLICE_SOURCE),$(if $(filter 2,$(REVISION)),build/ncg_rev2/source/,))
TOP_SOURCE_TARGET := $(if $(GRADE_SUFFIX),grade-source,$(if $(filter 2,$(REVISION)),rev2-source,))
SLICE_CONSTRAINTS := constraints/ncg_slice$(GRADE_SUFFIX)_func.sdc
TOP_CONSTRAINTS   := constraints/ncg$(GRADE_SUFFIX)_func.sdc
SLICE_CONFIG      := signoff/ncg_slice$(GRADE_SUFFIX).toml
TOP_CONFIG        := signoff/ncg$(TOP_SUFFIX).toml
SLICE_RUN         := build/signoff/ncg_slice$(GRADE_SUFFIX)
TOP_RUN           := build/signoff/ncg$(TOP_SUFFIX)

# slice
SLICE           := build/ncg_slice$(GRADE_SUFFIX)
SLICE_RTL       := $(addprefix $(SLICE_SOURCE),rtl/common/ncg_pkg.sv $(filter-out rtl/common/ncg_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) $(sort $(wildcard rtl/slice/*.sv)))
SLICE_SDC       := $(SLICE_CONSTRAINTS) constraints/ncg_slice_func_common.sdc constraints/ocv.sdc
SLICE_FLOW      := flow/ncg_slice/setup.tcl $(GRADE_SETTINGS) $(FLOW_LIB)
SLICE_PLACED    := $(SLICE)/4_place.def

.PHONY: slice slice-synth slice-floorplan slice-pdn slice-place slice-image slice-check slice-early slice-equiv

slice: slice-place slice-image

slice-synth: $(SLICE_SOURCE_TARGET)
	@mkdir -p $(SLICE)/synth
	@printf '%s\n' $(SLICE_RTL) > $(SLICE)/synth/files.f
	@flow/stage.sh synth $(SLICE) $(SLICE)/synth/synth.v $(SLICE)/synth/files.f $(SLICE_RTL) $(SLICE_SDC) $(SYNTH_SCRIPT) -- \
		$(call synthesize,ncg_slice,$(SLICE_CONSTRAINTS),$(SLICE)/synth,$(SLICE)/synth/files.f)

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
	signoff run $(SLICE_CONFIG) --early $(SLICE_PLACED)

slice-equiv: slice-place
	$(call equivalence,ncg_slice,$(SLICE)/synth/files.f,$(SLICE)/4_place.v,$(SLICE)/equiv)

# slice back end
include flow/ncg_slice/backend.mk

# top level
include flow/ncg/ncg.mk
include flow/ncg/rev2.mk
include flow/grade.mk

# own checks
include flow/checks.mk

# function
FOUR_STATE        ?= build/four_state
FOUR_STATE_DESIGN ?= design.json

.PHONY: tool-check four-state slice-bench function ci

tool-check:
	@for tool in $(TOOLS); do command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; done

four-state:
	@mkdir -p $(FOUR_STATE)
	@python3 -c "import json; d = json.load(open('$(FOUR_STATE_DESIGN)')); print('\n'.join(d['files'] + [f for f in d['bench']['files'] if 'tb/models/' in f] + ['tests/four_state_tb.sv']))" > $(FOUR_STATE)/files.f
	$(call four_state,$(FOUR_STATE)/files.f,four_state_tb)

# the slice's own testbench, each run of the slice configuration's extra bench, at the grade's clk period
SLICE_BENCH := build/slice_bench$(GRADE_SUFFIX)

slice-bench: $(SLICE_SOURCE_TARGET)
	@mkdir -p $(SLICE_BENCH)
	@python3 -c "import json, sys, tomllib; \
		config = tomllib.load(open('$(SLICE_CONFIG)', 'rb')); design = json.load(open(config['design'])); \
		benches = [bench for bench in config.get('extra_bench', []) if bench['top'] == 'ncg_slice_tb']; \
		periods = [clock['period_ns'] for clock in design['clocks'] if clock['port'] == 'clk']; \
		len(benches) == 1 and benches[0]['plusargs'] and len(periods) == 1 or \
			sys.exit('slice-bench: $(SLICE_CONFIG) needs one ncg_slice_tb bench with runs, and its design one clk'); \
		open('$(SLICE_BENCH)/files.f', 'w').write('\n'.join(design['files'] + benches[0]['files']) + '\n'); \
		open('$(SLICE_BENCH)/runs.txt', 'w').write(''.join(f'{run} +period_ns={periods[0]}\n' for run in benches[0]['plusargs']))"
	@status=0; while read -r run; do \
		log=$(SLICE_BENCH)/$$(echo "$$run" | sed 's/+//g; s/ /,/g').log; \
		if $(call bench_run,$(SLICE_BENCH)/files.f,ncg_slice_tb,$$run) > $$log 2>&1 && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
			echo "PASS slice-bench $$run"; \
		else \
			echo "FAIL slice-bench $$run, log in $$log"; grep 'BENCH FAIL' $$log; status=1; \
		fi; \
		grep -E '^(latency |[0-9]+ beats checked)' $$log; \
	done < $(SLICE_BENCH)/runs.txt; \
	exit $$status

function:
	signoff run signoff/ncg.toml --only lock,design,bench,coverage,mutants --out build/signoff/function

ci:
	tests/run_ci.sh

# sign-off feed points, generated from the grids
.PHONY: power-sources
power-sources: top-pdn
	@flow/stage.sh stack_sources $(TOP) $(TOP)/slice_stacks.toml $(TOP)/pdn.stamp flow/ncg/stack_sources.tcl $(TOP_FLOW) -- \
		env VIEWS=$(USED_VIEWS) $(call layout,$(TOP),flow/ncg/stack_sources.tcl)
	@{ echo "# generated by make power-sources from flow/ncg/pdn.tcl and flow/ncg/stack_sources.tcl: the top's via stacks on the slice's M5 straps"; cat $(TOP)/slice_stacks.toml; } > signoff/ncg_slice.power.toml
	@{ echo "# generated by make power-sources from flow/ncg/pdn.tcl: the bumps on the top's M9 straps"; cat $(TOP)/power_bumps.toml; } > signoff/ncg.power.toml

# every level from the sources to GDS, sign-off, then the own checks; a failing step does not stop the rest
# At 1.0 GHz it signs off the slice and the top of register map revision 2, and revision 1's top is make
# top-signoff. The 1.1 GHz grade (make signoff-1100) signs off its own slice and top.
ifeq ($(GRADE),1000)
SIGNOFF_STEPS ?= slice-final slice-views slice-signoff rev2-final rev2-signoff rev2-ir-maps rev2-own-checks
else
SIGNOFF_STEPS ?= slice-final slice-views slice-signoff top-final top-signoff ir-maps grade-own-checks
endif

.PHONY: signoff
signoff:
	@status=0; \
	for step in $(SIGNOFF_STEPS); do \
		echo "== $$step"; $(MAKE) --no-print-directory $$step || { status=1; echo "make signoff: $$step failed"; }; \
	done; \
	exit $$status

# hand-off set of both levels
# It reads the signed-off layouts and the sign-off runs' extraction and IR analysis, and rebuilds neither.
HANDOFF            ?= build/handoff
HANDOFF_WORK       ?= build/handoff_work
HANDOFF_TOP        ?= $(TOP)
HANDOFF_TOP_RUN    ?= $(TOP_RUN)
TOP_HANDOFF_VIEWS  := $(HANDOFF_WORK)/ncg/views
HANDOFF_MODES      := func shift
HANDOFF_CORNERS    := SS TT FF
HANDOFF_STA        := sta -no_init -no_splash -exit
HANDOFF_INPUTS     := $(foreach level,$(SLICE) $(HANDOFF_TOP),$(foreach suffix,gds def odb v spef,$(level)/6_final.$(suffix))) \
                      $(SLICE_VIEWS_DIR)/ncg_slice.lef $(foreach corner,$(HANDOFF_CORNERS),$(SLICE_VIEWS_DIR)/ncg_slice_$(corner).lib) \
                      $(USED_VIEWS)/ncg_slice.lef \
                      $(foreach run,$(SLICE_RUN) $(HANDOFF_TOP_RUN),$(run)/report.json \
                          $(foreach mode,$(HANDOFF_MODES),$(run)/timing/$(mode)/SS/sta.tsv) \
                          $(foreach corner,$(HANDOFF_CORNERS),$(run)/parasitics/$(corner).spef) \
                          $(foreach net,VDD VSS,$(run)/ir/$(net).voltage.csv))

# each level's layout folder and sign-off run
level_dir = $(if $(filter ncg,$(1)),$(HANDOFF_TOP),$(SLICE))
level_run = $(if $(filter ncg,$(1)),$(HANDOFF_TOP_RUN),$(SLICE_RUN))

# The hand-off sessions read the kit's sequential libraries from run-time copies whose clock gates pass the
# clock in shift mode too, as in sign-off's timing.
HANDOFF_LIBERTY    := $(HANDOFF_WORK)/liberty
HANDOFF_KIT_SEQ    := $(foreach corner,$(HANDOFF_CORNERS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_$(corner)_nldm_220123.lib)

# the top's views, one session a corner, on sign-off's extraction of that corner
# The router's own extraction gave release 1.1's top views hold checks at FF up to 10.7 ps short of those on
# sign-off's wires, and clock to output up to 28.6 ps early (runs/release.rst, release 1.2).
.PHONY: handoff top-views
top-views:
	@for corner in $(HANDOFF_CORNERS); do \
		flow/stage.sh top_view_$$corner $(HANDOFF_WORK)/ncg $(TOP_HANDOFF_VIEWS)/ncg_$$corner.lib $(HANDOFF_TOP)/6_final.odb $(HANDOFF_TOP_RUN)/parasitics/$$corner.spef \
			$(USED_VIEWS)/ncg_slice.lef $(USED_VIEWS)/ncg_slice_$$corner.lib $(TOP_SDC) flow/lib/abstract.tcl flow/lib/platform.tcl -- \
			env BLOCK=ncg VIEWS=$(TOP_HANDOFF_VIEWS) CORNER=$$corner MACROS= BLOCKS="ncg_slice $(USED_VIEWS)" \
			DB=$(HANDOFF_TOP)/6_final.odb SPEF=$(HANDOFF_TOP_RUN)/parasitics/$$corner.spef SDC=$(TOP_CONSTRAINTS) \
			$(call layout,$(HANDOFF_WORK)/ncg,flow/lib/abstract.tcl) || exit 1; \
	done

# copies of one level: level, layout folder, LEF, Liberty folder
handoff_copy = \
	cp $(2)/6_final.gds $(HANDOFF)/$(1)/$(1).gds && cp $(2)/6_final.def $(HANDOFF)/$(1)/$(1).def && \
	cp $(2)/6_final.odb $(HANDOFF)/$(1)/$(1).odb && cp $(2)/6_final.v $(HANDOFF)/$(1)/$(1).v && \
	cp $(2)/6_final.spef $(HANDOFF)/$(1)/$(1)_layout.spef && cp $(3) $(HANDOFF)/$(1)/$(1).lef && \
	for corner in $(HANDOFF_CORNERS); do \
		cp $(call level_run,$(1))/parasitics/$$corner.spef $(HANDOFF)/$(1)/$(1)_$$corner.spef && \
		cp $(4)/$(1)_$$corner.lib $(HANDOFF)/$(1)/ || exit 1; \
	done

# standalone constraints of each mode, and their check from an empty folder: level, memories, blocks inside
handoff_sdc = \
	for mode in $(HANDOFF_MODES); do \
		sdc=constraints/$(1)_$$mode.sdc; [ $$mode = func ] && sdc=constraints/$(1)$(GRADE_SUFFIX)_func.sdc; \
		flow/stage.sh sdc_$$mode $(HANDOFF_WORK)/$(1) $(HANDOFF_WORK)/$(1)/$(1)_$$mode.sdc $(call level_dir,$(1))/6_final.v $(call level_run,$(1))/parasitics/SS.spef \
			$(foreach corner,$(HANDOFF_CORNERS),$(SLICE_VIEWS_DIR)/ncg_slice_$(corner).lib) $$sdc constraints/$(1)_func_common.sdc constraints/ocv.sdc \
			$(foreach library,$(HANDOFF_KIT_SEQ),$(HANDOFF_LIBERTY)/$(notdir $(library))) \
			flow/ncg/handoff_sdc.tcl flow/ncg/handoff_endpoints.tcl flow/lib/platform.tcl -- \
			env BLOCK=$(1) MODE=$$mode SDC=$$sdc MACROS="$(2)" BLOCKS="$(3)" NETLIST=$(call level_dir,$(1))/6_final.v SPEF=$(call level_run,$(1))/parasitics/SS.spef \
			LIBERTY=$(HANDOFF_LIBERTY) OUT=$(HANDOFF_WORK)/$(1)/$(1)_$$mode.sdc LATENCY=$(HANDOFF_WORK)/$(1)/$(1)_$${mode}_latency.tsv \
			$(HANDOFF_STA) flow/ncg/handoff_sdc.tcl || exit 1; \
		cp $(HANDOFF_WORK)/$(1)/$(1)_$$mode.sdc $(HANDOFF_WORK)/$(1)/$(1)_$${mode}_latency.tsv $(HANDOFF)/$(1)/ || exit 1; \
		$(call handoff_sdc_check,$(1),$(2),$(3),$(CURDIR)/$(HANDOFF)/$(1)/$(1)_$$mode.sdc,$$mode,$$mode) || exit 1; \
	done

# The expected endpoints are those of sign-off's own run of the mode at the slow corner. The seventh argument,
# if given, is a folder of sequential libraries in place of the copies.
handoff_sdc_check = \
	mkdir -p $(HANDOFF_WORK)/$(1)/check_$(6) && \
	(cd $(HANDOFF_WORK)/$(1)/check_$(6) && env ROOT=$(CURDIR) BLOCK=$(1) MACROS="$(2)" BLOCKS="$(foreach word,$(3),$(if $(findstring /,$(word)),$(CURDIR)/$(word),$(word)))" \
		SDC=$(4) NETLIST=$(CURDIR)/$(call level_dir,$(1))/6_final.v SPEF=$(CURDIR)/$(call level_run,$(1))/parasitics/SS.spef \
		LIBERTY=$(if $(7),$(7),$(CURDIR)/$(HANDOFF_LIBERTY)) SIGNOFF_FACTS=$(CURDIR)/$(call level_run,$(1))/timing/$(5)/SS/sta.tsv \
		$(HANDOFF_STA) $(CURDIR)/flow/ncg/handoff_sdc_check.tcl > check.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL) ' check.log || echo "FAIL sdc $(4): no verdict, see $(HANDOFF_WORK)/$(1)/check_$(6)/check.log"; \
		[ $$status -eq 0 ] && grep -q '^PASS ' check.log)

# scan chains from the routed database: level, layout folder, memories, blocks inside, chain lists of the blocks
handoff_chains = \
	flow/stage.sh chains $(HANDOFF_WORK)/$(1) $(HANDOFF_WORK)/$(1)/$(1)_chains.txt $(2)/6_final.odb flow/ncg/handoff_scan.tcl flow/lib/scan.tcl $(5) -- \
		env MACROS="$(3)" BLOCKS="$(4)" INNER_CHAINS="$(6)" DB=$(2)/6_final.odb OUT=$(HANDOFF_WORK)/$(1)/$(1)_chains.txt \
		$(call layout,$(HANDOFF_WORK)/$(1),flow/ncg/handoff_scan.tcl) && \
	cp $(HANDOFF_WORK)/$(1)/$(1)_chains.txt $(HANDOFF)/$(1)/

# IR maps of each rail at the workload, and the power that they rest on
handoff_ir = \
	for net in VDD VSS; do \
		python3 -B signoff/checks/ir_map.py $(call level_run,$(1))/ir/$$net.voltage.csv $$net 0.7 $(HANDOFF)/$(1)/$(1)_ir_$$net.png --pixel 0.5 || exit 1; \
	done && \
	python3 -B flow/ncg/handoff_power.py $(call level_run,$(1)) --layout $(call level_dir,$(1))/6_final.def --summed $(HANDOFF_WORK)/ir_summed.txt \
		--maps $(HANDOFF)/$(1)/$(1)_ir_VDD.png $(HANDOFF)/$(1)/$(1)_ir_VSS.png > $(HANDOFF)/$(1)/$(1)_ir.txt

# a copy of the slice's func constraints with one line cut short must fail the check
handoff_bad_sdc = \
	awk '/^set_output_delay/ && !cut { print substr($$0, 1, int(length($$0) / 2)); cut = 1; next } { print }' \
		$(HANDOFF)/ncg_slice/ncg_slice_func.sdc > $(HANDOFF_WORK)/ncg_slice/broken_func.sdc && \
	if $(call handoff_sdc_check,ncg_slice,$(MACROS),,$(CURDIR)/$(HANDOFF_WORK)/ncg_slice/broken_func.sdc,func,broken); then \
		echo "FAIL sdc check: it passed a copy with a broken line"; exit 1; \
	else echo "PASS sdc check: it failed on a copy with a broken line"; fi

# the slice's shift constraints, timed with the kit's own sequential library, must fall short of sign-off's count
handoff_short_count = \
	if $(call handoff_sdc_check,ncg_slice,$(MACROS),,$(CURDIR)/$(HANDOFF)/ncg_slice/ncg_slice_shift.sdc,shift,kit_gates,$(FLOW_HOME)/platforms/asap7/lib/NLDM); then \
		echo "FAIL sdc check: it passed a session that stops the clock at every clock gate"; exit 1; \
	else echo "PASS sdc check: it failed on a session short of sign-off's endpoints"; fi

# the slice's timing views against its arcs timed directly on sign-off's extraction, at most 5 ps optimistic
handoff_model = \
	for corner in SS FF; do \
		env BLOCK=ncg_slice CORNER=$$corner MACROS="$(MACROS)" NETLIST=$(SLICE)/6_final.v SPEF=$(SLICE_RUN)/parasitics/$$corner.spef \
			SDC=$(SLICE_VIEWS_DIR)/ncg_slice_views.sdc MODEL=$(SLICE_VIEWS_DIR)/ncg_slice_$$corner.lib BOUND=5 OUT=$(HANDOFF_WORK)/model_$$corner \
			$(HANDOFF_STA) flow/ncg/handoff_model_check.tcl > $(HANDOFF_WORK)/model_$$corner.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL) ' $(HANDOFF_WORK)/model_$$corner.log || echo "FAIL model check $$corner: no verdict"; \
		[ $$status -eq 0 ] && grep -q '^PASS ' $(HANDOFF_WORK)/model_$$corner.log || exit 1; \
		cp $(HANDOFF_WORK)/model_$$corner.log $(HANDOFF)/ncg_slice/ncg_slice_model_$$corner.txt || exit 1; \
	done

handoff: top-views
	@for input in $(HANDOFF_INPUTS); do \
		[ -f $$input ] || { echo "make handoff: $$input is missing; make signoff builds it with the sign-off runs of the slice and of revision 2's top, and make top-signoff that of revision 1's top"; exit 1; }; \
	done
	@python3 -B flow/ncg/handoff_power.py $(SLICE_RUN) --layout $(SLICE)/6_final.def --check
	@python3 -B flow/ncg/handoff_power.py $(HANDOFF_TOP_RUN) --layout $(HANDOFF_TOP)/6_final.def --check
	@for level in ncg_slice ncg; do rm -rf $(HANDOFF)/$$level; mkdir -p $(HANDOFF)/$$level $(HANDOFF_WORK)/$$level; done
	@python3 -B flow/ncg/handoff_liberty.py $(HANDOFF_LIBERTY) $(HANDOFF_KIT_SEQ)
	@$(call handoff_copy,ncg_slice,$(SLICE),$(USED_VIEWS)/ncg_slice.lef,$(SLICE_VIEWS_DIR))
	@$(call handoff_copy,ncg,$(HANDOFF_TOP),$(TOP_HANDOFF_VIEWS)/ncg.lef,$(TOP_HANDOFF_VIEWS))
	@$(handoff_model)
	@$(call handoff_sdc,ncg_slice,$(MACROS),)
	@$(call handoff_sdc,ncg,,ncg_slice $(SLICE_VIEWS_DIR))
	@$(handoff_bad_sdc)
	@$(handoff_short_count)
	@$(call handoff_chains,ncg_slice,$(SLICE),$(MACROS),,,)
	@$(call handoff_chains,ncg,$(HANDOFF_TOP),,ncg_slice $(USED_VIEWS),$(HANDOFF_WORK)/ncg_slice/ncg_slice_chains.txt,ncg_slice $(HANDOFF_WORK)/ncg_slice/ncg_slice_chains.txt)
	@python3 -B flow/ncg/handoff_pins.py $(SLICE)/6_final.def $(HANDOFF)/ncg_slice/ncg_slice.lef > $(HANDOFF)/ncg_slice/ncg_slice_pins.rst
	@python3 -B flow/ncg/handoff_pins.py $(HANDOFF_TOP)/6_final.def $(HANDOFF)/ncg/ncg.lef > $(HANDOFF)/ncg/ncg_pins.rst
	@python3 -B flow/ncg/handoff_coupling.py $(HANDOFF_TOP)/6_final.def $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
		$(USED_VIEWS)/ncg_slice.lef --spef $(HANDOFF_TOP_RUN)/parasitics/SS.spef > $(HANDOFF)/ncg/ncg_coupling.txt
	@$(CHECK_PYTHON) $(CHECK_SCRIPTS)/ir_drop.py --top-run $(HANDOFF_TOP_RUN) --slice-run $(SLICE_RUN) > $(HANDOFF_WORK)/ir_summed.txt
	@$(call handoff_ir,ncg_slice)
	@$(call handoff_ir,ncg)
	@ls -l $(HANDOFF)/*
