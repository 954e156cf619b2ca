# Unit benches

ROOT := $(abspath ../..)
UNIT_BUILD ?= $(ROOT)/build/unit
VERILATOR ?= verilator
THREADS ?= 2

.PHONY: ring-all ring-lint ring-stub ring-core

ring-all: ring-lint ring-stub ring-core

RING_RTL := \
	$(ROOT)/rtl/tornio_pdec.sv \
	$(ROOT)/rtl/pdec_clock_ctrl.sv \
	$(ROOT)/rtl/pdec_clock_mux.sv \
	$(ROOT)/rtl/pdec_delay_cell.sv \
	$(ROOT)/rtl/pdec_sync.sv \
	$(ROOT)/rtl/pdec_ring_node.sv \
	$(ROOT)/rtl/pdec_regs.sv

RING_CELLS := \
	$(ROOT)/tb/cells/HB4xp67_ASAP7_75t_SL.v \
	$(ROOT)/tb/cells/INVx1_ASAP7_75t_R.v \
	$(ROOT)/tb/cells/AO22x2_ASAP7_75t_R.v

RING_FLAGS := --binary --timing --timescale 1ns/1ps -j $(THREADS) \
	--no-sched-zero-delay -Wno-fatal -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY --top-module ring_tb

# Lint the ring and register RTL
ring-lint:
	@echo "ring-lint: verilator --lint-only -Wall"
	$(VERILATOR) --lint-only -Wall --top-module tornio_pdec ring_lint.vlt \
		$(RING_RTL) $(RING_CELLS) -v stub/pdec_core.sv

# Bench with the stand-in core
ring-stub:
	@echo "ring-stub: building"
	@mkdir -p $(UNIT_BUILD)
	$(VERILATOR) $(RING_FLAGS) -GSTUB_CORE=1 --Mdir $(UNIT_BUILD)/ring_stub \
		$(RING_RTL) $(RING_CELLS) stub/pdec_core.sv ring_tb.sv
	@echo "ring-stub: running"
	$(UNIT_BUILD)/ring_stub/Vring_tb

# Bench with the decoder core
ring-core:
	@test -f $(ROOT)/rtl/pdec_core.sv || { echo "ring-core: rtl/pdec_core.sv is missing"; exit 1; }
	@echo "ring-core: building"
	@mkdir -p $(UNIT_BUILD)
	$(VERILATOR) $(RING_FLAGS) -GSTUB_CORE=0 --Mdir $(UNIT_BUILD)/ring_core \
		$(wildcard $(ROOT)/rtl/pdec_pkg.sv) \
		$(filter-out %/pdec_pkg.sv,$(sort $(wildcard $(ROOT)/rtl/*.sv))) \
		$(sort $(wildcard $(ROOT)/rtl/models/*.sv) $(wildcard $(ROOT)/rtl/models/*.v)) \
		$(sort $(wildcard $(ROOT)/tb/cells/*.v)) ring_tb.sv
	@echo "ring-core: running"
	$(UNIT_BUILD)/ring_core/Vring_tb

# Core bench: every vector file in tests/cases at both array widths
CORE_CASES ?= $(sort $(wildcard $(ROOT)/tests/cases/*.memh))
CORE_ARGS ?= +stall=20 +gap=10
CORE_RTL := $(ROOT)/rtl/pdec_pkg.sv \
	$(filter-out $(RING_RTL) %/pdec_pkg.sv,$(sort $(wildcard $(ROOT)/rtl/pdec_*.sv))) \
	$(sort $(wildcard $(ROOT)/rtl/models/*.sv))
CORE_FLAGS := --binary --timing --timescale 1ns/1ps -j $(THREADS) -Wno-fatal -Wno-UNUSEDSIGNAL \
	--top-module pdec_core_tb

.PHONY: core core-lint core-p64 core-p32

core: core-lint core-p64 core-p32

core-lint:
	@echo "core-lint: verilator --lint-only -Wall at P = 64 and 32"
	$(VERILATOR) --lint-only -Wall --top-module pdec_core -GP=64 $(CORE_RTL) $(ROOT)/tb/cells/ICGx1_ASAP7_75t_R.v
	$(VERILATOR) --lint-only -Wall --top-module pdec_core -GP=32 $(CORE_RTL) $(ROOT)/tb/cells/ICGx1_ASAP7_75t_R.v

# build the bench at width $(1) and run every vector file through it
define core_bench
	@test -n "$(CORE_CASES)" || { echo "core-p$(1): no vector files in tests/cases"; exit 1; }
	@echo "core-p$(1): building"
	@mkdir -p $(UNIT_BUILD)
	$(VERILATOR) $(CORE_FLAGS) -GP=$(1) --Mdir $(UNIT_BUILD)/core_p$(1) \
		$(CORE_RTL) $(ROOT)/tb/cells/ICGx1_ASAP7_75t_R.v pdec_core_tb.sv
	@for f in $(CORE_CASES); do \
		echo "core-p$(1): running $$(basename $$f)"; \
		$(UNIT_BUILD)/core_p$(1)/Vpdec_core_tb +cases=$$f $(CORE_ARGS) || exit 1; \
	done
endef

core-p64:
	$(call core_bench,64)

core-p32:
	$(call core_bench,32)
