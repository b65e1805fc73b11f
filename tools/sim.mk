# NETLIST SIMULATION
# Four-state runs of the layout's netlists with the kit's cell models, which
# the simulator takes without their timing blocks.
.PHONY: scan-sim reset-x-sim power-cycle-sim

NETLIST_SIM ?= build/netlist_sim
TOP_NETLIST ?= build/toa_top/3_place.v
SOLVER_NETLIST ?= build/toa_solver/3_place.v
TOP_SCAN_REPORT ?= $(dir $(TOP_NETLIST))3_place.log
SOLVER_SCAN_REPORT ?= $(dir $(SOLVER_NETLIST))3_place.log
NETLIST_SIM_RUN := poppy sim -nospecify --seed 1 --threads 4
SCAN_START_SEED := 7

KIT_MODELS := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
NETLIST_SOURCES = $(NETLIST_SIM)/cells.v rtl/macros/fakeregfile_128x64.v rtl/macros/fakeram_256x64.v \
  $(SOLVER_NETLIST) $(TOP_NETLIST)

$(NETLIST_SIM) $(NETLIST_SIM)/power:
	mkdir -p $@

$(NETLIST_SIM)/cells.v: scripts/sim/cell_models.py | $(NETLIST_SIM)
	python3 scripts/sim/cell_models.py $@ $(KIT_MODELS)

# $(1) testbench top, $(2) sources and plusargs, $(3) log, $(4) line of a passing run
define netlist_sim
	@echo "netlist simulation $(1) -> $(3)"
	@$(NETLIST_SIM_RUN) $(2) --top $(1) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
	@grep -q '^$(4)$$' $(3) || { tail -20 $(3); echo "$(3): no '$(4)' line"; exit 1; }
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
	python3 scripts/sim/netlist_state.py $(TOP_NETLIST) $(SOLVER_NETLIST) $(NETLIST_SIM)/power
	$(call netlist_sim,power_cycle_tb,+incdir+$(NETLIST_SIM)/power $(NETLIST_SOURCES) tb/toa_tb_pmic.sv \
	  tests/netlist/power_cycle_tb.sv +cases=tests/cases,$(NETLIST_SIM)/power_cycle.log,POWER CYCLE PASS)
