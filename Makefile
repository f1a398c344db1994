# ----------------------------------------------------------------------------
# Makefile  Build, check and sign-off targets of the tiering engine
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/tiering_engine.toml
SIGNOFF_OUT    := build/signoff

.PHONY: all ci bench function model unit signoff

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
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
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
