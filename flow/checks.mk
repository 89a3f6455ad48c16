# own checks of the targets that sign-off does not measure
CHECKS          ?= build/checks
CHECK_SCRIPTS   := signoff/checks
CHECK_LIBERTY   := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECK_PYTHON    := python3 -B

# the routed top and its sign-off run
CHECK_TOP       ?= $(TOP)
CHECK_TOP_RUN   ?= $(TOP_RUN)

# each level's latest netlist: routed once it exists, placed until then
CHECK_SLICE_NETLIST := $(firstword $(wildcard $(SLICE)/6_final.v) $(SLICE)/4_place.v)
CHECK_TOP_NETLIST   := $(firstword $(wildcard $(CHECK_TOP)/6_final.v) $(TOP)/4_place.v)

.PHONY: check-vt check-feedthrough check-scan check-flat check-flat-estimate check-ir check-top-cells own-checks own-checks-bad

# the top's own placed cells against the grade's planned size
TOP_PLANNED_CELLS := $(shell sed -n 's/^set top_planned_cells \([0-9]*\)$$/\1/p' $(GRADE_SETTINGS))

check-top-cells:
	@[ -n "$(TOP_PLANNED_CELLS)" ] || { echo "FAIL top cells: $(GRADE_SETTINGS) sets no top_planned_cells"; exit 1; }
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/top_cells.py $(CHECK_TOP)/6_final.def --planned $(TOP_PLANNED_CELLS)

check-vt:
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/vt_share.py --slice $(SLICE)/6_final.v $(SLICE)/4_place.v --top $(CHECK_TOP)/6_final.v $(TOP)/4_place.v

check-feedthrough:
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/feed_through.py $(CHECK_TOP_NETLIST) --slice $(CHECK_SLICE_NETLIST) --liberty $(CHECK_LIBERTY)

# both levels run, whatever the first gives
check-scan:
	@status=0; \
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/scan_shift.py $(CHECK_SLICE_NETLIST) --top ncg_slice --liberty $(CHECK_LIBERTY) \
		--build $(CHECKS)/scan/ncg_slice || status=1; \
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/scan_shift.py $(CHECK_TOP_NETLIST) --top ncg --slice $(CHECK_SLICE_NETLIST) \
		--liberty $(CHECK_LIBERTY) --build $(CHECKS)/scan/ncg || status=1; \
	exit $$status

# flat timing: setup at SS and hold at FF in both modes, one session each
# The sequential library is a copy whose clock gates pass the clock with their test enable held high, as sign-off
# times them.
CHECK_SEQUENTIAL := $(foreach corner,SS FF,$(CHECKS)/liberty/asap7sc7p5t_SEQ_LVT_$(corner)_nldm_220123.lib)

$(CHECK_SEQUENTIAL): flow/ncg/handoff_liberty.py
	@python3 -B flow/ncg/handoff_liberty.py $(@D) $(CHECK_LIBERTY)/$(@F)

flat_timing = status=0; mkdir -p $(CHECKS)/flat; \
	for mode in func shift; do for corner in SS FF; do \
		env MODE=$$mode CORNER=$$corner SLICE_NETLIST=$(1) TOP_NETLIST=$(2) SLICE_SPEF=$(3) TOP_SPEF=$(4) \
			SEQUENTIAL=$(CHECKS)/liberty \
			CLOCKS=$(5) PARASITICS="$(6)" REPORT=$(CHECKS)/flat/$(7)$${mode}_$$corner.rpt SDC=$(8) \
			sta -no_init -no_splash -exit $(CHECK_SCRIPTS)/flat_timing.tcl > $(CHECKS)/flat/$(7)$${mode}_$$corner.log 2>&1; \
		result=$$?; grep -E '^(PASS|FAIL) ' $(CHECKS)/flat/$(7)$${mode}_$$corner.log || \
			echo "FAIL flat $$mode $$corner: no verdict, see $(CHECKS)/flat/$(7)$${mode}_$$corner.log"; \
		grep -qE '^PASS ' $(CHECKS)/flat/$(7)$${mode}_$$corner.log && [ $$result -eq 0 ] || status=1; \
	done; done; exit $$status

check-flat: $(CHECK_SEQUENTIAL)
	@$(call flat_timing,$(SLICE)/6_final.v,$(CHECK_TOP)/6_final.v,$(SLICE_RUN)/parasitics/$$corner.spef,$(CHECK_TOP_RUN)/parasitics/$$corner.spef,propagated,extracted by sign-off,,$(CHECK_TOP_RUN)/timing/$$mode/$$corner/effective.sdc)

# a trial on the placed levels, with parasitics estimated from placement and ideal clocks
CHECK_ESTIMATES := $(CHECKS)/flat/estimate

$(CHECK_ESTIMATES)/ncg_slice.spef: $(SLICE)/4_place.def $(CHECK_SCRIPTS)/estimate_parasitics.tcl
	@mkdir -p $(@D)
	env MACROS="$(MACROS)" DEF=$< SPEF=$@ openroad -no_init -no_splash -exit $(CHECK_SCRIPTS)/estimate_parasitics.tcl > $@.log 2>&1

$(CHECK_ESTIMATES)/ncg.spef: $(TOP)/4_place.def $(CHECK_SCRIPTS)/estimate_parasitics.tcl
	@mkdir -p $(@D)
	env MACROS= SLICE_LEF=$(USED_VIEWS)/ncg_slice.lef SLICE_LIBERTY=$(USED_VIEWS)/ncg_slice_SS.lib SIGNAL_LAYERS="M4 M5 M6 M7" \
		DEF=$< SPEF=$@ openroad -no_init -no_splash -exit $(CHECK_SCRIPTS)/estimate_parasitics.tcl > $@.log 2>&1

check-flat-estimate: $(CHECK_ESTIMATES)/ncg_slice.spef $(CHECK_ESTIMATES)/ncg.spef $(CHECK_SEQUENTIAL)
	@$(call flat_timing,$(SLICE)/4_place.v,$(TOP)/4_place.v,$(CHECK_ESTIMATES)/ncg_slice.spef,$(CHECK_ESTIMATES)/ncg.spef,ideal,placed netlists with parasitics estimated from placement (no sign-off extraction),estimate_)

check-ir:
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/ir_drop.py --top-run $(CHECK_TOP_RUN) --slice-run $(SLICE_RUN)

# Each check runs in a make of its own, so that one failure does not stop the others.
checks_make = $(MAKE) --no-print-directory

OWN_CHECKS ?= check-vt check-feedthrough check-scan check-flat check-ir four-state

own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
		echo "== $$check"; \
		if $(checks_make) $$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAIL $$check"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# every own check must fail on its bad input, with the failure that the input was made for
BAD := $(CHECKS)/bad
must_fail = if ( $(2) ) > $(BAD)/$(1).log 2>&1; then echo "FAIL $(1): the check passed its bad input"; exit 1; \
	elif grep -qE '$(3)' $(BAD)/$(1).log; then grep -E '^(FAIL|    )' $(BAD)/$(1).log | head -n 4; echo "PASS $(1): the check failed on its bad input"; \
	else echo "FAIL $(1): the check failed for another reason, see $(BAD)/$(1).log"; exit 1; fi

own-checks-bad: $(CHECK_SEQUENTIAL)
	@mkdir -p $(BAD)
	@$(CHECK_PYTHON) $(CHECK_SCRIPTS)/bad_inputs.py slvt $(CHECK_SLICE_NETLIST) $(BAD)/slice_slvt.v
	@$(call must_fail,vt,$(CHECK_PYTHON) $(CHECK_SCRIPTS)/vt_share.py --slice $(BAD)/slice_slvt.v --top $(CHECK_TOP_NETLIST),^FAIL vt slice)
	@$(CHECK_PYTHON) $(CHECK_SCRIPTS)/bad_inputs.py skip-stage $(CHECK_TOP_NETLIST) $(BAD)/top_two_stages.v \
		--output 'ft_out_data[5]' --slice $(CHECK_SLICE_NETLIST) --liberty $(CHECK_LIBERTY)
	@$(call must_fail,feedthrough,$(CHECK_PYTHON) $(CHECK_SCRIPTS)/feed_through.py $(BAD)/top_two_stages.v \
		--slice $(CHECK_SLICE_NETLIST) --liberty $(CHECK_LIBERTY),ft_out_data\[5\]: 2 stages)
	@$(CHECK_PYTHON) $(CHECK_SCRIPTS)/bad_inputs.py cut-chain $(CHECK_SLICE_NETLIST) $(BAD)/slice_cut_chain.v \
		--top ncg_slice --chain 3 --flop 100 --liberty $(CHECK_LIBERTY)
	@$(call must_fail,scan,$(CHECK_PYTHON) $(CHECK_SCRIPTS)/scan_shift.py $(BAD)/slice_cut_chain.v --top ncg_slice \
		--liberty $(CHECK_LIBERTY) --build $(BAD)/scan,chain 3: broken after 100 flops)
	@$(CHECK_PYTHON) $(CHECK_SCRIPTS)/bad_inputs.py stuck-enable $(CHECK_TOP_NETLIST) $(BAD)/top_stuck_enable.v \
		--top ncg --slice $(CHECK_SLICE_NETLIST) --chain 100 --flop 50 --liberty $(CHECK_LIBERTY)
	@$(call must_fail,shift,$(CHECK_PYTHON) $(CHECK_SCRIPTS)/scan_shift.py $(BAD)/top_stuck_enable.v --top ncg \
		--slice $(CHECK_SLICE_NETLIST) --liberty $(CHECK_LIBERTY) --build $(BAD)/shift,^    chain 100 .* bits wrong)
	@$(call must_fail,flat,$(call flat_timing,$(SLICE)/4_place.v,$(BAD)/missing.v,$(CHECK_ESTIMATES)/ncg_slice.spef,$(CHECK_ESTIMATES)/ncg.spef,ideal,none,bad_),missing.v does not exist)
	@$(call must_fail,flat_constraints,$(call flat_timing,$(SLICE)/6_final.v,$(TOP)/6_final.v,$(SLICE_RUN)/parasitics/$$corner.spef,$(TOP_RUN)/parasitics/$$corner.spef,propagated,extracted by sign-off,bad_constraints_,$(BAD)/missing/$$mode/$$corner.sdc),missing/func/SS.sdc does not exist)
	@$(CHECK_PYTHON) $(CHECK_SCRIPTS)/bad_inputs.py move-cluster $(SLICE)/4_place.def $(BAD)/slice_moved_spares.def --cluster 3 4 5 6
	@$(call must_fail,spares,env MACROS="$(MACROS)" DEF=$(BAD)/slice_moved_spares.def SYNTH_NETLIST=$(SLICE)/synth/synth.v \
		openroad -no_init -exit flow/ncg_slice/check_floorplan.tcl,^FAIL spares)
	@$(CHECK_PYTHON) $(CHECK_SCRIPTS)/bad_inputs.py ir $(BAD)/ir --top 1.2 --at-slices 1.6 --slice 0.9
	@$(call must_fail,ir,$(CHECK_PYTHON) $(CHECK_SCRIPTS)/ir_drop.py --top-run $(BAD)/ir/ncg --slice-run $(BAD)/ir/ncg_slice,^FAIL ir VDD)
	@$(call must_fail,top_cells,$(CHECK_PYTHON) $(CHECK_SCRIPTS)/top_cells.py $(CHECK_TOP)/6_final.def --planned 1000,^FAIL top cells)

# the top's ports in its RTL against the interface's tables (Tegu-NCG interface, sections Top-level ports and
# Clocks and resets). The width N of scan_in and scan_out is typed in from the specification (section Test): 12 chains
# in each of the eight slices, 20 of the top's clk flops and one of its reg_clk flops, 117 in all.
PORTS_SYMBOLS := N=117

ports_check = mkdir -p $(dir $(2)); \
	if $(call rtl_ports,ncg,$(2),$(1)) > $(basename $(2)).log 2>&1; then \
		$(CHECK_PYTHON) $(CHECK_SCRIPTS)/ports.py $(2) --top ncg --document doc/interface.rst \
			--ports-section "Top-level ports" --signals-section "Clocks and resets" --symbol $(PORTS_SYMBOLS); \
	else echo "FAIL ports ncg: the RTL's ports were not written, see $(basename $(2)).log"; false; fi

.PHONY: check-ports check-ports-bad

check-ports: $(TOP_SOURCE_TARGET)
	@$(call ports_check,$(TOP_RTL),$(CHECKS)/ports/ncg.json)

# the check must fail on a copy of the RTL that has one register chain fewer in the top's scan ports
PORTS_BAD_PACKAGE := $(BAD)/ports/ncg_pkg.sv

check-ports-bad: $(TOP_SOURCE_TARGET)
	@mkdir -p $(BAD)/ports
	@$(CHECK_PYTHON) $(CHECK_SCRIPTS)/bad_inputs.py replace-line $(filter %/ncg_pkg.sv,$(TOP_RTL)) $(PORTS_BAD_PACKAGE) \
		--old '  localparam int TOP_REG_SCAN_CHAINS = 1;' --new '  localparam int TOP_REG_SCAN_CHAINS = 0;'
	@$(call must_fail,ports,$(call ports_check,$(patsubst %/ncg_pkg.sv,$(PORTS_BAD_PACKAGE),$(TOP_RTL)),$(BAD)/ports/ncg.json),^FAIL ports ncg scan_in: 116 bits in the RTL)

# drop maps of each level's last sign-off run, at the workload's own power
IR_MAP_RUNS ?= ncg_slice$(GRADE_SUFFIX) ncg$(TOP_SUFFIX)

.PHONY: ir-maps
ir-maps:
	@for run in $(IR_MAP_RUNS); do for net in VDD VSS; do \
		python3 -B signoff/checks/ir_map.py build/signoff/$$run/ir/$$net.voltage.csv $$net 0.7 runs/ir_$${run}_$$net.png --pixel 0.5 || exit 1; \
	done; done

# crosstalk bound on the grade's released layouts, from sign-off's extraction with its coupling at twice its value
# for setup and at none for hold, at each level and flat, beside the same sessions at the extracted value
CROSSTALK         ?= build/crosstalk/$(GRADE)
CROSSTALK_TOP     ?= $(if $(GRADE_SUFFIX),$(TOP),$(REV2))
CROSSTALK_TOP_RUN ?= $(if $(GRADE_SUFFIX),$(TOP_RUN),build/signoff/ncg_rev2)
CROSSTALK_JOBS    ?= 4
CROSSTALK_TIMER   := sta -threads 1 -no_init -no_splash -exit
CROSSTALK_CASES   := ref bound split

# copies of each SPEF with the coupling at none and at twice its value, and its coupling figures
CROSSTALK_SPEF := $(foreach level,slice top,$(foreach corner,SS FF,$(CROSSTALK)/spef/$(level)_$(corner).json))

$(CROSSTALK)/spef/slice_%.json: $(SLICE_RUN)/parasitics/%.spef $(CHECK_SCRIPTS)/crosstalk.py
	@mkdir -p $(@D) && rm -f $@
	@$(CHECK_PYTHON) $(CHECK_SCRIPTS)/crosstalk.py spef $< --prefix $(@D)/slice_$* --factors 0 2 --stats $@

$(CROSSTALK)/spef/top_%.json: $(CROSSTALK_TOP_RUN)/parasitics/%.spef $(CHECK_SCRIPTS)/crosstalk.py
	@mkdir -p $(@D) && rm -f $@
	@$(CHECK_PYTHON) $(CHECK_SCRIPTS)/crosstalk.py spef $< --prefix $(@D)/top_$* --factors 0 2 --stats $@

CROSSTALK_LIBERTY := $(foreach corner,SS FF,$(CROSSTALK)/liberty/asap7sc7p5t_SEQ_LVT_$(corner)_nldm_220123.lib)

$(CROSSTALK_LIBERTY): flow/ncg/handoff_liberty.py
	@python3 -B flow/ncg/handoff_liberty.py $(@D) $(CHECK_LIBERTY)/$(@F)

# one session per level, mode, corner and case: LEVEL_MODE_CORNER_CASE
# The split case reads twice the coupling on late paths and none on early paths, so that the capture clock of a
# check takes the factor opposite to its data.
CROSSTALK_SESSIONS := $(foreach level,slice top flat,$(foreach mode,func shift,$(foreach corner,SS FF, \
	$(foreach case,$(CROSSTALK_CASES),$(CROSSTALK)/sessions/$(level)_$(mode)_$(corner)_$(case).tsv))))
crosstalk_part     = $(word $(1),$(subst _, ,$*))
crosstalk_factors  = $(if $(filter ref,$(1)),1 1,$(if $(filter split,$(1)),2 0,$(if $(filter SS,$(2)),2 2,0 0)))
crosstalk_sdc      = $(if $(filter slice,$(1)),$(SLICE_RUN),$(CROSSTALK_TOP_RUN))/timing/$(2)/$(3)/effective.sdc

$(CROSSTALK)/sessions/%.tsv: $(CROSSTALK_SPEF) $(CROSSTALK_LIBERTY) $(SLICE)/6_final.v $(CROSSTALK_TOP)/6_final.v $(CHECK_SCRIPTS)/crosstalk.tcl
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	env LEVEL=$(call crosstalk_part,1) MODE=$(call crosstalk_part,2) CORNER=$(call crosstalk_part,3) \
		LATE=$(word 1,$(call crosstalk_factors,$(call crosstalk_part,4),$(call crosstalk_part,3))) \
		EARLY=$(word 2,$(call crosstalk_factors,$(call crosstalk_part,4),$(call crosstalk_part,3))) \
		SLICE_NETLIST=$(SLICE)/6_final.v TOP_NETLIST=$(CROSSTALK_TOP)/6_final.v \
		SLICE_SPEF=$(SLICE_RUN)/parasitics/$(call crosstalk_part,3).spef \
		TOP_SPEF=$(CROSSTALK_TOP_RUN)/parasitics/$(call crosstalk_part,3).spef SCALED=$(CROSSTALK)/spef \
		VIEWS=$(SLICE_VIEWS_DIR)/ncg_slice_$(call crosstalk_part,3).lib LIBERTY=$(CROSSTALK)/liberty \
		SDC=$(call crosstalk_sdc,$(call crosstalk_part,1),$(call crosstalk_part,2),$(call crosstalk_part,3)) \
		TABLE=$(@:.tsv=.part) REPORT=$(@:.tsv=.rpt) $(CROSSTALK_TIMER) $(CHECK_SCRIPTS)/crosstalk.tcl > $(@:.tsv=.log) 2>&1; \
	result=$$?; seconds=$$(( $$(date +%s) - start )); echo "seconds $$seconds" >> $(@:.tsv=.log); \
	if [ $$result -eq 0 ] && grep -q '^DONE ' $(@:.tsv=.log); then \
		mv $(@:.tsv=.part) $@; echo "$$(grep '^DONE ' $(@:.tsv=.log)) ($$seconds s)"; \
	else \
		rm -f $(@:.tsv=.part); grep -E '^FAIL ' $(@:.tsv=.log) || echo "FAIL crosstalk $*: no verdict, see $(@:.tsv=.log)"; exit 1; \
	fi

# Every session runs afresh, whatever the others give, and the summary fails on any that is missing.
.PHONY: crosstalk crosstalk-bad
crosstalk:
	@rm -rf $(CROSSTALK)/sessions
	-@$(MAKE) --no-print-directory -k -j $(CROSSTALK_JOBS) $(CROSSTALK_SESSIONS)
	@$(CHECK_PYTHON) $(CHECK_SCRIPTS)/crosstalk.py summary $(CROSSTALK) --grade "$(GRADE) MHz, $(SLICE) and $(CROSSTALK_TOP)" \
		--slice-run $(SLICE_RUN) --top-run $(CROSSTALK_TOP_RUN) --output $(CROSSTALK)/summary.rst > /dev/null
	@echo "crosstalk: summary in $(CROSSTALK)/summary.rst"

# each way that the bound can't be made must fail it: a SPEF without coupling, a loaded net without parasitics,
# a missing netlist and constraints that time no path, on the slice at SS
crosstalk_slice = env LEVEL=slice MODE=func CORNER=SS LATE=1 EARLY=1 SLICE_NETLIST=$(1) SLICE_SPEF=$(2) SDC=$(3) \
	SCALED=$(CROSSTALK)/spef LIBERTY=$(CROSSTALK)/liberty TABLE=$(BAD)/$(4).tsv REPORT=$(BAD)/$(4).rpt \
	$(CROSSTALK_TIMER) $(CHECK_SCRIPTS)/crosstalk.tcl

crosstalk-bad: BAD := $(CROSSTALK)/bad
crosstalk-bad: $(CROSSTALK_LIBERTY)
	@mkdir -p $(BAD)
	@awk '/^\*CAP/ { cap = 1 } /^\*(RES|END)/ { cap = 0 } !(cap && NF == 4)' $(SLICE_RUN)/parasitics/SS.spef > $(BAD)/slice_uncoupled.spef
	@$(call must_fail,crosstalk_uncoupled,$(CHECK_PYTHON) $(CHECK_SCRIPTS)/crosstalk.py spef $(BAD)/slice_uncoupled.spef \
		--prefix $(BAD)/slice_uncoupled --stats $(BAD)/slice_uncoupled.json,holds no non-zero coupling)
	@awk '/^\*D_NET/ && !cut { skip = 1; cut = 1 } !skip; /^\*END/ { skip = 0 }' $(SLICE_RUN)/parasitics/SS.spef > $(BAD)/slice_net_left_out.spef
	@$(call must_fail,crosstalk_unannotated,$(call crosstalk_slice,$(SLICE)/6_final.v,$(BAD)/slice_net_left_out.spef,$(SLICE_RUN)/timing/func/SS/effective.sdc,unannotated),without parasitics have loads)
	@$(call must_fail,crosstalk_missing,$(call crosstalk_slice,$(BAD)/missing.v,$(SLICE_RUN)/parasitics/SS.spef,$(SLICE_RUN)/timing/func/SS/effective.sdc,missing),missing.v does not exist)
	@: > $(BAD)/empty.sdc
	@$(call must_fail,crosstalk_untimed,$(call crosstalk_slice,$(SLICE)/6_final.v,$(SLICE_RUN)/parasitics/SS.spef,$(BAD)/empty.sdc,untimed),no timed path found)
