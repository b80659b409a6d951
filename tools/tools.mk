# =============================================================================
# tools.mk : commands of the four design tools
# =============================================================================

SYNTH_TOOL := gatesyn
PNR_TOOL   := laypnr
SIM_TOOL   := poppy
EQUIV_TOOL := eqcheck

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# $(1) level, $(2) top, $(3) output folder, $(4) SDC, $(5) RTL files, $(6) macros,
# $(7) hardened blocks left as black boxes
run_synth = mkdir -p $(3) && \
	env LEVEL=$(1) TOP=$(2) OUT_DIR=$(3) SDC=$(4) RTL_FILES="$(5)" MACROS="$(6)" BLACKBOXES="$(7)" \
	THREADS=$(THREADS) \
	$(SYNTH_TOOL) --run-record $(3)/synth.run.json tools/synth.tcl > $(3)/synth.log 2>&1 || \
	{ tail -20 $(3)/synth.log; exit 1; }

# -----------------------------------------------------------------------------
# Place and route
# -----------------------------------------------------------------------------

# $(1) stage script, $(2) log file; the level's settings come in the environment,
# and load.tcl sources the tool's own settings from PNR_SETTINGS
run_pnr = PNR_SETTINGS=tools/pnr_settings.tcl $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit -log $(2) $(1) > /dev/null 2>&1 || \
	{ tail -30 $(2); exit 1; }

# Command for a timing script that runs without the layout settings, such as
# the flat timing of both levels. The script name follows it.
TIMER = $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

# $(1) top, $(2) netlist, $(3) output folder, $(4) RTL files, $(5) macros, $(6) clocks,
# $(7) synthesis stages that guide the search
run_equiv = env TOP=$(1) NETLIST=$(2) OUT_DIR=$(3) RTL_FILES="$(4)" MACROS="$(5)" CLOCKS="$(6)" \
	HINTS=$(7) THREADS=$(THREADS) tools/equiv.sh

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

# $(1) file list, $(2) bench top, $(3) seed, $(4) log file
run_sim = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3) > $(4) 2>&1

# $(1) sources, $(2) bench top, $(3) log file, $(4) cell and macro models; four
# states at zero delay with the models' specify blocks and timing checks off,
# simulated on one thread and built on THREADS
run_check_sim = $(SIM_TOOL) sim --threads 1 --build-threads $(THREADS) \
	--timescale 1ns/1ps -nospecify +notimingchecks \
	$(addprefix -v ,$(4)) $(1) --top $(2) --seed 1 > $(3) 2>&1

TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(PNR_TOOL) -version; $(SIM_TOOL) --version; $(EQUIV_TOOL) --version
