# ============================================================================
# Makefile  Crossing and library tests
# ============================================================================

ROOT      := $(abspath ../..)
RTL_ROOT  ?= $(ROOT)
BUILD     := $(ROOT)/build/xing
VERILATOR ?= verilator
THREADS   := 1
JOBS      ?= 3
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
XING_TB   := tb_xing.sv tb_xing_bench.svh tb_xing_scenarios.svh

VFLAGS := --binary --timing -j $(JOBS) --threads $(THREADS) -Wno-fatal -Wno-lint -Wno-style

# rx and core periods in ps: nominal, rx slower, rx faster than core
CLOCKS := 4004:952 10002:952 4004:6002 4004:20002

# rx reset cases at ENGINES 4 and the nominal clocks, with the rx_req path
# into its synchronizer late by each delay in ps. The rx phases are odd and
# step through one 952 ps core period in 20 points.
RX_REQ_DELAYS ?= 400 100
RX_PHASES     := $(shell for k in $$(seq 0 19); do echo $$((1237 + 2 * (k * 952 / 40))); done)

# Split runs: registers and rx_req late on the write enables by the given
# ps, and a 1 for a first rx_req synchronizer stage that resolves a core
# cycle late. The rx edge that takes a unit's last word is placed at each
# phase in ps after a core edge. Capture delays apply where the RTL has
# registers that take the reset synchronizers' outputs.
SPLIT          := $(BUILD)/split
SPLIT_CASES    := 0:0:0 20:0:0 50:0:0 20:20:0 50:50:0 0:0:1 20:0:1 50:0:1
SPLIT_PHASES   := 159 477 793
CAPTURE_DELAYS := 0 10 20 30 40 50 60 70 80 90
SPLIT_RTL      := split_delay.sv $(SPLIT)/rtl/sova_xing_rx.v $(SPLIT)/rtl/sova_xing_rst.v \
                  $(filter-out %/sova_xing_rx.v %/sova_xing_rst.v,$(XING_RTL))

.PHONY: all xing rx-reset stray-sync rx-split lib clean FORCE

all: lib xing rx-reset stray-sync rx-split

# The benches are built again when RTL_ROOT names another tree, because the
# files of an older tree can carry older times than the binaries.
$(BUILD)/rtl_root: FORCE
	@mkdir -p $(BUILD)
	@echo '$(abspath $(RTL_ROOT))' | cmp -s - $@ || echo '$(abspath $(RTL_ROOT))' > $@

$(BUILD)/e%/Vtb_xing: $(XING_TB) $(XING_RTL) $(BUILD)/rtl_root
	@mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) -GENGINES=$* -I. --top-module tb_xing --Mdir $(BUILD)/e$* -o Vtb_xing tb_xing.sv $(XING_RTL)

xing: $(BUILD)/e4/Vtb_xing $(BUILD)/e2/Vtb_xing
	@set -e; for engines in 4 2; do for clocks in $(CLOCKS); do \
	  rx=$${clocks%%:*}; core=$${clocks##*:}; \
	  $(BUILD)/e$$engines/Vtb_xing +rx_period=$$rx +core_period=$$core > $(BUILD)/e$$engines.$$rx.$$core.log; \
	  grep -q '^PASS' $(BUILD)/e$$engines.$$rx.$$core.log || { tail -30 $(BUILD)/e$$engines.$$rx.$$core.log; exit 1; }; \
	  ready=$$(sed -n 's/^smp_ready up \([0-9]*\) ps.*bound \([0-9]*\) ps$$/\1 ps of \2 ps/p' $(BUILD)/e$$engines.$$rx.$$core.log); \
	  [ -n "$$ready" ] || { echo "FAIL engines $$engines rx $$rx ps core $$core ps: no smp_ready figure"; exit 1; }; \
	  echo "PASS engines $$engines rx $$rx ps core $$core ps, smp_ready up in $$ready"; \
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

# Stray sync words on the lines in every rx cycle with smp_ready 0, through
# an rx reset and a core reset, at every pair of clocks.
stray-sync: $(BUILD)/e4/Vtb_xing $(BUILD)/e2/Vtb_xing
	@failed=0; for engines in 4 2; do for clocks in $(CLOCKS); do \
	  rx=$${clocks%%:*}; core=$${clocks##*:}; \
	  log=$(BUILD)/e$$engines.stray.$$rx.$$core.log; \
	  $(BUILD)/e$$engines/Vtb_xing +case=stray_sync +rx_period=$$rx +core_period=$$core > $$log 2>&1; \
	  counts=$$(sed -n 's/^stray sync words: //p' $$log); \
	  errors=$$(sed -n 's/^FAIL: \([0-9]*\) errors$$/, \1 errors/p' $$log); \
	  if grep -q '^PASS' $$log && [ -n "$$counts" ]; then result=PASS; else result=FAIL; failed=$$((failed + 1)); fi; \
	  echo "$$result engines $$engines stray sync, rx $$rx ps core $$core ps: $${counts:-no stray word count}$$errors"; \
	  [ $$result = PASS ] || echo "  $$(grep -m1 ERROR $$log || tail -1 $$log)"; \
	done; done; [ $$failed -eq 0 ]

# The split model is made again with the benches whenever RTL_ROOT changes.
# The binaries are touched, because the C++ build keeps a binary whose
# sources came out the same.
$(SPLIT)/views.log: split_xing.py $(XING_RTL) $(BUILD)/rtl_root
	@mkdir -p $(SPLIT)
	@python3 split_xing.py $(RTL) $(SPLIT)/rtl > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@

$(SPLIT)/e%/Vtb_xing_split: tb_xing_split.sv tb_xing_bench.svh split_delay.sv $(SPLIT)/views.log
	$(VERILATOR) $(VFLAGS) -GENGINES=$* -I. --top-module tb_xing_split --Mdir $(SPLIT)/e$* -o Vtb_xing_split tb_xing_split.sv $(SPLIT_RTL)
	@touch $@

$(SPLIT)/check%/Vtb_xing: $(XING_TB) split_delay.sv $(SPLIT)/views.log
	$(VERILATOR) $(VFLAGS) -GENGINES=$* -I. --top-module tb_xing --Mdir $(SPLIT)/check$* -o Vtb_xing tb_xing.sv $(SPLIT_RTL)
	@touch $@

# With every delay 0 the split model must give the scenario log of the RTL.
# Each case line sums its runs over the phases and capture delays, and the
# target fails after every case has run.
rx-split: $(SPLIT)/e4/Vtb_xing_split $(SPLIT)/e2/Vtb_xing_split $(SPLIT)/check4/Vtb_xing $(SPLIT)/check2/Vtb_xing \
          $(BUILD)/e4/Vtb_xing $(BUILD)/e2/Vtb_xing
	@sed 's/^split_xing: /split model, /' $(SPLIT)/views.log
	@for engines in 4 2; do \
	  $(SPLIT)/check$$engines/Vtb_xing 2>&1 | grep -v '^- ' > $(SPLIT)/check$$engines.log; \
	  $(BUILD)/e$$engines/Vtb_xing 2>&1 | grep -v '^- ' > $(SPLIT)/rtl$$engines.log; \
	  if grep -q '^PASS' $(SPLIT)/check$$engines.log && cmp -s $(SPLIT)/check$$engines.log $(SPLIT)/rtl$$engines.log; then \
	    echo "PASS engines $$engines split model with no delay gives the scenario log of the RTL"; \
	  else \
	    echo "FAIL engines $$engines split model with no delay differs from the RTL ($(SPLIT)/check$$engines.log)"; exit 1; \
	  fi; \
	done
	@rm -f $(SPLIT)/*.run.log; \
	captures=0; grep -q '^split_xing: capture view: none' $(SPLIT)/views.log || captures="$(CAPTURE_DELAYS)"; \
	for engines in 4 2; do for case in $(SPLIT_CASES); do for phase in $(SPLIT_PHASES); do for capture in $$captures; do \
	  echo "$$engines $$case $$phase $$capture" | tr ':' ' '; \
	done; done; done; done | xargs -P $(JOBS) -L 1 sh -c ' \
	  args="+reg_ps=$$1 +req_ps=$$2 +core_phase=$$4 +capture_ps=$$5"; [ $$3 = 0 ] || args="$$args +rx_req_late"; \
	  $(SPLIT)/e$$0/Vtb_xing_split $$args > $(SPLIT)/e$$0.$$1.$$2.$$3.$$4.$$5.run.log 2>&1 || true'; \
	failed=0; worst=0; bound=0; \
	for engines in 4 2; do for case in $(SPLIT_CASES); do \
	  set -- $$(echo $$case | tr ':' ' '); \
	  if [ $$1 = 0 ]; then name="equal delays"; elif [ $$2 = 0 ]; then name="registers $$1 ps late"; else name="registers and rx_req $$1 ps late"; fi; \
	  [ $$3 = 0 ] || name="$$name, rx_req stage a cycle late"; \
	  [ "$$captures" = 0 ] || name="$$name, capture $(firstword $(CAPTURE_DELAYS)) to $(lastword $(CAPTURE_DELAYS)) ps"; \
	  logs=$$(ls $(SPLIT)/e$$engines.$$1.$$2.$$3.*.run.log 2> /dev/null); \
	  runs=$$(( $(words $(SPLIT_PHASES)) * $$(echo $$captures | wc -w) )); \
	  passed=$$(grep -l '^PASS' $$logs /dev/null | wc -l); \
	  set -- $$(awk '/^SUMMARY/ { r += $$3; u += $$5; e += $$7; b += $$9; w += $$11; if ($$13 > m) m = $$13; d = $$15; n++ } \
	                 END { print n + 0, r + 0, u + 0, e + 0, b + 0, w + 0, m + 0, d + 0 }' $$logs /dev/null); \
	  if [ $$(echo $$logs | wc -w) -eq $$runs ] && [ $$1 -eq $$runs ] && [ $$passed -eq $$runs ]; then result=PASS; else result=FAIL; failed=$$((failed + 1)); fi; \
	  echo "$$result engines $$engines rx split, $$name: $$2 resets, $$3 units read, $$4 from the reset edge, $$5 with a word not sent for them, $$6 words written in reset"; \
	  [ $$7 -le $$worst ] || worst=$$7; bound=$$8; \
	  [ $$result = PASS ] || for log in $$logs; do \
	    grep -q '^PASS' $$log || { echo "  $$(grep -m1 ERROR $$log || tail -1 $$log) ($$log)"; break; }; \
	  done; \
	  [ $$(echo $$logs | wc -w) -eq $$runs ] || echo "  $$(echo $$logs | wc -w) of $$runs runs logged"; \
	done; done; \
	echo "smp_ready up at most $$worst ps after the last release or return, bound $$bound ps"; \
	[ $$failed -eq 0 ]

$(BUILD)/lib/Vtb_lib: tb_lib.sv $(LIB_RTL) $(ICG_MODEL) $(BUILD)/rtl_root
	@mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) --top-module tb_lib --Mdir $(BUILD)/lib -o Vtb_lib tb_lib.sv $(LIB_RTL) $(ICG_MODEL)

lib: $(BUILD)/lib/Vtb_lib
	@$(BUILD)/lib/Vtb_lib > $(BUILD)/lib.log; grep -q '^PASS' $(BUILD)/lib.log || { cat $(BUILD)/lib.log; exit 1; }
	@echo "PASS library"

clean:
	rm -rf $(BUILD)/e4 $(BUILD)/e2 $(BUILD)/lib $(SPLIT)
