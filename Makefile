# ----------------------------------------------------------------------------
# Makefile  Build, check and sign-off targets of the tiering engine
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/tiering_engine.toml
SIGNOFF_OUT    := build/signoff

.PHONY: all ci bench function model unit signoff picture

all: place

include flow/Makefile.flow
include flow/Makefile.route
include flow/Makefile.views
include scripts/checks.mk
include eco/Makefile.eco
include flow/Makefile.eco

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 \
	  --out $(SIGNOFF_OUT)/function

# ----------------------------------------------------------------------------
# Swap protocol models, outside CI
# ----------------------------------------------------------------------------
model:
	$(MAKE) -C model model

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci:
	scripts/ci.sh

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# From a clean checkout this rebuilds everything to GDS, which takes hours.
# SIGNOFF_ARGS=--record renews runs/signoff.csv, and --release applies the
# release bars. signoff refuses the two together, so the record is written
# in a run of its own before the release run.
signoff:
	scripts/signoff.sh

# ----------------------------------------------------------------------------
# Unit tests
# ----------------------------------------------------------------------------
UNIT_BUILD := build/unit

unit:
	mkdir -p $(UNIT_BUILD)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module lookup_tb -Mdir $(UNIT_BUILD)/lookup \
	  rtl/tiering_pkg.sv rtl/remap_code_pkg.sv rtl/secded_encode.sv \
	  rtl/secded_decode.sv rtl/remap_ram.sv models/fakeram7_2048x39.sv \
	  rtl/remap_table.sv rtl/host_translate.sv tests/unit/lookup_tb.sv \
	  > $(UNIT_BUILD)/lookup_build.log 2>&1
	$(UNIT_BUILD)/lookup/Vlookup_tb +verilator+seed+1 > $(UNIT_BUILD)/lookup.log
	grep -x -e PASS -e 'FAIL.*' $(UNIT_BUILD)/lookup.log | tail -1 | grep -qx PASS

# ----------------------------------------------------------------------------
# Probe of counter reads against epoch ticks
# ----------------------------------------------------------------------------
# A measurement outside CI and sign-off, with no verdict: each run prints
# its reads and a summary line. The record Counter Reads at Epoch Ticks
# gives the figures of the runs below.
PROBE_BUILD   := build/probes
PROBE_SOURCES  = $(shell jq -r '.files[]' design.json) models/*.sv \
                 scripts/ICGx1_ASAP7_75t_R.sv scripts/BUFx2_ASAP7_75t_R.sv
PROBE_RUNS    := queue:+pattern=0 four_words:+pattern=1 hits:+pattern=2 \
                 stream:+stream=3000 starve:+stream=3000+starve \
                 across:+starve+across

.PHONY: probe-tick-read probe-fan-in

probe-tick-read:
	mkdir -p $(PROBE_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tick_read_probe -Mdir $(PROBE_BUILD)/tick_read \
	  $(PROBE_SOURCES) tests/probes/tick_read_probe.sv \
	  > $(PROBE_BUILD)/tick_read_build.log 2>&1 || { tail -20 $(PROBE_BUILD)/tick_read_build.log; exit 1; }
	@for run in $(PROBE_RUNS); do \
	  name=$${run%%:*}; arguments=$$(echo $${run#*:} | sed 's/+/ +/g'); \
	  $(PROBE_BUILD)/tick_read/Vtick_read_probe $$arguments > $(PROBE_BUILD)/$$name.log || exit 1; \
	  echo "$$name: $$(grep 'PROBE SUMMARY' $(PROBE_BUILD)/$$name.log)"; \
	  grep -q 'PROBE SUMMARY' $(PROBE_BUILD)/$$name.log || exit 1; \
	done

# Offer waits in counter_collect and halving starts in the banks under
# random traffic at the shortest epoch, also outside CI and sign-off with no
# verdict. The record Counter Fan-in Fairness gives the figures.
FAN_IN_SEEDS := 1 2 3 4 5 6 7 8

probe-fan-in:
	mkdir -p $(PROBE_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module fan_in_probe -Mdir $(PROBE_BUILD)/fan_in \
	  $(PROBE_SOURCES) tests/probes/fan_in_probe.sv \
	  > $(PROBE_BUILD)/fan_in_build.log 2>&1 || { tail -20 $(PROBE_BUILD)/fan_in_build.log; exit 1; }
	@for seed in $(FAN_IN_SEEDS); do \
	  $(PROBE_BUILD)/fan_in/Vfan_in_probe +seed=$$seed > $(PROBE_BUILD)/fan_in_$$seed.log || exit 1; \
	  grep 'PROBE SUMMARY' $(PROBE_BUILD)/fan_in_$$seed.log || exit 1; \
	done

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------
# runs/layout.png is generated by this target and committed with its
# generators, scripts/picture_boxes.tcl (database) and scripts/picture_draw.py
# (drawing). Like the checks, it never starts a flow stage. An empty
# PICTURE_GDS leaves the wires out, for a database before routing.
PICTURE_DB    ?= $(FLOW_BUILD)/6_final.odb
PICTURE_GDS   ?= $(FLOW_BUILD)/6_final.gds
PICTURE_PNG   ?= runs/layout.png
PICTURE_BUILD ?= build/picture

picture:
	@for input in $(PICTURE_DB) $(PICTURE_GDS); do \
	  test -r $$input || { echo "FAIL  $$input is missing"; exit 1; }; \
	done
	mkdir -p $(PICTURE_BUILD)
	PICTURE_DB=$(PICTURE_DB) PICTURE_BOXES=$(PICTURE_BUILD)/boxes.txt \
	  openroad -no_init -exit scripts/picture_boxes.tcl > $(PICTURE_BUILD)/boxes.log 2>&1 \
	  || { tail -5 $(PICTURE_BUILD)/boxes.log; exit 1; }
	klayout -zz -r scripts/picture_draw.py -rd boxes=$(PICTURE_BUILD)/boxes.txt \
	  -rd gds=$(PICTURE_GDS) -rd png=$(PICTURE_PNG)
