# ----------------------------------------------------------------------------
# checks.mk  Project checks beside the sign-off command
# ----------------------------------------------------------------------------
# Included by the top Makefile and run from the project root.

FLOW_BUILD      ?= build/flow
CHECKS_BUILD    ?= build/checks
CHECKS_DB       ?= $(FLOW_BUILD)/3_2_detail_place.odb
CHECKS_CHAINS   ?= $(FLOW_BUILD)/reports/scan_chains.txt
CHECKS_TREE     ?= optional
CHECKS_OPENROAD := openroad -no_init -exit
CHECKS_LOOP_SPEF ?= build/signoff/tiering_engine/parasitics/SS.spef

# Sign-off's FF parasitics belong to the final database only. Without them
# the parasitics are estimated or extracted as in the flow's stages.
HOLD_DB     ?= $(FLOW_BUILD)/6_final.odb
HOLD_SPEF   ?= $(if $(filter $(FLOW_BUILD)/6_final.odb,$(HOLD_DB)),$(wildcard build/signoff/tiering_engine/parasitics/FF.spef))
HOLD_STAGES ?= $(foreach stage,4_1_clock_tree 5_1_global_route 5_3_route_repair,$(FLOW_BUILD)/$(stage).odb)

# The clock report reads sign-off's parasitics with the final database
# only, and estimates or extracts those of any other. Sign-off's clock
# power is printed with any database, marked as of this one or another.
CLOCK_DB         ?= $(FLOW_BUILD)/6_final.odb
CLOCK_SPEF       ?= $(if $(filter $(FLOW_BUILD)/6_final.odb,$(CLOCK_DB)),$(wildcard $(foreach corner,SS FF TT,build/signoff/tiering_engine/parasitics/$(corner).spef)))
CLOCK_POWER_JSON ?= $(wildcard build/signoff/tiering_engine/report.json)

.PHONY: check-scan check-reset check-physical check-bank-loop check-bad-inputs hold-classes clock-report

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check-scan:
	SCAN_SIM_OUT=$(CHECKS_BUILD)/scan scripts/scan_shift_sim.sh $(CHECKS_DB) $(CHECKS_CHAINS)

check-reset:
	RESET_SIM_OUT=$(CHECKS_BUILD)/reset scripts/reset_sim.sh

check-physical:
	PHYSICAL_DB=$(CHECKS_DB) PHYSICAL_TREE=$(CHECKS_TREE) PHYSICAL_OUT=$(CHECKS_BUILD)/physical \
	  $(CHECKS_OPENROAD) scripts/check_physical.tcl

# The bank loop is timed on sign-off's slow-corner parasitics of the final
# layout, so it runs after sign-off.
check-bank-loop:
	LOOP_DB=$(CHECKS_DB) LOOP_SPEF=$(CHECKS_LOOP_SPEF) LOOP_OUT=$(CHECKS_BUILD)/bank_loop \
	  $(CHECKS_OPENROAD) scripts/check_bank_loop.tcl

# ----------------------------------------------------------------------------
# Hold repair cells by endpoint class
# ----------------------------------------------------------------------------
hold-classes:
	HOLD_DB=$(HOLD_DB) HOLD_SPEF=$(HOLD_SPEF) HOLD_STAGES="$(HOLD_STAGES)" \
	  HOLD_OUT=$(CHECKS_BUILD)/hold_classes openroad -no_init -threads 2 -exit scripts/hold_classes.tcl

# ----------------------------------------------------------------------------
# Clock network report
# ----------------------------------------------------------------------------
clock-report:
	CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF="$(CLOCK_SPEF)" CLOCK_POWER_JSON=$(CLOCK_POWER_JSON) \
	  CLOCK_OUT=$(CHECKS_BUILD)/clock_report openroad -no_init -threads 4 -exit scripts/clock_report.tcl

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Each check must fail on its bad input, and with its own failure line, so
# that a script that stops for another reason does not count.
BAD := $(CHECKS_BUILD)/bad

# $(1) case, $(2) failure line that must appear, $(3) command
define expect_failure
	@mkdir -p $(BAD)
	@if $(3) > $(BAD)/$(1).log 2>&1; then \
	  echo "FAIL  $(1) passed its bad input"; \
	  exit 1; \
	elif grep -q -E '$(2)' $(BAD)/$(1).log; then \
	  echo "pass  $(1) fails on its bad input"; \
	else \
	  tail -5 $(BAD)/$(1).log; \
	  echo "FAIL  $(1) failed without the line '$(2)'"; \
	  exit 1; \
	fi
endef

# Databases edited by the cases. They are made again on every run from
# CHECKS_DB as it stands, since a check must never start a flow stage.
$(BAD)/%.odb: tests/cases/%.tcl FORCE
	@mkdir -p $(BAD)
	CASE_DB=$(CHECKS_DB) CASE_OUT=$@ $(CHECKS_OPENROAD) $< > $(BAD)/$*.edit.log 2>&1 \
	  || { tail -5 $(BAD)/$*.edit.log; exit 1; }

# The skew, gate and SRAM clock cases need a clock tree, and the bank loop
# case a routed layout with its parasitics, so they run where the tree is
# required.
SKEW_CASE := $(if $(filter required,$(CHECKS_TREE)),$(BAD)/mgmt_clock_skewed.odb)
GATE_CASE := $(if $(filter required,$(CHECKS_TREE)),$(BAD)/clock_gate_held.odb)
SRAM_CASE := $(if $(filter required,$(CHECKS_TREE)),$(BAD)/sram_clock_late.odb)
LOOP_CASE := $(if $(filter required,$(CHECKS_TREE)),$(BAD)/bank_loop_slowed.odb)

check-bad-inputs: $(BAD)/scan_enable_open.odb $(BAD)/slvt_everywhere.odb $(BAD)/keepout_wire.odb \
    $(SKEW_CASE) $(GATE_CASE) $(SRAM_CASE) $(LOOP_CASE)
	$(call expect_failure,reset_sync_never_asserted,^FAIL  host_req_ready +unknown, \
	  RESET_SIM_OUT=$(BAD)/reset scripts/reset_sim.sh tests/cases/reset_sync_never_asserted.sv)
	$(call expect_failure,scan_enable_open,^FAIL  chain 3 , \
	  SCAN_SIM_OUT=$(BAD)/scan scripts/scan_shift_sim.sh $(BAD)/scan_enable_open.odb)
	$(call expect_failure,slvt_everywhere,^FAIL  SLVT share, \
	  PHYSICAL_DB=$(BAD)/slvt_everywhere.odb PHYSICAL_OUT=$(BAD)/physical \
	  $(CHECKS_OPENROAD) scripts/check_physical.tcl)
	$(call expect_failure,floorplan_settings_unparsed,^FAIL  .* does not parse, \
	  CHECK_SETTINGS=tests/cases/floorplan_settings_unparsed.tcl CHECK_DB=$(CHECKS_DB) \
	  CHECK_FLOORPLAN_DB=$(FLOW_BUILD)/2_1_floorplan.odb $(CHECKS_OPENROAD) scripts/check_floorplan.tcl)
	$(call expect_failure,keepout_wire,^FAIL  no M1 to M5 wire or via in the keep-out \(1 found\), \
	  CHECK_DB=$(BAD)/keepout_wire.odb \
	  CHECK_FLOORPLAN_DB=$(FLOW_BUILD)/2_1_floorplan.odb $(CHECKS_OPENROAD) scripts/check_floorplan.tcl)
	$(if $(SKEW_CASE),$(call expect_failure,mgmt_clock_skewed,^FAIL  func  SS mgmt_clk skew, \
	  PHYSICAL_DB=$(SKEW_CASE) PHYSICAL_TREE=required PHYSICAL_OUT=$(BAD)/physical \
	  $(CHECKS_OPENROAD) scripts/check_physical.tcl), \
	  @echo "note  mgmt_clock_skewed left out: CHECKS_TREE is not required")
	$(if $(GATE_CASE),$(call expect_failure,clock_gate_held,^FAIL  func  SS core_clk +every register clock pin has an arrival, \
	  PHYSICAL_DB=$(GATE_CASE) PHYSICAL_TREE=required PHYSICAL_OUT=$(BAD)/physical_gate \
	  $(CHECKS_OPENROAD) scripts/check_physical.tcl), \
	  @echo "note  clock_gate_held left out: CHECKS_TREE is not required")
	$(if $(SRAM_CASE),$(call expect_failure,sram_clock_late,^FAIL  func  FF SRAM copy\.staging_low\.macro +copy\.staging_\* +offset, \
	  PHYSICAL_DB=$(SRAM_CASE) PHYSICAL_TREE=required PHYSICAL_OUT=$(BAD)/physical_sram \
	  $(CHECKS_OPENROAD) scripts/check_physical.tcl), \
	  @echo "note  sram_clock_late left out: CHECKS_TREE is not required")
	$(if $(LOOP_CASE),$(call expect_failure,bank_loop_slowed,^FAIL  bank  3 held_data +worst setup slack, \
	  LOOP_DB=$(LOOP_CASE) LOOP_SPEF=$(CHECKS_LOOP_SPEF) LOOP_OUT=$(BAD)/bank_loop \
	  $(CHECKS_OPENROAD) scripts/check_bank_loop.tcl), \
	  @echo "note  bank_loop_slowed left out: CHECKS_TREE is not required")
	$(call expect_failure,hold_cells_absent,^FAIL  no hold cell , \
	  HOLD_DB=$(FLOW_BUILD)/3_2_detail_place.odb HOLD_OUT=$(BAD)/hold_classes \
	  openroad -no_init -threads 2 -exit scripts/hold_classes.tcl)
	$(call expect_failure,view_clock_to_output_late,^FAIL  FF fab_req_valid setup_(rise|fall) slack, \
	  sh -c "CASE_VIEWS=$(VIEWS_DIR) CASE_OUT=$(BAD)/views tclsh tests/cases/view_clock_to_output_late.tcl \
	  && CHECK_VIEWS_OUT=$(BAD)/check_views scripts/check_views.sh $(BAD)/views ff")
