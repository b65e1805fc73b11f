# HAND-OFF VIEWS
# The views for chip integration, from the final databases of both levels.
# VIEWS names the folder, for example VIEWS=build/trial/views.
.PHONY: views views-check

VIEWS ?= build/views$(V)
VIEWS_WORK = $(VIEWS).work
VIEW_CORNERS := SS TT FF
VIEW_MODES := func off shift
VIEW_FILES := gds/toa_top.gds gds/toa_solver.gds lef/toa_top.lef lef/toa_solver.lef \
  $(foreach corner,$(VIEW_CORNERS),lib/toa_top_$(corner).lib lib/toa_top_shift_$(corner).lib lib/toa_solver_$(corner).lib) \
  verilog/toa_top.v verilog/toa_top.pg.v verilog/toa_solver.v verilog/toa_solver.pg.v \
  spef/toa_top.spef spef/toa_solver.spef $(foreach mode,$(VIEW_MODES),sdc/toa_top_$(mode).sdc) upf/toa_top.upf
FINAL_FILES := $(foreach level,$(SOLVER) $(TOP),$(addprefix $(level)/6_final.,odb def v spef gds)) \
  $(SOLVER)/toa_solver.lef $(foreach corner,$(VIEW_CORNERS),$(SOLVER)/toa_solver_$(corner).lib)

views: $(VIEWS)/MANIFEST

$(VIEWS_WORK) $(addprefix $(VIEWS)/,gds lef lib verilog spef sdc upf):
	mkdir -p $@

# The views follow the contents of the final files, not their dates, so that
# no stage of the flow is started from here.
$(VIEWS_WORK)/final.stamp: FORCE | $(VIEWS_WORK)
	@for file in $(FINAL_FILES); do [ -s $$file ] || { echo "views: $$file is missing"; exit 1; }; done
	@$(call update_stamp,$@,$(FINAL_FILES),)

view_toa_top = DESIGN_NAME=toa_top ODB_FILE=$(TOP)/6_final.odb ADDITIONAL_LEFS='$(MACRO_LEFS) $(SOLVER)/toa_solver.lef' \
  SUPPLY_NETS='VDD VDD_SR VSS'
view_toa_solver = DESIGN_NAME=toa_solver ODB_FILE=$(SOLVER)/6_final.odb ADDITIONAL_LEFS='$(MACRO_LEFS)' \
  SUPPLY_NETS='VDD_SR VSS'

# GDS
$(VIEWS)/gds/toa_top.gds: $(VIEWS_WORK)/final.stamp flow/views_gds.py | $(VIEWS)/gds
	@echo "views_gds.py -> $@"
	@klayout -zz -rd top_gds=$(TOP)/6_final.gds -rd block_gds=$(SOLVER)/6_final.gds -rd block=toa_solver -rd out_gds=$@ \
	  -r flow/views_gds.py > $(VIEWS_WORK)/gds.log 2>&1 || { tail -20 $(VIEWS_WORK)/gds.log; exit 1; }

$(VIEWS)/gds/toa_solver.gds: $(VIEWS_WORK)/final.stamp | $(VIEWS)/gds
	cp $(SOLVER)/6_final.gds $@

# LEF
$(VIEWS)/lef/toa_top.lef: $(VIEWS_WORK)/final.stamp flow/views_lef.tcl | $(VIEWS)/lef
	$(call layout,flow/views_lef.tcl,$(VIEWS_WORK)/lef.log,$(view_toa_top) STRAP_LAYERS='M8 M9' \
	  ABSTRACT_FILE=$(VIEWS_WORK)/toa_top.abstract.lef LEF_FILE=$@)

$(VIEWS)/lef/toa_solver.lef: $(VIEWS_WORK)/final.stamp | $(VIEWS)/lef
	cp $(SOLVER)/toa_solver.lef $@

# LIBERTY
# Made as the solver's are, one corner a session, from a mode's SDC without
# its driving cells, with a Liberty of the solver in the same mode and
# corner. The functional views keep the plain names, and the shift views
# name their mode. The timing models land in model/ and get their leakage
# below.
# The variant's constraints, under the names of the views' modes
view_constraints_toa_top_func := $(TOP_SDC)
view_constraints_toa_top_shift := $(TOP_SHIFT_SDC)
view_constraints_toa_solver_func := $(SOLVER_SDC)
view_constraints_toa_solver_shift := $(SOLVER_SHIFT_SDC)
$(foreach view,toa_top_func toa_top_shift toa_solver_func toa_solver_shift,$(eval $(VIEWS_WORK)/liberty_$(view).sdc: $(view_constraints_$(view))))

$(VIEWS_WORK)/liberty_%.sdc: | $(VIEWS_WORK)
	grep -v set_driving_cell $(view_constraints_$*) > $@

$(VIEWS_WORK)/model:
	mkdir -p $@

liberty_inputs := $(VIEWS_WORK)/final.stamp flow/views_liberty.tcl flow/views_supplies.tcl flow/setup.tcl
top_liberty = $(call layout,flow/views_liberty.tcl,$(VIEWS_WORK)/liberty_toa_top_$(1)_$*.log,$(view_toa_top) \
  SDC_FILE=$(VIEWS_WORK)/liberty_toa_top_$(1).sdc SPEF_FILE=$(TOP)/6_final.spef CORNER=$* LIB_FILES='$(LIB_FILES_$*)' \
  ADDITIONAL_LIBS='$(MACRO_LIBS) $(2)' LIBERTY_FILE=$@)

$(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/model/toa_top_$(corner).lib): $(VIEWS_WORK)/model/toa_top_%.lib: \
  $(liberty_inputs) $(VIEWS_WORK)/liberty_toa_top_func.sdc | $(VIEWS_WORK)/model
	$(call top_liberty,func,$(SOLVER)/toa_solver_$*.lib)

# The solver's own Liberty is timed in its functional mode, where its scan
# inputs have no setup check. The shift views rest on one of the solver in
# its shift mode instead, made here in the same way and not handed off.
$(VIEWS_WORK)/toa_solver_shift_%.lib: $(liberty_inputs) $(VIEWS_WORK)/liberty_toa_solver_shift.sdc
	$(call layout,flow/views_liberty.tcl,$(VIEWS_WORK)/liberty_toa_solver_shift_$*.log,$(view_toa_solver) \
	  SDC_FILE=$(VIEWS_WORK)/liberty_toa_solver_shift.sdc SPEF_FILE=$(SOLVER)/6_final.spef CORNER=$* \
	  LIB_FILES='$(LIB_FILES_$*)' ADDITIONAL_LIBS='$(MACRO_LIBS)' LIBERTY_FILE=$@)

$(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/model/toa_top_shift_$(corner).lib): $(VIEWS_WORK)/model/toa_top_shift_%.lib: \
  $(liberty_inputs) $(VIEWS_WORK)/liberty_toa_top_shift.sdc $(VIEWS_WORK)/toa_solver_shift_%.lib | $(VIEWS_WORK)/model
	$(call top_liberty,shift,$(VIEWS_WORK)/toa_solver_shift_$*.lib)

# LEAKAGE
# The timing models carry no power, and the layout tool writes none into them.
# Each level's final netlist, with its SPEF, is loaded again at the view's
# corner and mode, and the timer's leakage of every instance is summed by the
# rail that feeds it. The top's report names the solver, whose own report of
# the same corner and mode then gives the VDD_SR share. Each report names the
# commit it was made on.
view_run = commit $$(git rev-parse HEAD), tree $$([ -z "$$(git status --porcelain --untracked-files=all)" ] && echo clean || echo modified)
leakage_inputs := $(VIEWS_WORK)/final.stamp flow/views_leakage.tcl flow/setup.tcl
level_leakage = $(call layout,flow/views_leakage.tcl,$(VIEWS_WORK)/leakage_$(1)_$(2)_$*.log,$(view_$(1)) \
  SDC_FILE=$(VIEWS_WORK)/liberty_$(1)_$(2).sdc SPEF_FILE=$(if $(filter toa_top,$(1)),$(TOP),$(SOLVER))/6_final.spef CORNER=$* \
  LIB_FILES='$(LIB_FILES_$*)' ADDITIONAL_LIBS='$(MACRO_LIBS) $(3)' RUN_NAME="$(view_run)" REPORT_FILE=$@)

$(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/leakage_toa_solver_func_$(corner).rpt): $(VIEWS_WORK)/leakage_toa_solver_func_%.rpt: \
  $(leakage_inputs) $(VIEWS_WORK)/liberty_toa_solver_func.sdc
	$(call level_leakage,toa_solver,func,)

$(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/leakage_toa_solver_shift_$(corner).rpt): $(VIEWS_WORK)/leakage_toa_solver_shift_%.rpt: \
  $(leakage_inputs) $(VIEWS_WORK)/liberty_toa_solver_shift.sdc
	$(call level_leakage,toa_solver,shift,)

$(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/leakage_toa_top_func_$(corner).rpt): $(VIEWS_WORK)/leakage_toa_top_func_%.rpt: \
  $(leakage_inputs) $(VIEWS_WORK)/liberty_toa_top_func.sdc
	$(call level_leakage,toa_top,func,$(SOLVER)/toa_solver_$*.lib)

$(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/leakage_toa_top_shift_$(corner).rpt): $(VIEWS_WORK)/leakage_toa_top_shift_%.rpt: \
  $(leakage_inputs) $(VIEWS_WORK)/liberty_toa_top_shift.sdc $(VIEWS_WORK)/toa_solver_shift_%.lib
	$(call level_leakage,toa_top,shift,$(VIEWS_WORK)/toa_solver_shift_$*.lib)

# $(1) timing model, $(2) report, $(3) the solver's report, if the level holds it
view_power = @echo "views_power.py -> $@"; python3 flow/views_power.py $(if $(3),--block toa_solver=$(3)) $(1) $(2) $@

$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/lib/toa_top_$(corner).lib): $(VIEWS)/lib/toa_top_%.lib: $(VIEWS_WORK)/model/toa_top_%.lib \
  $(VIEWS_WORK)/leakage_toa_top_func_%.rpt $(VIEWS_WORK)/leakage_toa_solver_func_%.rpt flow/views_power.py | $(VIEWS)/lib
	$(call view_power,$<,$(VIEWS_WORK)/leakage_toa_top_func_$*.rpt,$(VIEWS_WORK)/leakage_toa_solver_func_$*.rpt)

$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/lib/toa_top_shift_$(corner).lib): $(VIEWS)/lib/toa_top_shift_%.lib: \
  $(VIEWS_WORK)/model/toa_top_shift_%.lib $(VIEWS_WORK)/leakage_toa_top_shift_%.rpt $(VIEWS_WORK)/leakage_toa_solver_shift_%.rpt \
  flow/views_power.py | $(VIEWS)/lib
	$(call view_power,$<,$(VIEWS_WORK)/leakage_toa_top_shift_$*.rpt,$(VIEWS_WORK)/leakage_toa_solver_shift_$*.rpt)

$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/lib/toa_solver_$(corner).lib): $(VIEWS)/lib/toa_solver_%.lib: \
  $(VIEWS_WORK)/final.stamp $(VIEWS_WORK)/leakage_toa_solver_func_%.rpt flow/views_power.py | $(VIEWS)/lib
	$(call view_power,$(SOLVER)/toa_solver_$*.lib,$(VIEWS_WORK)/leakage_toa_solver_func_$*.rpt,)

# NETLISTS
$(VIEWS)/verilog/toa_top.v: $(VIEWS_WORK)/final.stamp | $(VIEWS)/verilog
	cp $(TOP)/6_final.v $@

$(VIEWS)/verilog/toa_solver.v: $(VIEWS_WORK)/final.stamp | $(VIEWS)/verilog
	cp $(SOLVER)/6_final.v $@

$(VIEWS)/verilog/toa_top.pg.v: $(VIEWS_WORK)/final.stamp flow/views_netlist.tcl flow/views_supplies.tcl | $(VIEWS)/verilog
	$(call layout,flow/views_netlist.tcl,$(VIEWS_WORK)/netlist_toa_top.log,$(view_toa_top) NETLIST_FILE=$@)

$(VIEWS)/verilog/toa_solver.pg.v: $(VIEWS_WORK)/final.stamp flow/views_netlist.tcl flow/views_supplies.tcl | $(VIEWS)/verilog
	$(call layout,flow/views_netlist.tcl,$(VIEWS_WORK)/netlist_toa_solver.log,$(view_toa_solver) NETLIST_FILE=$@)

# SPEF
# The kit's extraction rules hold one model, so one SPEF of each level
# serves every corner. Rules with more would need a SPEF a corner.
rule_models = models=$$(grep -c '^DensityModel' $(PLATFORM_DIR)/rcx_patterns.rules); \
  [ "$$models" = 1 ] || { echo "views: the extraction rules hold $$models models, and one SPEF is written"; exit 1; }

$(VIEWS)/spef/toa_top.spef: $(VIEWS_WORK)/final.stamp | $(VIEWS)/spef
	@$(rule_models)
	cp $(TOP)/6_final.spef $@

$(VIEWS)/spef/toa_solver.spef: $(VIEWS_WORK)/final.stamp | $(VIEWS)/spef
	@$(rule_models)
	cp $(SOLVER)/6_final.spef $@

# SDC
# One file a mode, in the order in which sign-off reads them. Each starts with
# the registers that its port budgets refer to at each corner, found on the
# final layout, so that it reads without the sign-off's procedures. The
# reader sets ::view_corner to the corner it times.
view_sdc_func := $(TOP_SDC)
view_sdc_off := $(TOP_SDC) constraints/toa_top_off.sdc
view_sdc_shift := $(TOP_SHIFT_SDC)
view_mode = $(word 1,$(subst _, ,$(1)))
view_corner = $(word 2,$(subst _, ,$(1)))

$(VIEWS_WORK)/reference_%: $(VIEWS_WORK)/final.stamp $(view_sdc_func) $(view_sdc_off) $(view_sdc_shift) \
  scripts/signoff/flat_reference.tcl | $(VIEWS_WORK)
	@MODE=$(call view_mode,$*) CORNER=$(call view_corner,$*) SDC_FILES='$(view_sdc_$(call view_mode,$*))' TECH_LEF='$(TECH_LEF)' SC_LEF='$(SC_LEF)' \
	  ADDITIONAL_LEFS='$(MACRO_LEFS) $(SOLVER)/toa_solver.lef' LIB_FILES='$(LIB_FILES_$(call view_corner,$*))' \
	  ADDITIONAL_LIBS='$(MACRO_LIBS)' SOLVER_LIB=$(SOLVER)/toa_solver_$(call view_corner,$*).lib \
	  TOP_NETLIST=$(TOP)/6_final.v TOP_SPEF=$(TOP)/6_final.spef REFERENCE_FILE=$@ \
	  $(PNR) scripts/signoff/flat_reference.tcl > $(VIEWS_WORK)/reference_$*.log 2>&1 || { tail -20 $(VIEWS_WORK)/reference_$*.log; exit 1; }

.SECONDARY: $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/reference_$(mode)_$(corner))) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/toa_solver_shift_$(corner).lib)
.SECONDEXPANSION:
$(VIEWS)/sdc/toa_top_%.sdc: $$(foreach corner,$$(VIEW_CORNERS),$$(VIEWS_WORK)/reference_%_$$(corner)) | $(VIEWS)/sdc
	@{ echo "# Port budgets refer to these registers, found on the final layout at each corner."; \
	  echo "set port_references {"; \
	  $(foreach corner,$(VIEW_CORNERS),echo "  $(corner) {$$(cat $(VIEWS_WORK)/reference_$*_$(corner))}";) \
	  echo "}"; \
	  echo "if {![info exists ::view_corner]} {"; echo "  set ::view_corner SS"; echo "}"; \
	  echo "set ::port_reference [dict get \$$port_references \$$::view_corner]"; echo; \
	  for file in $(view_sdc_$*); do echo "# $$file"; cat $$file; echo; done; } > $@

# CLOCK INSERTION
# The clock arrivals that the integration notes give the SoC, one corner a
# session, on the top's final layout with the solver's Liberty of that corner.
.PHONY: clock-insertion
clock-insertion: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/insertion_$(corner).rpt)
	@cat $^

$(VIEWS_WORK)/insertion_%.rpt: $(VIEWS_WORK)/final.stamp flow/views_insertion.tcl flow/setup.tcl $(TOP_SDC)
	$(call layout,flow/views_insertion.tcl,$(VIEWS_WORK)/insertion_$*.log,$(view_toa_top) SDC_FILE=$(TOP_SDC) \
	  SPEF_FILE=$(TOP)/6_final.spef CORNER=$* LIB_FILES='$(LIB_FILES_$*)' ADDITIONAL_LIBS='$(MACRO_LIBS) $(SOLVER)/toa_solver_$*.lib' \
	  REPORT_FILE=$@)

# CLOCK PATHS
# The branch of the top's tree to the solver's clock pin and to two capture
# SRAMs' read clocks, stage by stage, and the loads beside the solver's root
# gate, at SS and FF. The SRAMs are the first and the last capture cut.
CLOCK_PATH_SINKS := u_solver/clk $(firstword $(TOP_SRAMS))/rclk $(lastword $(TOP_SRAMS))/rclk
.PHONY: clock-paths
clock-paths: $(VIEWS_WORK)/clock_path_SS.rpt $(VIEWS_WORK)/clock_path_FF.rpt
	@cat $^

$(VIEWS_WORK)/clock_path_%.rpt: $(VIEWS_WORK)/final.stamp flow/views_clock_path.tcl flow/setup.tcl $(TOP_SDC)
	$(call layout,flow/views_clock_path.tcl,$(VIEWS_WORK)/clock_path_$*.log,$(view_toa_top) SDC_FILE=$(TOP_SDC) \
	  SPEF_FILE=$(TOP)/6_final.spef CORNER=$* LIB_FILES='$(LIB_FILES_$*)' ADDITIONAL_LIBS='$(MACRO_LIBS) $(SOLVER)/toa_solver_$*.lib' \
	  SINKS='$(CLOCK_PATH_SINKS)' REPORT_FILE=$@)

# PORT BUDGETS
# The worst slack of each port group of the integration notes against its
# budget, on the top's final netlist and SPEF with the solver's Liberty of the
# corner, one mode and corner a session: setup at SS and hold at FF. Like the
# views, it reads the final files and never starts a stage of the flow.
.PHONY: port-budgets port-budgets-cases
PORT_BUDGETS ?= build/port_budgets$(V)
PORT_MODES := func off shift
PORT_CORNERS := SS FF
port_sdc_func = $(TOP_SDC)
port_sdc_off = $(TOP_SDC) constraints/toa_top_off.sdc
port_sdc_shift = $(TOP_SHIFT_SDC)

# Groups as the rows of the notes' table
PORT_GROUP_NAMES := csi result apb pmic scan_clk scan_pclk
port_group_csi := csi_valid csi_first csi_data[*] csi_ready
port_group_result := res_ready res_valid res_data[*] res_irq
port_group_apb := psel penable pwrite paddr[*] pwdata[*] presetn prdata[*] pready pslverr
port_group_pmic := pmic_ack pmic_req
port_group_scan_clk := scan_en scan_in[0] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] \
  scan_out[0] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
port_group_scan_pclk := scan_in[1] scan_out[1]
port_groups = $(foreach group,$(PORT_GROUP_NAMES),$(group) {$(port_group_$(group))})
# The clocks have no budget, rst_n is bounded from the port alone, and
# test_mode is held by case analysis in every mode.
PORT_UNGROUPED := clk pclk rst_n test_mode
# Outside shift, a scan input on clk reaches only unselected SI pins and its
# setup is false, while scan_en and the scan outputs are held constant, so
# that group has hold paths alone.
PORT_UNTIMED := func/setup/scan_clk off/setup/scan_clk

port_mode = $(word 1,$(subst _, ,$(1)))
port_corner = $(word 2,$(subst _, ,$(1)))
port_files = $(TOP)/6_final.v $(TOP)/6_final.spef $(SOLVER)/toa_solver.lef $(SOLVER)/toa_solver_$(call port_corner,$(1)).lib \
  $(port_sdc_$(call port_mode,$(1)))
# $(1) mode_corner, $(2) report, $(3) groups
port_session = MODE=$(call port_mode,$(1)) CORNER=$(call port_corner,$(1)) DESIGN_NAME=toa_top \
  NETLIST=$(TOP)/6_final.v SPEF_FILE=$(TOP)/6_final.spef SDC_FILES='$(port_sdc_$(call port_mode,$(1)))' \
  ADDITIONAL_LEFS='$(MACRO_LEFS) $(SOLVER)/toa_solver.lef' LIB_FILES='$(LIB_FILES_$(call port_corner,$(1)))' \
  ADDITIONAL_LIBS='$(MACRO_LIBS) $(SOLVER)/toa_solver_$(call port_corner,$(1)).lib' \
  PORT_GROUPS='$(3)' PORT_UNGROUPED='$(PORT_UNGROUPED)' REPORT_FILE=$(2) \
  $(PNR) scripts/signoff/port_budgets.tcl > $(2:.rpt=.log) 2>&1
port_summary = python3 scripts/signoff/port_budgets.py --groups $(PORT_GROUP_NAMES) --modes $(PORT_MODES) \
  --setup-corner SS --hold-corner FF --untimed $(PORT_UNTIMED) --reports $(1)
PORT_REPORTS := $(foreach mode,$(PORT_MODES),$(foreach corner,$(PORT_CORNERS),$(PORT_BUDGETS)/$(mode)_$(corner).rpt))

port-budgets: $(PORT_REPORTS) scripts/signoff/port_budgets.py
	@$(call port_summary,$(PORT_BUDGETS)) > $(PORT_BUDGETS)/port_budgets.rpt; status=$$?; \
	  cat $(PORT_BUDGETS)/port_budgets.rpt; exit $$status

$(PORT_BUDGETS):
	mkdir -p $@

$(PORT_REPORTS): $(PORT_BUDGETS)/%.rpt: scripts/signoff/port_budgets.tcl FORCE | $(PORT_BUDGETS)
	@for file in $(call port_files,$*); do [ -s $$file ] || { echo "port budgets: $$file is missing"; exit 1; }; done
	@echo "port_budgets.tcl $* -> $@"
	@$(call port_session,$*,$@,$(port_groups)) && [ "$$(tail -1 $@)" = "port budgets end" ] \
	  || { tail -5 $(@:.rpt=.log); rm -f $@; exit 1; }

# Each bad input must stop the measurement with its own line: a group with a
# pattern that matches no port, a port left out of every group, a report
# without one group's hold line, and a report with one negative slack.
port_case = $(PORT_BUDGETS)/cases/$(1)

port-budgets-cases: $(PORT_REPORTS) scripts/signoff/port_budgets.py
	@rm -rf $(PORT_BUDGETS)/cases && mkdir -p $(foreach case,no_match ungrouped no_hold negative,$(call port_case,$(case)))
	@if $(call port_session,func_SS,$(call port_case,no_match)/func_SS.rpt,$(subst {csi_valid ,{csi_vaild csi_valid ,$(port_groups))); \
	  then echo "port budgets passed a group that matches nothing"; exit 1; fi
	@grep "^port budgets: csi_vaild of group csi matches no port" $(call port_case,no_match)/func_SS.log
	@if $(call port_session,func_SS,$(call port_case,ungrouped)/func_SS.rpt,$(subst  res_irq},},$(port_groups))); \
	  then echo "port budgets passed a port in no group"; exit 1; fi
	@grep "^port budgets: res_irq stands in no group" $(call port_case,ungrouped)/func_SS.log
	@cp $(PORT_REPORTS) $(call port_case,no_hold)/ && sed -i '/^slack func FF hold result /d' $(call port_case,no_hold)/func_FF.rpt
	@! cmp -s $(PORT_BUDGETS)/func_FF.rpt $(call port_case,no_hold)/func_FF.rpt
	@if $(call port_summary,$(call port_case,no_hold)) > $(call port_case,no_hold)/summary.log 2>&1; \
	  then echo "port budgets passed a report without a hold line"; exit 1; fi
	@grep "^port budgets: .* gives no hold slack of group result" $(call port_case,no_hold)/summary.log
	@cp $(PORT_REPORTS) $(call port_case,negative)/ && \
	  sed -E -i 's/^(slack func SS setup csi ports [0-9]+ in )[0-9.]+ /\1-1.0 /' $(call port_case,negative)/func_SS.rpt
	@! cmp -s $(PORT_BUDGETS)/func_SS.rpt $(call port_case,negative)/func_SS.rpt
	@if $(call port_summary,$(call port_case,negative)) > $(call port_case,negative)/summary.log 2>&1; \
	  then echo "port budgets passed a negative slack"; exit 1; fi
	@grep "^port budgets of toa_top failed: func/setup/csi$$" $(call port_case,negative)/summary.log
	@echo "port budgets cases: each of the 4 bad inputs stopped the check"

# UPF
# The variant's own power intent, where it has one
VIEW_UPF := $(firstword $(wildcard upf/toa_top$(SYNTH_V).upf) upf/toa_top.upf)

$(VIEWS)/upf/toa_top.upf: $(VIEW_UPF) | $(VIEWS)/upf
	cp $< $@

# MANIFEST
# Each file with its hash, the commit and whether the tree was clean, and
# what the views rest on.
view_srams := $(basename $(notdir $(MACRO_LIBS)))
$(VIEWS)/MANIFEST: $(addprefix $(VIEWS)/,$(VIEW_FILES)) FORCE
	@{ echo "design toa_top"; \
	  echo "commit $$(git rev-parse HEAD)"; \
	  changes=$$(git status --porcelain --untracked-files=all); \
	  if [ -z "$$changes" ]; then echo "tree clean"; else echo "tree modified"; echo "$$changes" | sed 's/^/changed /'; fi; \
	  echo "note spef: the kit's extraction rules hold one model, so each level has one SPEF, for SS, TT and FF alike"; \
	  echo "note sram: $(firstword $(view_srams)) and $(lastword $(view_srams)) have a typical Liberty only, taken at every corner with the SDC's 10% derate"; \
	  echo "note lib: toa_top_{SS,TT,FF}.lib are timed in the func mode, with the solver as its own Liberty of the same corner"; \
	  echo "note lib: toa_top_shift_{SS,TT,FF}.lib are timed in the shift mode, with the solver as a Liberty of its shift mode at the same corner, made with the views from $(SOLVER_SHIFT_SDC)"; \
	  echo "note lib: the shift views hold test_mode and scan_en at 1 and both clocks at 10 ns, so they have no arcs on test_mode and scan_en"; \
	  echo "note lib: the timing models leave out the SDC's exceptions with -to (the clock crossings), which can only make them tighter"; \
	  echo "note lib: each view carries cell_leakage_power and a leakage_power group for each supply pin, the timer's leakage of the final netlists at its corner and mode, with the solver's share under VDD_SR; the comment beside them gives the split and the run"; \
	  echo "note lib: the SRAMs' leakage, most of each figure, comes from their typical view at every corner"; \
	  echo "note lib: the views carry no internal or switching power, which the layout tool's timing model cannot hold"; \
	  echo "note sdc: each mode's port budgets refer to the registers at its head, one pair a corner; set ::view_corner to SS, TT or FF before reading it"; \
	  grep -h '^note: ' $(VIEWS_WORK)/gds.log $(VIEWS_WORK)/lef.log $(VIEWS_WORK)/netlist_*.log | sort -u | sed 's/^note: /note /'; \
	  cd $(VIEWS) && sha256sum $(VIEW_FILES) | awk '{print "sha256", $$1, $$2}'; } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
	@echo "views in $(VIEWS): $(words $(VIEW_FILES)) files"

# CHECK
# Every view is read back in the layout tool, each check in a session of its
# own, and all run before the misses end the target.
VIEW_CHECKS := manifest lef liberty $(foreach corner,$(VIEW_CORNERS),$(foreach view,toa_top toa_top_shift toa_solver,leakage.$(view)_$(corner))) \
  toa_top toa_top.pg toa_solver toa_solver.pg
check_lefs = $(SC_LEF) $(MACRO_LEFS)
check_libs = $(LIB_FILES_TT) $(MACRO_LIBS)
view_check_manifest = VIEW_CHECK=manifest
view_check_lef = VIEW_CHECK=lef CHECK_ABSTRACTS='toa_top {M8 M9} {VDD VDD_SR VSS} toa_solver M7 {VDD_SR VSS}' CHECK_FREE_LAYERS='M8 M9'
check_liberties = $(foreach corner,$(VIEW_CORNERS),lib/toa_top_$(corner).lib toa_top func $(corner) \
  lib/toa_top_shift_$(corner).lib toa_top shift $(corner) lib/toa_solver_$(corner).lib toa_solver func $(corner))
# Corners slow to fast, each with the kit's sequential Liberty, which is not
# compressed, for its operating point.
check_corner_libs = $(foreach corner,$(VIEW_CORNERS),$(corner) $(firstword $(filter %.lib,$(LIB_FILES_$(corner)))))
# Leakage is read back one view a session, because the timer mixes the data
# of cells that several libraries hold under one name.
define leakage_checks
view_check_leakage.toa_top_$(1) = VIEW_CHECK=leakage CHECK_VIEW=lib/toa_top_$(1).lib CHECK_DESIGN=toa_top CHECK_RAILS='VDD VDD_SR' \
  CHECK_SHARE='VDD_SR lib/toa_solver_$(1).lib'
view_check_leakage.toa_top_shift_$(1) = VIEW_CHECK=leakage CHECK_VIEW=lib/toa_top_shift_$(1).lib CHECK_DESIGN=toa_top \
  CHECK_RAILS='VDD VDD_SR' CHECK_SHARE=
view_check_leakage.toa_solver_$(1) = VIEW_CHECK=leakage CHECK_VIEW=lib/toa_solver_$(1).lib CHECK_DESIGN=toa_solver \
  CHECK_RAILS=VDD_SR CHECK_SHARE=
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call leakage_checks,$(corner))))
# Scan chains by the clock that the shift SDC times their ports on
check_scan_chains = clk {0 2 3 4 5 6 7} pclk 1
view_check_liberty = VIEW_CHECK=liberty CHECK_LIBERTIES='$(check_liberties)' CHECK_CORNER_LIBS='$(check_corner_libs)' \
  CHECK_CLOCKS_toa_top='clk pclk' CHECK_CLOCKS_toa_solver=clk CHECK_SCAN_CHAINS='$(check_scan_chains)'
view_check_netlist_toa_top = VIEW_CHECK=netlist CHECK_DESIGN=toa_top CHECK_MODES='$(VIEW_MODES)' CHECK_UPF=toa_top.upf \
  CHECK_LEFS='$(check_lefs) $(VIEWS)/lef/toa_solver.lef' CHECK_LIBS='$(check_libs) $(VIEWS)/lib/toa_solver_TT.lib'
view_check_netlist_toa_solver = VIEW_CHECK=netlist CHECK_DESIGN=toa_solver CHECK_MODES= CHECK_UPF= \
  CHECK_LEFS='$(check_lefs)' CHECK_LIBS='$(check_libs)'
view_check_toa_top = $(view_check_netlist_toa_top) CHECK_NETLIST=toa_top.v CHECK_SUPPLIES= CHECK_PORTS='clk pclk'
view_check_toa_top.pg = $(view_check_netlist_toa_top) CHECK_NETLIST=toa_top.pg.v CHECK_SUPPLIES='VDD VDD_SR VSS' \
  CHECK_PORTS='clk pclk VDD VDD_SR VSS'
view_check_toa_solver = $(view_check_netlist_toa_solver) CHECK_NETLIST=toa_solver.v CHECK_SUPPLIES= CHECK_PORTS=clk
view_check_toa_solver.pg = $(view_check_netlist_toa_solver) CHECK_NETLIST=toa_solver.pg.v CHECK_SUPPLIES='VDD_SR VSS' \
  CHECK_PORTS='clk VDD_SR VSS'

views-check: views
	@failed=""; for check in $(VIEW_CHECKS); do \
	  $(MAKE) --no-print-directory view-check-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "views-check failed:$$failed"; exit 1; fi; echo "views-check passed"

view-check-%: FORCE | $(VIEWS_WORK)
	@$(view_check_$*) VIEWS=$(VIEWS) $(PNR) -log $(VIEWS_WORK)/check_$*.log scripts/check_views.tcl > /dev/null 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|note) |^\[ERROR' $(VIEWS_WORK)/check_$*.log; \
	  if [ $$status -ne 0 ] && ! grep -qE '^FAIL ' $(VIEWS_WORK)/check_$*.log; then \
	    echo "FAIL  views $*: the layout tool ended with $$status"; tail -5 $(VIEWS_WORK)/check_$*.log; \
	  fi; \
	  exit $$status

# PINS AGAINST A RELEASE
# The outline and every pin shape of each level's LEF against those of an
# earlier release's views, for example PINS_BEFORE=../release_1_2/build/views.
.PHONY: views-pins
PINS_BEFORE ?=

views-pins: $(VIEWS)/MANIFEST | $(VIEWS_WORK)
	@[ -n "$(PINS_BEFORE)" ] || { echo "views-pins: PINS_BEFORE names no views folder"; exit 1; }
	@status=0; for level in toa_top toa_solver; do \
	  python3 scripts/lef_pins.py $(PINS_BEFORE)/lef/$$level.lef $(VIEWS)/lef/$$level.lef > $(VIEWS_WORK)/pins_$$level.txt || status=1; \
	  grep -v "^lef differs" $(VIEWS_WORK)/pins_$$level.txt; \
	done; exit $$status
