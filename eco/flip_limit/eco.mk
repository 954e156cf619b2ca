# Flip limit ECO: the release's sources patched in a copy

ECO_DIR      := eco/flip_limit
ECO_BUILD    := build/eco/flip_limit
ECO_SRC      := $(ECO_BUILD)/src
ECO_PATCHES  := $(ECO_DIR)/rtl.patch $(ECO_DIR)/model.patch $(ECO_DIR)/bench.patch
ECO_CASES    := $(wildcard $(ECO_DIR)/cases/*.memh)
ECO_DESIGN   := $(ECO_BUILD)/design.json
ECO_CONFIG   := signoff/tornio_pdec_flip_limit.toml
ECO_SUM      := $(ECO_BUILD)/inputs.sha256
ECO_SOURCES   = $(sort $(shell find rtl tb model tests -type f -not -name '*.pyc')) design.json

.PHONY: eco-src eco-model-test eco-cases eco-bench eco-mutants

# Rebuild the copy when the content of an input changes. The sums are rewritten only then, and the
# copy depends on the file that holds them. Each caller writes its own temporary file, because
# make signoff runs release 1.2's sign-off and release 1.3's build side by side, and both ask.
eco-src:
	@mkdir -p $(ECO_BUILD)
	@sha256sum $(ECO_PATCHES) $(ECO_CASES) $(ECO_DIR)/design.py $(ECO_SOURCES) > $(ECO_SUM).new.$$$$; \
	  if cmp -s $(ECO_SUM).new.$$$$ $(ECO_SUM); then rm $(ECO_SUM).new.$$$$; else mv $(ECO_SUM).new.$$$$ $(ECO_SUM); fi
	@$(MAKE) --no-print-directory $(ECO_DESIGN)

# Copy the release, apply the patches and point a design file into the copy
$(ECO_DESIGN): $(ECO_SUM)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/$(ECO_DIR)
	cp -r rtl tb model tests design.json $(ECO_SRC)/
	cp -r $(ECO_DIR)/cases $(ECO_SRC)/$(ECO_DIR)/
	@for p in $(ECO_PATCHES); do \
	  echo "eco-src: applying $$p"; \
	  patch -p1 --no-backup-if-mismatch --forward -s -d $(ECO_SRC) < $$p || exit 1; \
	done
	python3 $(ECO_DIR)/design.py $(ECO_SRC) $@

eco-model-test: eco-src
	python3 $(ECO_SRC)/model/test_model.py

# Regenerate the limit vectors with the patched generator, then commit them
eco-cases: eco-src
	python3 $(ECO_SRC)/model/gen_cases.py --set flip_limit --out $(CURDIR)/$(ECO_DIR)/cases

eco-bench: eco-src
	signoff run $(ECO_CONFIG) --only design,bench,coverage -j $(THREADS) --out $(CURDIR)/build/signoff-runs/eco-bench

eco-mutants: eco-src
	signoff run $(ECO_CONFIG) --only mutants -j $(THREADS) --out $(CURDIR)/build/signoff-runs/eco-mutants
