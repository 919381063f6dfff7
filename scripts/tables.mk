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

tables: $(foreach level,$(TABLE_LEVELS),table-clocks-$(level) table-hold-$(level) table-pins-$(level)) table-windows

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
# Bus windows
# =============================================================================
# The window tracks are read from the DEFs of both levels that WINDOW_BUILD
# links, by default those of release 1.6 (make table-windows RUN_NAME=...).
# WINDOW_BUILD=$(BUS_LEVELS_DIR) reads release 1.2.

WINDOW_BUILD    ?= $(ENTRY_LEVELS_DIR)
WINDOW_RUN_NAME ?= $(RUN_NAME)

.PHONY: table-windows

table-windows:
	@test -n "$(WINDOW_RUN_NAME)" || { echo "FAIL  no run name for the bus windows: set RUN_NAME or WINDOW_RUN_NAME"; exit 1; }
	@mkdir -p $(TABLE_OUT)
	python3 scripts/window_table.py --run '$(WINDOW_RUN_NAME)' --out $(TABLE_OUT)/windows_sova_chan.rst \
	    $(WINDOW_BUILD)/sova_chan/final.def $(WINDOW_BUILD)/sova_top/final.def

# =============================================================================
# Bad-input tests
# =============================================================================

# $(call window_case,partition case,top case[,run name])
window_case = python3 scripts/window_table.py --run $(or $(3),case) --out $(REPORTS_TEST)/windows.rst \
              $(TABLE_CASES)/windows_$(1).def $(TABLE_CASES)/windows_$(2).def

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
	$(call expect,windows_good,pass,^pass  4 M6 windows on 12 tracks of sova_chan \(at least 4\),rm -f $(REPORTS_TEST)/windows.rst; $(call window_case,chan_good,top_good))
	$(call expect,windows_good_table,pass,^1-4 +0\.784 +0\.976 +1\.168 +1\.360$$,grep -E '^1-4 ' $(REPORTS_TEST)/windows.rst)
	$(call expect,windows_few,FAIL,^FAIL  sova_chan keeps 3 M6 windows on 12 tracks$(comma) at least 4,$(call window_case,chan_few,top_good))
	$(call expect,windows_off_track,FAIL,^FAIL  M6 window obstructions not centred on an M6 track: 1$(comma) at y 0\.248 um$$,$(call window_case,chan_offtrack,top_good))
	$(call expect,windows_wide,FAIL,^FAIL  M6 window obstructions not 0\.032 um high: 1$(comma) first on line 26 \(0\.064 um\),$(call window_case,chan_wide,top_good))
	$(call expect,windows_short,FAIL,^FAIL  M6 window obstructions short of the die.s 0\.000 to 2\.400 um: 1$(comma) first on line 26 \(x 0\.000 to 1\.800 um\),$(call window_case,chan_short,top_good))
	$(call expect,windows_pitch,FAIL,^FAIL  sova_chan M6 tracks step by 0\.096 um,$(call window_case,chan_pitch,top_good))
	$(call expect,windows_no_tracks,FAIL,^FAIL  .*windows_chan_notracks\.def has no horizontal M6 tracks,$(call window_case,chan_notracks,top_good))
	$(call expect,windows_chan_garbled,FAIL,^FAIL  .*windows_chan_garbled\.def:24: .* cannot be read$$,$(call window_case,chan_garbled,top_good))
	$(call expect,windows_count,FAIL,^FAIL  .*windows_chan_count\.def:30: BLOCKAGES holds 6 statements where its header gives 7,$(call window_case,chan_count,top_good))
	$(call expect,windows_cut,FAIL,^FAIL  .*windows_chan_cut\.def ends inside BLOCKAGES,$(call window_case,chan_cut,top_good))
	$(call expect,windows_apart,FAIL,^FAIL  the partitions of sova_top stand at different y origins: .*u_chan2 0\.704,$(call window_case,chan_good,top_apart))
	$(call expect,windows_flipped,FAIL,^FAIL  u_chan1 \(sova_chan\) is placed FN,$(call window_case,chan_good,top_flipped))
	$(call expect,windows_off_grid,FAIL,^FAIL  windows off the M6 tracks of sova_top with the partitions at y 0\.600 um: 4,$(call window_case,chan_good,top_offgrid))
	$(call expect,windows_top_garbled,FAIL,^FAIL  .*windows_top_garbled\.def:15: .* cannot be read$$,$(call window_case,chan_good,top_garbled))
	$(call expect,windows_none,FAIL,^FAIL  sova_top holds no instance of sova_chan,$(call window_case,chan_good,top_none))
	$(call expect,windows_no_lef,FAIL,^FAIL  .*asap7_tech_1x_201209\.lef: No such file,PLATFORM_DIR=$(TABLE_CASES) $(call window_case,chan_good,top_good))
	$(call expect,windows_no_run,FAIL,^FAIL  no run name,$(call window_case,chan_good,top_good,''))
