# ----------------------------------------------------------------------------
# Makefile  Build, check and sign-off targets of the tiering engine
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/tiering_engine.toml
SIGNOFF_OUT    := build/signoff

.PHONY: all ci bench function model

all: place

include flow/Makefile.flow

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j 4 \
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
