# ----------------------------------------------------------------------------
# Makefile.eco  Sources and function checks of the late-change ECO
# ----------------------------------------------------------------------------
# Included by the top Makefile and run from the project root.

ECO_CONFIG  := signoff/tiering_engine_eco.toml
ECO_BUILD   := build/eco
ECO_SOURCES := $(ECO_BUILD)/src
ECO_PATCHES := eco/counter_bank.patch eco/reference_model.patch eco/tiering_engine_tb.patch
ECO_INPUTS   = $(sort $(wildcard rtl/*.sv tb/*.sv)) $(ECO_PATCHES) eco/Makefile.eco

# Keys of eco/design.json that must follow design.json, with the copy's
# paths and the late change's own run
ECO_DESIGN_KEYS := {top, files, inc, clocks, reset, more_resets, bench, model, macros}
ECO_DESIGN_FROM := .files |= map("$(ECO_SOURCES)/" + .) \
  | .bench.files |= map("$(ECO_SOURCES)/" + .) \
  | .model = "$(ECO_SOURCES)/" + .model \
  | .bench.plusargs += ["+test=late_change"]

.PHONY: eco-check eco-sources bench-eco function-eco

# ----------------------------------------------------------------------------
# Patches against the working tree
# ----------------------------------------------------------------------------
# No fuzz is allowed, so a hunk whose context has changed fails here rather
# than landing beside the lines it was written for.
eco-check:
	@mkdir -p $(ECO_BUILD)
	@for patch_file in $(ECO_PATCHES); do \
	  if ! patch -p1 -F0 -N -s --dry-run -r - < $$patch_file > /dev/null; then \
	    echo "eco-check: $$patch_file no longer applies to the working tree;" \
	         "make it again with diff -u from the current file"; \
	    exit 1; \
	  fi; \
	done
	@jq -S '$(ECO_DESIGN_FROM) | $(ECO_DESIGN_KEYS)' design.json > $(ECO_BUILD)/design.expected \
	  || { echo "eco-check: design.json could not be read"; exit 1; }
	@jq -S '$(ECO_DESIGN_KEYS)' eco/design.json > $(ECO_BUILD)/design.found \
	  || { echo "eco-check: eco/design.json could not be read"; exit 1; }
	@diff -u $(ECO_BUILD)/design.expected $(ECO_BUILD)/design.found \
	  || { echo "eco-check: eco/design.json no longer follows design.json"; exit 1; }
	@echo "eco-check: every patch applies and eco/design.json follows design.json"

# ----------------------------------------------------------------------------
# Patched copy of the RTL and testbench
# ----------------------------------------------------------------------------
# The stamp holds the digest of every input, so the copy is made again when
# a source or patch changes in content, and a touched file costs nothing.
eco-sources: eco-check
	@sha256sum $(ECO_INPUTS) > $(ECO_BUILD)/inputs.sha256.new
	@if cmp -s $(ECO_BUILD)/inputs.sha256.new $(ECO_BUILD)/inputs.sha256 && test -d $(ECO_SOURCES); then \
	  rm $(ECO_BUILD)/inputs.sha256.new; \
	  echo "eco-sources: $(ECO_SOURCES) is up to date"; \
	else \
	  rm -rf $(ECO_SOURCES).new && mkdir -p $(ECO_SOURCES).new && \
	  cp -r rtl tb $(ECO_SOURCES).new/ && \
	  for patch_file in $(ECO_PATCHES); do \
	    patch -d $(ECO_SOURCES).new -p1 -F0 -N -s -r - --no-backup-if-mismatch < $$patch_file || exit 1; \
	  done && \
	  rm -rf $(ECO_SOURCES) && mv $(ECO_SOURCES).new $(ECO_SOURCES) && \
	  mv $(ECO_BUILD)/inputs.sha256.new $(ECO_BUILD)/inputs.sha256 && \
	  echo "eco-sources: $(ECO_SOURCES) made from rtl/, tb/ and $(words $(ECO_PATCHES)) patches"; \
	fi

# ----------------------------------------------------------------------------
# Function of the ECO design
# ----------------------------------------------------------------------------
bench-eco: eco-sources
	signoff run $(ECO_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench-eco

function-eco: eco-sources
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j 4 \
	  --out $(SIGNOFF_OUT)/function-eco
