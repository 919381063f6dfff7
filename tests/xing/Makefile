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

# rx reset cases at ENGINES 4 and the nominal clocks, with the rx_req path
# into its synchronizer late by each delay in ps. The rx phases are odd and
# step through one 952 ps core period in 20 points.
RX_REQ_DELAYS ?= 400 100
RX_PHASES     := $(shell for k in $$(seq 0 19); do echo $$((1237 + 2 * (k * 952 / 40))); done)

.PHONY: all xing rx-reset lib clean FORCE

all: lib xing rx-reset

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

# A run that fails is counted, and the target fails after every delay has
# run, so that one call gives the count of each.
rx-reset: $(BUILD)/e4/Vtb_xing
	@failed=0; for case in returned drops; do for delay in $(RX_REQ_DELAYS); do \
	  symptom=0; bad=0; first=""; \
	  for phase in $(RX_PHASES); do \
	    log=$(BUILD)/e4.$$case.$$delay.$$phase.log; \
	    $(BUILD)/e4/Vtb_xing +case=$$case +rx_req_delay=$$delay +rx_phase=$$phase > $$log 2>&1; \
	    grep -qE 'offered after the rx reset|drop pulse after the rx reset' $$log && symptom=$$((symptom + 1)); \
	    grep -q '^PASS' $$log || { bad=$$((bad + 1)); [ -n "$$first" ] || first=$$(grep -m1 ERROR $$log); }; \
	  done; \
	  if [ $$bad -eq 0 ]; then result=PASS; else result=FAIL; failed=$$((failed + 1)); fi; \
	  echo "$$result engines 4 rx reset $$case, rx_req $$delay ps late: $$symptom of $(words $(RX_PHASES)) phases offer a unit or pulse a drop after the reset, $$bad fail"; \
	  [ -z "$$first" ] || echo "  $$first"; \
	done; done; [ $$failed -eq 0 ]

$(BUILD)/lib/Vtb_lib: tb_lib.sv $(LIB_RTL) $(ICG_MODEL) $(BUILD)/rtl_root
	@mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) --top-module tb_lib --Mdir $(BUILD)/lib -o Vtb_lib tb_lib.sv $(LIB_RTL) $(ICG_MODEL)

lib: $(BUILD)/lib/Vtb_lib
	@$(BUILD)/lib/Vtb_lib > $(BUILD)/lib.log; grep -q '^PASS' $(BUILD)/lib.log || { cat $(BUILD)/lib.log; exit 1; }
	@echo "PASS library"

clean:
	rm -rf $(BUILD)/e4 $(BUILD)/e2 $(BUILD)/lib
