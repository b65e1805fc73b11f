# NETLIST SIMULATION
# Four-state runs of the layout's netlists with the kit's cell models, which
# the simulator takes without their timing blocks.
.PHONY: scan-sim reset-x-sim power-cycle-sim reset-cycle-sim apb-reset-sim

NETLIST_SIM ?= build/netlist_sim$(V)
TOP_NETLIST ?= $(TOP)/3_place.v
SOLVER_NETLIST ?= $(SOLVER)/3_place.v
TOP_SCAN_REPORT ?= $(dir $(TOP_NETLIST))3_place.log
SOLVER_SCAN_REPORT ?= $(dir $(SOLVER_NETLIST))3_place.log
NETLIST_SIM_THREADS ?= 4
NETLIST_SIM_RUN := poppy sim -nospecify --seed 1 --threads $(NETLIST_SIM_THREADS)
# NETLIST_CASES and NETLIST_SIM_FLAGS let a run take other cases or plusargs,
# as the runs of bad inputs do.
NETLIST_CASES ?= tests/cases
NETLIST_SIM_FLAGS ?=
SCAN_START_SEED := 7

KIT_MODELS := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
NETLIST_SOURCES = $(NETLIST_SIM)/cells.v $(MACRO_MODELS) $(SOLVER_NETLIST) $(TOP_NETLIST)

$(NETLIST_SIM) $(NETLIST_SIM)/power $(NETLIST_SIM)/reset:
	mkdir -p $@

$(NETLIST_SIM)/cells.v: scripts/sim/cell_models.py | $(NETLIST_SIM)
	python3 scripts/sim/cell_models.py $@ $(KIT_MODELS)

# $(1) testbench top, $(2) sources and plusargs, $(3) log, $(4) line of a passing run
# A failing run shows its first errors as well as its last lines, since a run
# that stops on its error limit pushes the first ones out of the tail.
netlist_sim_errors = { grep -E '^(ERROR|FATAL)' $(1) | head -20; echo "..."; tail -20 $(1); }

define netlist_sim
	@echo "netlist simulation $(1) -> $(3)"
	@$(NETLIST_SIM_RUN) $(2) --top $(1) > $(3) 2>&1 || { $(call netlist_sim_errors,$(3)); exit 1; }
	@grep -q '^$(4)$$' $(3) || { $(call netlist_sim_errors,$(3)); echo "$(3): no '$(4)' line"; exit 1; }
	@grep -v '^ *Time:' $(3) | tail -12
endef

scan-sim: $(NETLIST_SIM)/cells.v
	python3 scripts/sim/chain_lengths.py $(TOP_SCAN_REPORT) $(TOP_NETLIST) $(SOLVER_SCAN_REPORT) $(SOLVER_NETLIST) \
	  $(NETLIST_SIM)/chains.f
	$(call netlist_sim,scan_shift_tb,$(NETLIST_SOURCES) tb/toa_tb_pmic.sv tests/netlist/scan_shift_tb.sv -f $(NETLIST_SIM)/chains.f \
	  +start=reset,$(NETLIST_SIM)/scan_reset.log,SCAN PASS)
	$(call netlist_sim,scan_shift_tb,$(NETLIST_SOURCES) tb/toa_tb_pmic.sv tests/netlist/scan_shift_tb.sv -f $(NETLIST_SIM)/chains.f \
	  +start=random -initreg random:$(SCAN_START_SEED),$(NETLIST_SIM)/scan_random.log,SCAN PASS)

reset-x-sim: $(NETLIST_SIM)/cells.v
	$(call netlist_sim,reset_x_tb,$(NETLIST_SOURCES) tb/toa_tb_pmic.sv tests/netlist/reset_x_tb.sv,$(NETLIST_SIM)/reset_x.log,RESET X PASS)

power-cycle-sim: $(NETLIST_SIM)/cells.v | $(NETLIST_SIM)/power
	python3 scripts/sim/netlist_state.py $(TOP_NETLIST) $(SOLVER_NETLIST) $(NETLIST_SIM)/power $(MACRO_MODELS)
	$(call netlist_sim,power_cycle_tb,+incdir+$(NETLIST_SIM)/power +incdir+tests/netlist $(NETLIST_SOURCES) \
	  tb/toa_tb_pmic.sv tests/netlist/power_cycle_tb.sv +cases=$(NETLIST_CASES) $(NETLIST_SIM_FLAGS),$(NETLIST_SIM)/power_cycle.log,POWER CYCLE PASS)

reset-cycle-sim: $(NETLIST_SIM)/cells.v | $(NETLIST_SIM)/reset
	python3 scripts/sim/netlist_state.py $(TOP_NETLIST) $(SOLVER_NETLIST) $(NETLIST_SIM)/reset $(MACRO_MODELS)
	$(call netlist_sim,reset_cycle_tb,+incdir+$(NETLIST_SIM)/reset +incdir+tests/netlist $(NETLIST_SOURCES) \
	  tb/toa_tb_pmic.sv tests/netlist/reset_cycle_tb.sv +cases=$(NETLIST_CASES) $(NETLIST_SIM_FLAGS),$(NETLIST_SIM)/reset_cycle.log,RESET CYCLE PASS)

# The bench reads the ports alone, so it needs no names from the netlists.
apb-reset-sim: $(NETLIST_SIM)/cells.v
	$(call netlist_sim,apb_reset_tb,+incdir+tests/netlist $(NETLIST_SOURCES) tb/toa_tb_pmic.sv tests/netlist/apb_reset_tb.sv \
	  $(NETLIST_SIM_FLAGS),$(NETLIST_SIM)/apb_reset.log,APB RESET PASS)

# APB RESETS ON THE RTL
# The same bench on the variant's RTL list.
.PHONY: apb-reset-rtl
APB_RESET_RTL_RUN := $(SIM) --timescale 1ns/1ps --seed 1 --threads 2
apb_reset_rtl_log = $(NETLIST_SIM)/apb_reset_rtl.log

apb-reset-rtl: | $(NETLIST_SIM)
	@echo "simulation apb_reset_tb on the RTL -> $(apb_reset_rtl_log)"
	@$(APB_RESET_RTL_RUN) +incdir+tests/netlist $(own_rtl) tb/toa_tb_pmic.sv tests/netlist/apb_reset_tb.sv \
	  --top apb_reset_tb $(NETLIST_SIM_FLAGS) > $(apb_reset_rtl_log) 2>&1 || { $(call netlist_sim_errors,$(apb_reset_rtl_log)); exit 1; }
	@grep -q '^APB RESET PASS$$' $(apb_reset_rtl_log) \
	  || { $(call netlist_sim_errors,$(apb_reset_rtl_log)); echo "$(apb_reset_rtl_log): no 'APB RESET PASS' line"; exit 1; }
	@grep -v '^ *Time:' $(apb_reset_rtl_log) | tail -12

# PIVOT UNIT START STATE
# The RTL with the bench's pivot_start run and a probe bound into the pivot
# unit, which sets its registers without reset at each of the run's power-ups.
# Sign-off's bench may not reach into the design, so the run stands here.
# PIVOT_RTL replaces rtl/toa_pivot.sv, for example with a mutated copy, and
# PIVOT_START_FLAGS adds plusargs.
.PHONY: pivot-start-sim
PIVOT_START_SIM ?= $(NETLIST_SIM)
PIVOT_RTL ?= rtl/toa_pivot.sv
PIVOT_START_FLAGS ?=
PIVOT_START_DEPOSITS := 19
PIVOT_START_RUN := $(SIM) --timescale 1ns/1ps --seed 1 --threads 2
pivot_start_log = $(PIVOT_START_SIM)/pivot_start.log

pivot-start-sim:
	@echo '$(own_rtl)' | tr ' ' '\n' | grep -qx rtl/toa_pivot.sv \
	  || { echo "pivot-start-sim: rtl/toa_pivot.sv is not in the RTL list"; exit 1; }
	@mkdir -p $(PIVOT_START_SIM)
	@echo "simulation pivot_start with $(PIVOT_RTL) -> $(pivot_start_log)"
	@$(PIVOT_START_RUN) $(patsubst rtl/toa_pivot.sv,$(PIVOT_RTL),$(own_rtl)) tb/toa_tb_pmic.sv tb/toa_tb.sv \
	  tests/bench/pivot_start_probe.sv --top toa_tb +test=pivot_start +period_ns=1.000 $(PIVOT_START_FLAGS) > $(pivot_start_log) 2>&1 \
	  || { tail -20 $(pivot_start_log); exit 1; }
	@grep -E '^(pivot probe|BENCH)' $(pivot_start_log) | tail -4
	@status=0; deposits=$$(grep -c '^pivot probe: start [0-9]* deposited' $(pivot_start_log)); \
	  grep -q '^BENCH PASS$$' $(pivot_start_log) || { echo "$(pivot_start_log): no 'BENCH PASS' line"; status=1; }; \
	  [ $$deposits -eq $(PIVOT_START_DEPOSITS) ] \
	    || { echo "$(pivot_start_log): $$deposits deposits by the pivot probe, not $(PIVOT_START_DEPOSITS)"; status=1; }; \
	  exit $$status
