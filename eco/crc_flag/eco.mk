# CRC failure flag ECO: release 1.1's patched copy, patched again

CRC_DIR      := eco/crc_flag
CRC_BUILD    := build/eco/crc_flag
CRC_SRC      := $(CRC_BUILD)/src
CRC_PATCHES  := $(CRC_DIR)/rtl.patch $(CRC_DIR)/model.patch $(CRC_DIR)/bench.patch
CRC_DESIGN   := $(CRC_BUILD)/design.json
CRC_CONFIG   := signoff/tornio_pdec_crc_flag.toml
CRC_SUM      := $(CRC_BUILD)/inputs.sha256

.PHONY: crc-src crc-model-test crc-bench crc-mutants crc-faults

# Rebuild the copy when the content of an input changes, release 1.1's copy
# included
crc-src: eco-src
	@mkdir -p $(CRC_BUILD)
	@sha256sum $(CRC_PATCHES) $(CRC_DIR)/design.py $(ECO_SUM) > $(CRC_SUM).new.$$$$; \
	  if cmp -s $(CRC_SUM).new.$$$$ $(CRC_SUM); then rm $(CRC_SUM).new.$$$$; else mv $(CRC_SUM).new.$$$$ $(CRC_SUM); fi
	@$(MAKE) --no-print-directory $(CRC_DESIGN)

# Copy release 1.1's patched sources, apply the patches and point a design
# file into the copy
$(CRC_DESIGN): $(CRC_SUM)
	rm -rf $(CRC_SRC)
	cp -r $(ECO_SRC) $(CRC_SRC)
	@for p in $(CRC_PATCHES); do \
	  echo "crc-src: applying $$p"; \
	  patch -p1 --no-backup-if-mismatch --forward -s -d $(CRC_SRC) < $$p || exit 1; \
	done
	python3 $(CRC_DIR)/design.py $(ECO_DESIGN) $(ECO_SRC) $(CRC_SRC) $@

crc-model-test: crc-src
	python3 $(CRC_SRC)/model/test_model.py

crc-bench: crc-src
	signoff run $(CRC_CONFIG) --only design,bench,coverage -j $(THREADS) --out $(CURDIR)/build/signoff-runs/crc-bench

crc-mutants: crc-src
	signoff run $(CRC_CONFIG) --only mutants -j $(THREADS) --out $(CURDIR)/build/signoff-runs/crc-mutants

# Plant each hand-made fault of the flag in a copy of the project and run
# the bench there; sign-off lists them under [[fault]]
crc-faults: crc-src
	signoff run $(CRC_CONFIG) --only faults -j $(THREADS) --out $(CURDIR)/build/signoff-runs/crc-faults
