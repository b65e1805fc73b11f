# EQUIVALENCE OF THE FINAL NETLISTS
# These targets read the layout's files and never start a stage of the flow.
.PHONY: equiv-final equiv-final-solver equiv-final-top

EQUIV ?= build/equiv_final$(V)
EQUIV_LIBS ?= $(LIB_FILES_SS) $(MACRO_LIBS)
# Spare registers and clock gates, which the proof may see in the final netlist alone
EQUIV_SPARE_PATTERN ?= spare_[0-9]+_(dff|icg)
EQUIV_SOLVER_RTL ?= $(SOLVER_RTL)
EQUIV_SOLVER_SYNTH ?= $(SOLVER)/1_synth.v
EQUIV_SOLVER_STAGES ?= $(SYNTH_SOLVER)/stages
EQUIV_SOLVER_FINAL ?= $(SOLVER)/6_final.v
EQUIV_TOP_RTL ?= $(TOP_RTL)
EQUIV_TOP_SYNTH ?= $(TOP)/1_synth.v
EQUIV_TOP_STAGES ?= $(SYNTH_TOP)/stages
EQUIV_TOP_FINAL ?= $(TOP)/6_final.v

# $(1) level, $(2) boxes, $(3) synthesis netlist, $(4) synthesis stages, $(5) final netlist, $(6) RTL
equiv_final = EQUIV_TOP=$(1) EQUIV_SPARES='$(EQUIV_SPARE_PATTERN)' EQUIV_BOXES='$(2)' EQUIV_LIBS='$(EQUIV_LIBS)' EQUIV_SYNTH=$(3) EQUIV_STAGES=$(4) \
  EQUIV_JOBS=tools/eqcheck_final_$(1:toa_%=%) EQUIV_WORK=$(EQUIV)/$(1) tools/ci_equiv.sh $(5) $(6)

equiv_final_solver = $(call equiv_final,toa_solver,,$(EQUIV_SOLVER_SYNTH),$(EQUIV_SOLVER_STAGES),$(EQUIV_SOLVER_FINAL),$(EQUIV_SOLVER_RTL))
equiv_final_top = $(call equiv_final,toa_top,toa_solver,$(EQUIV_TOP_SYNTH),$(EQUIV_TOP_STAGES),$(EQUIV_TOP_FINAL),$(EQUIV_TOP_RTL))

# Both levels run, also after the first has failed.
equiv-final:
	@status=0; \
	$(equiv_final_solver) || status=1; \
	$(equiv_final_top) || status=1; \
	if [ $$status -ne 0 ]; then echo "equivalence of the final netlists failed"; exit 1; fi; \
	echo "equivalence of the final netlists passed"

equiv-final-solver:
	@$(equiv_final_solver)

equiv-final-top:
	@$(equiv_final_top)
