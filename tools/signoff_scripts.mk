# OWN SIGN-OFF SCRIPTS
# Targets of the specification that sign-off does not measure, run in this
# order by make own-checks. Each layout view can be given on the command line,
# for example OWN_SOLVER_SPEF=build/toa_solver/6_final.spef once it is routed.
.PHONY: own-checks own-slvt own-power own-ir own-ir-feedback own-ir-cases own-clock-slew own-flat-timing own-power-900 own-flat-timing-900

OWN := build/own_checks$(V)
OWN_THREADS := 4
OWN_PNR := laypnr -exit -no_splash -threads $(OWN_THREADS)
OWN_SIM := poppy sim --threads $(OWN_THREADS) --timescale 1ns/1ps --seed 1

# CLOCK OF THE ACTIVITY
# Every run that makes activity clocks the testbench at the release's period,
# and each run's log must name that period, since the testbench ignores a
# plusarg that it does not know. Power and IR read copies of the SDCs with clk
# at the same period, because the timer gives every ungated clock pin the SDC
# clock's activity in place of the dump's.
OWN_PERIOD_NS := 1.000
own_period = +period_ns=$(OWN_PERIOD_NS)
own_period_ns = $(shell awk 'BEGIN {printf "%.3f", $(OWN_PERIOD_NS)}')
own_period_ps = $(shell awk 'BEGIN {printf "%.0f", $(OWN_PERIOD_NS) * 1000}')
own_clocked = grep -q "^bench: test .*, clk $(own_period_ns) ns$$" $(1) \
  || { echo "own checks: $(1) does not show clk at $(own_period_ns) ns"; exit 1; }

OWN_TOP_NETLIST ?= $(TOP)/6_final.v
OWN_TOP_DEF ?= $(TOP)/6_final.def
OWN_TOP_SPEF ?= $(OWN)/toa_top_estimate.spef
OWN_SOLVER_NETLIST ?= $(SOLVER)/6_final.v
OWN_SOLVER_DEF ?= $(SOLVER)/6_final.def
OWN_SOLVER_SPEF ?= $(OWN)/toa_solver_estimate.spef
OWN_SOLVER_LEF ?= $(SOLVER)/toa_solver.lef
OWN_SOLVER_LIB_TT ?= $(SOLVER)/toa_solver_TT.lib
OWN_CLOCKS ?= propagated

# Every check runs, also after one has failed, and the list of those that
# failed ends the run.
OWN_CHECKS := own-slvt own-power own-ir own-ir-feedback own-ir-cases own-clock-slew own-flat-timing
own_make = $(MAKE) --no-print-directory -f Makefile $(if $(shell grep -l signoff_scripts.mk Makefile),,-f tools/signoff_scripts.mk)

own-checks:
	@failed=""; for check in $(OWN_CHECKS); do \
	  echo "== $$check"; $(own_make) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; echo "own checks passed"

# The layout views are checked here, not made: these targets never start a
# stage of the flow.
own_inputs = for file in $(1); do [ -s $$file ] || { echo "own checks: $$file is missing"; exit 1; }; done

$(OWN):
	mkdir -p $@

# The runs are redone when the period changes.
$(OWN)/period.stamp: FORCE | $(OWN)
	@echo $(own_period_ns) > $@.new; cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(OWN)/sdc/%.sdc: constraints/%.sdc $(OWN)/period.stamp
	@mkdir -p $(OWN)/sdc
	@sed -E 's/^create_clock -name clk -period [0-9.]+ /create_clock -name clk -period $(own_period_ps) /' $< > $@.new
	@[ $$(grep -c "^create_clock -name clk -period $(own_period_ps) " $@.new) -eq 1 ] \
	  || { echo "own checks: no clk to set to $(own_period_ps) ps in $<"; rm $@.new; exit 1; }
	@mv $@.new $@

# SLVT SHARE
own-slvt: | $(OWN)
	@$(call own_inputs,$(OWN_SOLVER_NETLIST) $(OWN_TOP_NETLIST))
	@python3 scripts/signoff/slvt_share.py toa_solver=$(OWN_SOLVER_NETLIST) toa_top=$(OWN_TOP_NETLIST) > $(OWN)/slvt.rpt; \
	  status=$$?; cat $(OWN)/slvt.rpt; exit $$status

# WORKLOAD ACTIVITY
# The netlists run the workload to the end of the second job's coarse scan,
# with the peak window, a slice of the Jacobi phase and the coarse scan dumped
# on the way. The workload's idle window starts some 500 us into the run, which
# the netlists would need hours to reach, so the RTL run dumps it with the same
# windows, and each register and clock gate of the netlists takes the activity
# of its RTL signal by name. The netlists run the burst_idle test for their own
# idle window instead, and the hold_power test for a window with VDD_SR down,
# which they reach in a few minutes. OWN_PEAK=rtl takes every window from the
# RTL, for a quick run, and then the targets that need the netlists' SRAM pins
# fail.
OWN_PEAK ?= netlist
# The RTL list is the variant's design description, the base's by default.
OWN_DESIGN := $(firstword $(wildcard designs/toa_top$(SYNTH_V).json) design.json)
own_rtl = $(MACRO_MODELS) $(wildcard tb/cells/*.v) \
  $(shell python3 -c "import json; print(' '.join(json.load(open('$(OWN_DESIGN)'))['files']))")
own_bench = tb/toa_tb_pmic.sv tb/toa_tb.sv scripts/signoff/activity_dump.sv --top toa_tb --top activity_dump +test=workload
own_figure = $$(awk '$$1 == "FIGURE" && $$2 == "$(1)" {print $$3}' $(OWN)/workload.log)
# The Jacobi slice is as long as the peak window and starts this far into the
# phase, which lasts about 16.6 us at 1 GHz.
OWN_JACOBI_OFFSET_NS := 8000
own_windows = +peak_start_ns=$(call own_figure,peak_start_ns) +peak_end_ns=$(call own_figure,peak_end_ns) \
  +idle_start_ns=$(call own_figure,idle_start_ns) +idle_end_ns=$(call own_figure,idle_end_ns) \
  +jacobi_offset_ns=$(OWN_JACOBI_OFFSET_NS)
OWN_RTL_WINDOWS := peak_rtl jacobi_rtl scan_rtl idle_rtl
OWN_NETLIST_WINDOWS := peak jacobi scan idle off
OWN_PEAK_WINDOW := $(if $(filter netlist,$(OWN_PEAK)),peak,peak_rtl)
OWN_IDLE_WINDOWS := $(if $(filter netlist,$(OWN_PEAK)),idle) idle_rtl
OWN_WINDOWS := $(OWN_RTL_WINDOWS) $(if $(filter netlist,$(OWN_PEAK)),$(OWN_NETLIST_WINDOWS))

$(OWN)/workload.log: $(own_rtl) tb/toa_tb_pmic.sv tb/toa_tb.sv $(OWN)/period.stamp | $(OWN)
	$(OWN_SIM) $(own_rtl) tb/toa_tb_pmic.sv tb/toa_tb.sv --top toa_tb +test=workload $(own_period) > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	@grep -q "^BENCH PASS" $@.new || { echo "own checks: the workload did not pass"; exit 1; }
	@$(call own_clocked,$@.new)
	@mv $@.new $@

$(OWN)/windows/peak_rtl.vcd: $(OWN)/workload.log scripts/signoff/activity_dump.sv scripts/signoff/split_windows.py
	@mkdir -p $(OWN)/windows
	$(OWN_SIM) +vcd_arrays $(own_rtl) $(own_bench) $(own_period) +dump=$(OWN)/windows/rtl.vcd $(own_windows) \
	  > $(OWN)/windows/rtl.log 2>&1 || { tail -20 $(OWN)/windows/rtl.log; exit 1; }
	@$(call own_clocked,$(OWN)/windows/rtl.log)
	python3 scripts/signoff/split_windows.py $(OWN)/windows/rtl.vcd $(OWN)/windows $(OWN_RTL_WINDOWS)
	@rm $(OWN)/windows/rtl.vcd

$(OWN)/windows/activity.done: $(OWN)/windows/peak_rtl.vcd scripts/signoff/rtl_activity.py FORCE
	@$(call own_inputs,$(OWN_SOLVER_NETLIST) $(OWN_TOP_NETLIST))
	@for window in $(OWN_RTL_WINDOWS); do \
	  python3 scripts/signoff/rtl_activity.py --netlist u_solver=$(OWN_SOLVER_NETLIST) --netlist =$(OWN_TOP_NETLIST) \
	    --output $(OWN)/windows/$$window.act $(OWN)/windows/$$window.vcd || exit 1; \
	done
	@touch $@

# The kit models one flavour of each cell; the others are renamed copies.
$(OWN)/cells/R.v: | $(OWN)
	@mkdir -p $(OWN)/cells
	cat $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v) > $@
	for flavour in L SL; do \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $@ | awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' \
	    > $(OWN)/cells/$$flavour.v; \
	done

# The netlist runs are redone only when the netlists' contents change.
$(OWN)/windows/netlists.stamp: FORCE
	@$(call own_inputs,$(OWN_SOLVER_NETLIST) $(OWN_TOP_NETLIST))
	@mkdir -p $(OWN)/windows
	@sha256sum $(OWN_SOLVER_NETLIST) $(OWN_TOP_NETLIST) > $@.new; cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# The kit's cell models set a precision of 10 ps, which would carry over to the
# testbench and round each 555 ps half of the clock to 560 ps. Every file is
# therefore held to 1 ps.
own_netlist_sim = $(OWN_SIM) --timescale-override 1ns/1ps -nospecify $(addprefix $(OWN)/cells/,R.v L.v SL.v) $(MACRO_MODELS) \
  $(OWN_SOLVER_NETLIST) $(OWN_TOP_NETLIST)

# The dump of the three windows is about 3 GB.
$(OWN)/windows/peak.vcd: $(OWN)/workload.log $(OWN)/cells/R.v scripts/signoff/activity_dump.sv scripts/signoff/split_windows.py \
  $(OWN)/windows/netlists.stamp
	@echo "own checks: peak, Jacobi and scan windows on the netlists, about 11 minutes"
	@$(own_netlist_sim) $(own_bench) $(own_period) +stop_after=scan +dump=$(OWN)/windows/netlist.vcd $(own_windows) \
	  > $(OWN)/windows/netlist.log 2>&1 || { tail -20 $(OWN)/windows/netlist.log; exit 1; }
	@grep -q "^WINDOW end after scan" $(OWN)/windows/netlist.log || { echo "own checks: the netlist run ended early"; exit 1; }
	@$(call own_clocked,$(OWN)/windows/netlist.log)
	python3 scripts/signoff/split_windows.py $(OWN)/windows/netlist.vcd $(OWN)/windows peak jacobi scan
	@rm $(OWN)/windows/netlist.vcd

# The netlists dump the RTL's idle window of burst_idle with a margin on each
# side, and the window that the netlist run prints is cut from that dump, so a
# netlist that reaches it some cycles later still gets its own window. The cut
# fails if the dump does not cover it.
OWN_IDLE_MARGIN_NS := 2000
own_burst_figure = $$(awk '$$1 == "FIGURE" && $$2 == "$(1)" {print $$3}' $(2))

$(OWN)/burst_idle.log: $(own_rtl) tb/toa_tb_pmic.sv tb/toa_tb.sv $(OWN)/period.stamp | $(OWN)
	$(OWN_SIM) $(own_rtl) tb/toa_tb_pmic.sv tb/toa_tb.sv --top toa_tb +test=burst_idle $(own_period) > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	@grep -q "^BENCH PASS" $@.new || { echo "own checks: the burst_idle test did not pass"; exit 1; }
	@$(call own_clocked,$@.new)
	@grep -q "^FIGURE burst_idle_start_ns [0-9]" $@.new && grep -q "^FIGURE burst_idle_end_ns [0-9]" $@.new \
	  || { echo "own checks: burst_idle printed no idle window"; exit 1; }
	@mv $@.new $@

$(OWN)/windows/idle.vcd: $(OWN)/burst_idle.log $(OWN)/cells/R.v scripts/signoff/activity_dump.sv scripts/signoff/split_windows.py \
  $(OWN)/windows/netlists.stamp
	@echo "own checks: idle window of burst_idle on the netlists, about 5 minutes"
	@$(own_netlist_sim) tb/toa_tb_pmic.sv tb/toa_tb.sv scripts/signoff/activity_dump.sv \
	  --top toa_tb --top activity_dump +test=burst_idle $(own_period) +idle_only +dump=$(OWN)/windows/idle_netlist.vcd \
	  +idle_start_ns=$$(( $(call own_burst_figure,burst_idle_start_ns,$<) - $(OWN_IDLE_MARGIN_NS) )) \
	  +idle_end_ns=$$(( $(call own_burst_figure,burst_idle_end_ns,$<) + $(OWN_IDLE_MARGIN_NS) )) \
	  > $(OWN)/windows/idle_netlist.log 2>&1 || { tail -20 $(OWN)/windows/idle_netlist.log; exit 1; }
	@grep -q "^BENCH PASS" $(OWN)/windows/idle_netlist.log || { echo "own checks: the netlist run of burst_idle did not pass"; exit 1; }
	@$(call own_clocked,$(OWN)/windows/idle_netlist.log)
	@rtl_span=$$(( $(call own_burst_figure,burst_idle_end_ns,$<) - $(call own_burst_figure,burst_idle_start_ns,$<) )); \
	  netlist_span=$$(( $(call own_burst_figure,burst_idle_end_ns,$(OWN)/windows/idle_netlist.log) - \
	    $(call own_burst_figure,burst_idle_start_ns,$(OWN)/windows/idle_netlist.log) )); \
	  [ $$netlist_span -ge $$(( rtl_span - 1 )) ] && [ $$netlist_span -le $$(( rtl_span + 1 )) ] \
	  || { echo "own checks: the netlists' idle window spans $$netlist_span ns, the RTL's $$rtl_span ns"; exit 1; }
	python3 scripts/signoff/split_windows.py $(OWN)/windows/idle_netlist.vcd $(OWN)/windows idle \
	  --cut $(call own_burst_figure,burst_idle_start_ns,$(OWN)/windows/idle_netlist.log) \
	  $(call own_burst_figure,burst_idle_end_ns,$(OWN)/windows/idle_netlist.log)
	@rm $(OWN)/windows/idle_netlist.vcd

# The hold_power test holds a final beat with VDD_SR down for about 100 us, from
# a few microseconds into the run. activity_dump.sv finds that stretch itself,
# dumps OWN_OFF_NS of it and ends the run.
OWN_OFF_NS := 3000

$(OWN)/windows/off.vcd: $(OWN)/cells/R.v scripts/signoff/activity_dump.sv scripts/signoff/split_windows.py \
  $(OWN)/windows/netlists.stamp $(OWN)/period.stamp
	@echo "own checks: VDD_SR off window of hold_power on the netlists"
	@$(own_netlist_sim) tb/toa_tb_pmic.sv tb/toa_tb.sv scripts/signoff/activity_dump.sv \
	  --top toa_tb --top activity_dump +test=hold_power $(own_period) +off_only +off_ns=$(OWN_OFF_NS) \
	  +dump=$(OWN)/windows/off_netlist.vcd > $(OWN)/windows/off_netlist.log 2>&1 || { tail -20 $(OWN)/windows/off_netlist.log; exit 1; }
	@grep -q "^WINDOW end after off" $(OWN)/windows/off_netlist.log || { echo "own checks: the hold_power run ended early"; exit 1; }
	@$(call own_clocked,$(OWN)/windows/off_netlist.log)
	python3 scripts/signoff/split_windows.py $(OWN)/windows/off_netlist.vcd $(OWN)/windows off
	@rm $(OWN)/windows/off_netlist.vcd

own_peak_dump = $(OWN)/windows/activity.done $(if $(filter netlist,$(OWN_PEAK)),$(OWN)/windows/peak.vcd)
own_idle_dump = $(if $(filter netlist,$(OWN_PEAK)),$(OWN)/windows/idle.vcd $(OWN)/windows/off.vcd)

# POWER BY WINDOW
# Standard-cell power of every window, by rail and group, with the SRAMs whose
# clock pins toggle in it. The netlists' idle window of burst_idle and their
# peak are held to the limits of the releases, and the idle window to its
# share of the peak: idle at most 0.92 mW (release 1.1), and peak at most
# 23.4 mW at 1 GHz (release 1.3), which is release 1.2's 19.143 mW at 900 MHz
# scaled by the clock, plus 10%. An SRAM counts at 4 mW while any clock pin of
# it toggles, by the specification's rule for the peak.
OWN_IDLE_LIMIT_MW := 0.92
OWN_PEAK_LIMIT_MW := 23.4

own-power: $(own_peak_dump) $(own_idle_dump) $(filter $(OWN)/%,$(OWN_TOP_SPEF) $(OWN_SOLVER_SPEF)) $(OWN)/sdc/$(notdir $(TOP_SDC)) \
  scripts/signoff/window_power.tcl
	@$(call own_inputs,$(OWN_TOP_SPEF) $(OWN_SOLVER_SPEF))
	@TECH_LEF='$(TECH_LEF)' SC_LEF='$(SC_LEF)' ADDITIONAL_LEFS='$(MACRO_LEFS)' \
	  LIB_FILES='$(LIB_FILES_TT)' ADDITIONAL_LIBS='$(MACRO_LIBS)' SDC_FILE=$(OWN)/sdc/$(notdir $(TOP_SDC)) CLOCKS=$(OWN_CLOCKS) \
	  TOP_NETLIST=$(OWN_TOP_NETLIST) SOLVER_NETLIST=$(OWN_SOLVER_NETLIST) TOP_SPEF=$(OWN_TOP_SPEF) SOLVER_SPEF=$(OWN_SOLVER_SPEF) \
	  WINDOWS='$(OWN_WINDOWS)' WINDOW_DIR=$(OWN)/windows VCD_SCOPE=toa_tb/dut \
	  PEAK_WINDOW=$(OWN_PEAK_WINDOW) IDLE_WINDOWS='$(OWN_IDLE_WINDOWS)' IDLE_LIMIT_PCT=15 \
	  IDLE_LIMIT_MW=$(OWN_IDLE_LIMIT_MW) PEAK_LIMIT_MW=$(OWN_PEAK_LIMIT_MW) SRAM_ACTIVE_W=$(OWN_SRAM_ACTIVE_W) \
	  TABLE_WINDOWS='$(if $(filter netlist,$(OWN_PEAK)),$(OWN_NETLIST_WINDOWS),$(OWN_RTL_WINDOWS))' \
	  $(OWN_PNR) scripts/signoff/window_power.tcl > $(OWN)/power.log 2>&1; status=$$?; \
	  grep "^power" $(OWN)/power.log | tee $(OWN)/power.rpt; \
	  [ $$status -eq 0 ] || { [ $$status -eq 1 ] || tail -20 $(OWN)/power.log; exit 1; }

# POWER AT 900 MHZ
# The same windows and table with the testbench at 1.111 ns, in a folder of
# their own, for the power by state of the 900 MHz grade. The limits are the
# 1 GHz run's, which the slower clock meets with room.
OWN_900 := build/own_checks_900$(V)
OWN_900_PERIOD_NS := 1.111

own-power-900:
	@$(own_make) own-power OWN=$(OWN_900) OWN_PERIOD_NS=$(OWN_900_PERIOD_NS)

# IR DROP
# Power is the peak window's at the typical corner, on the extracted
# parasitics. ir_drop.tcl reads from the netlists' dump which SRAM clocks toggle
# in the window, and counts each such SRAM at 4 mW and every other one at its
# leakage. The RTL dump names no pin of the layout, so the check needs
# OWN_PEAK=netlist. The drop is linear in the current, so it is taken at peak
# power and scaled by 1.25. The solver is fed at its own M7 pins, and the
# currents of its run at those joints are its load in the top. VSS carries the
# current of both rails and is shared between the levels as VDD_SR is.
OWN_VOLTS := 0.7
OWN_SRAM_ACTIVE_W := 0.004
OWN_SOLVER_PIN_LAYER := M7
own_ir = PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF='$(TECH_LEF)' SC_LEF='$(SC_LEF)' LIB_FILES='$(LIB_FILES_TT)' \
  VCD_FILE=$(OWN)/windows/$(OWN_PEAK_WINDOW).vcd ACTIVITY_FILE=$(if $(filter netlist,$(OWN_PEAK)),,$(OWN)/windows/peak_rtl.act) OUT_DIR=$(OWN)/ir \
  WINDOW_NS=$$(( $(call own_figure,peak_end_ns) - $(call own_figure,peak_start_ns) )) SRAM_ACTIVE_W=$(OWN_SRAM_ACTIVE_W)

own-ir: $(own_peak_dump) $(filter $(OWN)/%,$(OWN_TOP_SPEF) $(OWN_SOLVER_SPEF)) $(OWN)/sdc/$(notdir $(SOLVER_SDC)) \
  $(OWN)/sdc/$(notdir $(TOP_SDC)) scripts/signoff/ir_drop.tcl scripts/signoff/ir_report.py
	@$(call own_inputs,$(OWN_SOLVER_DEF) $(OWN_TOP_DEF) $(OWN_SOLVER_LEF) $(OWN_SOLVER_SPEF) $(OWN_TOP_SPEF))
	@mkdir -p $(OWN)/ir
	@rm -f $(OWN)/ir/*.csv $(OWN)/ir/*.joints $(OWN)/ir/ir_*.png
	@$(own_ir) LEVEL=toa_solver DEF_FILE=$(OWN_SOLVER_DEF) SPEF_FILE=$(OWN_SOLVER_SPEF) SDC_FILE=$(OWN)/sdc/$(notdir $(SOLVER_SDC)) \
	  ADDITIONAL_LEFS='$(MACRO_LEFS)' ADDITIONAL_LIBS='$(MACRO_LIBS)' VCD_SCOPE=toa_tb/dut/u_solver ACTIVITY_PREFIX=u_solver/ \
	  BLOCK_POWER= NETS='VDD_SR VSS' \
	  $(OWN_PNR) scripts/signoff/ir_drop.tcl > $(OWN)/ir/toa_solver.log 2>&1 || { tail -20 $(OWN)/ir/toa_solver.log; exit 1; }
	@for net in VDD_SR VSS; do \
	  python3 scripts/signoff/ir_report.py joints $(OWN)/ir/toa_solver_$$net.currents.csv $(OWN)/ir/toa_solver_$$net.joints \
	    --layer $(OWN_SOLVER_PIN_LAYER) || exit 1; \
	done
	@for net in VDD VDD_SR VSS; do \
	  python3 scripts/signoff/ir_report.py sources signoff/$(notdir $(TOP)).toml $$net $(OWN)/ir/$$net.vsrc \
	    --volts $$([ $$net = VSS ] && echo 0 || echo $(OWN_VOLTS)) || exit 1; \
	done
	@$(call own_ir_top,scripts/signoff/ir_drop.tcl,$(OWN)/ir,$(OWN)/ir/toa_solver_VSS.joints) || { tail -20 $(OWN)/ir/toa_top.log; exit 1; }
	@{ grep -h "^ir sram" $(OWN)/ir/toa_solver.log $(OWN)/ir/toa_top.log; grep -h "^ir: u_solver draws" $(OWN)/ir/toa_top.log; \
	  $(call own_ir_balance,$(OWN)/ir) || echo "ir: FAIL, the rails do not balance"; \
	  python3 scripts/signoff/ir_report.py report --volts $(OWN_VOLTS) --scale 1.25 --def $(OWN_TOP_DEF) --maps $(OWN)/ir \
	  VDD=3:toa_top:$(OWN)/ir/toa_top_VDD.csv \
	  VDD_SR=3:toa_top@2.0:$(OWN)/ir/toa_top_VDD_SR.csv,toa_solver@1.0:$(OWN)/ir/toa_solver_VDD_SR.csv:u_solver \
	  VSS=3:toa_top@2.0:$(OWN)/ir/toa_top_VSS.csv,toa_solver@1.0:$(OWN)/ir/toa_solver_VSS.csv:u_solver; } \
	  > $(OWN)/ir.rpt; status=$$?; cat $(OWN)/ir.rpt; ! grep -q "^ir: FAIL" $(OWN)/ir.rpt && exit $$status

# The top's run of own-ir, also for the bad inputs: script, folder, the
# solver's VSS joints. The solver's power is its run's VDD_SR total.
own_ir_top = solver_watts=$$(awk '/^Net *: VDD_SR/ {found = 1} found && /^Total power/ {print $$4; exit}' $(OWN)/ir/toa_solver.log); \
  [ -n "$$solver_watts" ] || { echo "own checks: no VDD_SR power in $(OWN)/ir/toa_solver.log"; exit 1; }; \
  echo "ir: solver peak $$solver_watts W on VDD_SR, SRAMs included"; \
  $(own_ir) OUT_DIR=$(2) LEVEL=toa_top DEF_FILE=$(OWN_TOP_DEF) SPEF_FILE=$(OWN_TOP_SPEF) SDC_FILE=$(OWN)/sdc/$(notdir $(TOP_SDC)) \
  ADDITIONAL_LEFS='$(MACRO_LEFS) $(OWN_SOLVER_LEF)' ADDITIONAL_LIBS='$(MACRO_LIBS) $(OWN_SOLVER_LIB_TT)' \
  VCD_SCOPE=toa_tb/dut ACTIVITY_PREFIX= NETS='VDD VDD_SR VSS' BLOCK_POWER="u_solver $$solver_watts" \
  JOINTS_u_solver="VDD_SR $(OWN)/ir/toa_solver_VDD_SR.joints VSS $(3)" \
  JOINT_LAYER=$(OWN_SOLVER_PIN_LAYER) SUPPLY_VOLTS=$(OWN_VOLTS) \
  VSRC_VDD=$(OWN)/ir/VDD.vsrc VSRC_VDD_SR=$(OWN)/ir/VDD_SR.vsrc VSRC_VSS=$(OWN)/ir/VSS.vsrc \
  $(OWN_PNR) $(1) > $(2)/toa_top.log 2>&1

# BALANCE OF THE RAILS
# The top's VSS must carry its VDD and VDD_SR, and its VDD_SR, which only the
# solver draws, the solver's own run's VDD_SR. Every cell of both levels has a
# pin on VSS and on its supply, so nothing is lost on one side only, and the
# figures are held to the rounding of the logs (three digits, about 0.3% here).
own_ir_balance = python3 scripts/signoff/ir_report.py balance $(1)/toa_top.log $(OWN)/ir/toa_solver.log \
  --supplies VDD VDD_SR --block-rails VDD_SR

# IR FEEDBACK
# The solver's run holds its M7 ideal. One pass lowers each of its sources by
# the top's drop at the nearest joint, solves the solver's network again with
# the same loads, and gives the solver's drop and the sum before and after,
# which bounds what the ideal M7 hides. Each rail takes some minutes.
own-ir-feedback:
	@$(call own_inputs,$(OWN_TOP_DEF) $(foreach net,VDD_SR VSS,$(OWN)/ir/toa_solver_$(net).sp $(OWN)/ir/toa_solver_$(net).csv $(OWN)/ir/toa_top_$(net).csv))
	@rm -f $(OWN)/ir/feedback_VDD_SR.rpt $(OWN)/ir/feedback_VSS.rpt; pids=; for net in VDD_SR VSS; do \
	  OPENBLAS_NUM_THREADS=1 OMP_NUM_THREADS=1 python3 scripts/signoff/ir_report.py feedback $$net $(OWN)/ir/toa_solver_$$net.sp $(OWN)/ir/toa_solver_$$net.csv \
	    $(OWN)/ir/toa_top_$$net.csv --instance u_solver --def $(OWN_TOP_DEF) --volts $(OWN_VOLTS) --scale 1.25 --limit 3 \
	    > $(OWN)/ir/feedback_$$net.rpt 2>&1 & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	cat $(OWN)/ir/feedback_VDD_SR.rpt $(OWN)/ir/feedback_VSS.rpt | tee $(OWN)/ir_feedback.rpt; exit $$status

# IR BAD INPUTS
# Each must stop the top's run or its balance. The solver's VSS joints cut to
# 99.3% of their current pass the joints' own check, which holds them to 1% of
# the solver's power as its log rounds it. A copy of ir_drop.tcl that keeps
# the solver's pins on the rails with its power beside its joints counts the
# solver twice.
OWN_IR_CASES := $(OWN)/ir_cases

own-ir-cases:
	@$(call own_inputs,$(OWN)/ir/toa_solver.log $(OWN)/ir/toa_solver_VDD_SR.joints $(OWN)/ir/toa_solver_VSS.joints $(OWN)/ir/VSS.vsrc)
	@rm -rf $(OWN_IR_CASES) && mkdir -p $(OWN_IR_CASES)/vss_joints_short $(OWN_IR_CASES)/solver_power_kept
	@awk -F, 'NR == 1 {print; next} {printf "%s,%s,%s,%.6e\n", $$1, $$2, $$3, $$4 * 0.993}' $(OWN)/ir/toa_solver_VSS.joints \
	  > $(OWN_IR_CASES)/vss_joints_short/VSS.joints
	@sed -e '/^ *\$$iterm disconnect$$/d' -e 's/-inst \$$instance -power 0$$/-inst $$instance -power $$watts/' \
	  scripts/signoff/ir_drop.tcl > $(OWN_IR_CASES)/solver_power_kept/ir_drop.tcl
	@[ $$(diff scripts/signoff/ir_drop.tcl $(OWN_IR_CASES)/solver_power_kept/ir_drop.tcl | grep -c "^>") -eq 1 ] \
	  || { echo "own checks: the copy of ir_drop.tcl does not keep the solver's power"; exit 1; }
	@for case in vss_joints_short:scripts/signoff/ir_drop.tcl:$(OWN_IR_CASES)/vss_joints_short/VSS.joints:VSS \
	    solver_power_kept:$(OWN_IR_CASES)/solver_power_kept/ir_drop.tcl:$(OWN)/ir/toa_solver_VSS.joints:VDD_SR; do \
	  set -- $$(echo $$case | tr : " "); name=$$1; script=$$2; joints=$$3; rail=$$4; folder=$(OWN_IR_CASES)/$$name; \
	  ( $(call own_ir_top,$$script,$$folder,$$joints) ) > $$folder/make.log 2>&1 \
	    || { echo "ir case $$name: the top's run failed before the balance"; tail -5 $$folder/toa_top.log; exit 1; }; \
	  ! $(call own_ir_balance,$$folder) > $$folder/balance.rpt 2>&1 \
	    && grep "^ir balance $$rail .* FAIL$$" $$folder/balance.rpt > $$folder/stopped.txt \
	    || { echo "ir case $$name was not stopped by the $$rail balance"; cat $$folder/balance.rpt; exit 1; }; \
	  echo "ir case $$name stopped: $$(cat $$folder/stopped.txt)"; \
	done

# CLOCK-PIN SLEW
# The slew at every pin of the clock trees of the final layouts, against the
# clock-path limit of each mode's SDC, in one session for each level, mode and
# corner. The solver has no off mode, since VDD_SR is down in it.
# OWN_SLEW_SDC_DIR takes the SDCs from a folder of copies instead.
OWN_SOLVER_ODB ?= $(SOLVER)/6_final.odb
OWN_TOP_ODB ?= $(TOP)/6_final.odb
OWN_SLEW_SDC_DIR ?= constraints
own_slew_modes_solver := func shift
own_slew_modes_top := func off shift
own_slew_sdc_solver_func := $(notdir $(SOLVER_SDC))
own_slew_sdc_solver_shift := $(notdir $(SOLVER_SHIFT_SDC))
own_slew_sdc_top_func := $(notdir $(TOP_SDC))
own_slew_sdc_top_off := $(notdir $(TOP_SDC)) toa_top_off.sdc
own_slew_sdc_top_shift := $(notdir $(TOP_SHIFT_SDC))
OWN_SLEW := $(foreach level,solver top,$(foreach mode,$(own_slew_modes_$(level)),\
  $(foreach corner,SS TT FF,$(OWN)/slew_$(level)_$(mode)_$(corner).rpt)))

own_slew_level = $(word 1,$(subst _, ,$*))
own_slew_mode = $(word 2,$(subst _, ,$*))
own_slew_corner = $(word 3,$(subst _, ,$*))
own_slew_sdc = $(addprefix $(OWN_SLEW_SDC_DIR)/,$(own_slew_sdc_$(own_slew_level)_$(own_slew_mode)))
# The extracted SPEF stands beside each final database.
own_slew_files_solver = $(OWN_SOLVER_ODB) $(basename $(OWN_SOLVER_ODB)).spef $(MACRO_LEFS) $(MACRO_LIBS)
own_slew_files_top = $(OWN_TOP_ODB) $(basename $(OWN_TOP_ODB)).spef $(MACRO_LEFS) $(OWN_SOLVER_LEF) \
  $(MACRO_LIBS) $(SOLVER)/toa_solver_$(own_slew_corner).lib

own-clock-slew: $(OWN_SLEW)
	@grep -h "^clock slew " $^ | tee $(OWN)/clock_slew.rpt
	@! grep -q "FAIL$$" $(OWN)/clock_slew.rpt

$(OWN)/slew_%.rpt: scripts/signoff/clock_slew.tcl FORCE | $(OWN)
	@$(call own_inputs,$(own_slew_files_$(own_slew_level)) $(own_slew_sdc))
	@LEVEL=toa_$(own_slew_level) MODE=$(own_slew_mode) CORNER=$(own_slew_corner) SDC_FILES='$(own_slew_sdc)' \
	  TECH_LEF='$(TECH_LEF)' SC_LEF='$(SC_LEF)' LIB_FILES='$(LIB_FILES_$(own_slew_corner))' \
	  ODB_FILE=$(word 1,$(own_slew_files_$(own_slew_level))) SPEF_FILE=$(word 2,$(own_slew_files_$(own_slew_level))) \
	  ADDITIONAL_LEFS='$(filter %.lef,$(own_slew_files_$(own_slew_level)))' \
	  ADDITIONAL_LIBS='$(filter %.lib,$(own_slew_files_$(own_slew_level)))' REPORT_FILE=$(@:.rpt=.pins) \
	  $(OWN_PNR) scripts/signoff/clock_slew.tcl > $@ 2>&1; status=$$?; \
	  grep -q "^clock slew .*, $$([ $$status -eq 0 ] && echo ok || echo FAIL)$$" $@ || { tail -20 $@; exit 1; }

# PARASITIC ESTIMATES
# Only for layouts without an extracted SPEF, such as a placed top.
own_spef = TECH_LEF='$(TECH_LEF)' SC_LEF='$(SC_LEF)' LIB_FILES='$(LIB_FILES_TT)' DEF_FILE=$(2) SPEF_FILE=$(1)

$(OWN)/toa_solver_estimate.spef: scripts/signoff/placed_spef.tcl FORCE | $(OWN)
	@$(call own_inputs,$(OWN_SOLVER_DEF))
	@$(call own_spef,$@,$(OWN_SOLVER_DEF)) ADDITIONAL_LEFS='$(MACRO_LEFS)' ADDITIONAL_LIBS='$(MACRO_LIBS)' \
	  $(OWN_PNR) -log $(OWN)/toa_solver_estimate.log scripts/signoff/placed_spef.tcl > /dev/null

$(OWN)/toa_top_estimate.spef: scripts/signoff/placed_spef.tcl FORCE | $(OWN)
	@$(call own_inputs,$(OWN_TOP_DEF) $(OWN_SOLVER_LEF))
	@$(call own_spef,$@,$(OWN_TOP_DEF)) ADDITIONAL_LEFS='$(MACRO_LEFS) $(OWN_SOLVER_LEF)' \
	  ADDITIONAL_LIBS='$(MACRO_LIBS) $(OWN_SOLVER_LIB_TT)' \
	  $(OWN_PNR) -log $(OWN)/toa_top_estimate.log scripts/signoff/placed_spef.tcl > /dev/null

# FLAT TIMING
# One session for each mode and corner, with both netlists and their parasitics.
OWN_MODES := func off shift
OWN_CORNERS := SS FF TT
own_mode_sdc_func := $(TOP_SDC)
own_mode_sdc_off := $(TOP_SDC) constraints/toa_top_off.sdc
own_mode_sdc_shift := $(TOP_SHIFT_SDC)
OWN_FLAT := $(foreach mode,$(OWN_MODES),$(foreach corner,$(OWN_CORNERS),$(OWN)/flat_$(mode)_$(corner).rpt))

own-flat-timing: $(OWN_FLAT)
	@grep -h "^flat " $^ | tee $(OWN)/flat_timing.rpt
	@! grep -q "FAIL" $(OWN)/flat_timing.rpt

# FLAT TIMING AT 900 MHZ
# The same sessions with clk at 1.111 ns in the functional and off modes, in a
# folder of their own, for the 900 MHz grade.
own-flat-timing-900:
	@$(own_make) $(OWN_900)/sdc/$(notdir $(TOP_SDC)) OWN=$(OWN_900) OWN_PERIOD_NS=$(OWN_900_PERIOD_NS)
	@$(own_make) own-flat-timing OWN=$(OWN_900) OWN_PERIOD_NS=$(OWN_900_PERIOD_NS) \
	  own_mode_sdc_func=$(OWN_900)/sdc/$(notdir $(TOP_SDC)) \
	  own_mode_sdc_off='$(OWN_900)/sdc/$(notdir $(TOP_SDC)) constraints/toa_top_off.sdc'

$(OWN)/flat_%.rpt: $(filter $(OWN)/%,$(OWN_TOP_SPEF) $(OWN_SOLVER_SPEF)) scripts/signoff/flat_timing.tcl scripts/signoff/flat_reference.tcl FORCE | $(OWN)
	@$(call own_inputs,$(OWN_TOP_NETLIST) $(OWN_SOLVER_NETLIST) $(OWN_TOP_SPEF) $(OWN_SOLVER_SPEF))
	@mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	MODE=$$mode CORNER=$$corner SDC_FILES="$(own_mode_sdc_$(word 1,$(subst _, ,$*)))" \
	  TECH_LEF='$(TECH_LEF)' SC_LEF='$(SC_LEF)' ADDITIONAL_LEFS='$(MACRO_LEFS) $(OWN_SOLVER_LEF)' \
	  LIB_FILES='$(LIB_FILES_$(word 2,$(subst _, ,$*)))' ADDITIONAL_LIBS='$(MACRO_LIBS)' \
	  TOP_NETLIST=$(OWN_TOP_NETLIST) TOP_SPEF=$(OWN_TOP_SPEF) \
	  SOLVER_LIB=$(SOLVER)/toa_solver_$(word 2,$(subst _, ,$*)).lib REFERENCE_FILE=$(OWN)/flat_$*.reference \
	  $(OWN_PNR) scripts/signoff/flat_reference.tcl > $(OWN)/flat_$*.reference.log 2>&1 \
	  || { tail -20 $(OWN)/flat_$*.reference.log; exit 1; }; \
	MODE=$$mode CORNER=$$corner CLOCKS=$(OWN_CLOCKS) REPORT=$@ SDC_FILES="$(own_mode_sdc_$(word 1,$(subst _, ,$*)))" \
	  TECH_LEF='$(TECH_LEF)' SC_LEF='$(SC_LEF)' ADDITIONAL_LEFS='$(MACRO_LEFS)' \
	  LIB_FILES='$(LIB_FILES_$(word 2,$(subst _, ,$*)))' ADDITIONAL_LIBS='$(MACRO_LIBS)' \
	  TOP_NETLIST=$(OWN_TOP_NETLIST) SOLVER_NETLIST=$(OWN_SOLVER_NETLIST) TOP_SPEF=$(OWN_TOP_SPEF) SOLVER_SPEF=$(OWN_SOLVER_SPEF) \
	  REFERENCE_FILE=$(OWN)/flat_$*.reference TOP_SRAMS='$(TOP_SRAMS)' SOLVER_SRAMS='$(SOLVER_SRAMS)' \
	  $(OWN_PNR) scripts/signoff/flat_timing.tcl > $@ 2>&1; status=$$?; \
	  [ $$status -le 1 ] && grep -q "^flat " $@ || { tail -20 $@; exit 1; }
