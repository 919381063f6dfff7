# ============================================================================
# Makefile  Crossing and library tests
# ============================================================================

ROOT      := $(abspath ../..)
RTL_ROOT  ?= $(ROOT)
BUILD     := $(ROOT)/build/xing
VERILATOR ?= verilator
THREADS   := 1
ICG_MODEL := $(ROOT)/tests/models/icg_cell.v

RTL       := $(RTL_ROOT)/rtl
XING_RTL  := $(RTL)/chan/sova_xing.v \
             $(RTL)/chan/sova_xing_rst.v \
             $(RTL)/chan/sova_xing_rx.v \
             $(RTL)/chan/sova_xing_core.v \
             $(RTL)/lib/sova_rf128x64.v \
             $(RTL)/lib/sova_sync2.v \
             $(RTL)/lib/sova_rst_sync.v \
             $(RTL)/mem/regfile_model.v \
             $(RTL)/mem/fakeregfile_128x64.v
LIB_RTL   := $(wildcard $(RTL)/lib/*.v $(RTL)/mem/*.v)

VFLAGS := --binary --timing -j 4 --threads $(THREADS) -Wno-fatal -Wno-lint -Wno-style

# rx and core periods in ps: nominal, rx slower, rx faster than core
CLOCKS := 4004:952 10002:952 4004:6002 4004:20002

.PHONY: all xing lib clean FORCE

all: lib xing

# The benches are built again when RTL_ROOT names another tree, because the
# files of an older tree can carry older times than the binaries.
$(BUILD)/rtl_root: FORCE
	@mkdir -p $(BUILD)
	@echo '$(abspath $(RTL_ROOT))' | cmp -s - $@ || echo '$(abspath $(RTL_ROOT))' > $@

$(BUILD)/e%/Vtb_xing: tb_xing.sv tb_xing_scenarios.svh $(XING_RTL) $(BUILD)/rtl_root
	@mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) -GENGINES=$* -I. --top-module tb_xing --Mdir $(BUILD)/e$* -o Vtb_xing tb_xing.sv $(XING_RTL)

xing: $(BUILD)/e4/Vtb_xing $(BUILD)/e2/Vtb_xing
	@set -e; for engines in 4 2; do for clocks in $(CLOCKS); do \
	  rx=$${clocks%%:*}; core=$${clocks##*:}; \
	  $(BUILD)/e$$engines/Vtb_xing +rx_period=$$rx +core_period=$$core > $(BUILD)/e$$engines.$$rx.$$core.log; \
	  grep -q '^PASS' $(BUILD)/e$$engines.$$rx.$$core.log || { tail -30 $(BUILD)/e$$engines.$$rx.$$core.log; exit 1; }; \
	  echo "PASS engines $$engines rx $$rx ps core $$core ps"; \
	done; done

$(BUILD)/lib/Vtb_lib: tb_lib.sv $(LIB_RTL) $(ICG_MODEL) $(BUILD)/rtl_root
	@mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) --top-module tb_lib --Mdir $(BUILD)/lib -o Vtb_lib tb_lib.sv $(LIB_RTL) $(ICG_MODEL)

lib: $(BUILD)/lib/Vtb_lib
	@$(BUILD)/lib/Vtb_lib > $(BUILD)/lib.log; grep -q '^PASS' $(BUILD)/lib.log || { cat $(BUILD)/lib.log; exit 1; }
	@echo "PASS library"

clean:
	rm -rf $(BUILD)/e4 $(BUILD)/e2 $(BUILD)/lib
