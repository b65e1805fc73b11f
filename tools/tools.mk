# SYNTHESIS
SYNTH := gatesyn

# $(1) top, $(2) sources, $(3) constraints, $(4) black boxes, $(5) netlist, $(6) reports,
# $(7) fewest register bits behind an inferred clock gate (none if empty)
define synthesize
	@echo "synthesis $(1)"
	@SYNTH_TOP='$(1)' SYNTH_RTL='$(2)' SYNTH_SDC='$(3)' SYNTH_BLACKBOX='$(4)' \
	SYNTH_OUT='$(5).new' SYNTH_REPORTS='$(6)' SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS='$(SYNTH_LIB_FILES)' SYNTH_MACRO_LIBS='$(SYNTH_MACRO_LIBS)' SYNTH_DONT_USE='$(DONT_USE_CELLS)' \
	SYNTH_GATE_BITS='$(7)' SYNTH_GATE_CELL=$(CLOCK_GATE_CELL) \
	$(SYNTH) tools/synth.tcl > $(6)/synth.log 2>&1 || { tail -20 $(6)/synth.log; exit 1; }
	@cmp -s $(5).new $(5) && rm $(5).new || mv $(5).new $(5)
endef

# PLACE AND ROUTE
PNR := laypnr -exit -no_splash -threads $(THREADS)
# Repair on the routed and extracted layout, sourced by flow/eco.tcl.
export ECO_REPAIR := tools/eco_repair.tcl

# $(1) script, $(2) log, $(3) settings
define layout
	@echo "$(notdir $(1)) -> $(2)"
	@$(3) $(PNR) -log $(2) $(1) > /dev/null 2>&1 || { tail -30 $(2); exit 1; }
endef

# SIMULATION
SIM := poppy sim

# $(1) testbench top, $(2) sources and plusargs, $(3) log
define simulate
	@echo "simulation $(1)"
	@$(SIM) $(2) --top $(1) --seed 1 > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef
