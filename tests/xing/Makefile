# ============================================================================
# Makefile  Crossing and library tests
# ============================================================================

ROOT      := $(abspath ../..)
BUILD     := $(ROOT)/build/xing
VERILATOR ?= verilator
THREADS   := 1
ICG_MODEL := $(ROOT)/tests/models/icg_cell.v

XING_RTL := $(ROOT)/rtl/chan/sova_xing.v \
            $(ROOT)/rtl/chan/sova_xing_rst.v \
            $(ROOT)/rtl/chan/sova_xing_rx.v \
            $(ROOT)/rtl/chan/sova_xing_core.v \
            $(ROOT)/rtl/lib/sova_rf128x64.v \
            $(ROOT)/rtl/lib/sova_sync2.v \
            $(ROOT)/rtl/lib/sova_rst_sync.v \
            $(ROOT)/rtl/mem/regfile_model.v \
            $(ROOT)/rtl/mem/fakeregfile_128x64.v

VFLAGS := --binary --timing -j 4 --threads $(THREADS) -Wno-fatal -Wno-lint -Wno-style

# rx and core periods in ps: nominal, rx slower, rx faster than core
CLOCKS := 4004:952 10002:952 4004:6002 4004:20002

.PHONY: all xing lib clean

all: lib xing

$(BUILD)/e%/Vtb_xing: tb_xing.sv tb_xing_scenarios.svh $(XING_RTL)
	@mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) -GENGINES=$* -I. --top-module tb_xing --Mdir $(BUILD)/e$* -o Vtb_xing tb_xing.sv $(XING_RTL)

xing: $(BUILD)/e4/Vtb_xing $(BUILD)/e2/Vtb_xing
	@set -e; for engines in 4 2; do for clocks in $(CLOCKS); do \
	  rx=$${clocks%%:*}; core=$${clocks##*:}; \
	  $(BUILD)/e$$engines/Vtb_xing +rx_period=$$rx +core_period=$$core > $(BUILD)/e$$engines.$$rx.$$core.log; \
	  grep -q '^PASS' $(BUILD)/e$$engines.$$rx.$$core.log || { tail -30 $(BUILD)/e$$engines.$$rx.$$core.log; exit 1; }; \
	  echo "PASS engines $$engines rx $$rx ps core $$core ps"; \
	done; done

$(BUILD)/lib/Vtb_lib: tb_lib.sv $(ROOT)/rtl/lib/*.v $(ROOT)/rtl/mem/*.v $(ICG_MODEL)
	@mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) --top-module tb_lib --Mdir $(BUILD)/lib -o Vtb_lib tb_lib.sv $(ROOT)/rtl/lib/*.v $(ROOT)/rtl/mem/*.v $(ICG_MODEL)

lib: $(BUILD)/lib/Vtb_lib
	@$(BUILD)/lib/Vtb_lib > $(BUILD)/lib.log; grep -q '^PASS' $(BUILD)/lib.log || { cat $(BUILD)/lib.log; exit 1; }
	@echo "PASS library"

clean:
	rm -rf $(BUILD)/e4 $(BUILD)/e2 $(BUILD)/lib
