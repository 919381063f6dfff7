# =============================================================================
# tables.mk  Hand-off tables and pin orders of the routed levels
# =============================================================================

TABLE_LEVELS    := sova_chan sova_top
TABLE_DIR       ?= build/tables
TABLE_OUT       ?= doc/tables
TABLE_PENDING   ?= signoff/pending
TABLE_CASES     := tests/cases/handoff
CHAN_TABLE_SPEF ?= build/sova_chan$(REPORT_SUFFIX)/final.spef
TOP_TABLE_SPEF  ?= build/sova_top$(REPORT_SUFFIX)/final.spef
table_spef       = $(if $(filter sova_top,$(1)),$(TOP_TABLE_SPEF),$(CHAN_TABLE_SPEF))

# The levels come from different runs, so each may be named on its own.
RUN_NAME        ?=
CHAN_RUN_NAME   ?= $(RUN_NAME)
TOP_RUN_NAME    ?= $(RUN_NAME)
table_run        = $(if $(filter sova_top,$(1)),$(TOP_RUN_NAME),$(CHAN_RUN_NAME))
need_run         = @test -n "$(call table_run,$(1))" || { echo "FAIL  no run name for $(1): set RUN_NAME, or CHAN_RUN_NAME and TOP_RUN_NAME"; exit 1; }

.PHONY: tables test-tables

tables: $(foreach level,$(TABLE_LEVELS),table-clocks-$(level) table-hold-$(level) table-pins-$(level))

# =============================================================================
# Scheduled groups
# =============================================================================
# The clock report exits 1 on a missed group, which the table records, so
# only missing or cut-off rows stop the target here. A miss then passes only
# where signoff/pending lists the clock report's key.

table-clocks-%:
	$(call need_run,$*)
	@mkdir -p $(TABLE_DIR) $(TABLE_OUT)
	for corner in ss ff; do \
	    rows=$(TABLE_DIR)/clock_$*_$$corner.rows; rm -f $$rows; \
	    LEVEL=$* CORNER=$$corner DB=$(call report_db,$*) SPEF=$(call table_spef,$*) CLOCK_TABLE=$$rows \
	        $(PNR_RUN) scripts/clock_report.tcl > $(TABLE_DIR)/clock_$*_$$corner.log 2>&1; \
	    test -s $$rows || { tail -20 $(TABLE_DIR)/clock_$*_$$corner.log; exit 1; }; \
	done
	python3 scripts/handoff_tables.py clocks --level $* --run '$(call table_run,$*)' \
	    --pending $(TABLE_PENDING) --key 'clock_routed_{level}_{corner}' --out $(TABLE_OUT)/clock_groups_$*.rst \
	    $(TABLE_DIR)/clock_$*_ss.rows $(TABLE_DIR)/clock_$*_ff.rows

# =============================================================================
# Hold buffers
# =============================================================================

table-hold-%:
	$(call need_run,$*)
	@mkdir -p $(TABLE_DIR) $(TABLE_OUT)
	rm -f $(TABLE_DIR)/hold_$*.rows
	LEVEL=$* DB=$(call report_db,$*) HOLD_LIMIT=$(HOLD_LIMIT) HOLD_TABLE=$(TABLE_DIR)/hold_$*.rows \
	    $(PNR_RUN) scripts/report_hold.tcl > $(TABLE_DIR)/hold_$*.log 2>&1; \
	test -s $(TABLE_DIR)/hold_$*.rows || { tail -20 $(TABLE_DIR)/hold_$*.log; exit 1; }
	python3 scripts/handoff_tables.py hold --level $* --run '$(call table_run,$*)' \
	    --pending $(TABLE_PENDING) --key 'report_hold_buffers_{level}' --out $(TABLE_OUT)/hold_buffers_$*.rst \
	    $(TABLE_DIR)/hold_$*.rows

# =============================================================================
# Pin orders
# =============================================================================
# The pin order is kept only when every pin lies in its floorplan region.

table-pins-%:
	$(call need_run,$*)
	@mkdir -p $(TABLE_DIR) $(TABLE_OUT)
	LEVEL=$* DB=$(call report_db,$*) RUN_NAME='$(call table_run,$*)' PIN_ORDER=$(TABLE_DIR)/pins_$*.txt \
	    $(PNR_RUN) scripts/pin_order.tcl > $(TABLE_DIR)/pins_$*.log 2>&1; \
	status=$$?; grep -E '^(pass|FAIL|outside) |pin order' $(TABLE_DIR)/pins_$*.log; \
	if [ $$status -eq 0 ]; then cp $(TABLE_DIR)/pins_$*.txt $(TABLE_OUT)/pins_$*.txt; else exit 1; fi

# =============================================================================
# Bad-input tests
# =============================================================================

test-tables:
	$(call expect,pins_chan_good,pass,^pass  every signal pin inside,LEVEL=sova_chan DB=$(TABLE_CASES)/chan_good.def $(PNR_RUN) scripts/pin_order.tcl)
	$(call expect,pins_chan_outside,FAIL,^outside  det_valid .*region south,LEVEL=sova_chan DB=$(TABLE_CASES)/chan_outside.def $(PNR_RUN) scripts/pin_order.tcl)
	$(call expect,pins_top_good,pass,^pass  every signal pin inside,LEVEL=sova_top DB=$(TABLE_CASES)/top_good.def VIEWS_DIR=$(TABLE_CASES)/views $(PNR_RUN) scripts/pin_order.tcl)
	$(call expect,pins_top_outside,FAIL,^FAIL  every signal pin inside its floorplan region .1 outside,LEVEL=sova_top DB=$(TABLE_CASES)/top_outside.def VIEWS_DIR=$(TABLE_CASES)/views $(PNR_RUN) scripts/pin_order.tcl)
	$(call expect,pins_top_shifted,FAIL,^outside  smp0_valid .*over u_chan0/smp_valid,LEVEL=sova_top DB=$(TABLE_CASES)/top_shifted.def VIEWS_DIR=$(TABLE_CASES)/views $(PNR_RUN) scripts/pin_order.tcl)
	$(call expect,table_hold_heavy,FAIL,^FAIL  report_hold_buffers_sova_chan misses,python3 scripts/handoff_tables.py hold --level sova_chan --run case --key 'report_hold_buffers_{level}' --out $(REPORTS_TEST)/hold.rst $(TABLE_CASES)/hold_heavy.rows)
	$(call expect,table_clock_good,pass,^clock groups of sova_chan: 6 members$(comma) 0 missing,python3 scripts/handoff_tables.py clocks --level sova_chan --run case --key 'clock_routed_{level}_{corner}' --out $(REPORTS_TEST)/clocks.rst $(TABLE_CASES)/clock_ss.rows $(TABLE_CASES)/clock_ff.rows)
	$(call expect,table_clock_cut,FAIL,^FAIL  .*stopped before its last row,python3 scripts/handoff_tables.py clocks --level sova_chan --run case --key 'clock_routed_{level}_{corner}' --out $(REPORTS_TEST)/clocks.rst $(TABLE_CASES)/clock_ss.rows $(TABLE_CASES)/clock_ff_cut.rows)
	$(call expect,table_clock_miss,FAIL,^FAIL  clock_routed_sova_chan_ff misses,python3 scripts/handoff_tables.py clocks --level sova_chan --run case --key 'clock_routed_{level}_{corner}' --out $(REPORTS_TEST)/clocks.rst $(TABLE_CASES)/clock_ss.rows $(TABLE_CASES)/clock_ff_miss.rows)
