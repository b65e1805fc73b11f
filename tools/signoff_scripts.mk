# OWN SIGN-OFF SCRIPTS
# Targets of the specification that sign-off does not measure, run in this
# order by make own-checks. Each layout view can be given on the command line,
# for example OWN_SOLVER_SPEF=build/toa_solver/6_final.spef once it is routed.
.PHONY: own-checks own-slvt own-power own-ir own-clock-slew own-flat-timing

OWN := build/own_checks
OWN_THREADS := 4
OWN_PNR := laypnr -exit -no_splash -threads $(OWN_THREADS)
OWN_SIM := poppy sim --threads $(OWN_THREADS) --timescale 1ns/1ps --seed 1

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
OWN_CHECKS := own-slvt own-power own-ir own-clock-slew own-flat-timing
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

# SLVT SHARE
own-slvt: | $(OWN)
	@$(call own_inputs,$(OWN_SOLVER_NETLIST) $(OWN_TOP_NETLIST))
	@python3 scripts/signoff/slvt_share.py toa_solver=$(OWN_SOLVER_NETLIST) toa_top=$(OWN_TOP_NETLIST) > $(OWN)/slvt.rpt; \
	  status=$$?; cat $(OWN)/slvt.rpt; exit $$status

# WORKLOAD ACTIVITY
# The peak window is simulated on the netlists, which takes about 7 minutes.
# The idle window starts at 544 us, which the netlists would need hours to
# reach, so it and the scan window are simulated on the RTL, and each register
# and clock gate of the netlists takes the activity of its RTL signal by name.
# OWN_PEAK=rtl takes the peak from the RTL too, for a quick run.
OWN_PEAK ?= netlist
own_rtl = rtl/macros/fakeregfile_128x64.v rtl/macros/fakeram_256x64.v $(wildcard tb/cells/*.v) \
  $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
own_bench = tb/toa_tb_pmic.sv tb/toa_tb.sv scripts/signoff/activity_dump.sv --top toa_tb --top activity_dump +test=workload
own_figure = $$(awk '$$1 == "FIGURE" && $$2 == "$(1)" {print $$3}' $(OWN)/workload.log)
own_windows = +peak_start_ns=$(call own_figure,peak_start_ns) +peak_end_ns=$(call own_figure,peak_end_ns) \
  +idle_start_ns=$(call own_figure,idle_start_ns) +idle_end_ns=$(call own_figure,idle_end_ns)
OWN_PEAK_WINDOW := $(if $(filter netlist,$(OWN_PEAK)),peak,peak_rtl)
OWN_WINDOWS := peak_rtl scan_rtl idle_rtl $(if $(filter netlist,$(OWN_PEAK)),peak)

$(OWN)/workload.log: $(own_rtl) tb/toa_tb_pmic.sv tb/toa_tb.sv | $(OWN)
	$(OWN_SIM) $(own_rtl) tb/toa_tb_pmic.sv tb/toa_tb.sv --top toa_tb +test=workload > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	@grep -q "^BENCH PASS" $@.new || { echo "own checks: the workload did not pass"; exit 1; }
	@mv $@.new $@

$(OWN)/windows/peak_rtl.vcd: $(OWN)/workload.log scripts/signoff/activity_dump.sv scripts/signoff/split_windows.py
	@mkdir -p $(OWN)/windows
	$(OWN_SIM) +vcd_arrays $(own_rtl) $(own_bench) +dump=$(OWN)/windows/rtl.vcd $(own_windows) \
	  > $(OWN)/windows/rtl.log 2>&1 || { tail -20 $(OWN)/windows/rtl.log; exit 1; }
	python3 scripts/signoff/split_windows.py $(OWN)/windows/rtl.vcd $(OWN)/windows peak_rtl scan_rtl idle_rtl
	@rm $(OWN)/windows/rtl.vcd

$(OWN)/windows/activity.done: $(OWN)/windows/peak_rtl.vcd scripts/signoff/rtl_activity.py FORCE
	@$(call own_inputs,$(OWN_SOLVER_NETLIST) $(OWN_TOP_NETLIST))
	@for window in peak_rtl scan_rtl idle_rtl; do \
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

# The netlist run is redone only when the netlists' contents change.
$(OWN)/windows/netlists.stamp: FORCE
	@$(call own_inputs,$(OWN_SOLVER_NETLIST) $(OWN_TOP_NETLIST))
	@mkdir -p $(OWN)/windows
	@sha256sum $(OWN_SOLVER_NETLIST) $(OWN_TOP_NETLIST) > $@.new; cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(OWN)/windows/peak.vcd: $(OWN)/workload.log $(OWN)/cells/R.v scripts/signoff/activity_dump.sv $(OWN)/windows/netlists.stamp
	@echo "own checks: peak window on the netlists, about 7 minutes"
	@$(OWN_SIM) -nospecify $(addprefix $(OWN)/cells/,R.v L.v SL.v) rtl/macros/fakeregfile_128x64.v rtl/macros/fakeram_256x64.v \
	  $(OWN_SOLVER_NETLIST) $(OWN_TOP_NETLIST) $(own_bench) +peak_only +dump=$(OWN)/windows/netlist.vcd $(own_windows) \
	  > $(OWN)/windows/netlist.log 2>&1 || { tail -20 $(OWN)/windows/netlist.log; exit 1; }
	@grep -q "^WINDOW end after peak" $(OWN)/windows/netlist.log || { echo "own checks: the netlist run ended early"; exit 1; }
	python3 scripts/signoff/split_windows.py $(OWN)/windows/netlist.vcd $(OWN)/windows peak
	@rm $(OWN)/windows/netlist.vcd

own_peak_dump = $(OWN)/windows/activity.done $(if $(filter netlist,$(OWN_PEAK)),$(OWN)/windows/peak.vcd)

# IDLE POWER
own-power: $(own_peak_dump) $(filter $(OWN)/%,$(OWN_TOP_SPEF) $(OWN_SOLVER_SPEF)) scripts/signoff/window_power.tcl
	@$(call own_inputs,$(OWN_TOP_SPEF) $(OWN_SOLVER_SPEF))
	@TECH_LEF='$(TECH_LEF)' SC_LEF='$(SC_LEF)' ADDITIONAL_LEFS='$(MACRO_LEFS)' \
	  LIB_FILES='$(LIB_FILES_TT)' ADDITIONAL_LIBS='$(MACRO_LIBS)' SDC_FILE=constraints/toa_top_func.sdc CLOCKS=$(OWN_CLOCKS) \
	  TOP_NETLIST=$(OWN_TOP_NETLIST) SOLVER_NETLIST=$(OWN_SOLVER_NETLIST) TOP_SPEF=$(OWN_TOP_SPEF) SOLVER_SPEF=$(OWN_SOLVER_SPEF) \
	  WINDOWS='$(OWN_WINDOWS)' WINDOW_DIR=$(OWN)/windows VCD_SCOPE=toa_tb/dut \
	  PEAK_WINDOW=$(OWN_PEAK_WINDOW) IDLE_WINDOW=idle_rtl IDLE_LIMIT_PCT=15 \
	  $(OWN_PNR) scripts/signoff/window_power.tcl > $(OWN)/power.log 2>&1; status=$$?; \
	  grep "^power" $(OWN)/power.log | tee $(OWN)/power.rpt; \
	  [ $$status -eq 0 ] || { [ $$status -eq 1 ] || tail -20 $(OWN)/power.log; exit 1; }

# IR DROP
# Power is the peak window's at the typical corner, with 4 mW on each of the
# six SRAMs that the peak uses. The drop is linear in the current, so it is
# taken at peak power and scaled by 1.25.
OWN_VOLTS := 0.7
OWN_PEAK_SRAMS_TOP := u_csi_mem0.u_macro u_csi_mem1.u_macro u_csi_mem2.u_macro u_csi_mem3.u_macro
OWN_PEAK_SRAMS_SOLVER := u_cov_mem0.u_macro u_cov_mem1.u_macro
# The other solver SRAMs are idle in the peak window, but their clocks run, and
# their typical-only model then charges each regfile 4.8 mW. They get the
# model's leakage instead.
OWN_IDLE_SRAMS_SOLVER := u_eig_mem0.u_macro u_eig_mem1.u_macro u_scan_mem.u_macro
OWN_SRAM_LEAKAGE_W := 0.000129
own_ir = PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF='$(TECH_LEF)' SC_LEF='$(SC_LEF)' LIB_FILES='$(LIB_FILES_TT)' \
  VCD_FILE=$(OWN)/windows/$(OWN_PEAK_WINDOW).vcd ACTIVITY_FILE=$(if $(filter netlist,$(OWN_PEAK)),,$(OWN)/windows/peak_rtl.act) OUT_DIR=$(OWN)/ir

own-ir: $(own_peak_dump) scripts/signoff/ir_drop.tcl scripts/signoff/ir_report.py
	@$(call own_inputs,$(OWN_SOLVER_DEF) $(OWN_TOP_DEF) $(OWN_SOLVER_LEF))
	@mkdir -p $(OWN)/ir
	@$(own_ir) LEVEL=toa_solver DEF_FILE=$(OWN_SOLVER_DEF) SDC_FILE=constraints/toa_solver_func.sdc \
	  ADDITIONAL_LEFS='$(MACRO_LEFS)' ADDITIONAL_LIBS='$(MACRO_LIBS)' VCD_SCOPE=toa_tb/dut/u_solver ACTIVITY_PREFIX=u_solver/ \
	  MACRO_POWER='$(foreach sram,$(OWN_PEAK_SRAMS_SOLVER),$(sram) 0.004) $(foreach sram,$(OWN_IDLE_SRAMS_SOLVER),$(sram) $(OWN_SRAM_LEAKAGE_W))' \
	  NETS='VDD_SR VSS' \
	  $(OWN_PNR) scripts/signoff/ir_drop.tcl > $(OWN)/ir/toa_solver.log 2>&1 || { tail -20 $(OWN)/ir/toa_solver.log; exit 1; }
	@for net in VDD VDD_SR VSS; do \
	  python3 scripts/signoff/ir_report.py sources signoff/toa_top.toml $$net $(OWN)/ir/$$net.vsrc \
	    --volts $$([ $$net = VSS ] && echo 0 || echo $(OWN_VOLTS)) || exit 1; \
	done
	@solver_watts=$$(awk '/^Net *: VDD_SR/ {found = 1} found && /^Total power/ {print $$4; exit}' $(OWN)/ir/toa_solver.log); \
	  [ -n "$$solver_watts" ] || { echo "own checks: no VDD_SR power in $(OWN)/ir/toa_solver.log"; exit 1; }; \
	  echo "ir: solver peak $$solver_watts W on VDD_SR, SRAMs included"; \
	  $(own_ir) LEVEL=toa_top DEF_FILE=$(OWN_TOP_DEF) SDC_FILE=constraints/toa_top_func.sdc \
	  ADDITIONAL_LEFS='$(MACRO_LEFS) $(OWN_SOLVER_LEF)' ADDITIONAL_LIBS='$(MACRO_LIBS) $(OWN_SOLVER_LIB_TT)' \
	  VCD_SCOPE=toa_tb/dut ACTIVITY_PREFIX= NETS='VDD VDD_SR VSS' \
	  MACRO_POWER="$(foreach sram,$(OWN_PEAK_SRAMS_TOP),$(sram) 0.004) u_solver $$solver_watts" \
	  VSRC_VDD=$(OWN)/ir/VDD.vsrc VSRC_VDD_SR=$(OWN)/ir/VDD_SR.vsrc VSRC_VSS=$(OWN)/ir/VSS.vsrc \
	  $(OWN_PNR) scripts/signoff/ir_drop.tcl > $(OWN)/ir/toa_top.log 2>&1 || { tail -20 $(OWN)/ir/toa_top.log; exit 1; }
	@python3 scripts/signoff/ir_report.py report --volts $(OWN_VOLTS) --scale 1.25 --def $(OWN_TOP_DEF) --maps $(OWN)/ir \
	  VDD=3:toa_top:$(OWN)/ir/toa_top_VDD.csv \
	  VDD_SR=3:toa_top@2.0:$(OWN)/ir/toa_top_VDD_SR.csv,toa_solver@1.0:$(OWN)/ir/toa_solver_VDD_SR.csv:u_solver \
	  > $(OWN)/ir.rpt; status=$$?; cat $(OWN)/ir.rpt; exit $$status

# CLOCK-PIN SLEW
# Measured only where an SDC limits the slew of clock paths.
OWN_SDC_FILES ?= $(wildcard constraints/*.sdc)

own-clock-slew:
	@$(call own_inputs,$(OWN_SDC_FILES))
	@if grep -l -- "set_max_transition.*-clock_path" $(OWN_SDC_FILES); then \
	  echo "clock slew: a clock-path limit is set, but no script measures it yet"; exit 1; \
	else \
	  echo "clock slew: none of $(OWN_SDC_FILES) sets set_max_transition -clock_path, so there is no limit to measure"; \
	fi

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
own_mode_sdc_func := constraints/toa_top_func.sdc
own_mode_sdc_off := constraints/toa_top_func.sdc constraints/toa_top_off.sdc
own_mode_sdc_shift := constraints/toa_top_shift.sdc
OWN_FLAT := $(foreach mode,$(OWN_MODES),$(foreach corner,$(OWN_CORNERS),$(OWN)/flat_$(mode)_$(corner).rpt))

own-flat-timing: $(OWN_FLAT)
	@grep -h "^flat " $^ | tee $(OWN)/flat_timing.rpt
	@! grep -q "FAIL" $(OWN)/flat_timing.rpt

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
	  REFERENCE_FILE=$(OWN)/flat_$*.reference \
	  $(OWN_PNR) scripts/signoff/flat_timing.tcl > $@ 2>&1; status=$$?; \
	  [ $$status -le 1 ] && grep -q "^flat " $@ || { tail -20 $@; exit 1; }
