CHECK_WORK ?= build/checks
CHECK_RESULTS ?= build/flow/results/asap7/cdeq_engine/base
FOUR_STATE_NETLIST ?=
VT_MIX_DB ?= $(CHECK_RESULTS)/3_place.odb
CLOCK_SKEW_DB ?= $(CHECK_RESULTS)/4_cts.odb
CLOCK_SKEW_SPEF ?=
CLOCK_SKEW_LIMIT_SLOW_PS ?= 30
CLOCK_SKEW_LIMIT_FAST_PS ?= 15
CHECK_THREADS ?= 3
SCAN_SHIFT_DB ?= $(CHECK_RESULTS)/6_final.odb
# the chains as the tree stage left them; the placed database has the stitch's own
SCAN_SHIFT_CHAINS ?= $(CHECK_RESULTS)/4_scan_chains.txt
export CHECK_WORK

.PHONY: four-state vt-mix clock-skew scan-shift checks-bad power-sources

four-state:
	scripts/four_state.sh $(if $(FOUR_STATE_NETLIST),--netlist $(FOUR_STATE_NETLIST))

vt-mix:
	$(if $(filter %.odb,$(VT_MIX_DB)),openroad -python,python3) scripts/vt_mix.py $(VT_MIX_DB)

scan-shift:
	scripts/scan_shift.py --odb $(SCAN_SHIFT_DB) --chains $(SCAN_SHIFT_CHAINS) --work $(CHECK_WORK)/scan-shift

# one openroad session for each corner
clock-skew:
	@mkdir -p $(CHECK_WORK)
	@status=0; \
	for corner in slow:$(CLOCK_SKEW_LIMIT_SLOW_PS) fast:$(CLOCK_SKEW_LIMIT_FAST_PS); do \
	  limit=$${corner#*:}; \
	  corner=$${corner%:*}; \
	  CLOCK_SKEW_DB=$(CLOCK_SKEW_DB) CLOCK_SKEW_SPEF=$(CLOCK_SKEW_SPEF) CLOCK_SKEW_CORNER=$$corner CLOCK_SKEW_LIMIT_PS=$$limit \
	    openroad -exit -no_init -threads $(CHECK_THREADS) scripts/clock_skew.tcl > $(CHECK_WORK)/clock-skew-$$corner.log 2>&1 || status=1; \
	  grep -E '^(MISS|clock-skew|cfg_clk minus|(clk|cfg_clk) +[0-9]+ registers)' $(CHECK_WORK)/clock-skew-$$corner.log || status=1; \
	done; \
	exit $$status

checks-bad:
	tests/bad/check_floorplan_broken.sh
	tests/bad/four_state_rresp_unreset.sh
	tests/bad/vt_mix_slvt_heavy.sh
	CLOCK_SKEW_DB=$(CLOCK_SKEW_DB) CLOCK_SKEW_LIMIT_PS=$(CLOCK_SKEW_LIMIT_SLOW_PS) tests/bad/clock_skew_bridge_off_tree.sh
	SCAN_SHIFT_DB=$(SCAN_SHIFT_DB) SCAN_SHIFT_CHAINS=$(SCAN_SHIFT_CHAINS) tests/bad/scan_shift_cut_link.sh
	SCAN_SHIFT_DB=$(SCAN_SHIFT_DB) SCAN_SHIFT_CHAINS=$(SCAN_SHIFT_CHAINS) tests/bad/scan_shift_swapped_si.sh
	SCAN_SHIFT_DB=$(SCAN_SHIFT_DB) SCAN_SHIFT_CHAINS=$(SCAN_SHIFT_CHAINS) tests/bad/scan_shift_inputs.sh
	SIGNOFF_DIR=$(SIGNOFF_DIR) tests/bad/power_corners_bad_spef.sh
	SIGNOFF_DIR=$(SIGNOFF_DIR) tests/bad/pin_window_bad.sh
	SIGNOFF_DIR=$(SIGNOFF_DIR) tests/bad/clock_power_no_clocks.sh

# the committed feed points must be those of the floorplan that was built
power-sources:
	@mkdir -p $(CHECK_WORK)
	openroad -python scripts/power_sources.py $(CHECK_RESULTS)/2_floorplan.odb $(CHECK_WORK)/power.toml
	diff signoff/cdeq_engine.power.toml $(CHECK_WORK)/power.toml

SIGNOFF_DIR ?= build/signoff/cdeq_engine
POWER_CORNERS_WORK ?= $(CHECK_WORK)/power-corners

.PHONY: ir-map

# drop map of one rail from a sign-off run's static IR result
IR_NET ?= VSS
ir-map:
	@mkdir -p $(CHECK_WORK)
	openroad -python scripts/ir_map.py $(SIGNOFF_DIR)/ir/$(IR_NET).voltage.csv $(CHECK_WORK)/ir-$(IR_NET).png $(if $(filter VSS,$(IR_NET)),--ground)

.PHONY: power-corners

# one openroad session for each corner, on the layout, parasitics and activity of a sign-off run
power-corners:
	@mkdir -p $(POWER_CORNERS_WORK)
	@status=0; \
	for corner in SS TT FF; do \
	  log=$(POWER_CORNERS_WORK)/$$corner.log; \
	  POWER_SIGNOFF_DIR=$(SIGNOFF_DIR) POWER_CORNER=$$corner POWER_WORK=$(POWER_CORNERS_WORK)/$$corner \
	    openroad -exit -no_init -no_splash -threads $(CHECK_THREADS) scripts/power_corners.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(MISS|power-corners)' $$log || status=1; \
	  grep -q "^power-corners $$corner: engine" $$log || status=1; \
	done; \
	exit $$status

.PHONY: clock-power

# clock network power by part and the tree's levels, at TT and SS, on the
# layout and parasitics of a sign-off run; CLOCK_POWER_DB set reads a flow
# database with the placement estimate instead, and the sign-off run's activity
CLOCK_POWER_WORK ?= $(CHECK_WORK)/clock-power
clock-power:
	@mkdir -p $(CLOCK_POWER_WORK)
	@for corner in TT SS; do \
	  CLOCK_POWER_DB=$(if $(CLOCK_POWER_DB),$(CLOCK_POWER_DB),$(SIGNOFF_DIR)/layout/final.odb) \
	  CLOCK_POWER_SPEF=$(if $(CLOCK_POWER_DB),,$(SIGNOFF_DIR)/parasitics/$$corner.spef) \
	  CLOCK_POWER_CORNER=$$corner CLOCK_POWER_SIGNOFF_DIR=$(SIGNOFF_DIR) CLOCK_POWER_OUT=$(CLOCK_POWER_WORK)/$$corner.tsv \
	    openroad -exit -no_init -no_splash -threads $(CHECK_THREADS) scripts/clock_power.tcl > $(CLOCK_POWER_WORK)/$$corner.log 2>&1; \
	  status=$$?; \
	  grep -E '^(MISS|clock-power)' $(CLOCK_POWER_WORK)/$$corner.log; \
	  [ $$status -eq 0 ] && grep -q "^clock-power $$corner: clock network" $(CLOCK_POWER_WORK)/$$corner.log || exit 1; \
	done
	python3 scripts/clock_power_table.py $(CLOCK_POWER_WORK)/TT.tsv --slow $(CLOCK_POWER_WORK)/SS.tsv | tee $(CLOCK_POWER_WORK)/table.txt

.PHONY: butterfly-equivalence half-select-equivalence

# the butterfly against release 1.0 at both TAKES_PRODUCT values, about a
# minute of model checking each, then the same check on a faulty copy
butterfly-equivalence:
	scripts/butterfly_equivalence.sh
	tests/bad/butterfly_equivalence_bad.sh

.PHONY: write-mask-proof

# every compute write at B = 4 writes a whole word, a few seconds of
# induction, then the same proof on a sequencer that writes a lone half-word
write-mask-proof:
	scripts/write_mask_proof.sh
	tests/bad/write_mask_proof_bad.sh

# cdeq_engine and pass_sequencer with the half select copies against release
# 1.1 at both BUTTERFLIES values, about twenty seconds of induction, then the
# same check on a faulty copy
half-select-equivalence:
	scripts/half_select_equivalence.sh
	tests/bad/half_select_equivalence_bad.sh

PIN_WINDOW_WORK ?= $(CHECK_WORK)/pin-window
PIN_WINDOW_JOBS ?= 3

.PHONY: pin-window

# one openroad session for each mode and corner, each with a second one of its
# own for the ideal pins
pin-window:
	@mkdir -p $(PIN_WINDOW_WORK)
	@status=0; \
	for mode in func shift; do for corner in SS TT FF; do echo $$mode $$corner; done; done | \
	  xargs -L 1 -P $(PIN_WINDOW_JOBS) sh -c 'PIN_WINDOW_SIGNOFF_DIR=$(SIGNOFF_DIR) PIN_WINDOW_MODE=$$0 PIN_WINDOW_CORNER=$$1 \
	    PIN_WINDOW_WORK=$(PIN_WINDOW_WORK) openroad -exit -no_init -no_splash -threads $(CHECK_THREADS) scripts/pin_window.tcl \
	    > $(CHECK_WORK)/pin-window-$$0-$$1.log 2>&1' || status=1; \
	for mode in func shift; do for corner in SS TT FF; do \
	  log=$(CHECK_WORK)/pin-window-$$mode-$$corner.log; \
	  grep -E '^(MISS|clock pins|crossing|pin-window)' $$log || status=1; \
	  grep -q "^pin-window $$mode $$corner: PASS" $$log || status=1; \
	done; done; \
	exit $$status

HOLD_DB ?= 6_final.odb

.PHONY: hold-buffers

# hold buffers of a flow database by path class; HOLD_REPAIR_MARGIN set runs
# the flow's repair first, on a tree-stage database saved before it
hold-buffers:
	HOLD_DB=$(HOLD_DB) $(if $(HOLD_REPAIR_MARGIN),HOLD_REPAIR_MARGIN=$(HOLD_REPAIR_MARGIN)) $(call flow_orfs,$(LAYOUT_DONT_USE)) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/hold_buffers.tcl RUN_LOG_NAME_STEM=hold_buffers_$(basename $(HOLD_DB))
