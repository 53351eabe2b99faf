# PROJECT CHECKS
# Each check-NAME runs one script, and each check-NAME-bad passes only when
# that script refuses its bad input for the expected reason.
CHECKS_OUT := build/checks
CHECK_NAMES := scan reset-x physical stage-slack threshold latency-gates views liberty-flat fanout hist-gating shift-clocks

.PHONY: checks $(foreach name,$(CHECK_NAMES),check-$(name) check-$(name)-bad)

# Every check and its bad case run even after a failure, and the summary counts them
checks:
	@passed=0; failed=0; \
	for target in $(foreach name,$(CHECK_NAMES),check-$(name) check-$(name)-bad); do \
	  echo "== $$target"; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "checks: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Pass $(2) only when the command $(1) fails with a line matching $(4) in its output $(3)
define expect_refusal
@mkdir -p $(dir $(3))
@if $(1) > $(3) 2>&1; then cat $(3); echo "FAIL $(2): the bad input passed"; exit 1; fi
@grep -qE '$(4)' $(3) || { cat $(3); echo "FAIL $(2): refused for another reason"; exit 1; }
@grep -E '$(4)' $(3) | head -3
@echo "PASS $(2): the bad input was refused"
endef

# SCAN SHIFT
check-scan:
	@OUT=$(CHECKS_OUT)/scan scripts/check_scan.sh

check-scan-bad:
	@mkdir -p $(CHECKS_OUT)/scan_bad
	@python3 scripts/scan_swap_case.py build/flow/scan_stitch/scan_chains.txt tests/cases/checks_scan/swap.txt \
	  $(CHECKS_OUT)/scan_bad/scan_chains.txt
	$(call expect_refusal,OUT=$(CHECKS_OUT)/scan_bad CHAINS=$(CHECKS_OUT)/scan_bad/scan_chains.txt scripts/check_scan.sh,scan swapped links,$(CHECKS_OUT)/scan_bad/check.log,^chain 3 position 10[01] )

# FOUR-STATE RESET
check-reset-x:
	@OUT=$(CHECKS_OUT)/reset_x scripts/check_reset_x.sh

check-reset-x-bad:
	$(call expect_refusal,OUT=$(CHECKS_OUT)/reset_x_bad OVERRIDE=tests/cases/checks_reset_x scripts/check_reset_x.sh,reset X without reset,$(CHECKS_OUT)/reset_x_bad/check.log,^FAIL reset X: [0-9]+ of [0-9]+ samples X or Z)

# SLVT SHARE, UTILISATION, DIE SHAPE AND M7 BANDS
check-physical:
	@OUT=$(CHECKS_OUT)/physical scripts/check_physical.sh

check-physical-bad:
	$(call expect_refusal,OUT=$(CHECKS_OUT)/physical_bad FLOORPLAN=tests/cases/checks_physical/bad.def LAYOUT=tests/cases/checks_physical/bad.def scripts/check_physical.sh,physical bad layout,$(CHECKS_OUT)/physical_bad/check.log,^FAIL (utilisation|die_aspect|die_outline|slvt_share|m7_bands|above_m7):)
	@for rule in utilisation die_aspect die_outline slvt_share m7_bands above_m7; do \
	  grep -q "^FAIL $$rule:" $(CHECKS_OUT)/physical_bad/check.log || { echo "FAIL physical bad layout: $$rule was not refused"; exit 1; }; \
	done

# STAGE SLACK
check-stage-slack:
	@OUT=$(CHECKS_OUT)/stage_slack scripts/check_stage_slack.sh

check-stage-slack-bad:
	$(call expect_refusal,OUT=$(CHECKS_OUT)/stage_slack_bad CHECK_DB=build/flow/detail_place/detail_place.odb CHECK_SPEF=tests/cases/checks_stage_slack/broken_parasitics.txt scripts/check_stage_slack.sh,stage slack broken parasitics,$(CHECKS_OUT)/stage_slack_bad/check.log,broken_parasitics.txt line [0-9]+. syntax error)

# THRESHOLD RESPONSE
check-threshold:
	@OUT=$(CHECKS_OUT)/threshold scripts/check_threshold.sh

check-threshold-bad:
	$(call expect_refusal,OUT=$(CHECKS_OUT)/threshold_bad PAIR=tests/cases/checks_threshold/cfr_threshold_pair.sv scripts/check_threshold.sh,threshold one cycle late,$(CHECKS_OUT)/threshold_bad/check.log,failed assertion)

# LATENCY ON THE FINAL NETLIST
check-latency-gates:
	@scripts/check_latency_gates.py

check-latency-gates-bad:
	$(call expect_refusal,REPORT=tests/cases/checks_latency/report.json NETLISTS= scripts/check_latency_gates.py,latency gates failed run,$(CHECKS_OUT)/latency_bad/check.log,^FAIL latency gates: final/test=latency.offset=3 is fail)

# LIBERTY AGAINST THE BLOCK, LEF AGAINST THE PIN PLAN
check-views:
	@OUT=$(CHECKS_OUT)/views scripts/check_views.sh

check-views-bad:
	@python3 scripts/views_bad_case.py build/views tests/cases/checks_views/edits.txt $(CHECKS_OUT)/views_bad/views
	$(call expect_refusal,OUT=$(CHECKS_OUT)/views_bad VIEWS=$(CHECKS_OUT)/views_bad/views scripts/check_views.sh,views edited model and abstract,$(CHECKS_OUT)/views_bad/check.log,^FAIL (liberty ss: duc_i0.7. setup|lef: pin dac_valid))
	@for reason in 'liberty ss: duc_i0.7. setup' 'lef: pin dac_valid'; do \
	  grep -qE "^FAIL $$reason" $(CHECKS_OUT)/views_bad/check.log || { echo "FAIL views edited model and abstract: $$reason was not refused"; exit 1; }; \
	done

# LIBERTY MODELS AGAINST FLAT TIMING
check-liberty-flat:
	@OUT=$(CHECKS_OUT)/liberty_flat scripts/check_liberty_flat.sh

check-liberty-flat-bad:
	@python3 scripts/liberty_flat_bad.py $(VIEWS) tests/cases/checks_liberty_flat/edits.txt $(CHECKS_OUT)/liberty_flat_bad/views
	$(call expect_refusal,OUT=$(CHECKS_OUT)/liberty_flat_bad VIEWS=$(CHECKS_OUT)/liberty_flat_bad/views scripts/check_liberty_flat.sh,liberty flat edited models,$(CHECKS_OUT)/liberty_flat_bad/check.log,^FAIL liberty flat (ss setup: capture_dac_valid|ff hold: launch_duc_i1_3) .* optimistic)
	@for reason in 'ss setup: capture_dac_valid .* optimistic' 'ff hold: launch_duc_i1_3 .* optimistic'; do \
	  grep -qE "^FAIL liberty flat $$reason" $(CHECKS_OUT)/liberty_flat_bad/check.log || { echo "FAIL liberty flat edited models: $$reason was not refused"; exit 1; }; \
	done

# HIGH-FANOUT REGISTERS
check-fanout:
	@OUT=$(CHECKS_OUT)/fanout scripts/check_fanout.sh

check-fanout-bad:
	@mkdir -p $(CHECKS_OUT)/fanout_bad
	@grep -v -F -f tests/cases/checks_fanout/removed_entry.txt scripts/fanout_function.txt > $(CHECKS_OUT)/fanout_bad/function.txt; \
	  ! cmp -s scripts/fanout_function.txt $(CHECKS_OUT)/fanout_bad/function.txt || { echo "FAIL fanout seed table not listed: no entry removed"; exit 1; }
	$(call expect_refusal,OUT=$(CHECKS_OUT)/fanout_bad FANOUT_FUNCTION=$(CHECKS_OUT)/fanout_bad/function.txt scripts/check_fanout.sh,fanout seed table not listed,$(CHECKS_OUT)/fanout_bad/check.log,^FAIL fanout: u_clipper.u_rsqrt.clp_s3_seed_index.[0-9]+. pays to clone)

# GATED REGISTER-FILE CLOCKS
# The histogram unit bench, and its refusal of a gate enabled one cycle late
# or always; run.sh checks each refusal's reason itself
check-hist-gating:
	@BUILD=$(CURDIR)/$(CHECKS_OUT)/hist_gating tb/unit/histograms/run.sh

check-hist-gating-bad:
	@BUILD=$(CURDIR)/$(CHECKS_OUT)/hist_gating_bad tb/unit/histograms/run.sh --bad

# SHIFT-MODE CLOCKS
# The shift constraints in plain OpenSTA clock every register, the gated ones
# included. The bad cases hold scan_en at the gates' test enables too, and
# cut one gate's test enable off scan_en.
check-shift-clocks:
	@OUT=$(CHECKS_OUT)/shift_clocks scripts/check_shift_clocks.sh

check-shift-clocks-bad:
	$(call expect_refusal,OUT=$(CHECKS_OUT)/shift_clocks_bad EXTRA_SDC=tests/cases/checks_shift_clocks/gates_held.sdc scripts/check_shift_clocks.sh,shift clocks with the gates held,$(CHECKS_OUT)/shift_clocks_bad/check.log,^FAIL shift clocks: [1-9][0-9]* register clock pins without a clock arrival)
	$(call expect_refusal,OUT=$(CHECKS_OUT)/shift_clocks_cut CUT_GATE_TEST_PIN=1 scripts/check_shift_clocks.sh,shift clocks with a gate cut off scan_en,$(CHECKS_OUT)/shift_clocks_cut/check.log,scan_en reaches 19 of the 20 clock gates)

# RELEASE 1.3 ECO
# The same checks on the ECO's final netlist, database, views and sign-off
# report, and on its patched sources. The bad cases test the scripts rather
# than the layout, so they run on release 1.2's inputs only, under make checks;
# the swapped scan links alone are cut again from the ECO's new chain list.
ECO_CHECKS_OUT ?= build/checks_eco
ECO_CHECK_SRC ?= build/peak_irq/src
ECO_CHECK_FLOW ?= build/peak_irq/flow
ECO_CHECK_VIEWS ?= build/peak_irq/views
ECO_CHECK_SIGNOFF ?= build/signoff/eco
ECO_CHECK_FINAL = $(ECO_CHECK_FLOW)/final

# The ECO places its cells in release 1.2's die and has no floorplan stage of
# its own, so the floorplan rules judge the floorplan it inherits.
ECO_CHECK_FLOORPLAN ?= build/flow/floorplan/floorplan.odb

ECO_CHECK_TARGETS := $(foreach name,$(CHECK_NAMES),check-eco-$(name)) check-eco-scan-bad check-eco-except check-eco-except-bad check-eco-lef check-eco-lef-bad

.PHONY: checks-eco $(ECO_CHECK_TARGETS)

checks-eco:
	@passed=0; failed=0; \
	for target in $(ECO_CHECK_TARGETS); do \
	  echo "== $$target"; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "checks-eco: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The chain list is the one the ECO wrote with its new flops in it
check-eco-scan:
	@OUT=$(ECO_CHECKS_OUT)/scan FLOW=$(ECO_CHECK_FLOW) NETLIST=$(ECO_CHECK_FINAL)/final.v \
	  CHAINS=$(ECO_CHECK_FLOW)/eco_cells/scan_chains.txt MODELS=$(ECO_CHECK_SRC)/tb/models scripts/check_scan.sh

check-eco-scan-bad:
	@mkdir -p $(ECO_CHECKS_OUT)/scan_bad
	@python3 scripts/scan_swap_case.py $(ECO_CHECK_FLOW)/eco_cells/scan_chains.txt tests/cases/checks_scan/swap.txt \
	  $(ECO_CHECKS_OUT)/scan_bad/scan_chains.txt
	$(call expect_refusal,OUT=$(ECO_CHECKS_OUT)/scan_bad NETLIST=$(ECO_CHECK_FINAL)/final.v CHAINS=$(ECO_CHECKS_OUT)/scan_bad/scan_chains.txt MODELS=$(ECO_CHECK_SRC)/tb/models scripts/check_scan.sh,scan swapped links in the ECO,$(ECO_CHECKS_OUT)/scan_bad/check.log,^chain 3 position 10[01] )

check-eco-reset-x:
	@OUT=$(ECO_CHECKS_OUT)/reset_x RTL=$(ECO_CHECK_SRC)/rtl MODELS=$(ECO_CHECK_SRC)/tb/models scripts/check_reset_x.sh

check-eco-physical:
	@OUT=$(ECO_CHECKS_OUT)/physical FLOW=$(ECO_CHECK_FLOW) FLOORPLAN=$(ECO_CHECK_FLOORPLAN) \
	  LAYOUT=$(ECO_CHECK_FINAL)/final.odb scripts/check_physical.sh

# The final stage's SPEF; release 1.2's differs from sign-off's slow-corner
# one only in its date line
check-eco-stage-slack:
	@OUT=$(ECO_CHECKS_OUT)/stage_slack FLOW=$(ECO_CHECK_FLOW) SIGNOFF=$(ECO_CHECK_SIGNOFF) \
	  CHECK_DB=$(ECO_CHECK_FINAL)/final.odb CHECK_SPEF=$(ECO_CHECK_FINAL)/final.spef scripts/check_stage_slack.sh

# The patched copy of the threshold unit and its parents, unchanged by the ECO
check-eco-threshold:
	@OUT=$(ECO_CHECKS_OUT)/threshold RTL=$(ECO_CHECK_SRC)/rtl scripts/check_threshold.sh

check-eco-latency-gates:
	@REPORT=$(ECO_CHECK_SIGNOFF)/report.json NETLISTS="$(ECO_CHECK_FINAL)/final.v $(ECO_CHECK_FINAL)/final.odb" \
	  LATENCY_RUNS="test=latency,offset=0,cases= test=latency,offset=3,cases=" scripts/check_latency_gates.py

check-eco-views:
	@OUT=$(ECO_CHECKS_OUT)/views FLOW=$(ECO_CHECK_FLOW) VIEWS=$(ECO_CHECK_VIEWS) DB=$(ECO_CHECK_FINAL)/final.odb \
	  scripts/check_views.sh

check-eco-liberty-flat:
	@OUT=$(ECO_CHECKS_OUT)/liberty_flat VIEWS=$(ECO_CHECK_VIEWS) SPEF=$(ECO_CHECK_VIEWS)/cutter_cfr.spef \
	  scripts/check_liberty_flat.sh

# The ECO has no placed database ahead of its clock tree, so the rules judge
# its final one. They were set for placement with ideal clocks, and release
# 1.2's own final database already fails them on three histogram registers
# (hist_s2_sel_s3 of u_post_hist0, hist_s2_sel_bank1 and rd_s1_bin[0] of
# u_post_hist1). Those are start cells, which the ECO may not clone, so only
# the registers that the ECO changes or adds are judged; the table shows the
# rest with status "start".
ECO_FANOUT_JUDGE := ^u_regs[.](resp_rdata|irq_status|irq_mask|irq|peak_event|peak_count)([[]|$$)
check-eco-fanout:
	@OUT=$(ECO_CHECKS_OUT)/fanout FLOW=$(ECO_CHECK_FLOW) CHECK_DB=$(ECO_CHECK_FINAL)/final.odb \
	  FANOUT_JUDGE='$(ECO_FANOUT_JUDGE)' FANOUT_FUNCTION=scripts/fanout_function.txt scripts/check_fanout.sh

# The generated except list of the ECO's [frozen] table names exactly the
# cells that the ECO stage removed; the bad case adds a removal that the
# list lacks
check-eco-except:
	@python3 eco/peak_irq/frozen_except.py check $(ECO_CHECK_FLOW)/eco_cells/removed_cells.txt signoff/cutter_cfr_eco.toml

check-eco-except-bad:
	@mkdir -p $(ECO_CHECKS_OUT)/except_bad
	@cat $(ECO_CHECK_FLOW)/eco_cells/removed_cells.txt tests/cases/checks_except/extra_removed.txt > $(ECO_CHECKS_OUT)/except_bad/removed_cells.txt
	$(call expect_refusal,python3 eco/peak_irq/frozen_except.py check $(ECO_CHECKS_OUT)/except_bad/removed_cells.txt signoff/cutter_cfr_eco.toml,frozen except with an unlisted removal,$(ECO_CHECKS_OUT)/except_bad/check.log,1 removed cells not listed)

# The chip keeps release 1.2's floorplan: the ECO'd block's LEF has its
# header, pins and supply-layer obstructions; the bad case moves a pin
check-eco-lef:
	@python3 scripts/lef_match.py $(VIEWS)/cutter_cfr.lef $(ECO_CHECK_VIEWS)/cutter_cfr.lef

check-eco-lef-bad:
	@python3 scripts/views_bad_case.py $(ECO_CHECK_VIEWS) tests/cases/checks_views/edits.txt $(ECO_CHECKS_OUT)/lef_bad/views
	$(call expect_refusal,python3 scripts/lef_match.py $(VIEWS)/cutter_cfr.lef $(ECO_CHECKS_OUT)/lef_bad/views/cutter_cfr.lef,lef match moved pin,$(ECO_CHECKS_OUT)/lef_bad/check.log,^FAIL lef match: pin dac_valid differs)

check-eco-shift-clocks:
	@OUT=$(ECO_CHECKS_OUT)/shift_clocks CHECK_DB=$(ECO_CHECK_FINAL)/final.odb CHECK_SPEF=$(ECO_CHECK_FINAL)/final.spef \
	  scripts/check_shift_clocks.sh

check-eco-hist-gating:
	@BUILD=$(CURDIR)/$(ECO_CHECKS_OUT)/hist_gating RTL=$(ECO_CHECK_SRC)/rtl tb/unit/histograms/run.sh

# POWER BY UNIT AND KIND
POWER_TSV ?= $(SIGNOFF_OUT)/power/instances.tsv
POWER_ODB ?= $(SIGNOFF_OUT)/layout/final.odb
POWER_REPORT ?= $(SIGNOFF_OUT)/report.json
POWER_ACTIVITY ?= $(SIGNOFF_OUT)/activity/activity.tcl
POWER_OUT ?= build/reports/power_breakdown

.PHONY: power-breakdown
power-breakdown:
	@mkdir -p $(POWER_OUT)
	@python3 scripts/power_breakdown.py --tsv $(POWER_TSV) --odb $(POWER_ODB) --out $(POWER_OUT) \
	  $(if $(POWER_REPORT),--report $(POWER_REPORT)) $(if $(POWER_ACTIVITY),--activity $(POWER_ACTIVITY)) \
	  --openroad "openroad -no_init -no_splash -exit -threads $(THREADS)" > $(POWER_OUT)/power_breakdown.log 2>&1; \
	  status=$$?; cat $(POWER_OUT)/power_breakdown.log; exit $$status
