# =============================================================================
# Makefile : rxfe implementation flow by level and stage
# =============================================================================

THREADS ?= 4
BUILD   ?= build
LEVELS  := rxchan rxfe

include tools/tools.mk

ifeq ($(LEVEL),)

# =============================================================================
# Level targets
# =============================================================================

.DEFAULT_GOAL := all

STAGES := synth floorplan place_gp place route_trial cts global_route route eco fill final gds views abstract equiv check early clean

define level_stage
$(1).$(2):
	+$$(MAKE) --no-print-directory LEVEL=$(1) $(2)
endef
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(call level_stage,$(level),$(stage)))))

.PHONY: all synth ci fresh versions test model-test function signoff handoff handoff-set pictures

# Both levels to GDS with their routed views, and the hand-off set.
all: handoff

synth: $(addsuffix .synth,$(LEVELS))

# Hand-off of each level: GDS, LEF abstract, Liberty and parasitics at each
# corner, the scan-inserted netlist, and the constraints of each mode with
# every value resolved on the routed layout.
HANDOFF       := $(BUILD)/handoff
HANDOFF_MODES := rxchan:func rxchan:shift rxfe:func rxfe:mbist rxfe:shift

handoff: $(addsuffix .gds,$(LEVELS)) $(addsuffix .views,$(LEVELS))
	+$(MAKE) --no-print-directory handoff-set

# The top reads the partition's routed views from its floorplan on.
$(foreach stage,$(filter-out synth equiv early clean,$(STAGES)),rxfe.$(stage)): rxchan.views

# $(1) level, $(2) mode, $(3) pass: resolve writes the SDC, verify reads it back
handoff_sdc = HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_PASS=$(3) HANDOFF_BUILD=$(BUILD) \
	HANDOFF_SDC=$(HANDOFF)/$(1)/$(1)_$(2).sdc $(TIMER) flow/common/handoff_sdc.tcl \
	> $(BUILD)/$(1)/logs/handoff_$(2)_$(3).log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/handoff_$(2)_$(3).log; exit 1; }

# The set as the built layouts and views stand, without rebuilding them
handoff-set:
	for level in $(LEVELS); do \
		rm -rf $(HANDOFF)/$$level && mkdir -p $(HANDOFF)/$$level $(BUILD)/$$level/logs && \
		cp $(BUILD)/$$level/6_final.gds $(HANDOFF)/$$level/$$level.gds && \
		cp $(BUILD)/$$level/views/$$level.lef $(BUILD)/$$level/views/$${level}_*.lib $(HANDOFF)/$$level/ && \
		cp $(BUILD)/$$level/6_final.v $(HANDOFF)/$$level/$$level.v && \
		cp $(BUILD)/$$level/views/$${level}_*.spef $(HANDOFF)/$$level/ || exit 1; \
	done
	for pair in $(HANDOFF_MODES); do \
		level=$${pair%%:*}; mode=$${pair#*:}; \
		$(call handoff_sdc,$${level},$${mode},resolve); \
		$(call handoff_sdc,$${level},$${mode},verify); \
	done


# The partition's netlist after global placement is proved equal to its RTL,
# and its placed layout is held to the floorplan. Each level's constraints are
# checked early, the top on its synthesized netlist until it is placed, with
# the partition's views from its placed layout.
ci:
	+$(MAKE) --no-print-directory LEVEL=rxchan place_gp equiv abstract check early
	+$(MAKE) --no-print-directory LEVEL=rxfe synth early

# =============================================================================
# Tests
# =============================================================================

# The landing check: the model's own tests, the flow through global placement,
# then the sign-off function checks of each level on the RTL and testbench.
SIGNOFF_THREADS ?= 12

test: model-test ci function

model-test:
	python3 -m pytest -q tests

function:
	signoff run signoff/rxfe.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/function_rxfe
	signoff run signoff/rxchan.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/function_rxchan

# Every level rebuilt, then judged whole by sign-off, partition first since
# the top's run reads the partition's verdict, and held to the project's own
# checks. Every step runs whatever the others give, so that one run shows
# every open item, and the target fails at the end if any of them did.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves
# the figures.
SIGNOFF_FLAGS ?=

signoff: all
	@status=0; \
	signoff run signoff/rxchan.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/rxchan || status=1; \
	signoff run signoff/rxfe.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/rxfe || status=1; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	exit $$status

# Pictures of the routed levels for the documents, drawn from their GDS
# (the top with the partitions and banks as outlines)
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)

pictures:
	$(PICTURE_PYTHON) flow/common/layout_picture.py --gds $(BUILD)/rxfe/6_final.gds \
		--out doc/images/rxfe_routed.png --width 900
	$(PICTURE_PYTHON) flow/common/layout_picture.py --gds $(BUILD)/rxchan/6_final.gds \
		--out doc/images/rxchan_routed.png --width 300

# Rebuild every level from the committed files alone.
fresh:
	rm -rf $(BUILD)/fresh
	mkdir -p $(BUILD)/fresh
	git archive HEAD | tar -x -C $(BUILD)/fresh
	+$(MAKE) -C $(BUILD)/fresh BUILD=build THREADS=$(THREADS) all

versions:
	@$(TOOL_VERSIONS)

# =============================================================================
# Project checks
# =============================================================================

# Checks that sign-off does not make, each on the latest netlist or layout of
# its level. Paths can be given on the command line (MBIST_NETLIST for the
# final netlist of the top).
CHECK_DIR   ?= $(BUILD)/check
KIT_REF     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
               $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
TECH_LEF    := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
RTL_COMMON  := $(sort $(wildcard rtl/pkg/*.sv)) $(sort $(wildcard rtl/common/*.sv))
RTL_CHANNEL := $(sort $(wildcard rtl/rxchan/*.sv))
RTL_TOP     := $(sort $(wildcard rtl/rxfe/*.sv))

# $(1) log file, $(2) the pass line of its bench
check_verdict = tail -n 4 $(1); grep -q '^$(2)' $(1)

.PHONY: checks check-reset check-scan check-scan-top check-mbist check-mbist-corners \
        $(addprefix check-mbist-,slow fast) check-clock-width check-em check-ir check-flat-timing \
        check-skew check-handoff

# The memory BIST with the routed delays of both levels (check-mbist-corners)
# runs for hours, so it stands apart from this list.
checks: check-reset check-scan check-scan-top check-mbist check-clock-width \
        check-em check-ir check-flat-timing check-skew check-handoff power-table

# -----------------------------------------------------------------------------
# Control outputs known after reset
# -----------------------------------------------------------------------------

RESET_NETLIST ?= $(BUILD)/rxchan/synth/synth.v

check-reset: $(RESET_NETLIST)
	@mkdir -p $(CHECK_DIR)/reset
	$(call run_check_sim,$(RTL_COMMON) $(RTL_CHANNEL) $(RTL_TOP) tests/reset_rxfe_tb.sv,reset_rxfe_tb,$(CHECK_DIR)/reset/rxfe_rtl.log,$(CELL_MODELS) $(SRAM_MODELS)); \
	$(call check_verdict,$(CHECK_DIR)/reset/rxfe_rtl.log,RESET CHECK PASS)
	$(call run_check_sim,$(RESET_NETLIST) tests/reset_rxchan_tb.sv,reset_rxchan_tb,$(CHECK_DIR)/reset/rxchan_netlist.log,$(CELL_MODELS)); \
	$(call check_verdict,$(CHECK_DIR)/reset/rxchan_netlist.log,RESET CHECK PASS)

# -----------------------------------------------------------------------------
# Scan shift through every chain
# -----------------------------------------------------------------------------

# $(1) folder, $(2) top, $(3) netlists, the top's first. The chain table
# (length, clock domain and edge of every chain) is written to chains.txt,
# and the shift runs even when the table breaks a rule.
define scan_shift
	@test -n "$(3)" || { echo "no placed or routed netlist under $(BUILD)"; exit 1; }
	@mkdir -p $(1)
	@rm -f $(1)/scan_chains_pkg.sv
	status=0; \
	python3 flow/check/scan_chains.py --top $(2) --netlist $(3) --cells $(CELL_MODELS) $(SRAM_MODELS) --out $(1) || status=1; \
	test -f $(1)/scan_chains_pkg.sv || exit 1; \
	$(call run_check_sim,$(1)/scan_chains_pkg.sv $(3) $(1)/scan_dut.sv tests/scan_shift_tb.sv,scan_shift_tb,$(1)/shift.log,$(CELL_MODELS) $(SRAM_MODELS)); \
	$(call check_verdict,$(1)/shift.log,SCAN SHIFT PASS) || status=1; \
	exit $$status
endef

SCAN_NETLIST     ?= $(lastword $(wildcard $(addprefix $(BUILD)/rxchan/,3_2_place.v 5_2_route.v 6_final.v)))
SCAN_TOP_NETLIST ?= $(lastword $(wildcard $(addprefix $(BUILD)/rxfe/,3_2_place.v 5_2_route.v 6_final.v)))

check-scan: $(SCAN_NETLIST)
	$(call scan_shift,$(CHECK_DIR)/scan_rxchan,rxchan,$(SCAN_NETLIST))

# The top with the partition's netlist in each of its four places
check-scan-top: $(SCAN_TOP_NETLIST) $(SCAN_NETLIST)
	$(call scan_shift,$(CHECK_DIR)/scan_rxfe,rxfe,$(SCAN_TOP_NETLIST) $(SCAN_NETLIST))

# -----------------------------------------------------------------------------
# Memory BIST on the final netlists
# -----------------------------------------------------------------------------

# March C- through JTAG on the top's scan-inserted netlist with the
# partition's netlist in its four places. check-mbist runs at zero delay.
# check-mbist-corners annotates the routed delays of both levels at the slow
# and the fast corner from SDF, with every timing check on. MBIST_FAULT=bank,
# pair or drain forces a fault that the bench must report.
MBIST_NETLIST       ?= $(BUILD)/rxfe/6_final.v
MBIST_BLOCK_NETLIST ?= $(BUILD)/rxchan/6_final.v
MBIST_SPEF          ?= $(BUILD)/rxfe/6_final_%.spef
MBIST_BLOCK_SPEF    ?= $(BUILD)/rxchan/6_final_%.spef
MBIST_FAULT         ?=
MBIST_CORNERS       := slow fast
MBIST_SOURCES        = $(MBIST_NETLIST) $(MBIST_BLOCK_NETLIST) rtl/pkg/rxfe_pkg.sv tb/rxfe_tb_pkg.sv \
                       tests/mbist_check_pkg.sv tests/mbist_bank_monitor.sv tests/mbist_tb.sv \
                       $(if $(MBIST_FAULT),+fault=$(MBIST_FAULT))

# $(1) log file
mbist_verdict = grep -E '^(ERROR|interlock|invert|clean|restart|cycles|MBIST)' $(1) | head -40; \
	grep -q '^MBIST PASS' $(1)

check-mbist: $(MBIST_NETLIST) $(MBIST_BLOCK_NETLIST)
	@mkdir -p $(CHECK_DIR)/mbist
	$(call run_check_sim,$(MBIST_SOURCES),mbist_tb,$(CHECK_DIR)/mbist/mbist.log,$(CELL_MODELS) $(SRAM_MODELS)); \
	$(call mbist_verdict,$(CHECK_DIR)/mbist/mbist.log)

check-mbist-corners: $(addprefix check-mbist-,$(MBIST_CORNERS))

$(CHECK_DIR)/mbist_%/rxfe.sdf: $(MBIST_NETLIST) $(MBIST_BLOCK_NETLIST) $(MBIST_SPEF) $(MBIST_BLOCK_SPEF) \
                                flow/check/write_sdf.tcl
	@mkdir -p $(@D)
	SDF_CORNER=$* SDF_TOP_NETLIST=$(MBIST_NETLIST) SDF_BLOCK_NETLIST=$(MBIST_BLOCK_NETLIST) \
	SDF_TOP_SPEF=$(subst %,$*,$(MBIST_SPEF)) SDF_BLOCK_SPEF=$(subst %,$*,$(MBIST_BLOCK_SPEF)) SDF_FILE=$@ \
	$(TIMER) flow/check/write_sdf.tcl > $(@D)/sdf.log 2>&1 || { tail -20 $(@D)/sdf.log; rm -f $@; exit 1; }

# Slow delays are taken at their maximum and fast ones at their minimum.
$(addprefix check-mbist-,$(MBIST_CORNERS)): check-mbist-%: $(CHECK_DIR)/mbist_%/rxfe.sdf
	$(call run_timed_sim,$(MBIST_SOURCES),mbist_tb,$(CHECK_DIR)/mbist_$*/mbist.log,$(CELL_MODELS) $(SRAM_MODELS),$<,mbist_tb.dut,$(if $(filter slow,$*),max,min),$(CHECK_DIR)/mbist_$*/timing_checks.tsv); \
	status=0; \
	$(call sdf_verdict,$(CHECK_DIR)/mbist_$*/mbist.log) || status=1; \
	$(call mbist_verdict,$(CHECK_DIR)/mbist_$*/mbist.log) || status=1; \
	$(call timing_check_verdict,$(CHECK_DIR)/mbist_$*/timing_checks.tsv) || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Clock net width
# -----------------------------------------------------------------------------

CLOCK_DEF     ?= $(BUILD)/rxchan/6_final.def
TOP_CLOCK_DEF ?= $(BUILD)/rxfe/6_final.def
CLOCK_PORTS   ?= clk

# Both levels are reported before the verdict.
check-clock-width: $(CLOCK_DEF) $(TOP_CLOCK_DEF)
	@status=0; \
	python3 flow/check/clock_width.py --def $(CLOCK_DEF) --tech-lef $(TECH_LEF) --clocks $(CLOCK_PORTS) || status=1; \
	python3 flow/check/clock_width.py --def $(TOP_CLOCK_DEF) --tech-lef $(TECH_LEF) --clocks $(CLOCK_PORTS) || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Supply current and static drop of both levels
# -----------------------------------------------------------------------------

# Sign-off output folders and layouts of each level
TOP_RUN   ?= $(BUILD)/signoff/rxfe
BLOCK_RUN ?= $(BUILD)/signoff/rxchan
TOP_DEF   ?= $(TOP_RUN)/layout/final.def
BLOCK_DEF ?= $(BLOCK_RUN)/layout/final.def
BLOCK_LEF ?= $(BUILD)/rxchan/views/rxchan.lef
CELL_LEF  := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SRAM_LEF  := $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
SUPPLY_V  := 1.2

# Both levels are reported before the verdict.
check-em:
	@status=0; \
	python3 flow/check/supply_em.py --run $(BLOCK_RUN) --def $(BLOCK_DEF) --tech-lef $(TECH_LEF) \
		--supply $(SUPPLY_V) --lef $(CELL_LEF) || status=1; \
	python3 flow/check/supply_em.py --run $(TOP_RUN) --def $(TOP_DEF) --tech-lef $(TECH_LEF) \
		--supply $(SUPPLY_V) --lef $(CELL_LEF) $(SRAM_LEF) $(BLOCK_LEF) || status=1; \
	exit $$status

check-ir:
	python3 flow/check/ir_levels.py --level rxfe=$(TOP_RUN) --level rxchan=$(BLOCK_RUN) --supply $(SUPPLY_V)

# Drop, EM and tap currents per rail of both levels, as a table
.PHONY: power-table
power-table:
	python3 flow/check/power_table.py --top rxfe=$(TOP_RUN) --block rxchan=$(BLOCK_RUN) \
		--top-def $(TOP_DEF) --block-def $(BLOCK_DEF) --supply $(SUPPLY_V) --tech-lef $(TECH_LEF) \
		--cell-lef $(CELL_LEF) --sram-lef $(SRAM_LEF) --block-lef $(BLOCK_LEF) \
		--out $(CHECK_DIR)/power/power_table.rst

# -----------------------------------------------------------------------------
# Flat timing and clock latency across both levels
# -----------------------------------------------------------------------------

# FLAT_LEVEL=rxchan times the partition alone from its own run.
FLAT_LEVEL ?= rxfe
FLAT_INPUTS = $(if $(filter rxchan,$(FLAT_LEVEL)), \
                --config signoff/rxchan.toml --top-run $(BLOCK_RUN), \
                --config signoff/rxfe.toml --top-run $(TOP_RUN) --block rxchan=$(BLOCK_RUN))

check-flat-timing:
	python3 flow/check/flat_levels.py --check timing $(FLAT_INPUTS) --script flow/check/flat_timing.tcl \
		--timer "$(TIMER)" --out $(CHECK_DIR)/flat_timing_$(FLAT_LEVEL)

check-skew:
	python3 flow/check/flat_levels.py --check skew $(FLAT_INPUTS) --script flow/check/clock_skew.tcl \
		--timer "$(TIMER)" --out $(CHECK_DIR)/skew_$(FLAT_LEVEL)

# -----------------------------------------------------------------------------
# Hand-off views read alone
# -----------------------------------------------------------------------------

# The plain timer, as the chip's integrator reads the set
HANDOFF_TIMER   ?= sta -no_init -no_splash -threads $(THREADS) -exit
HANDOFF_CORNERS := slow typ fast

# Every level, mode and corner is read before the verdict.
check-handoff:
	@mkdir -p $(CHECK_DIR)/handoff
	@status=0; \
	for pair in $(HANDOFF_MODES); do \
		level=$${pair%%:*}; mode=$${pair#*:}; \
		for corner in $(HANDOFF_CORNERS); do \
			log=$(CHECK_DIR)/handoff/$${level}_$${mode}_$${corner}.log; \
			HANDOFF=$(HANDOFF) HANDOFF_LEVEL=$$level HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
				$(HANDOFF_TIMER) flow/check/handoff_load.tcl > $$log 2>&1 || { tail -n 8 $$log; status=1; }; \
			grep '^slack' $$log; \
		done; \
	done; \
	if [ $$status = 0 ]; then echo "HANDOFF LOAD PASS"; else echo "HANDOFF LOAD FAIL"; fi; \
	exit $$status

else

# =============================================================================
# Stages of one level
# =============================================================================

.DEFAULT_GOAL := place

# A level that is only synthesized so far has no settings yet.
-include flow/$(LEVEL)/settings.mk
SETTING_NAMES := $(shell sed -n 's/^\(export \)*\([A-Za-z_0-9]*\) *[:?+]*=.*/\2/p' $(wildcard flow/$(LEVEL)/settings.mk))
SETTINGS      := $(foreach name,$(SETTING_NAMES),$(name)=$($(name)))

.EXPORT_ALL_VARIABLES:

DESIGN_VARIABLES := $(BUILD)/$(LEVEL)/design.mk
$(DESIGN_VARIABLES): designs/$(LEVEL).json flow/common/design.py $(wildcard rtl/*/)
	@mkdir -p $(@D)
	python3 flow/common/design.py $< > $@
include $(DESIGN_VARIABLES)

# The partition is hardened and stays a black box above its own level.
HARDENED   := $(filter-out $(LEVEL),rxchan)
BLOCK_LEFS ?=
BLOCK_LIBS ?=

BUILD_DIR := $(BUILD)/$(LEVEL)
FLOW_SDC  := constraints/$(LEVEL)/flow.sdc
NETLIST   := $(BUILD_DIR)/synth/synth.v
STAMPS    := $(BUILD_DIR)/stamps
LOGS      := $(BUILD_DIR)/logs

SDC_FILES := $(sort $(wildcard constraints/$(LEVEL)/*.sdc) $(FLOW_SDC))
LOAD      := flow/common/load.tcl flow/common/checks.tcl flow/common/save.tcl \
             $(wildcard flow/$(LEVEL)/settings.mk flow/$(LEVEL)/*.tcl) $(SDC_FILES) \
             $(wildcard tools/pnr_settings.tcl $(BLOCK_LEFS) $(BLOCK_LIBS))

SYNTH_INPUTS     := $(RTL_FILES) designs/$(LEVEL).json tools/synth.tcl $(SDC_FILES)
FLOORPLAN_INPUTS := $(NETLIST) $(LOAD) flow/common/floorplan.tcl flow/common/tracks.tcl \
                    flow/common/scan_cells.tcl flow/common/scan_swap.tcl \
                    $(wildcard flow/$(LEVEL)/*.tcl flow/$(LEVEL)/*.py)
PLACE_GP_INPUTS  := $(BUILD_DIR)/2_floorplan.odb $(LOAD) flow/common/place_gp.tcl \
                    flow/common/scan_stitch.tcl
PLACE_INPUTS     := $(BUILD_DIR)/3_1_place_gp.odb $(LOAD) flow/common/place.tcl flow/common/ties.tcl
CTS_INPUTS       := $(BUILD_DIR)/3_2_place.odb $(LOAD) flow/common/cts.tcl
GRT_INPUTS       := $(BUILD_DIR)/4_cts.odb $(LOAD) flow/common/global_route.tcl
# A level may route in a script of its own
ROUTE_SCRIPT     := $(firstword $(wildcard flow/$(LEVEL)/route.tcl) flow/common/route.tcl)
ROUTE_INPUTS     := $(BUILD_DIR)/5_1_grt.odb $(LOAD) $(ROUTE_SCRIPT)
# A level may mend its last routing violations in a stage of its own
ECO_SCRIPT       := $(wildcard flow/$(LEVEL)/eco.tcl)
ECO_INPUTS       := $(BUILD_DIR)/5_2_route.odb $(LOAD) $(ECO_SCRIPT)
ROUTED           := $(BUILD_DIR)/$(if $(ECO_SCRIPT),5_2_eco,5_2_route).odb
FILL_INPUTS      := $(ROUTED) $(LOAD) flow/common/fill.tcl
FINAL_INPUTS     := $(BUILD_DIR)/5_3_fill.odb $(LOAD) flow/common/final.tcl
MACRO_LEFS       := $(foreach macro,$(MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef) $(BLOCK_LEFS)
MACRO_GDS        := $(foreach macro,$(MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(macro).gds) $(BLOCK_GDS)
GDS_INPUTS       := $(BUILD_DIR)/6_final.def flow/common/gds.py $(wildcard $(BLOCK_GDS))

.PHONY: FORCE synth floorplan place_gp place route_trial cts global_route route eco fill final gds views abstract equiv check early clean

# A stage runs again only when the content of its inputs or settings changes.
# Each stamp holds their checksums and is rewritten only when these differ.
define content_stamp
$(STAMPS)/$(1).sha: FORCE $(2)
	@mkdir -p $$(@D) $(LOGS)
	@{ sha256sum $(2); echo '$(SETTINGS)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call content_stamp,synth,$(SYNTH_INPUTS)))
$(eval $(call content_stamp,floorplan,$(FLOORPLAN_INPUTS)))
$(eval $(call content_stamp,place_gp,$(PLACE_GP_INPUTS)))
$(eval $(call content_stamp,place,$(PLACE_INPUTS)))
$(eval $(call content_stamp,cts,$(CTS_INPUTS)))
$(eval $(call content_stamp,global_route,$(GRT_INPUTS)))
$(eval $(call content_stamp,route,$(ROUTE_INPUTS)))
$(eval $(call content_stamp,eco,$(ECO_INPUTS)))
$(eval $(call content_stamp,fill,$(FILL_INPUTS)))
$(eval $(call content_stamp,final,$(FINAL_INPUTS)))
$(eval $(call content_stamp,gds,$(GDS_INPUTS)))

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

synth: $(NETLIST)

$(NETLIST): $(STAMPS)/synth.sha
	$(call run_synth,$(LEVEL),$(TOP),$(BUILD_DIR)/synth,$(FLOW_SDC),$(RTL_FILES),$(MACROS),$(HARDENED))

# -----------------------------------------------------------------------------
# Floorplan and placement
# -----------------------------------------------------------------------------

floorplan: $(BUILD_DIR)/2_floorplan.odb

$(BUILD_DIR)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	$(call run_pnr,flow/common/floorplan.tcl,$(LOGS)/2_floorplan.log)

place_gp: $(BUILD_DIR)/3_1_place_gp.odb

$(BUILD_DIR)/3_1_place_gp.odb: $(STAMPS)/place_gp.sha
	$(call run_pnr,flow/common/place_gp.tcl,$(LOGS)/3_1_place_gp.log)

place: $(BUILD_DIR)/3_2_place.odb

$(BUILD_DIR)/3_2_place.odb: $(STAMPS)/place.sha
	$(call run_pnr,flow/common/place.tcl,$(LOGS)/3_2_place.log)

# The top is routed globally straight after placement, before its clock
# tree, to judge the floorplan by its overflow.
TRIAL_INPUTS := $(BUILD_DIR)/3_2_place.odb $(LOAD) $(wildcard flow/$(LEVEL)/global_route.tcl)
$(eval $(call content_stamp,route_trial,$(TRIAL_INPUTS)))

route_trial: $(BUILD_DIR)/5_1_global_route.def

$(BUILD_DIR)/5_1_global_route.def: $(STAMPS)/route_trial.sha
	$(call run_pnr,flow/$(LEVEL)/global_route.tcl,$(LOGS)/5_1_global_route.log)

# -----------------------------------------------------------------------------
# Clock tree and routing
# -----------------------------------------------------------------------------

cts: $(BUILD_DIR)/4_cts.odb

$(BUILD_DIR)/4_cts.odb: $(STAMPS)/cts.sha
	$(call run_pnr,flow/common/cts.tcl,$(LOGS)/4_cts.log)

global_route: $(BUILD_DIR)/5_1_grt.odb

$(BUILD_DIR)/5_1_grt.odb: $(STAMPS)/global_route.sha
	$(call run_pnr,flow/common/global_route.tcl,$(LOGS)/5_1_grt.log)

route: $(BUILD_DIR)/5_2_route.odb

$(BUILD_DIR)/5_2_route.odb: $(STAMPS)/route.sha
	$(call run_pnr,$(ROUTE_SCRIPT),$(LOGS)/5_2_route.log)

eco: $(BUILD_DIR)/5_2_eco.odb

# Each pass but the last is extracted in a session of its own.
$(BUILD_DIR)/5_2_eco.odb: $(STAMPS)/eco.sha
	@for pass in $$(seq 1 $(ECO_PASSES)); do \
	    name=$$(if [ $$pass = $(ECO_PASSES) ]; then echo 5_2_eco; else echo 5_2_eco_$$pass; fi); \
	    echo "ECO pass $$pass"; \
	    ECO_PASS=$$pass $(call run_pnr,$(ECO_SCRIPT),$(LOGS)/$$name.log); \
	    if [ $$pass != $(ECO_PASSES) ]; then \
	        ECO_PASS=$$pass ECO_EXTRACT=1 $(call run_pnr,$(ECO_SCRIPT),$(LOGS)/$${name}_extract.log); \
	    fi; \
	done

fill: $(BUILD_DIR)/5_3_fill.odb

$(BUILD_DIR)/5_3_fill.odb: $(STAMPS)/fill.sha
	$(call run_pnr,flow/common/fill.tcl,$(LOGS)/5_3_fill.log)

# -----------------------------------------------------------------------------
# Final timing and GDS
# -----------------------------------------------------------------------------

final: $(BUILD_DIR)/6_final.odb

$(BUILD_DIR)/6_final.odb: $(STAMPS)/final.sha
	$(call run_pnr,flow/common/final.tcl,$(LOGS)/6_final.log)

$(BUILD_DIR)/6_final.def: $(BUILD_DIR)/6_final.odb

gds: $(BUILD_DIR)/6_final.gds

$(BUILD_DIR)/6_final.gds: $(STAMPS)/gds.sha
	python3 flow/common/gds.py $(BUILD_DIR)/6_final.def $@ > $(LOGS)/6_final_gds.log 2>&1 || \
	{ tail -20 $(LOGS)/6_final_gds.log; exit 1; }

# -----------------------------------------------------------------------------
# Views for the level above
# -----------------------------------------------------------------------------

# Taken from the latest layout stage; the placed views let the top start
# before the partition is routed.
ABSTRACT_SOURCE ?= $(BUILD_DIR)/3_2_place.odb
ABSTRACT_INPUTS := $(ABSTRACT_SOURCE) $(LOAD) flow/common/abstract.tcl
$(eval $(call content_stamp,abstract,$(ABSTRACT_INPUTS)))

abstract: $(BUILD_DIR)/abstract/$(TOP).lef

$(BUILD_DIR)/abstract/$(TOP).lef: $(STAMPS)/abstract.sha
	CORNER=fast $(call run_pnr,flow/common/abstract.tcl,$(LOGS)/abstract_fast.log)
	CORNER=typ  $(call run_pnr,flow/common/abstract.tcl,$(LOGS)/abstract_typ.log)
	CORNER=slow $(call run_pnr,flow/common/abstract.tcl,$(LOGS)/abstract_slow.log)

# The hand-off views come from the routed layout, with its tree and extracted
# wires, one corner to a session.
VIEWS_INPUTS := $(BUILD_DIR)/6_final.odb $(LOAD) flow/common/abstract.tcl
$(eval $(call content_stamp,views,$(VIEWS_INPUTS)))

views: $(BUILD_DIR)/views/$(TOP).lef

$(BUILD_DIR)/views/$(TOP).lef: export ABSTRACT_SOURCE = $(BUILD_DIR)/6_final.odb
$(BUILD_DIR)/views/$(TOP).lef: export VIEWS_DIR = $(BUILD_DIR)/views
$(BUILD_DIR)/views/$(TOP).lef: export ABSTRACT_ROUTED = 1
$(BUILD_DIR)/views/$(TOP).lef: $(STAMPS)/views.sha
	CORNER=fast $(call run_pnr,flow/common/abstract.tcl,$(LOGS)/views_fast.log)
	CORNER=typ  $(call run_pnr,flow/common/abstract.tcl,$(LOGS)/views_typ.log)
	CORNER=slow $(call run_pnr,flow/common/abstract.tcl,$(LOGS)/views_slow.log)

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# The last netlist through global placement against the RTL
equiv: $(BUILD_DIR)/3_1_place_gp.odb
	$(call run_equiv,$(TOP),$(BUILD_DIR)/3_1_place_gp.v,$(BUILD_DIR)/equiv,$(RTL_FILES),$(MACROS),$(CLOCKS),$(BUILD_DIR)/synth/stages)

LAST_DEF = $(lastword $(wildcard $(BUILD_DIR)/2_floorplan.def $(BUILD_DIR)/3_1_place_gp.def $(BUILD_DIR)/3_2_place.def))

check: CHECK_DEF = $(LAST_DEF)
check:
	@$(call run_pnr,flow/check_floorplan.tcl,$(LOGS)/check_floorplan.log)
	@grep -E '^(checking|FAIL|utilization|macros|pins|routing|scan chain|FLOORPLAN)' $(LOGS)/check_floorplan.log

early:
	signoff run signoff/$(LEVEL).toml --early $(or $(LAST_DEF),$(NETLIST)) --out $(BUILD)/flow/early_$(LEVEL)

clean:
	rm -rf $(BUILD_DIR)

endif
