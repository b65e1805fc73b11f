include flow/settings.mk
include tools/tools.mk

.PHONY: synth-solver floorplan-solver place-solver cts-solver route-solver eco-solver final-solver timing-solver gds-solver abstract-solver synth-top floorplan-top place-top cts-top route-top eco-top final-top timing-top gds-top ci-flow pictures congestion-picture FORCE
.DELETE_ON_ERROR:

# Each variant lays out in folders of its own (flow/settings.mk). The base
# and the landscape read the one synthesis netlist of each level, which the
# base's folders hold, and the memory derivative synthesizes its own with its
# memory wrappers in place of the base's.
SYNTH_SOLVER := build/toa_solver$(SYNTH_V)
SYNTH_TOP := build/toa_top$(SYNTH_V)
SOLVER := build/toa_solver$(V)
TOP := build/toa_top$(V)
MEMORY_WRAPPERS := rtl/toa_capture_memory.sv rtl/toa_ram256.sv rtl/toa_regfile.sv
RTL_FILES := $(wildcard rtl/toa_pkg.sv) $(filter-out rtl/toa_pkg.sv,$(wildcard rtl/*.sv))
ifeq ($(VARIANT),rf64)
RTL_FILES := $(filter-out $(MEMORY_WRAPPERS),$(RTL_FILES)) $(patsubst rtl/%,rtl/rf64/%,$(MEMORY_WRAPPERS))
endif
# Simulation models of the variant's SRAM cuts, which synthesis never reads
MACRO_MODELS := $(patsubst %.lib,rtl/macros/%.v,$(notdir $(MACRO_LIBS)))
SOLVER_RTL ?= $(RTL_FILES)
TOP_RTL ?= $(RTL_FILES)
SOLVER_SDC ?= constraints/toa_solver$(SYNTH_V)_func.sdc
SOLVER_SHIFT_SDC ?= constraints/toa_solver$(SYNTH_V)_shift.sdc
TOP_SDC ?= constraints/toa_top$(SYNTH_V)_func.sdc
TOP_SHIFT_SDC ?= constraints/toa_top$(SYNTH_V)_shift.sdc
SHIFT_HOLD_SDC ?= constraints/shift_hold_pass.sdc
SYNTH_MACRO_LIBS := $(MACRO_LIBS)

synth-solver: $(SYNTH_SOLVER)/1_synth.v
floorplan-solver: $(SOLVER)/2_floorplan.odb
place-solver: $(SOLVER)/3_place.odb
abstract-solver: $(SOLVER)/toa_solver.lef
cts-solver: $(SOLVER)/4_cts.odb
route-solver: $(SOLVER)/5_route.odb
eco-solver: $(SOLVER)/5_eco.odb
final-solver: $(SOLVER)/6_final.odb
gds-solver: $(SOLVER)/6_final.gds
synth-top: $(SYNTH_TOP)/1_synth.v
floorplan-top: $(TOP)/2_floorplan.odb
place-top: $(TOP)/3_place.odb
cts-top: $(TOP)/4_cts.odb
route-top: $(TOP)/5_route.odb
eco-top: $(TOP)/5_eco.odb
final-top: $(TOP)/6_final.odb
gds-top: $(TOP)/6_final.gds
ci-flow: place-solver
pictures: runs/toa_solver$(V)_route.png runs/toa_top$(V)_route.png
congestion-picture: runs/toa_solver$(V)_congestion.png

$(sort $(SOLVER) $(TOP) $(SYNTH_SOLVER) $(SYNTH_TOP)) build/pictures:
	mkdir -p $@

# Stages rebuild when the content of their inputs changes, not their dates:
# each stamp holds the checksums of the files and the settings given, and is
# rewritten only when these differ.
update_stamp = { sha256sum $(2); echo '$(3)'; } > $(1).new && { cmp -s $(1).new $(1) && rm $(1).new || mv $(1).new $(1); }
synth_settings = $(SYNTH_LIB_FILES) $(DONT_USE_CELLS) $(THREADS) $(CLOCK_GATE_CELL) $(SOLVER_GATE_BITS)
floorplan_settings = $(LIB_FILES_SS) $(CORE_UTILIZATION) $(TAP_CELL_NAME) $(TAP_DISTANCE) $(SPARE_KINDS) $(SPARE_ROWS) $(SPARE_TIE)
place_settings = $(LIB_FILES_SS) $(SOLVER_DONT_USE) $(TOP_DONT_USE) $(PLACE_DENSITY) $(SETUP_SLACK_MARGIN) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)

# SOLVER
$(SYNTH_SOLVER)/synth.stamp: FORCE | $(SYNTH_SOLVER)
	@$(call update_stamp,$@,$(SOLVER_RTL) $(SOLVER_SDC) tools/synth.tcl,$(synth_settings))

# The netlist keeps its date when a new run writes the same text, so the
# layout stages after it are not redone.
$(SYNTH_SOLVER)/synth.done: $(SYNTH_SOLVER)/synth.stamp
	$(call synthesize,toa_solver,$(SOLVER_RTL),$(SOLVER_SDC),,$(SYNTH_SOLVER)/1_synth.v,$(SYNTH_SOLVER),$(SOLVER_GATE_BITS))
	touch $@

$(SYNTH_SOLVER)/1_synth.v: $(SYNTH_SOLVER)/synth.done ;

$(SOLVER)/floorplan.stamp: FORCE | $(SOLVER)
	@$(call update_stamp,$@,flow/floorplan_solver.tcl flow/pdn_solver.tcl $(SOLVER_PINS) flow/scan_swap.tcl flow/spares.tcl flow/outline.tcl flow/units.tcl flow/setup.tcl flow/checks.tcl $(SOLVER_SDC),$(floorplan_settings) $(SOLVER_SPARE_CLUSTERS) $(SOLVER_SPARE_FITS))

$(SOLVER)/place.stamp: FORCE | $(SOLVER)
	@$(call update_stamp,$@,flow/place.tcl flow/scan_stitch.tcl flow/units.tcl flow/setup.tcl flow/checks.tcl $(SOLVER_SDC),$(place_settings))

# TOP
$(SYNTH_TOP)/synth.stamp: FORCE | $(SYNTH_TOP)
	@$(call update_stamp,$@,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl,$(synth_settings))

$(SYNTH_TOP)/synth.done: $(SYNTH_TOP)/synth.stamp
	$(call synthesize,toa_top,$(TOP_RTL),$(TOP_SDC),toa_solver,$(SYNTH_TOP)/1_synth.v,$(SYNTH_TOP))
	touch $@

$(SYNTH_TOP)/1_synth.v: $(SYNTH_TOP)/synth.done ;

# A variant's layout starts from a copy of the same synthesis netlist.
ifneq ($(SOLVER),$(SYNTH_SOLVER))
$(SOLVER)/1_synth.v: $(SYNTH_SOLVER)/1_synth.v | $(SOLVER)
	cmp -s $< $@ || cp $< $@
endif
ifneq ($(TOP),$(SYNTH_TOP))
$(TOP)/1_synth.v: $(SYNTH_TOP)/1_synth.v | $(TOP)
	cmp -s $< $@ || cp $< $@
endif

# The base's pins are frozen, the landscape's placed by a script of its own,
# and the memory derivative's taken from the base's.
SOLVER_PINS := $(if $(filter landscape,$(VARIANT)),flow/pins_toa_solver_landscape.tcl,$(if $(filter rf64,$(VARIANT)),flow/pins_toa_solver.tcl))
TOP_PINS := $(if $(filter landscape,$(VARIANT)),flow/pins_toa_top_landscape.tcl,$(if $(filter rf64,$(VARIANT)),flow/pins_toa_top_rf64.tcl flow/pins_toa_top.tcl))

solver_layout = DESIGN_NAME=toa_solver SUPPLY_NETS='VDD_SR VSS' PLACE_DONT_USE='$(SOLVER_DONT_USE)' SDC_FILE=$(SOLVER_SDC) RESULTS_DIR=$(SOLVER) \
  LIB_FILES='$(LIB_FILES_SS)' ADDITIONAL_LEFS='$(MACRO_LEFS)' ADDITIONAL_LIBS='$(MACRO_LIBS)'

$(SOLVER)/2_floorplan.odb: $(SOLVER)/1_synth.v $(SOLVER)/floorplan.stamp
	$(call layout,flow/floorplan_solver.tcl,$(SOLVER)/2_floorplan.log,$(solver_layout) NETLIST=$< SPARE_CLUSTERS=$(SOLVER_SPARE_CLUSTERS) SPARE_FITS=$(SOLVER_SPARE_FITS))

$(SOLVER)/3_place.odb: $(SOLVER)/2_floorplan.odb $(SOLVER)/place.stamp
	$(call layout,flow/place.tcl,$(SOLVER)/3_place.log,$(solver_layout) ODB_FILE=$< SCAN_PLAN=clk:0-5)

$(SOLVER)/cts.stamp: FORCE | $(SOLVER)
	@$(call update_stamp,$@,flow/cts.tcl flow/hold.tcl flow/units.tcl flow/setup.tcl flow/checks.tcl $(SOLVER_SDC),$(place_settings) $(HOLD_SLACK_MARGIN) $(HOLD_CELLS) $(SOLVER_CTS_OPTIONS) $(FAST_LIB_FILES))

$(SOLVER)/4_cts.odb: $(SOLVER)/3_place.odb $(SOLVER)/cts.stamp
	$(call layout,flow/cts.tcl,$(SOLVER)/4_cts.log,$(solver_layout) ODB_FILE=$< FAST_LIB_FILES='$(FAST_LIB_FILES)' CTS_OPTIONS='$(SOLVER_CTS_OPTIONS)' \
	  PORT_BUFFER=BUFx2_ASAP7_75t_R)

$(SOLVER)/route.stamp: FORCE | $(SOLVER)
	@$(call update_stamp,$@,flow/route.tcl flow/hold.tcl flow/setup.tcl flow/checks.tcl $(SOLVER_SDC) $(SOLVER_SHIFT_SDC) $(SHIFT_HOLD_SDC),$(place_settings) $(HOLD_SLACK_MARGIN) $(SOLVER_KEPT_PORTS))

$(SOLVER)/5_route.odb: $(SOLVER)/4_cts.odb $(SOLVER)/route.stamp
	$(call layout,flow/route.tcl,$(SOLVER)/5_route.log,$(solver_layout) ODB_FILE=$< FAST_LIB_FILES='$(FAST_LIB_FILES)' SHIFT_SDC_FILE=$(SOLVER_SHIFT_SDC) SHIFT_HOLD_SDC_FILE=$(SHIFT_HOLD_SDC) \
	  KEPT_PORTS='$(SOLVER_KEPT_PORTS)')

$(SOLVER)/eco.stamp: FORCE | $(SOLVER)
	@$(call update_stamp,$@,flow/eco.tcl flow/hold.tcl $(ECO_REPAIR) flow/setup.tcl flow/checks.tcl $(SOLVER_SDC),$(place_settings) $(HOLD_SLACK_MARGIN) $(ECO_ROUNDS) $(FILL_CELLS) $(SOLVER_KEPT_PORTS))

$(SOLVER)/5_eco.odb: $(SOLVER)/5_route.odb $(SOLVER)/eco.stamp
	$(call layout,flow/eco.tcl,$(SOLVER)/5_eco.log,$(solver_layout) ODB_FILE=$< FAST_LIB_FILES='$(FAST_LIB_FILES)' ECO_ROUNDS=$(ECO_ROUNDS) \
	  KEPT_PORTS='$(SOLVER_KEPT_PORTS)')

$(SOLVER)/6_final.odb: $(SOLVER)/5_eco.odb flow/final.tcl
	$(call layout,flow/final.tcl,$(SOLVER)/6_final.log,$(solver_layout) ODB_FILE=$<)

# Each mode and corner is timed in a session of its own on the final SPEF.
$(SOLVER)/6_final.spef $(SOLVER)/6_final.def: $(SOLVER)/6_final.odb ;

$(SOLVER)/reports/6_timing_func_%.rpt: $(SOLVER)/6_final.spef flow/timing.tcl
	$(call layout,flow/timing.tcl,$(SOLVER)/6_timing_func_$*.log,$(solver_layout) ODB_FILE=$(SOLVER)/6_final.odb \
	  SPEF_FILE=$< LIB_FILES='$(LIB_FILES_$*)' REPORT_FILE=$@)

$(SOLVER)/reports/6_timing_shift_%.rpt: $(SOLVER)/6_final.spef flow/timing.tcl
	$(call layout,flow/timing.tcl,$(SOLVER)/6_timing_shift_$*.log,$(solver_layout) ODB_FILE=$(SOLVER)/6_final.odb \
	  SPEF_FILE=$< LIB_FILES='$(LIB_FILES_$*)' SDC_FILE=$(SOLVER_SHIFT_SDC) REPORT_FILE=$@)

timing-solver: $(foreach mode,func shift,$(foreach corner,SS FF,$(SOLVER)/reports/6_timing_$(mode)_$(corner).rpt))

# GDS merge with KLayout, from a run-time copy of the kit's layer technology
# that names this level's LEFs. The SRAM abstracts have no GDS and stay empty.
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(SOLVER)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt | $(SOLVER)
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS),<lef-files>$(lef)</lef-files>)|' $< > $@

$(SOLVER)/6_final.gds: $(SOLVER)/6_final.odb $(SOLVER)/klayout.lyt flow/gds_fixed_dates.py
	@echo "gds toa_solver"
	@GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=toa_solver -rd in_def=$(SOLVER)/6_final.def \
	  -rd in_files='$(CELL_GDS)' -rd seal_file= -rd out_file=$@ -rd tech_file=$(SOLVER)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(SOLVER)/6_gds.log 2>&1 || { tail -20 $(SOLVER)/6_gds.log; exit 1; }
	@klayout -zz -rd gds=$@ -r flow/gds_fixed_dates.py >> $(SOLVER)/6_gds.log 2>&1 || { tail -20 $(SOLVER)/6_gds.log; exit 1; }

# Abstract of the routed solver, for the top, timed on its extracted
# parasitics.
$(SOLVER)/abstract.sdc: $(SOLVER)/6_final.odb $(SOLVER_SDC)
	grep -v set_driving_cell $(SOLVER_SDC) > $@

$(SOLVER)/toa_solver_%.lib: $(SOLVER)/abstract.sdc flow/abstract.tcl
	$(call layout,flow/abstract.tcl,$(SOLVER)/abstract_$*.log,$(solver_layout) ODB_FILE=$(SOLVER)/6_final.odb SPEF_FILE=$(SOLVER)/6_final.spef CORNER=$* LIB_FILES='$(LIB_FILES_$*)' SDC_FILE=$<)

$(SOLVER)/toa_solver.lef: $(SOLVER)/toa_solver_SS.lib $(SOLVER)/toa_solver_TT.lib $(SOLVER)/toa_solver_FF.lib ;

# TOP LAYOUT
$(TOP)/floorplan.stamp: FORCE | $(TOP)
	@$(call update_stamp,$@,flow/floorplan_top.tcl flow/pdn_top.tcl $(TOP_PINS) flow/scan_swap.tcl flow/spares.tcl flow/outline.tcl flow/units.tcl flow/setup.tcl flow/checks.tcl $(TOP_SDC),$(floorplan_settings) $(TOP_SPARE_CLUSTERS) $(TOP_SPARE_FITS)$(if $(TOP_SPARE_PINS), $(TOP_SPARE_PINS)))

$(TOP)/place.stamp: FORCE | $(TOP)
	@$(call update_stamp,$@,flow/place.tcl flow/scan_stitch.tcl flow/units.tcl flow/setup.tcl flow/checks.tcl $(TOP_SDC),$(place_settings)$(if $(TOP_TEST_PORTS), $(TOP_TEST_PORTS)))

top_layout = DESIGN_NAME=toa_top SUPPLY_NETS='VDD VDD_SR VSS' PLACE_DONT_USE='$(TOP_DONT_USE)' SDC_FILE=$(TOP_SDC) RESULTS_DIR=$(TOP) \
  HOLD_SLACK_MARGIN=$(TOP_HOLD_SLACK_MARGIN) \
  LIB_FILES='$(LIB_FILES_SS)' ADDITIONAL_LEFS='$(MACRO_LEFS) $(SOLVER)/toa_solver.lef' \
  ADDITIONAL_LIBS='$(MACRO_LIBS) $(SOLVER)/toa_solver_SS.lib'

$(TOP)/2_floorplan.odb: $(TOP)/1_synth.v $(SOLVER)/toa_solver.lef $(TOP)/floorplan.stamp
	$(call layout,flow/floorplan_top.tcl,$(TOP)/2_floorplan.log,$(top_layout) NETLIST=$< SPARE_CLUSTERS=$(TOP_SPARE_CLUSTERS) SPARE_FITS=$(TOP_SPARE_FITS) \
	  SPARE_PINS='$(TOP_SPARE_PINS)')

$(SOLVER)/3_place.def: $(SOLVER)/3_place.odb ;
$(TOP)/3_place.def: $(TOP)/3_place.odb ;

$(TOP)/3_place.odb: $(TOP)/2_floorplan.odb $(TOP)/place.stamp
	$(call layout,flow/place.tcl,$(TOP)/3_place.log,$(top_layout) ODB_FILE=$< SCAN_PLAN='clk:0-0 pclk:1-1' SCAN_OUT_GATE=AND2x2_ASAP7_75t_R \
	  BUFFER_PORTS=1 PORT_BUFFER=BUFx2_ASAP7_75t_R TEST_PORTS='$(TOP_TEST_PORTS)')

# The solver's fast view times the top's hold at FF.
TOP_FAST_LIB_FILES := $(FAST_LIB_FILES) $(SOLVER)/toa_solver_FF.lib

# The top's tree is built on copies of the solver's views without their clock
# insertion arcs, so that the block's pin is balanced as a plain sink against
# the top's registers, and the branches behind the top's gates against the
# rest. Timing reads nothing else from those arcs: the final top timed on the
# copies reports the same paths to the picosecond.
$(TOP)/toa_solver_%_tree.lib: $(SOLVER)/toa_solver_%.lib flow/liberty_no_insertion.py
	python3 flow/liberty_no_insertion.py $< $@

$(TOP)/cts.stamp: FORCE | $(TOP)
	@$(call update_stamp,$@,flow/cts.tcl flow/hold.tcl flow/units.tcl flow/setup.tcl flow/checks.tcl $(TOP_SDC),$(place_settings) $(TOP_HOLD_SLACK_MARGIN) $(HOLD_CELLS) $(TOP_CTS_OPTIONS) $(TOP_FAST_LIB_FILES) $(TREE_UNTIMED_PORTS)$(if $(TOP_TEST_PORTS), $(TOP_TEST_PORTS)))

$(TOP)/4_cts.odb: $(TOP)/3_place.odb $(TOP)/cts.stamp $(TOP)/toa_solver_SS_tree.lib $(TOP)/toa_solver_FF_tree.lib
	$(call layout,flow/cts.tcl,$(TOP)/4_cts.log,$(top_layout) ODB_FILE=$< CTS_OPTIONS='$(TOP_CTS_OPTIONS)' TEST_PORTS='$(TOP_TEST_PORTS)' \
	  ADDITIONAL_LIBS='$(MACRO_LIBS) $(TOP)/toa_solver_SS_tree.lib' FAST_LIB_FILES='$(FAST_LIB_FILES) $(TOP)/toa_solver_FF_tree.lib')

$(TOP)/route.stamp: FORCE | $(TOP)
	@$(call update_stamp,$@,flow/route.tcl flow/hold.tcl flow/setup.tcl flow/checks.tcl $(TOP_SDC) $(TOP_SHIFT_SDC) $(SHIFT_HOLD_SDC),$(place_settings) $(TOP_HOLD_SLACK_MARGIN)$(if $(TOP_TEST_PORTS), $(TOP_TEST_PORTS)))

$(TOP)/5_route.odb: $(TOP)/4_cts.odb $(TOP)/route.stamp
	$(call layout,flow/route.tcl,$(TOP)/5_route.log,$(top_layout) ODB_FILE=$< FAST_LIB_FILES='$(TOP_FAST_LIB_FILES)' SHIFT_SDC_FILE=$(TOP_SHIFT_SDC) SHIFT_HOLD_SDC_FILE=$(SHIFT_HOLD_SDC) \
	  KEPT_PORTS='$(TOP_TEST_PORTS)')

$(TOP)/eco.stamp: FORCE | $(TOP)
	@$(call update_stamp,$@,flow/eco.tcl flow/hold.tcl $(ECO_REPAIR) flow/setup.tcl flow/checks.tcl $(TOP_SDC),$(place_settings) $(TOP_HOLD_SLACK_MARGIN) $(ECO_ROUNDS) $(FILL_CELLS))

$(TOP)/5_eco.odb: $(TOP)/5_route.odb $(TOP)/eco.stamp
	$(call layout,flow/eco.tcl,$(TOP)/5_eco.log,$(top_layout) ODB_FILE=$< FAST_LIB_FILES='$(TOP_FAST_LIB_FILES)' ECO_ROUNDS=$(ECO_ROUNDS) \
	  KEPT_PORTS=)

$(TOP)/6_final.odb: $(TOP)/5_eco.odb flow/final.tcl
	$(call layout,flow/final.tcl,$(TOP)/6_final.log,$(top_layout) ODB_FILE=$<)

$(TOP)/6_final.spef $(TOP)/6_final.def: $(TOP)/6_final.odb ;

$(TOP)/reports/6_timing_func_%.rpt: $(TOP)/6_final.spef flow/timing.tcl
	$(call layout,flow/timing.tcl,$(TOP)/6_timing_func_$*.log,$(top_layout) ODB_FILE=$(TOP)/6_final.odb \
	  SPEF_FILE=$< LIB_FILES='$(LIB_FILES_$*)' ADDITIONAL_LIBS='$(MACRO_LIBS) $(SOLVER)/toa_solver_$*.lib' REPORT_FILE=$@)

$(TOP)/reports/6_timing_shift_%.rpt: $(TOP)/6_final.spef flow/timing.tcl
	$(call layout,flow/timing.tcl,$(TOP)/6_timing_shift_$*.log,$(top_layout) ODB_FILE=$(TOP)/6_final.odb \
	  SPEF_FILE=$< LIB_FILES='$(LIB_FILES_$*)' ADDITIONAL_LIBS='$(MACRO_LIBS) $(SOLVER)/toa_solver_$*.lib' \
	  SDC_FILE=$(TOP_SHIFT_SDC) REPORT_FILE=$@)

timing-top: $(foreach mode,func shift,$(foreach corner,SS FF,$(TOP)/reports/6_timing_$(mode)_$(corner).rpt))

# The solver's routed GDS is merged in as the cell of its block.
$(TOP)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt | $(TOP)
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) $(abspath $(SOLVER)/toa_solver.lef),<lef-files>$(lef)</lef-files>)|' $< > $@

$(TOP)/6_final.gds: $(TOP)/6_final.odb $(TOP)/klayout.lyt $(SOLVER)/6_final.gds flow/gds_fixed_dates.py flow/gds_unique_shapes.py
	@echo "gds toa_top"
	@GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=toa_top -rd in_def=$(TOP)/6_final.def \
	  -rd in_files='$(CELL_GDS) $(SOLVER)/6_final.gds' -rd seal_file= -rd out_file=$@ -rd tech_file=$(TOP)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(TOP)/6_gds.log 2>&1 || { tail -20 $(TOP)/6_gds.log; exit 1; }
	@klayout -zz -rd gds=$@ -r flow/gds_unique_shapes.py >> $(TOP)/6_gds.log 2>&1 || { tail -20 $(TOP)/6_gds.log; exit 1; }
	@klayout -zz -rd gds=$@ -r flow/gds_fixed_dates.py >> $(TOP)/6_gds.log 2>&1 || { tail -20 $(TOP)/6_gds.log; exit 1; }

# PICTURES
# Drawn by KLayout from the final DEFs under PICTURE_BUILD, this build by
# default or a release run's build folder, and written into runs/.
PICTURE_BUILD ?= build
PICTURE_SOLVER := $(PICTURE_BUILD)/toa_solver$(V)
PICTURE_TOP := $(PICTURE_BUILD)/toa_top$(V)
# The labels need Qt's fonts, so KLayout starts its application (-z) on the
# offscreen platform.
draw_picture = QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r flow/picture.py

runs/toa_solver$(V)_route.png: $(PICTURE_SOLVER)/6_final.def flow/picture.py FORCE | build/pictures
	@echo "picture toa_solver$(V)"
	@$(draw_picture) -rd def=$< -rd lefs='$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)' -rd design=toa_solver$(V) -rd out=$@ \
	  > build/pictures/toa_solver$(V).log 2>&1 || { tail -20 build/pictures/toa_solver$(V).log; exit 1; }

runs/toa_top$(V)_route.png: $(PICTURE_TOP)/6_final.def $(PICTURE_SOLVER)/toa_solver.lef flow/picture.py FORCE | build/pictures
	@echo "picture toa_top$(V)"
	@$(draw_picture) -rd def=$< -rd lefs='$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) $(PICTURE_SOLVER)/toa_solver.lef' \
	  -rd design=toa_top$(V) -rd out=$@ \
	  > build/pictures/toa_top$(V).log 2>&1 || { tail -20 build/pictures/toa_top$(V).log; exit 1; }

# Congestion of the solver's global route, run again on its tree database
# with the routing stage's settings, along the edge of the CSI read bus.
$(SOLVER)/4_cts.def: $(SOLVER)/4_cts.odb ;

build/pictures/toa_solver$(V)_gcells.txt: $(PICTURE_SOLVER)/4_cts.odb flow/congestion.tcl flow/setup.tcl FORCE | build/pictures
	$(call layout,flow/congestion.tcl,build/pictures/toa_solver$(V)_congestion.log,$(solver_layout) ODB_FILE=$< \
	  FAST_LIB_FILES='$(FAST_LIB_FILES)' GCELL_FILE=$@ CONGESTION_REPORT=build/pictures/toa_solver$(V)_congestion.rpt)

runs/toa_solver$(V)_congestion.png: build/pictures/toa_solver$(V)_gcells.txt $(PICTURE_SOLVER)/4_cts.def flow/picture.py FORCE
	@echo "congestion picture toa_solver$(V)"
	@$(draw_picture) -rd def=$(PICTURE_SOLVER)/4_cts.def -rd lefs='$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)' -rd gcells=$< \
	  -rd edge_pins=csi_rd_ -rd design=toa_solver$(V) -rd out=$@ > build/pictures/toa_solver$(V)_congestion_picture.log 2>&1 \
	  || { tail -20 build/pictures/toa_solver$(V)_congestion_picture.log; exit 1; }
	@sed -n '/^region/,/^pins/p' build/pictures/toa_solver$(V)_congestion_picture.log

# UNIT TESTBENCHES
# Each unit's own bench, with the models of the SRAMs and kit cells it needs.
# Synthesis never reads those models. COV_RTL and JACOBI_RTL replace the
# unit's file in every bench that holds it, for example with a mutated copy.
# The memory derivative's bench compares its wrappers, named by the RF64_
# variables, with the base's single macros.
UNIT := build/unit
SRAM_MODELS := rtl/macros/fakeregfile_128x64.v rtl/macros/fakeram_256x64.v
COV_RTL ?= rtl/toa_cov.sv
JACOBI_RTL ?= rtl/toa_jacobi.sv
unit_capture := tb/cells/ICGx2_ASAP7_75t_R.v rtl/toa_clock_gate.sv rtl/toa_capture.sv
unit_result := tb/cells/ICGx2_ASAP7_75t_R.v rtl/toa_clock_gate.sv rtl/toa_result.sv
unit_stats := tb/cells/ICGx2_ASAP7_75t_R.v rtl/toa_clock_gate.sv rtl/toa_stats.sv
unit_regfile := rtl/toa_regfile.sv rtl/toa_ram256.sv $(SRAM_MODELS)
unit_clock_gate := rtl/toa_clock_gate.sv tb/cells/ICGx2_ASAP7_75t_R.v
unit_power := -f tests/unit/toa_power.f +seed=1
unit_regs := -f tests/unit/toa_regs.f +seed=1
unit_steer := rtl/toa_steer.sv +vectors=$(UNIT)/steer.hex
unit_detect := rtl/toa_ram256.sv $(SRAM_MODELS) rtl/toa_detect.sv +vectors=$(UNIT)/detect.hex
unit_cov := rtl/toa_pkg.sv rtl/toa_regfile.sv $(SRAM_MODELS) rtl/toa_lane.sv rtl/toa_array.sv $(COV_RTL) \
  +vectors=$(UNIT)/cov.hex
unit_jacobi := rtl/toa_pkg.sv rtl/toa_regfile.sv $(SRAM_MODELS) rtl/toa_lane.sv rtl/toa_array.sv rtl/toa_pivot.sv \
  $(JACOBI_RTL) +vectors=$(UNIT)/jacobi.hex
unit_scan := rtl/toa_pkg.sv rtl/toa_regfile.sv rtl/toa_ram256.sv $(SRAM_MODELS) rtl/toa_lane.sv rtl/toa_array.sv \
  rtl/toa_steer.sv rtl/toa_select.sv rtl/toa_scan.sv +vectors=$(UNIT)/scan.hex
unit_solver := tb/cells/ICGx2_ASAP7_75t_R.v rtl/toa_pkg.sv $(SRAM_MODELS) rtl/toa_regfile.sv rtl/toa_ram256.sv \
  rtl/toa_clock_gate.sv rtl/toa_lane.sv rtl/toa_array.sv rtl/toa_pivot.sv $(JACOBI_RTL) $(COV_RTL) \
  rtl/toa_steer.sv rtl/toa_select.sv rtl/toa_scan.sv rtl/toa_detect.sv rtl/toa_seq.sv rtl/toa_solver.sv \
  +cases=tests/cases
RF64_CAPTURE_RTL ?= rtl/rf64/toa_capture_memory.sv
RF64_REGFILE_RTL ?= rtl/rf64/toa_regfile.sv
RF64_RAM_RTL ?= rtl/rf64/toa_ram256.sv
RF64_SRAM_MODELS ?= rtl/macros/fakeregfile_64x64.v rtl/macros/fakeram7_256x32.v
unit_rf64_memory := tb/cells/ICGx2_ASAP7_75t_R.v rtl/toa_clock_gate.sv $(SRAM_MODELS) $(RF64_SRAM_MODELS) \
  $(RF64_CAPTURE_RTL) $(RF64_REGFILE_RTL) $(RF64_RAM_RTL)
UNIT_BENCHES := capture result stats regfile clock_gate power regs steer detect cov jacobi scan solver rf64_memory

.PHONY: unit
unit: $(addprefix $(UNIT)/,$(addsuffix .pass,$(UNIT_BENCHES)))

$(UNIT):
	mkdir -p $@

$(UNIT)/%.hex: tests/unit/toa_%_vectors.py | $(UNIT)
	python3 $< $@ > $@.log

$(UNIT)/steer.pass: $(UNIT)/steer.hex
$(UNIT)/detect.pass: $(UNIT)/detect.hex
$(UNIT)/cov.pass: $(UNIT)/cov.hex
$(UNIT)/jacobi.pass: $(UNIT)/jacobi.hex
$(UNIT)/scan.pass: $(UNIT)/scan.hex

$(UNIT)/%.pass: FORCE | $(UNIT)
	$(call simulate,toa_$*_tb,$(unit_$*) $(if $(filter -f,$(unit_$*)),,tests/unit/toa_$*_tb.sv),$(UNIT)/$*.log)
	@touch $@

# ASSERTION FAULTS
# Each patch breaks a copy of one unit, named by the patch's first word, so
# that an assertion of that unit must fire. The unit's bench runs on the copy
# in a folder of its own, and the case passes only when the bench fails and
# its log holds the assertion's message: the case's own, or else the unit's.
# The copy's path is resolved first, because patch will not write through a
# symbolic link, such as a build folder linked to another disk.
FAULTS := build/assertion_faults
FAULT_PATCHES := tests/cases/assertion_faults
FAULT_CASES := cov_late_read cov_read_after_write cov_mirror_write_lost jacobi_pivot_on_rotation \
  jacobi_write_back_rows_swapped jacobi_early_launch jacobi_rotation_rows_late jacobi_copy_past_last_row \
  jacobi_write_back_one_parity jacobi_first_pivot_row
fault_hook_cov := COV_RTL
fault_message_cov := read and written at word
fault_message_cov_read_after_write := read out of order by the sums
fault_message_cov_mirror_write_lost := read out of order outside the sums
fault_hook_jacobi := JACOBI_RTL
fault_message_jacobi := (pivot, copy, write-back, rotation)
fault_message_jacobi_pivot_on_rotation := where the rotation of lane
fault_message_jacobi_write_back_rows_swapped := where the write-back to bank
fault_message_jacobi_rotation_rows_late := where the rotation of lane
fault_message_jacobi_copy_past_last_row := where the copy at the row change
fault_message_jacobi_write_back_one_parity := where the write-back to bank
fault_message_jacobi_first_pivot_row := where the pivot of the launch
fault_unit = $(firstword $(subst _, ,$*))
fault_message = $(or $(fault_message_$*),$(fault_message_$(fault_unit)))

.PHONY: assertion-faults
assertion-faults: $(addprefix $(FAULTS)/,$(addsuffix .fired,$(FAULT_CASES)))

$(FAULTS)/%.fired: FORCE
	@rm -rf $(FAULTS)/$* $@ && mkdir -p $(FAULTS)/$*
	@[ -f $(FAULT_PATCHES)/$*.patch ] || { echo "$*: no $(FAULT_PATCHES)/$*.patch"; exit 1; }
	@[ -n "$(fault_hook_$(fault_unit))" ] || { echo "$*: no unit bench for '$(fault_unit)'"; exit 1; }
	@patch --forward --silent --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	  --output=$$(realpath $(FAULTS)/$*)/toa_$(fault_unit).sv rtl/toa_$(fault_unit).sv $(FAULT_PATCHES)/$*.patch < /dev/null \
	  > $(FAULTS)/$*/patch.log 2>&1 || { echo "$*: the patch does not apply to rtl/toa_$(fault_unit).sv"; exit 1; }
	@mkdir -p $(FAULTS)/$* && { $(MAKE) --no-print-directory UNIT=$(FAULTS)/$* \
	  $(fault_hook_$(fault_unit))=$(FAULTS)/$*/toa_$(fault_unit).sv $(FAULTS)/$*/$(fault_unit).pass \
	  > $(FAULTS)/$*/make.log 2>&1; echo $$? > $(FAULTS)/$*/make.status; }
	@[ "$$(cat $(FAULTS)/$*/make.status)" != 0 ] || { echo "$*: the $(fault_unit) bench passed"; exit 1; }
	@[ -s $(FAULTS)/$*/$(fault_unit).log ] || { echo "$*: the $(fault_unit) bench failed and wrote no log"; exit 1; }
	@grep -F '$(fault_message)' $(FAULTS)/$*/$(fault_unit).log > $(FAULTS)/$*/fired.txt \
	  || { echo "$*: the $(fault_unit) bench failed without '$(fault_message)'"; exit 1; }
	@echo "$*: fired $$(wc -l < $(FAULTS)/$*/fired.txt) times, first: $$(head -1 $(FAULTS)/$*/fired.txt)"
	@touch $@

# CI
CI := build/ci$(V)
.PHONY: ci ci-bench-solver ci-bench-top ci-equiv ci-early-solver ci-early-top ci-targets ci-landscape ci-rf64

ci: ci-bench-solver ci-bench-top ci-equiv ci-early-solver ci-early-top ci-targets assertion-faults apb-reset-rtl ci-landscape ci-rf64

# The derivative's solver through global placement, with the flow's checks at
# each stage, its early sign-off and the target check of its outline and pins.
ci-landscape:
	$(MAKE) --no-print-directory VARIANT=landscape ci-early-solver ci-targets

# The memory derivative's solver from its own synthesis through global
# placement, with the same checks, and its bench with the wrappers' own.
ci-rf64:
	$(MAKE) --no-print-directory VARIANT=rf64 ci-early-solver ci-targets
	signoff run signoff/toa_solver_rf64.toml --only lock,design,bench -j 4 --out build/ci_rf64/toa_solver.bench

ci-bench-solver:
	signoff run signoff/toa_solver.toml --only lock,design,bench,mutants,coverage -j 4 --out $(CI)/toa_solver

ci-bench-top:
	signoff run signoff/toa_top.toml --only lock,design,bench,mutants,coverage -j 4 --out $(CI)/toa_top

ci-equiv: ci-flow
	@EQUIV_LIBS='$(LIB_FILES_SS) $(MACRO_LIBS)' EQUIV_SPARES='$(EQUIV_SPARE_PATTERN)' tools/ci_equiv.sh $(SOLVER)/3_place.v $(SOLVER_RTL)

ci-early-solver: ci-flow
	signoff run signoff/$(notdir $(SOLVER)).toml --early $(SOLVER)/3_place.def -j 4 --out $(CI)/$(notdir $(SOLVER)).early

ci-early-top: synth-top
	signoff run signoff/toa_top.toml --early $(TOP)/1_synth.v -j 4 --out $(CI)/toa_top.early

ci-targets: ci-flow
	TARGET_LEVEL=toa_solver TARGET_DEF=$(SOLVER)/3_place.def TARGET_MACRO_LEFS='$(MACRO_LEFS)' \
	  $(PNR) scripts/check_targets.tcl

# Both levels' placed DEFs, the top with the solver's counted in. Sign-off runs
# it on each variant.
.PHONY: targets
targets:
	TARGET_LEVEL=toa_solver TARGET_DEF=$(SOLVER)/3_place.def TARGET_MACRO_LEFS='$(MACRO_LEFS)' \
	  $(PNR) scripts/check_targets.tcl
	TARGET_LEVEL=toa_top TARGET_DEF=$(TOP)/3_place.def TARGET_MACRO_LEFS='$(MACRO_LEFS) $(SOLVER)/toa_solver.lef' \
	  TARGET_PARTITIONS='toa_solver $(SOLVER)/3_place.def' $(PNR) scripts/check_targets.tcl

# SIGN-OFF
# Both levels to GDS, then two chains side by side: sign-off of the solver and
# then of the top (whose levels check reads the solver's run), and the
# project's own checks, the power by window and flat timing at 900 MHz,
# netlist simulations with their runs on bad inputs, and view check on the
# final netlists. Every step runs, and those that failed end the run. The
# second chain's output goes to its log, which is printed at the end.
include tools/signoff_scripts.mk
include tools/equiv.mk
include tools/sim.mk
include flow/views.mk
include tools/eco_rehearsal.mk
include flow/eco_rehearsal.mk

.PHONY: signoff signoff-levels signoff-scripts
SIGNOFF_LEVEL_STEPS := signoff-solver signoff-top
SIGNOFF_STEPS := targets spare-check spare-check-cases own-checks own-power-900 own-flat-timing-900 scan-sim reset-x-sim power-cycle-sim reset-cycle-sim \
  apb-reset-sim netlist-fail-cases pivot-start-sim views-check equiv-final
SIGNOFF_RESULTS := build/signoff_steps$(V)
FINAL_VIEWS := OWN_TOP_SPEF=$(TOP)/6_final.spef OWN_SOLVER_SPEF=$(SOLVER)/6_final.spef \
  TOP_NETLIST=$(TOP)/6_final.v SOLVER_NETLIST=$(SOLVER)/6_final.v

signoff: gds-solver abstract-solver timing-solver gds-top timing-top views
	@rm -rf $(SIGNOFF_RESULTS) && mkdir -p $(SIGNOFF_RESULTS)
	@$(MAKE) --no-print-directory -j 2 signoff-levels signoff-scripts
	@echo "== own checks, netlist simulations and views ($(SIGNOFF_RESULTS)/scripts.log)"
	@grep -E "^(== |own checks|ir |power |clock slew|flat |level |all levels|toa_|SCAN|RESET|APB|POWER|views|equivalence|fail cases|NOT SEEN)" $(SIGNOFF_RESULTS)/scripts.log || true
	@failed=$$(cd $(SIGNOFF_RESULTS) && ls *.failed 2>/dev/null | sed 's/.failed$$//' | tr '\n' ' '); \
	  passed=$$(cd $(SIGNOFF_RESULTS) && ls *.passed 2>/dev/null | wc -l); \
	  [ $$passed -eq $(words $(SIGNOFF_LEVEL_STEPS) $(SIGNOFF_STEPS)) ] || failed="$$failed (some steps did not end)"; \
	  if [ -n "$$failed" ]; then echo "make signoff failed: $$failed"; exit 1; fi; echo "make signoff passed"

signoff_chain = for step in $(1); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step $(FINAL_VIEWS); then touch $(SIGNOFF_RESULTS)/$$step.passed; \
	  else touch $(SIGNOFF_RESULTS)/$$step.failed; fi; \
	done

signoff-levels:
	@$(call signoff_chain,$(SIGNOFF_LEVEL_STEPS))

signoff-scripts:
	@{ $(call signoff_chain,$(SIGNOFF_STEPS)); } > $(SIGNOFF_RESULTS)/scripts.log 2>&1

# SPARE CELLS
# Count, area and leakage of the spares by kind, their share of the placed
# cells and the largest distance from any register or logic cell to a spare
# of each kind. A miss listed in signoff/pending is reported as open.
.PHONY: spare-check spare-check-cases
SPARE_CHECK := build/spare_check$(V)
SPARE_LEFS := $(SC_LEF) $(MACRO_LEFS) $(SOLVER)/toa_solver.lef
SPARE_LIBS := $(call vt_libs,TT,RVT)
spare_check = python3 scripts/spare_spread.py $(1) --lef $(SPARE_LEFS) --lib $(SPARE_LIBS) --kinds '$(SPARE_KINDS)' \
  --pending signoff/pending --level $(2) --out $(3) $(4)

spare-check:
	@mkdir -p $(SPARE_CHECK)
	@status=0; \
	$(call spare_check,$(SOLVER)/6_final.def,$(notdir $(SOLVER)),$(SPARE_CHECK)/toa_solver.rpt,--start $(SOLVER)/2_floorplan.def \
	  --clusters $(SPARE_CHECK)/toa_solver_clusters.csv) || status=1; \
	$(call spare_check,$(TOP)/6_final.def,$(notdir $(TOP)),$(SPARE_CHECK)/toa_top.rpt,--start $(TOP)/2_floorplan.def \
	  --clusters $(SPARE_CHECK)/toa_top_clusters.csv \
	  --outside u_solver --near-loads u_solver=$(SOLVER)/toa_solver.lef --near-ports 'csi=csi_.*' 'result=res_.*') || status=1; \
	exit $$status

# Each bad copy of a DEF must fail: the solver's without its XOR2 spares,
# with its first spare register no longer fixed, and with its first inverter
# moved a site since the floorplan, and the top's with its first inverter
# over the solver.
spare-check-cases:
	@mkdir -p $(SPARE_CHECK)/cases
	@grep -v -E '^ +- spare_[0-9]+_xor2 ' $(SOLVER)/6_final.def > $(SPARE_CHECK)/cases/no_xor2.def
	@sed -E 's/^( +- spare_00_dff .*)\+ FIXED/\1+ PLACED/' $(SOLVER)/6_final.def > $(SPARE_CHECK)/cases/placed_dff.def
	@grep -q -E '^ +- spare_00_dff .*\+ PLACED' $(SPARE_CHECK)/cases/placed_dff.def
	@awk '/^ +- spare_00_inv / { $$7 = $$7 + 54 } { print }' $(SOLVER)/6_final.def > $(SPARE_CHECK)/cases/moved_inv.def
	@! cmp -s $(SOLVER)/6_final.def $(SPARE_CHECK)/cases/moved_inv.def
	@awk '/^ +- spare_00_inv / { $$7 = 60000; $$8 = 100000 } { print }' $(TOP)/6_final.def > $(SPARE_CHECK)/cases/top_inv_over_solver.def
	@! cmp -s $(TOP)/6_final.def $(SPARE_CHECK)/cases/top_inv_over_solver.def
	@for case in no_xor2 placed_dff moved_inv; do \
	  if $(call spare_check,$(SPARE_CHECK)/cases/$$case.def,toa_solver,$(SPARE_CHECK)/cases/$$case.rpt,--start $(SOLVER)/2_floorplan.def) \
	    > $(SPARE_CHECK)/cases/$$case.log 2>&1; then \
	    echo "spare check passed the bad case $$case"; exit 1; fi; \
	  echo "spare check case $$case: $$(tail -1 $(SPARE_CHECK)/cases/$$case.log)"; \
	done
	@if $(call spare_check,$(SPARE_CHECK)/cases/top_inv_over_solver.def,toa_top,$(SPARE_CHECK)/cases/top_inv_over_solver.rpt,\
	    --outside u_solver) > $(SPARE_CHECK)/cases/top_inv_over_solver.log 2>&1; then \
	  echo "spare check passed the bad case top_inv_over_solver"; exit 1; fi; \
	  grep -F "spares over u_solver, such as spare_00_inv" $(SPARE_CHECK)/cases/top_inv_over_solver.log

# NETLIST BENCHES ON BAD INPUTS
# Every fail path of the power-cycle and rst_n benches is run on an edited
# copy of the netlists, or on wrong cases, and must fail with its own line.
.PHONY: netlist-fail-cases
FAIL_CASE_JOBS ?= 2
FAIL_CASE_THREADS ?= 2
FAIL_CASES ?=

netlist-fail-cases:
	python3 scripts/sim/fail_cases.py --top $(TOP_NETLIST) --solver $(SOLVER_NETLIST) --out $(NETLIST_SIM)/fail_cases \
	  --jobs $(FAIL_CASE_JOBS) --threads $(FAIL_CASE_THREADS) $(FAIL_CASES)

.PHONY: signoff-solver signoff-top
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run.
SIGNOFF_FLAGS ?=

signoff-solver:
	signoff run signoff/$(notdir $(SOLVER)).toml -j 4 $(SIGNOFF_FLAGS)

signoff-top:
	signoff run signoff/$(notdir $(TOP)).toml -j 4 $(SIGNOFF_FLAGS)

# SOLVER OF RELEASE 1.4 KEPT
# The base solver's synthesis netlist, floorplan and final DEFs, final GDS and
# LEFs against release 1.4's run (runs/release_1_4.sha256, written by sha256sum
# in that run's folder). Release 1.8 changed the top, so the top's lines of that
# run are not compared; commit c623efd compares them. Both levels are built
# first where they are not up to date. A file that differs or is missing fails.
IDENTITY_FILES := gds-solver abstract-solver gds-top $(VIEWS)/lef/toa_solver.lef
identity_check = grep -v toa_top $(1) | sha256sum --check --strict - && [ $$(grep -v toa_top $(1) | wc -l) -eq 6 ]
.PHONY: base-identity
base-identity: $(if $(filter base,$(VARIANT)),$(IDENTITY_FILES))
	@[ "$(VARIANT)" = base ] || { echo "base-identity: VARIANT is $(VARIANT), not base"; exit 1; }
	$(call identity_check,runs/release_1_4.sha256)

# The derivative's solver (the base's synthesis netlist) against the release
# 1.5 run.
.PHONY: landscape-identity
landscape-identity: $(if $(filter landscape,$(VARIANT)),$(IDENTITY_FILES))
	@[ "$(VARIANT)" = landscape ] || { echo "landscape-identity: VARIANT is $(VARIANT), not landscape"; exit 1; }
	$(call identity_check,runs/landscape_1_5.sha256)
