# =============================================================================
# equiv.mk  eqcheck of the last netlist against the RTL
# =============================================================================

EQUIV_NETLIST_sova_chan ?= build/sova_chan/final.v
EQUIV_NETLIST_sova_top  ?= build/sova_top/final.v
EQUIV_HINTS_sova_chan   ?= build/sova_chan/synth/stages
EQUIV_HINTS_sova_top    ?= build/sova_top/synth/stages
EQUIV_WALL              ?= 3600

# The test swaps the first logic gate behind this output (AND for OR, AO for
# OA and so on). A change in the register read data shows within a clock,
# where one behind the partition's outputs took thousands of clocks to find.
EQUIV_MUTANT_LEVEL      ?= sova_top
EQUIV_MUTANT_PORT       ?= cfg_rdata[0]

# eqcheck refuses a path through a link, so the jobs run in the real folder.
EQUIV_ROOT     = $(shell readlink -f build)/equiv

EQUIV_LIB_DIR  = $(PLATFORM_DIR)/lib/NLDM
EQUIV_CELLS    = $(foreach vt,RVT LVT SLVT, \
                   $(foreach group,INVBUF SIMPLE AO OA, \
                     $(firstword $(sort $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))) \
                   $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

EQUIV_CLOCKS_sova_chan  = core_clk rx_clk
EQUIV_RTL_sova_chan     = $(CHAN_RTL)
EQUIV_REF_sova_chan     = $(addprefix -G ,$(CHAN_PARAMETERS))
EQUIV_MACROS_sova_chan  = $(CHAN_MACROS)

EQUIV_CLOCKS_sova_top   = core_clk reg_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3
EQUIV_RTL_sova_top      = $(TOP_RTL)
EQUIV_REF_sova_top      = $(addprefix --blackbox ,$(CHAN))
EQUIV_MACROS_sova_top   = $(TOP_MACROS)

EQUIV_LIBS_sova_chan    = $(EQUIV_CELLS) $(addprefix $(EQUIV_LIB_DIR)/,$(addsuffix .lib,$(CHAN_MACROS)))
EQUIV_LIBS_sova_top     = $(EQUIV_CELLS) $(addprefix $(EQUIV_LIB_DIR)/,$(addsuffix .lib,$(TOP_MACROS)))

# An ECO's level against the RTL patched for it: $(1) level folder, $(2)
# level, $(3) patched RTL
define equiv_eco_level
EQUIV_MODULE_$(1)    = $(2)
EQUIV_NETLIST_$(1)  ?= build/$(1)/final.v
EQUIV_HINTS_$(1)    ?= build/$(1)/synth/stages
EQUIV_CLOCKS_$(1)    = $$(EQUIV_CLOCKS_$(2))
EQUIV_RTL_$(1)       = $(3)
EQUIV_REF_$(1)       = $$(EQUIV_REF_$(2))
EQUIV_MACROS_$(1)    = $$(EQUIV_MACROS_$(2))
EQUIV_LIBS_$(1)      = $$(EQUIV_LIBS_$(2))
endef

EQUIV_LEVEL_ECO = sova_chan_$(ECO)

$(eval $(call equiv_eco_level,sova_chan_$(ECO),sova_chan,$$(ECO_CHAN_RTL)))
$(eval $(call equiv_eco_level,sova_chan_$(FIX),sova_chan,$$(FIX_CHAN_RTL)))
$(eval $(call equiv_eco_level,sova_top_$(FIX),sova_top,$$(FIX_TOP_RTL)))
$(eval $(call equiv_eco_level,sova_top_$(HELD),sova_top,$$(HELD_TOP_RTL)))
$(eval $(call equiv_eco_level,sova_top_$(EDGE),sova_top,$$(EDGE_TOP_RTL)))
$(eval $(call equiv_eco_level,sova_chan_$(ENTRY),sova_chan,$$(ENTRY_CHAN_RTL)))
$(eval $(call equiv_eco_level,sova_top_$(ENTRY),sova_top,$$(ENTRY_TOP_RTL)))

equiv_module = $(or $(EQUIV_MODULE_$(1)),$(1))

# =============================================================================
# Reference and job
# =============================================================================
# $(1) level, $(2) folder, $(3) job options

define equiv_job
	@test -f $(EQUIV_NETLIST_$(1)) || { echo "equiv: no netlist $(EQUIV_NETLIST_$(1))"; exit 1; }
	rm -rf $(2)
	mkdir -p $(2)/in
	$(SYNTH_TOOL) ref --top $(call equiv_module,$(1)) $(EQUIV_REF_$(1)) $(addprefix --lib ,$(EQUIV_LIBS_$(1))) \
	    --remove-port scan_out --threads $(THREADS) \
	    -o $(2)/in/ref.v --findings $(2)/in/ref.findings $(EQUIV_RTL_$(1)) > $(2)/ref.log 2>&1 \
	    || { tail -20 $(2)/ref.log; exit 1; }
	python3 tools/equiv_job.py --top $(call equiv_module,$(1)) --netlist $(EQUIV_NETLIST_$(1)) --work $(2) \
	    $(addprefix --hints ,$(EQUIV_HINTS_$(1))) $(addprefix --clock ,$(EQUIV_CLOCKS_$(1))) $(addprefix --lib ,$(EQUIV_LIBS_$(1))) \
	    --drop-port scan_out --constant scan_en=0 --constant test_mode=0 \
	    --wall $(EQUIV_WALL) --threads $(THREADS) $(3)
endef

# Only exit 0 is a proof. Exit 2 (no answer) fails like a difference.
define equiv_run
	cd $(1) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; grep -h 'Verdict' run.log || tail -20 run.log; exit $$status
endef

# =============================================================================
# Targets
# =============================================================================

equiv-chan:
	$(call equiv_job,sova_chan,$(EQUIV_ROOT)/sova_chan)
	$(call equiv_run,$(EQUIV_ROOT)/sova_chan)

equiv-top:
	$(call equiv_job,sova_top,$(EQUIV_ROOT)/sova_top)
	$(call equiv_run,$(EQUIV_ROOT)/sova_top)

equiv-eco-chan: build/sova_chan_$(ECO)/final.v
	$(call equiv_job,$(EQUIV_LEVEL_ECO),$(EQUIV_ROOT)/$(EQUIV_LEVEL_ECO))
	$(call equiv_run,$(EQUIV_ROOT)/$(EQUIV_LEVEL_ECO))

# Release 1.2 changes metal only, so its netlists are proved against the
# same RTL as 1.1's partition and the top's.
equiv-bus-chan: build/sova_chan_$(BUS)/final.v
	$(call equiv_job,$(EQUIV_LEVEL_ECO),$(EQUIV_ROOT)/sova_chan_$(BUS),--netlist build/sova_chan_$(BUS)/final.v)
	$(call equiv_run,$(EQUIV_ROOT)/sova_chan_$(BUS))

equiv-bus-top: build/sova_top_$(BUS)/final.v
	$(call equiv_job,sova_top,$(EQUIV_ROOT)/sova_top_$(BUS),--netlist build/sova_top_$(BUS)/final.v)
	$(call equiv_run,$(EQUIV_ROOT)/sova_top_$(BUS))

# The mutant must end in exit 1, a difference found. Any other exit fails
# the test, because a refusal or no answer shows nothing about the check.
test-equiv:
	$(call equiv_job,$(EQUIV_MUTANT_LEVEL),$(EQUIV_ROOT)/mutant,--mutate '$(EQUIV_MUTANT_PORT)')
	( $(call equiv_run,$(EQUIV_ROOT)/mutant) ); \
	status=$$?; if [ $$status -eq 1 ]; then echo "test-equiv: pass, the changed gate was found"; \
	else echo "test-equiv: FAIL, exit $$status on the mutant"; exit 1; fi

# The v1.0 partition against the patched RTL must end in exit 1: the job
# of the ECO then tells the fix from its absence. It takes about 8 minutes.
test-equiv-eco: build/sova_chan/final.v
	$(call equiv_job,$(EQUIV_LEVEL_ECO),$(EQUIV_ROOT)/eco_v1,--netlist build/sova_chan/final.v)
	( $(call equiv_run,$(EQUIV_ROOT)/eco_v1) ); \
	status=$$?; if [ $$status -eq 1 ]; then echo "test-equiv-eco: pass, v1.0 differs from the patched RTL"; \
	else echo "test-equiv-eco: FAIL, exit $$status on the v1.0 netlist"; exit 1; fi

equiv-fix-chan: build/sova_chan_$(FIX)/final.v
	$(call equiv_job,sova_chan_$(FIX),$(EQUIV_ROOT)/sova_chan_$(FIX))
	$(call equiv_run,$(EQUIV_ROOT)/sova_chan_$(FIX))

equiv-fix-top: build/sova_top_$(FIX)/final.v
	$(call equiv_job,sova_top_$(FIX),$(EQUIV_ROOT)/sova_top_$(FIX))
	$(call equiv_run,$(EQUIV_ROOT)/sova_top_$(FIX))

# Each 1.2 netlist against the RTL patched for 1.3 must end in exit 1, so
# that the ECO's jobs tell the fix from its absence.
test-equiv-fix-sova_chan test-equiv-fix-sova_top: test-equiv-fix-%: build/%_$(BUS)/final.v
	$(call equiv_job,$*_$(FIX),$(EQUIV_ROOT)/fix_v12_$*,--netlist build/$*_$(BUS)/final.v)
	( $(call equiv_run,$(EQUIV_ROOT)/fix_v12_$*) ); \
	status=$$?; if [ $$status -eq 1 ]; then echo "test-equiv-fix-$*: pass, 1.2 differs from the RTL patched for 1.3"; \
	else echo "test-equiv-fix-$*: FAIL, exit $$status on the 1.2 netlist"; exit 1; fi

test-equiv-fix: test-equiv-fix-sova_chan test-equiv-fix-sova_top

equiv-held-top: build/sova_top_$(HELD)/final.v
	$(call equiv_job,sova_top_$(HELD),$(EQUIV_ROOT)/sova_top_$(HELD))
	$(call equiv_run,$(EQUIV_ROOT)/sova_top_$(HELD))

# The 1.3 top against the RTL patched for 1.4 must end in exit 1.
test-equiv-held: build/sova_top_$(FIX)/final.v
	$(call equiv_job,sova_top_$(HELD),$(EQUIV_ROOT)/held_v13,--netlist build/sova_top_$(FIX)/final.v)
	( $(call equiv_run,$(EQUIV_ROOT)/held_v13) ); \
	status=$$?; if [ $$status -eq 1 ]; then echo "test-equiv-held: pass, 1.3 differs from the RTL patched for 1.4"; \
	else echo "test-equiv-held: FAIL, exit $$status on the 1.3 netlist"; exit 1; fi

equiv-edge-top: build/sova_top_$(EDGE)/final.v
	$(call equiv_job,sova_top_$(EDGE),$(EQUIV_ROOT)/sova_top_$(EDGE))
	$(call equiv_run,$(EQUIV_ROOT)/sova_top_$(EDGE))

# The 1.4 top against the RTL patched for 1.5 must end in exit 1.
test-equiv-edge: build/sova_top_$(HELD)/final.v
	$(call equiv_job,sova_top_$(EDGE),$(EQUIV_ROOT)/edge_v14,--netlist build/sova_top_$(HELD)/final.v)
	( $(call equiv_run,$(EQUIV_ROOT)/edge_v14) ); \
	status=$$?; if [ $$status -eq 1 ]; then echo "test-equiv-edge: pass, 1.4 differs from the RTL patched for 1.5"; \
	else echo "test-equiv-edge: FAIL, exit $$status on the 1.4 netlist"; exit 1; fi

equiv-entry-chan: build/sova_chan_$(ENTRY)/final.v
	$(call equiv_job,sova_chan_$(ENTRY),$(EQUIV_ROOT)/sova_chan_$(ENTRY))
	$(call equiv_run,$(EQUIV_ROOT)/sova_chan_$(ENTRY))

equiv-entry-top: build/sova_top_$(ENTRY)/final.v
	$(call equiv_job,sova_top_$(ENTRY),$(EQUIV_ROOT)/sova_top_$(ENTRY))
	$(call equiv_run,$(EQUIV_ROOT)/sova_top_$(ENTRY))

# The 1.3 partition and the 1.5 top against the RTL patched for 1.6 must
# each end in exit 1.
test-equiv-entry-sova_chan: build/sova_chan_$(FIX)/final.v
	$(call equiv_job,sova_chan_$(ENTRY),$(EQUIV_ROOT)/entry_v13_chan,--netlist build/sova_chan_$(FIX)/final.v)
	( $(call equiv_run,$(EQUIV_ROOT)/entry_v13_chan) ); \
	status=$$?; if [ $$status -eq 1 ]; then echo "test-equiv-entry-sova_chan: pass, the 1.3 partition differs from the RTL patched for 1.6"; \
	else echo "test-equiv-entry-sova_chan: FAIL, exit $$status on the 1.3 partition"; exit 1; fi

test-equiv-entry-sova_top: build/sova_top_$(EDGE)/final.v
	$(call equiv_job,sova_top_$(ENTRY),$(EQUIV_ROOT)/entry_v15_top,--netlist build/sova_top_$(EDGE)/final.v)
	( $(call equiv_run,$(EQUIV_ROOT)/entry_v15_top) ); \
	status=$$?; if [ $$status -eq 1 ]; then echo "test-equiv-entry-sova_top: pass, the 1.5 top differs from the RTL patched for 1.6"; \
	else echo "test-equiv-entry-sova_top: FAIL, exit $$status on the 1.5 top"; exit 1; fi

test-equiv-entry: test-equiv-entry-sova_chan test-equiv-entry-sova_top

.PHONY: equiv-entry-chan equiv-entry-top test-equiv-entry test-equiv-entry-sova_chan test-equiv-entry-sova_top
.PHONY: equiv-chan equiv-top equiv-eco-chan equiv-bus-chan equiv-bus-top equiv-fix-chan equiv-fix-top equiv-held-top \
        equiv-edge-top test-equiv test-equiv-eco test-equiv-fix test-equiv-held test-equiv-edge
