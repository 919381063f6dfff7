# =============================================================================
# reports.mk  Layout reports and their bad-input tests
# =============================================================================

# REPORT_SUFFIX names the level folders of an ECO (build/sova_chan_run_stop
# with _run_stop), whose reports go there. CHAN_REPORT_SUFFIX names the
# partition's, for an ECO that leaves the partition as it was.
REPORT_LEVELS  := sova_chan sova_top
REPORT_SUFFIX  ?=
CHAN_REPORT_SUFFIX ?= $(REPORT_SUFFIX)
level_suffix   = $(if $(filter sova_top,$(1)),$(REPORT_SUFFIX),$(CHAN_REPORT_SUFFIX))
routed         = $(firstword $(wildcard $(1)) $(lastword $(1)))
CHAN_REPORT_DB ?= $(call routed,build/sova_chan$(CHAN_REPORT_SUFFIX)/eco.odb build/sova_chan$(CHAN_REPORT_SUFFIX)/route.odb)
TOP_REPORT_DB  ?= $(call routed,build/sova_top$(REPORT_SUFFIX)/eco.odb build/sova_top$(REPORT_SUFFIX)/route.odb)
report_db       = $(if $(filter sova_top,$(1)),$(TOP_REPORT_DB),$(CHAN_REPORT_DB))

# Hold-buffer area and SLVT cell share, in percent
HOLD_LIMIT     ?= 7
SLVT_LIMIT     ?= 25

STA            ?= sta
REPORTS_TEST   := build/tests/reports
REPORT_CASES   := tests/cases/reports

# A report that misses passes the target only when signoff/pending lists
# its key, so that a known miss is printed and the landing check goes on.
# Under STRICT=1, as in make signoff, a listed miss fails too.
open_item = { [ -z "$(STRICT)" ] && grep -q '^$(1) ' signoff/pending && echo "OPEN  $(1) is listed in signoff/pending"; }

# $(call report,LEVEL,script,report name,environment)
# The report is kept only when every rule passes.
define report
	@mkdir -p build/$(1)$(call level_suffix,$(1))/reports
	LEVEL=$(1) DB=$(call report_db,$(1)) $(4) $(PNR_RUN) scripts/$(2) > build/$(1)$(call level_suffix,$(1))/reports/$(3).log 2>&1; \
	status=$$?; grep -vE '^(read |wrote |generated-by|\[INFO|\[WARNING|Warning)' build/$(1)$(call level_suffix,$(1))/reports/$(3).log > build/$(1)$(call level_suffix,$(1))/reports/$(3).new; \
	grep -E '^(pass|FAIL) |  (pass|FAIL)$$| report' build/$(1)$(call level_suffix,$(1))/reports/$(3).new; \
	if [ $$status -eq 0 ]; then mv build/$(1)$(call level_suffix,$(1))/reports/$(3).new build/$(1)$(call level_suffix,$(1))/reports/$(3).rpt; else $(call open_item,report_$(3)_$(1)); fi
endef

# =============================================================================
# Reports of one database a level
# =============================================================================

.PHONY: report-hold report-vt report-util report-channels report-tracks report-macro-hold \
        report-flat report-flat-dev reports test-reports

report-hold:       $(addprefix report-hold-,$(REPORT_LEVELS))
report-vt:         $(addprefix report-vt-,$(REPORT_LEVELS))
report-util:       $(addprefix report-util-,$(REPORT_LEVELS))
report-macro-hold: $(addprefix report-macro-hold-,$(REPORT_LEVELS))
report-channels:   report-channels-sova_top
report-tracks:     $(addprefix report-tracks-,$(REPORT_LEVELS))

report-hold-%:
	$(call report,$*,report_hold.tcl,hold_buffers,HOLD_LIMIT=$(HOLD_LIMIT))

report-vt-%:
	$(call report,$*,report_vt.tcl,threshold,SLVT_LIMIT=$(SLVT_LIMIT))

report-util-%:
	$(call report,$*,report_util.tcl,utilization,)

report-channels-%:
	$(call report,$*,report_channels.tcl,channels,)

report-tracks-%:
	$(call report,$*,report_tracks.tcl,bus_tracks,)

# Macro and sample input hold at FF in both sign-off modes. MACRO_HOLD_SPEF
# names other parasitics, or asks for placement estimates with "estimate".
MACRO_HOLD_SPEF ?=
macro_hold_env   = CORNER=ff MODE=$(1) $(if $(MACRO_HOLD_SPEF),SPEF=$(MACRO_HOLD_SPEF))

report-macro-hold-%:
	$(call report,$*,report_macro_hold.tcl,macro_hold_func,$(call macro_hold_env,func))
	$(call report,$*,report_macro_hold.tcl,macro_hold_shift,$(call macro_hold_env,shift))

reports: report-hold report-vt report-util report-channels report-tracks report-macro-hold report-loops report-flat

# =============================================================================
# Flat timing across the hierarchy
# =============================================================================
# Every corner and mode is timed in a session of its own, with one corner's
# libraries and one mode's constraints loaded. The partition SPEF is merged
# into the top's first, so that nets crossing a partition pin keep the
# wires of both levels.
#
# The router's timer runs a session in about a minute and 2 GB. The open
# timer (FLAT_RUN set to "$(STA) -no_init -no_splash -threads $(THREADS)
# -exit") takes about 15 minutes and 5.4 GB, most of it in the budgets'
# search for the mean clock arrival, and in shift mode it stops the clock
# at every clock gate whose scan enable is held by case analysis.
#
# Until routed data exists, FLAT_DEV=1 reads placed netlists with wires
# estimated from placement, kept in build/reportsdev. Those figures are for
# development only.

FLAT_CORNERS    := ss ff
FLAT_MODES      := func shift
FLAT_PARTITIONS := u_chan0 u_chan1 u_chan2 u_chan3
DEV_CHAN_DB     ?= build/sova_chan/cts.odb
DEV_TOP_DB      ?= build/sova_top/cts.odb
REPORT_DEV      := build/reportsdev
FLAT_RUN        ?= $(PNR_RUN)

FLAT_DIR        = $(if $(FLAT_DEV),$(REPORT_DEV)/flat,build/flat$(REPORT_SUFFIX))
flat_spef       = $(if $(FLAT_DEV),$(REPORT_DEV)/$(1)_$(2).spef,$(call routed,build/$(1)$(call level_suffix,$(1))/final_$(2).spef build/$(1)$(call level_suffix,$(1))/final.spef))
flat_netlists   = $(if $(FLAT_DEV),FLAT_TOP_NETLIST=$(REPORT_DEV)/sova_top_ss/sova_top.v FLAT_CHAN_NETLIST=$(REPORT_DEV)/sova_chan_ss/sova_chan.v,$(if $(REPORT_SUFFIX),FLAT_TOP_NETLIST=build/sova_top$(REPORT_SUFFIX)/final.v FLAT_CHAN_NETLIST=build/sova_chan$(CHAN_REPORT_SUFFIX)/final.v))

report-flat: $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/flat_$(mode)_$(corner).rpt))

define flat_spef_rule
$(FLAT_DIR)/sova_top_$(1).spef: $(call flat_spef,sova_top,$(1)) $(call flat_spef,sova_chan,$(1)) scripts/report_spef_merge.py
	@mkdir -p $$(@D)
	python3 scripts/report_spef_merge.py $(call flat_spef,sova_top,$(1)) $$@ $(foreach inst,$(FLAT_PARTITIONS),$(inst)=$(call flat_spef,sova_chan,$(1)))
endef

define flat_rules

$(FLAT_DIR)/flat_$(2)_$(1).rpt: $(FLAT_DIR)/sova_top_$(1).spef FORCE
	MODE=$(2) CORNER=$(1) FLAT_SPEF=$$< $(flat_netlists) \
	$$(FLAT_RUN) scripts/report_flat.tcl > $(FLAT_DIR)/flat_$(2)_$(1).log 2>&1; \
	status=$$$$?; grep -vE '^Warning' $(FLAT_DIR)/flat_$(2)_$(1).log > $$@.new; \
	grep -E '^(setup|hold) |  (pass|FAIL)$$$$|^flat|^FAIL' $$@.new; \
	if [ $$$$status -eq 0 ]; then mv $$@.new $$@; else $$(call open_item,flat_$(2)_$(1)); fi

endef

$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_spef_rule,$(corner))))
$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(eval $(call flat_rules,$(corner),$(mode)))))

$(REPORT_DEV)/sova_chan_%.spef: $(DEV_CHAN_DB) scripts/report_parasitics.tcl
	@mkdir -p $(REPORT_DEV)
	LEVEL=sova_chan CORNER=$* DB=$(DEV_CHAN_DB) OUT_DIR=$(REPORT_DEV)/sova_chan_$* $(PNR_RUN) scripts/report_parasitics.tcl > $(REPORT_DEV)/parasitics_sova_chan_$*.log 2>&1 \
	|| { tail -20 $(REPORT_DEV)/parasitics_sova_chan_$*.log; exit 1; }
	mv $(REPORT_DEV)/sova_chan_$*/sova_chan_$*.spef $@

$(REPORT_DEV)/sova_top_%.spef: $(DEV_TOP_DB) scripts/report_parasitics.tcl
	@mkdir -p $(REPORT_DEV)
	LEVEL=sova_top CORNER=$* DB=$(DEV_TOP_DB) OUT_DIR=$(REPORT_DEV)/sova_top_$* $(PNR_RUN) scripts/report_parasitics.tcl > $(REPORT_DEV)/parasitics_sova_top_$*.log 2>&1 \
	|| { tail -20 $(REPORT_DEV)/parasitics_sova_top_$*.log; exit 1; }
	mv $(REPORT_DEV)/sova_top_$*/sova_top_$*.spef $@

report-flat-dev:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) report-flat FLAT_DEV=1

# =============================================================================
# Bad-input tests
# =============================================================================
# Each report must fail on its broken case with the named rule, and pass on
# a good case where one is kept.

# $(call expect,name,FAIL or pass,pattern,command)
define expect
	@mkdir -p $(REPORTS_TEST)
	@$(4) > $(REPORTS_TEST)/$(1).log 2>&1; status=$$?; \
	if [ "$(2)" = FAIL ] && [ $$status -eq 0 ]; then echo "FAIL  $(1): the report passed a bad input"; exit 1; fi; \
	if [ "$(2)" = pass ] && [ $$status -ne 0 ]; then echo "FAIL  $(1): the report failed a good input"; tail -5 $(REPORTS_TEST)/$(1).log; exit 1; fi; \
	grep -qE '$(3)' $(REPORTS_TEST)/$(1).log || { echo "FAIL  $(1): no line matches '$(3)'"; tail -5 $(REPORTS_TEST)/$(1).log; exit 1; }; \
	echo "pass  $(1): $(if $(filter FAIL,$(2)),fails,passes) as expected"
endef

CASE_VIEWS := VIEWS_DIR=$(REPORT_CASES)/views
FLAT_CASE  := FLAT_CROSSING_SDC= FLAT_TOP_NETLIST=$(REPORT_CASES)/flat_top.v FLAT_CHAN_NETLIST=$(REPORT_CASES)/flat_chan.v FLAT_SDC=$(REPORT_CASES)/flat.sdc
comma      := ,

test-reports:
	$(call expect,hold_heavy,FAIL,^FAIL  hold buffers 4 cells,LEVEL=sova_chan DB=$(REPORT_CASES)/hold_heavy.def HOLD_LIMIT=$(HOLD_LIMIT) $(PNR_RUN) scripts/report_hold.tcl)
	$(call expect,vt_heavy,FAIL,^FAIL  SLVT 50.00%,LEVEL=sova_chan DB=$(REPORT_CASES)/vt_heavy.def SLVT_LIMIT=$(SLVT_LIMIT) $(PNR_RUN) scripts/report_vt.tcl)
	$(call expect,util_sparse,FAIL,^FAIL  placement utilization,LEVEL=sova_chan DB=$(REPORT_CASES)/util_sparse.def $(PNR_RUN) scripts/report_util.tcl)
	$(call expect,channels_good,pass,^pass  every channel,LEVEL=sova_top DB=$(REPORT_CASES)/top_good.def $(CASE_VIEWS) $(PNR_RUN) scripts/report_channels.tcl)
	$(call expect,channels_moved,FAIL,^partition +u_chan1 +u_chan2 +18.00 .*FAIL,LEVEL=sova_top DB=$(REPORT_CASES)/top_moved.def $(CASE_VIEWS) $(PNR_RUN) scripts/report_channels.tcl)
	$(call expect,tracks_good,pass,^u_chan1 +2287 +937 +937 +763,LEVEL=sova_top DB=$(REPORT_CASES)/top_good.def $(CASE_VIEWS) $(PNR_RUN) scripts/report_tracks.tcl)
	$(call expect,tracks_wired,FAIL,^u_chan1 +2287 +937 +934 +763 +[0-9]+  pass,LEVEL=sova_top DB=$(REPORT_CASES)/top_wired.def $(CASE_VIEWS) $(PNR_RUN) scripts/report_tracks.tcl)
	$(call expect,tracks_wired_run,FAIL,^ +120.016  channel u_chan0-u_chan1$(comma) .*wire of bus0$$,LEVEL=sova_top DB=$(REPORT_CASES)/top_wired.def $(CASE_VIEWS) $(PNR_RUN) scripts/report_tracks.tcl)
	$(call expect,tracks_margin,FAIL,^ +120.400  west margin +strap of VDD$$,LEVEL=sova_top DB=$(REPORT_CASES)/top_margin.def $(CASE_VIEWS) $(PNR_RUN) scripts/report_tracks.tcl)
	$(call expect,tracks_blocked,FAIL,^u_chan1 +2287 +937 +466 +763 .*FAIL,LEVEL=sova_top DB=$(REPORT_CASES)/top_blocked.def $(CASE_VIEWS) $(PNR_RUN) scripts/report_tracks.tcl)
	$(call expect,tracks_near,FAIL,^ +140.048  channel u_chan0-u_chan1 +strap of VDD$$,LEVEL=sova_top DB=$(REPORT_CASES)/top_near.def $(CASE_VIEWS) $(PNR_RUN) scripts/report_tracks.tcl)
	$(call expect,tracks_chan_good,pass,^pass  20 of 20 windows keep the spacing rule,LEVEL=sova_chan DB=$(REPORT_CASES)/chan_windows.def $(PNR_RUN) scripts/report_tracks.tcl)
	$(call expect,tracks_chan_near,FAIL,^ +1.744 +48 +72  strap of VDD$$,LEVEL=sova_chan DB=$(REPORT_CASES)/chan_near.def $(PNR_RUN) scripts/report_tracks.tcl)
	$(call expect,abstract_chan_good,pass,^pass  every open window keeps the rule in the written abstract,LEVEL=sova_chan DB=$(REPORT_CASES)/chan_windows.def LEF_IN=$(REPORT_CASES)/chan_windows.lef LEF_OUT=$(REPORTS_TEST)/chan_windows.lef $(PNR_RUN) scripts/abstract_windows.tcl)
	$(call expect,abstract_chan_near,FAIL,^FAIL  every open window keeps the rule in the written abstract$(comma) 2 broken,LEVEL=sova_chan DB=$(REPORT_CASES)/chan_near.def LEF_IN=$(REPORT_CASES)/chan_windows.lef LEF_OUT=$(REPORTS_TEST)/chan_near.lef $(PNR_RUN) scripts/abstract_windows.tcl)
	$(call expect,abstract_top_near,pass,^abstract: 937 M6 window tracks$(comma) 930 open from die edge to die edge,LEVEL=sova_top DB=$(REPORT_CASES)/top_near.def $(CASE_VIEWS) LEF_IN=$(REPORT_CASES)/top_abstract.lef LEF_OUT=$(REPORTS_TEST)/top_near.lef $(PNR_RUN) scripts/abstract_windows.tcl)
	$(call expect,macro_hold_late_clock,FAIL,^engine_ram .*FAIL,LEVEL=sova_chan DB=$(REPORT_CASES)/macro_hold.def HOLD_SDC=$(REPORT_CASES)/macro_hold.sdc SPEF=estimate $(PNR_RUN) scripts/report_macro_hold.tcl)
	$(call expect,macro_hold_sample,FAIL,^smp inputs .*FAIL,LEVEL=sova_chan DB=$(REPORT_CASES)/macro_hold.def HOLD_SDC=$(REPORT_CASES)/macro_hold.sdc SPEF=estimate $(PNR_RUN) scripts/report_macro_hold.tcl)
	$(call expect,spef_units,FAIL,^FAIL  u_chan0: \*C_UNIT,python3 scripts/report_spef_merge.py $(REPORT_CASES)/flat_top.spef $(REPORTS_TEST)/units.spef u_chan0=$(REPORT_CASES)/flat_chan_units.spef)
	$(call expect,spef_merge,pass,^spef merge: 1 top nets$(comma) 1 partition pins joined,python3 scripts/report_spef_merge.py $(REPORT_CASES)/flat_top.spef $(REPORTS_TEST)/flat.spef u_chan0=$(REPORT_CASES)/flat_chan.spef)
	$(call expect,flat_late_partition_by_path,FAIL,^core_clk +2 +[0-9.]+ +[0-9.]+  FAIL,$(FLAT_CASE) FLAT_TOP_SPEF=$(REPORT_CASES)/flat_top.spef FLAT_CHAN_SPEF=$(REPORT_CASES)/flat_chan.spef $(STA) -no_init -no_splash -threads $(THREADS) -exit scripts/report_flat.tcl)
	$(call expect,flat_late_partition_open_timer,FAIL,^core_clk +2 +[0-9.]+ +[0-9.]+  FAIL,$(FLAT_CASE) FLAT_SPEF=$(REPORTS_TEST)/flat.spef $(STA) -no_init -no_splash -threads $(THREADS) -exit scripts/report_flat.tcl)
	$(call expect,flat_late_partition,FAIL,^core_clk +2 +[0-9.]+ +[0-9.]+  FAIL,$(FLAT_CASE) FLAT_SPEF=$(REPORTS_TEST)/flat.spef $(FLAT_RUN) scripts/report_flat.tcl)

# =============================================================================
# Routed slack of the named paths
# =============================================================================
# Setup at SS of each level's named paths on the routed database and its
# SPEF, with the level's worst held to the flow's routed figure. An ECO's
# top is timed with the ECO's partition views.

LOOPS_TEST := $(REPORTS_TEST)/loops
loops_env   = $(if $(and $(REPORT_SUFFIX),$(filter sova_top,$(1))),VIEWS_DIR=$(or $(VIEWS_DIR),$(ECO_VIEWS)))

.PHONY: report-loops test-report-loops
report-loops: $(addprefix report-loops-,$(REPORT_LEVELS))

report-loops-%:
	$(call report,$*,report_loops.tcl,routed_loops,$(call loops_env,$*))

# These run on the routed partition, so they stay out of test-reports.
test-report-loops:
	@mkdir -p $(REPORTS_TEST)
	@printf 'worst slack max 999.0\n' > $(LOOPS_TEST)_wns.rpt
	$(call expect,loops_good,pass,^loop report: every named path found,LEVEL=sova_chan DB=$(CHAN_REPORT_DB) $(PNR_RUN) scripts/report_loops.tcl)
	$(call expect,loops_no_match,FAIL,^traceback loop +- +-to matches nothing +FAIL$$,LEVEL=sova_chan DB=$(CHAN_REPORT_DB) NAMED_PATHS='{traceback loop} {-to [get_pins *.u_smux.state*/D]}' $(PNR_RUN) scripts/report_loops.tcl)
	$(call expect,loops_no_path,FAIL,^RLU into ACS +- +no path found +FAIL$$,LEVEL=sova_chan DB=$(CHAN_REPORT_DB) NAMED_PATHS='{RLU into ACS} {-from [get_cells *.u_rlu.position*] -to [get_pins *.u_acsu.metric*/D]}' $(PNR_RUN) scripts/report_loops.tcl)
	$(call expect,loops_flow_differs,FAIL,^level worst +[0-9.-]+ .*FAIL$$,LEVEL=sova_chan DB=$(CHAN_REPORT_DB) WNS_REPORT=$(LOOPS_TEST)_wns.rpt $(PNR_RUN) scripts/report_loops.tcl)
