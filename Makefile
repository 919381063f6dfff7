# =============================================================================
# Makefile  Caliban-SOVA synthesis and layout by stage and level
# =============================================================================
# A stage runs again only when the content of its inputs changes: each stage
# keeps a hash list of its inputs in build/<level>/<stage>.inputs, which is
# replaced only when it differs.

ECO ?= run_stop
BUS ?= bus_windows
FIX ?= restart
HELD ?= held_access
EDGE ?= reset_edge
ENTRY ?= reset_entry
include tools/tools.mk

SHELL        := /bin/bash
THREADS      ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
ENGINES      ?= 4
OPENROAD     ?= openroad

# Flops must have a scan twin, and scan flops come only from the swap.
DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*

export THREADS PLATFORM_DIR DONT_USE

CHAN := sova_chan
TOP  := sova_top

CHAN_RTL        = $(sort $(wildcard rtl/lib/*.v rtl/chan/*.v))
TOP_RTL         = $(sort $(wildcard rtl/lib/*.v rtl/top/*.v)) rtl/chan/$(CHAN).v
CHAN_PARAMETERS ?= ENGINES=$(ENGINES)
TOP_PARAMETERS  ?=
CHAN_MACROS     = fakeregfile_128x64 fakeregfile_64x64
TOP_MACROS      = fakeram_256x128
CHAN_SDC        = $(addprefix constraints/$(CHAN),.sdc .scan.sdc .flow.sdc)
TOP_SDC         = $(addprefix constraints/$(TOP),.sdc .scan.sdc .flow.sdc)
CHAN_VIEWS      = $(addprefix build/$(CHAN)/abstract/$(CHAN),.lef _ss.lib _ff.lib _tt.lib)

# =============================================================================
# Content hashes
# =============================================================================

# $(call inputs,FILE,files,settings)
define inputs
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo "$(3)"; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# $(call run,LEVEL,script,log,summary pattern)
define run
	LEVEL=$(1) $(PNR_RUN) $(2) > build/$(1)/$(3).log 2>&1 || { tail -20 build/$(1)/$(3).log; exit 1; }
	@grep -E '$(4)' build/$(1)/$(3).log || true
endef

# =============================================================================
# Stages of one level
# =============================================================================
# $(1) level, $(2) RTL, $(3) parameters, $(4) macros, $(5) SDC,
# $(6) black boxes, $(7) views of hardened blocks

define level_rules

build/$(1)/synth.inputs: FORCE
	$$(call inputs,$$@,$(2) $(5) tools/synth.tcl,$(3) $(4) $(6) $$(SYNTH_EFFORT) $$(DONT_USE))

build/$(1)/synth.v: build/$(1)/synth.inputs
	@mkdir -p build/$(1)/synth
	SYNTH_TOP=$(1) SYNTH_SOURCES="$(2)" SYNTH_SDC="$(5)" SYNTH_MACROS="$(4)" \
	SYNTH_BLACKBOXES="$(6)" SYNTH_PARAMETERS="$(3)" SYNTH_EFFORT=$$(SYNTH_EFFORT) \
	SYNTH_OUT=build/$(1)/synth SYNTH_NETLIST=$$@ \
	$$(SYNTH_RUN) > build/$(1)/synth/synth.log 2>&1 || { tail -20 build/$(1)/synth/synth.log; exit 1; }
	@grep -E 'FLOW-040|^cells|^area|^worst slack|^vt ' build/$(1)/synth/synth.log

build/$(1)/floorplan.inputs: build/$(1)/synth.v $(7) FORCE
	$$(call inputs,$$@,$$(filter-out FORCE,$$^) $(5) flow/load.tcl flow/read_lefs.tcl flow/$(1).cfg.tcl flow/floorplan.tcl flow/ports_like.tcl flow/$(1)_size.tcl flow/$(1)_macros.tcl flow/$(1)_pins.tcl)

build/$(1)/floorplan.odb: build/$(1)/floorplan.inputs
	$$(call run,$(1),flow/floorplan.tcl,floorplan,^(floorplan|macros|pins):)

build/$(1)/pdn.inputs: build/$(1)/floorplan.odb FORCE
	$$(call inputs,$$@,$$< flow/load.tcl flow/read_lefs.tcl flow/$(1).cfg.tcl flow/pdn.tcl flow/$(1)_grid.tcl)

build/$(1)/pdn.odb: build/$(1)/pdn.inputs
	$$(call run,$(1),flow/pdn.tcl,pdn,^pdn:)

build/$(1)/scan.inputs: build/$(1)/pdn.odb FORCE
	$$(call inputs,$$@,$$< flow/load.tcl flow/read_lefs.tcl flow/$(1).cfg.tcl flow/scan_swap.tcl)

build/$(1)/scan.odb: build/$(1)/scan.inputs
	$$(call run,$(1),flow/scan_swap.tcl,scan,^scan swap:)

build/$(1)/place.inputs: build/$(1)/scan.odb FORCE
	$$(call inputs,$$@,$$< $(5) flow/load.tcl flow/read_lefs.tcl flow/$(1).cfg.tcl flow/place.tcl flow/scan_stitch.tcl flow/port_buffers.tcl,$$(DONT_USE))

build/$(1)/place.odb: build/$(1)/place.inputs
	$$(call run,$(1),flow/place.tcl,place,^scan stitch:|^worst slack|^tns)

build/$(1)/place.def: build/$(1)/place.odb

build/$(1)/report.inputs: build/$(1)/place.odb FORCE
	$$(call inputs,$$@,$$< $(5) flow/load.tcl flow/read_lefs.tcl flow/$(1).cfg.tcl flow/report_paths.tcl)

build/$(1)/reports/place_summary.rpt: build/$(1)/report.inputs
	$$(call run,$(1),flow/report_paths.tcl,report_paths, ps|cells)

build/$(1)/check.inputs: build/$(1)/place.def FORCE
	$$(call inputs,$$@,$$< flow/read_lefs.tcl flow/$(1).cfg.tcl scripts/check_floorplan.tcl)

build/$(1)/check.log: build/$(1)/check.inputs
	LEVEL=$(1) DEF=build/$(1)/place.def $$(OPENROAD) -exit -no_init scripts/check_floorplan.tcl > $$@.new 2>&1; \
	status=$$$$?; grep -E '^(pass|FAIL|      |sova)' $$@.new; \
	if [ $$$$status -eq 0 ]; then mv $$@.new $$@; else $$(call open_item,floorplan_$(1)); fi

build/$(1)/picture.inputs: build/$(1)/final.def FORCE
	$$(call inputs,$$@,$$< flow/read_lefs.tcl flow/$(1).cfg.tcl flow/picture.tcl)

build/flow/pictures/$(1).png: build/$(1)/picture.inputs
	@mkdir -p $$(@D)
	LEVEL=$(1) DEF=build/$(1)/final.def PICTURE=$$@ QT_QPA_PLATFORM=offscreen $$(OPENROAD) -exit -no_init -no_splash flow/picture.tcl > build/$(1)/picture.log 2>&1 \
	|| { tail -20 build/$(1)/picture.log; exit 1; }

endef

$(eval $(call level_rules,$(CHAN),$(CHAN_RTL),$(CHAN_PARAMETERS),$(CHAN_MACROS),$(CHAN_SDC),,))
$(eval $(call level_rules,$(TOP),$(TOP_RTL),$(TOP_PARAMETERS),$(TOP_MACROS),$(TOP_SDC),$(CHAN),$(CHAN_VIEWS)))

# =============================================================================
# Clock tree
# =============================================================================
# $(1) level, $(2) SDC and the views of hardened blocks. The clock report
# runs once a corner, and fails the target when a tree or a scheduled group
# misses its limit.

define cts_rules

build/$(1)/cts.inputs: build/$(1)/place.odb FORCE
	$$(call inputs,$$@,$$< $(2) flow/read_lefs.tcl flow/$(1).cfg.tcl flow/clock_groups.tcl flow/clock_taps.tcl flow/load_corners.tcl flow/cts.tcl flow/port_buffers.tcl,$$(DONT_USE))

build/$(1)/cts.odb: build/$(1)/cts.inputs
	$$(call run,$(1),flow/cts.tcl,cts,^cts (group|tap)|^register mean|^worst|^TNS|^hold buffers)

build/$(1)/cts.def: build/$(1)/cts.odb

build/$(1)/clock.inputs: build/$(1)/cts.odb FORCE
	$$(call inputs,$$@,$$< $(2) flow/load.tcl flow/read_lefs.tcl flow/$(1).cfg.tcl flow/clock_groups.tcl scripts/clock_report.tcl)

build/$(1)/reports/clock_%.rpt: build/$(1)/clock.inputs
	@mkdir -p $$(@D)
	LEVEL=$(1) CORNER=$$* $$(PNR_RUN) scripts/clock_report.tcl > build/$(1)/clock_$$*.log 2>&1; \
	status=$$$$?; grep -vE '^(read |\[|wrote |generated-by)' build/$(1)/clock_$$*.log > $$@.new; cat $$@.new; \
	if [ $$$$status -eq 0 ]; then mv $$@.new $$@; else exit 1; fi

build/$(1)/routed_clock.inputs: build/$(1)/final.spef FORCE
	$$(call inputs,$$@,$$< build/$(1)/eco.odb $(2) flow/load.tcl flow/read_lefs.tcl flow/$(1).cfg.tcl flow/clock_groups.tcl scripts/clock_report.tcl)

build/$(1)/reports/clock_routed_%.rpt: build/$(1)/routed_clock.inputs
	@mkdir -p $$(@D)
	LEVEL=$(1) CORNER=$$* DB=build/$(1)/eco.odb SPEF=build/$(1)/final.spef $$(PNR_RUN) scripts/clock_report.tcl > build/$(1)/clock_routed_$$*.log 2>&1; \
	status=$$$$?; grep -vE '^(read |\[|wrote |generated-by)' build/$(1)/clock_routed_$$*.log > $$@.new; cat $$@.new; \
	if [ $$$$status -eq 0 ]; then mv $$@.new $$@; else $$(call open_item,clock_routed_$(1)_$$*); fi

endef

$(eval $(call cts_rules,$(CHAN),$(CHAN_SDC)))
$(eval $(call cts_rules,$(TOP),$(TOP_SDC) $(CHAN_VIEWS)))

# =============================================================================
# Routing, extraction and GDS
# =============================================================================
# $(1) level, $(2) SDC, $(3) GDS of hardened blocks, $(4) LEFs of macros and
# blocks

STREAM_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
              $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
STREAM_GDS  = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

define route_rules

build/$(1)/route.inputs: build/$(1)/cts.odb FORCE
	$$(call inputs,$$@,$$< $(2) flow/load_corners.tcl flow/read_lefs.tcl flow/$(1).cfg.tcl flow/route.tcl flow/port_buffers.tcl $$(wildcard tools/hooks/estimate.tcl),$$(DONT_USE))

build/$(1)/route.odb: build/$(1)/route.inputs
	$$(call run,$(1),flow/route.tcl,route,^route|^\[INFO DRT-0199\]|^\[INFO GRT-0096\])

build/$(1)/eco.inputs: build/$(1)/route.odb FORCE
	$$(call inputs,$$@,$$< $(2) flow/load_corners.tcl flow/read_lefs.tcl flow/$(1).cfg.tcl flow/eco.tcl flow/clock_groups.tcl flow/clock_taps.tcl $$(wildcard tools/hooks/eco_repair.tcl),$$(DONT_USE))

build/$(1)/eco.odb: build/$(1)/eco.inputs
	$$(call run,$(1),flow/eco.tcl,eco,^eco|^\[INFO DRT-0199\])

build/$(1)/final.def build/$(1)/final.v: build/$(1)/eco.odb

build/$(1)/final.inputs: build/$(1)/eco.odb FORCE
	$$(call inputs,$$@,$$< $(2) flow/load_corners.tcl flow/read_lefs.tcl flow/$(1).cfg.tcl flow/final.tcl)

build/$(1)/final.spef: build/$(1)/final.inputs
	$$(call run,$(1),flow/final.tcl,final,^final:)

build/$(1)/gds.inputs: build/$(1)/final.def $(3) FORCE
	$$(call inputs,$$@,$$(filter-out FORCE,$$^) $(4) flow/stream.py)

build/$(1)/final.gds: build/$(1)/gds.inputs
	python3 flow/stream.py build/$(1)/final.def $$@.tmp --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $$(addprefix --lef ,$(STREAM_LEFS) $(4)) $$(addprefix --gds ,$(STREAM_GDS) $(3)) --empty 'fake*' \
	    > build/$(1)/stream.log 2>&1 || { tail -20 build/$(1)/stream.log; exit 1; }
	mv $$@.tmp $$@
	@cat build/$(1)/stream.log

endef

CHAN_MACRO_LEFS = $(foreach m,$(CHAN_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
TOP_MACRO_LEFS  = $(foreach m,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) build/$(CHAN)/abstract/$(CHAN).lef

$(eval $(call route_rules,$(CHAN),$(CHAN_SDC),,$(CHAN_MACRO_LEFS)))
$(eval $(call route_rules,$(TOP),$(TOP_SDC),build/$(CHAN)/final.gds,$(TOP_MACRO_LEFS)))

# =============================================================================
# Partition views for the top
# =============================================================================

build/$(CHAN)/abstract.inputs: build/$(CHAN)/final.spef FORCE
	$(call inputs,$@,$< build/$(CHAN)/eco.odb $(CHAN_SDC) flow/load.tcl flow/read_lefs.tcl flow/$(CHAN).cfg.tcl flow/abstract.tcl)

build/$(CHAN)/abstract/view.sdc: build/$(CHAN)/abstract.inputs
	@mkdir -p $(@D)
	cat $(CHAN_SDC) | grep -v '^set_driving_cell' > $@

build/$(CHAN)/abstract/$(CHAN)_%.lib: build/$(CHAN)/abstract/view.sdc
	LEVEL=$(CHAN) CORNER=$* ABSTRACT_STAGE=final $(PNR_RUN) flow/abstract.tcl > build/$(CHAN)/abstract_$*.log 2>&1 \
	|| { tail -20 build/$(CHAN)/abstract_$*.log; exit 1; }
	@grep -E '^abstract:' build/$(CHAN)/abstract_$*.log || true

build/$(CHAN)/abstract/$(CHAN).lef: build/$(CHAN)/abstract/$(CHAN)_ss.lib

# =============================================================================
# Targets
# =============================================================================

.PHONY: FORCE all synth-chan floorplan-chan pdn-chan scan-chan place-chan abstract-chan \
        synth-top floorplan-top pdn-top scan-top place-top cts-chan cts-top route-chan route-top clocks-routed pictures check-floorplan \
        early-chan early-top check-slack check-routed doc-pictures test test-model test-xing test-engine test-chan test-ecc test-top cases versions clean-chan clean-top

all: route-chan abstract-chan route-top clocks-routed pictures check-floorplan

synth-chan:     build/$(CHAN)/synth.v
floorplan-chan: build/$(CHAN)/floorplan.odb
pdn-chan:       build/$(CHAN)/pdn.odb
scan-chan:      build/$(CHAN)/scan.odb
place-chan:     build/$(CHAN)/place.odb build/$(CHAN)/reports/place_summary.rpt
abstract-chan:  $(CHAN_VIEWS)

synth-top:      build/$(TOP)/synth.v
floorplan-top:  build/$(TOP)/floorplan.odb
pdn-top:        build/$(TOP)/pdn.odb
scan-top:       build/$(TOP)/scan.odb
place-top:      build/$(TOP)/place.odb build/$(TOP)/reports/place_summary.rpt

# The releases before 1.6 are streamed to GDS unless EARLIER_GDS=no. The
# landing check sets it, because none of its checks reads those files.
EARLIER_GDS ?= yes
earlier_gds  = $(if $(filter yes,$(EARLIER_GDS)),$(1))

cts-chan:       build/$(CHAN)/cts.def build/$(CHAN)/reports/clock_ss.rpt build/$(CHAN)/reports/clock_ff.rpt
cts-top:        build/$(TOP)/cts.def build/$(TOP)/reports/clock_ss.rpt build/$(TOP)/reports/clock_ff.rpt
route-chan:     build/$(CHAN)/eco.odb build/$(CHAN)/final.spef $(call earlier_gds,build/$(CHAN)/final.gds)
route-top:      build/$(TOP)/eco.odb build/$(TOP)/final.spef $(call earlier_gds,build/$(TOP)/final.gds)
clocks-routed:  $(foreach level,$(CHAN) $(TOP),$(foreach corner,ss ff,build/$(level)/reports/clock_routed_$(corner).rpt))

pictures: build/flow/pictures/$(CHAN).png build/flow/pictures/$(TOP).png

check-floorplan: build/$(CHAN)/check.log build/$(TOP)/check.log

early-chan: build/$(CHAN)/place.def
	signoff run signoff/$(CHAN).toml --early $<

early-top: build/$(TOP)/place.def
	signoff run signoff/$(TOP).toml --early $<

# The README's pictures are small copies of the flow's.
doc-pictures: pictures
	convert build/flow/pictures/$(TOP).png -resize 900x doc/images/$(TOP).png
	convert build/flow/pictures/$(CHAN).png -resize 600x doc/images/$(CHAN).png

check-slack: build/$(CHAN)/place.odb build/$(TOP)/place.odb
	python3 scripts/check_slack.py placed $(CHAN) $(TOP)

check-routed: build/$(CHAN)/final.spef build/$(TOP)/final.spef
	python3 scripts/check_slack.py routed $(CHAN) $(TOP)

# =============================================================================
# Own tests
# =============================================================================

test: test-model test-xing test-engine test-chan test-ecc test-top

test-model:
	python3 tests/model/test_model.py

# The partition, crossing and top unit tests run on the RTL of the
# release, patched for its ECOs.
test-xing: entry-sources
	$(MAKE) -C tests/xing all RTL_ROOT=$(abspath $(ENTRY_SRC))

test-engine:
	tests/engine/run.sh

test-chan: entry-sources
	CHAN_SOURCES="$(foreach dir,chan lib mem,$(abspath $(ENTRY_SRC))/rtl/$(dir)/*.v) $(abspath tests/models/icg_cell.v)" tests/chan/run.sh

test-ecc:
	tests/ecc/run.sh

test-top: entry-sources
	RTL_ROOT=$(abspath $(ENTRY_SRC)) tests/top/run.sh

cases:
	python3 model/gen_cases.py

versions:
	@$(TOOL_VERSIONS); $(OPENROAD) -version

clean-chan:
	rm -rf build/$(CHAN)

clean-top:
	rm -rf build/$(TOP)

FORCE:

# =============================================================================
# Own checks of netlists and resets
# =============================================================================

test-scan: build/$(CHAN)/place.odb build/$(TOP)/place.odb
	tests/scan/run.sh

test-xcheck:
	tests/xcheck/run.sh

test-misses: eco-sources fix-sources held-sources edge-sources
	tests/misses/run.sh

.PHONY: test-scan test-xcheck test-misses
include scripts/reports.mk
include scripts/tables.mk
include scripts/eco.mk
include scripts/eco_bus.mk
include scripts/eco_restart.mk
include scripts/eco_held.mk
include scripts/eco_edge.mk
include scripts/eco_entry.mk
include scripts/handoff.mk

# =============================================================================
# Sign-off
# =============================================================================

# Every level to GDS, then the 1.1 ECO, the 1.2 metal ECO on it, the 1.3
# ECO on that at both levels, the 1.4 ECO on the 1.3 top, the 1.5 ECO on
# the 1.4 top and the 1.6 ECO on the 1.3 partition and the 1.5 top, every
# own check on the 1.6 databases and the sign-off command on the 1.6
# configurations of both levels, the partition first. A listed miss fails
# here, and the target fails when any step does, after all of them have
# run. A release passes SIGNOFF_FLAGS=--release, which compares the figures
# with runs/signoff.csv, so a change that moves them by more than 2% needs
# a run with --record to renew that file first. The runs are static
# pattern rules, because make skips plain pattern rules for phony targets.
# The earlier configurations run with signoff-run-NAME.
SIGNOFF_JOBS  ?= 4
SIGNOFF_DIR   ?= build/signoff
SIGNOFF_FLAGS ?=
SIGNOFF_RUNS   = $(CHAN)_$(ENTRY) $(TOP)_$(ENTRY)
SIGNOFF_EARLIER = $(CHAN) $(TOP) $(CHAN)_$(ECO) $(TOP)_$(ECO) $(CHAN)_$(BUS) $(TOP)_$(BUS) $(CHAN)_$(FIX) $(TOP)_$(FIX) \
                  $(TOP)_$(HELD) $(TOP)_$(EDGE)

SIGNOFF_CHECKS = check-floorplan test-misses test-equiv test-equiv-fix test-equiv-held test-equiv-edge test-equiv-entry \
                 test-reports test-report-loops test-bus-rule test-handoff test-resets entry-checks

.PHONY: signoff signoff-checks $(addprefix signoff-run-,$(SIGNOFF_EARLIER) $(SIGNOFF_RUNS))

signoff:
	$(MAKE) -k STRICT=1 signoff-checks $(addprefix signoff-run-,$(SIGNOFF_RUNS))

# The hand-off's manifests name the run, signoff unless RUN_NAME is given.
signoff-checks: all eco bus fix held edge entry
	$(MAKE) -k STRICT=1 $(SIGNOFF_CHECKS) RUN_NAME=$(or $(RUN_NAME),signoff)

$(addprefix signoff-run-,$(SIGNOFF_EARLIER) $(SIGNOFF_RUNS)): signoff-run-%: all eco bus fix held edge entry
	@mkdir -p $(SIGNOFF_DIR)
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/$* 2>&1 | tee $(SIGNOFF_DIR)/$*.log; \
	tail -1 $(SIGNOFF_DIR)/$*.log | grep -q '^SIGNOFF PASS'
