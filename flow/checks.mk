# own checks of the targets that sign-off does not measure
CHECKS          ?= build/checks
CHECK_SCRIPTS   := signoff/checks
CHECK_LIBERTY   := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECK_PYTHON    := python3 -B

# the routed top and its sign-off run: release 1.1's unless a revision names its own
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
flat_timing = status=0; mkdir -p $(CHECKS)/flat; \
	for mode in func shift; do for corner in SS FF; do \
		env MODE=$$mode CORNER=$$corner SLICE_NETLIST=$(1) TOP_NETLIST=$(2) SLICE_SPEF=$(3) TOP_SPEF=$(4) \
			CLOCKS=$(5) PARASITICS="$(6)" REPORT=$(CHECKS)/flat/$(7)$${mode}_$$corner.rpt SDC=$(8) \
			sta -no_init -no_splash -exit $(CHECK_SCRIPTS)/flat_timing.tcl > $(CHECKS)/flat/$(7)$${mode}_$$corner.log 2>&1; \
		result=$$?; grep -E '^(PASS|FAIL) ' $(CHECKS)/flat/$(7)$${mode}_$$corner.log || \
			echo "FAIL flat $$mode $$corner: no verdict, see $(CHECKS)/flat/$(7)$${mode}_$$corner.log"; \
		grep -qE '^PASS ' $(CHECKS)/flat/$(7)$${mode}_$$corner.log && [ $$result -eq 0 ] || status=1; \
	done; done; exit $$status

check-flat:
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

check-flat-estimate: $(CHECK_ESTIMATES)/ncg_slice.spef $(CHECK_ESTIMATES)/ncg.spef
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

own-checks-bad:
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

# drop maps of each level's last sign-off run, at the workload's own power
IR_MAP_RUNS ?= ncg_slice$(GRADE_SUFFIX) ncg$(GRADE_SUFFIX)

.PHONY: ir-maps
ir-maps:
	@for run in $(IR_MAP_RUNS); do for net in VDD VSS; do \
		python3 -B signoff/checks/ir_map.py build/signoff/$$run/ir/$$net.voltage.csv $$net 0.7 runs/ir_$${run}_$$net.png --pixel 0.5 || exit 1; \
	done; done
