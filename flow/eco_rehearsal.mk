# ECO REHEARSAL
# Two metal-only ECOs on the signed-off databases in ECO_BASE, each from an
# RTL patch and a change list in tests/cases/eco_rehearsal/. Every step runs
# for each change, also after one has failed, and the summary lists them all.
.PHONY: eco-rehearsal eco-step eco-summary

# A variant's ECOs take its own layouts in ECO_BASE and its own
# configurations in signoff/eco/, both named with V.
ECO_BASE ?= build
ECO := build/eco_rehearsal$(V)
ECO_SOLVER := $(ECO_BASE)/toa_solver$(V)
ECO_TOP := $(ECO_BASE)/toa_top$(V)
ECO_CASES := tests/cases/eco_rehearsal
ECO_REHEARSALS := solver_flat_peak top_strays_after_reset
ECO_STEPS := layout gds def-compare gds-compare moved-cell synthesis equivalence equivalence-release \
  simulation simulation-release power-cycle clock-slew signoff-config signoff-routing signoff-drc signoff-lvs signoff-slack \
  signoff-electrical signoff-frozen
ECO_SIGNOFF_CHECKS := routing drc lvs slack electrical frozen

# Each change names its level, the unit that its patch changes, its directed
# bench with that bench's pass line, and the line with which the bench must
# fail on the release.
eco_level_solver_flat_peak := toa_solver
eco_unit_solver_flat_peak := toa_detect
eco_bench_solver_flat_peak := eco_flat_peak_tb
eco_pass_solver_flat_peak := FLAT PEAK PASS
eco_release_fault_solver_flat_peak := found is 1 with a flat fine peak
eco_level_top_strays_after_reset := toa_top
eco_unit_top_strays_after_reset := toa_capture
eco_bench_top_strays_after_reset := eco_strays_tb
eco_pass_top_strays_after_reset := STRAYS PASS
eco_release_fault_top_strays_after_reset := DROPPED 2 after a stray run at reset

# What [frozen] keeps. Logic is kept but for the registers of the base whose
# logic the patch changes, which each change names, and the spare registers
# that it uses, which its record names.
eco_frozen_keep := base_layers logic pins outline
eco_changed_solver_flat_peak := u_detect.result[35]
eco_changed_top_strays_after_reset := u_capture.measurement_dropped

# From the project's own build, the base's layouts and views are brought up
# to date first; they are not rebuilt when their inputs are unchanged.
eco-rehearsal: $(if $(filter build,$(ECO_BASE)),gds-solver abstract-solver gds-top)
	@rm -rf $(ECO)/steps && mkdir -p $(ECO)/steps
	@for change in $(ECO_REHEARSALS); do \
	  for step in $(ECO_STEPS); do \
	    echo "== $$change $$step"; start=$$(date +%s); \
	    if $(MAKE) --no-print-directory eco-step ECO_CHANGE=$$change ECO_STEP=$$step \
	      SOLVER=$(ECO_SOLVER) TOP=$(ECO_TOP) > $(ECO)/steps/$$change.$$step.log 2>&1; \
	    then result=passed; else result=failed; fi; \
	    tail -4 $(ECO)/steps/$$change.$$step.log; \
	    echo "$$change $$step $$result $$(( $$(date +%s) - start ))" | tee -a $(ECO)/steps/steps.txt; \
	  done; \
	done
	@for case in $(ECO_CHOICE_CASES); do \
	  echo "== $$case choice"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory eco-choice ECO_CASE=$$case > $(ECO)/steps/$$case.choice.log 2>&1; \
	  then result=passed; else result=failed; fi; \
	  tail -2 $(ECO)/steps/$$case.choice.log; \
	  echo "$$case choice $$result $$(( $$(date +%s) - start ))" | tee -a $(ECO)/steps/steps.txt; \
	done
	@$(MAKE) --no-print-directory eco-summary
	@failed=$$(awk '$$3 != "passed" {print $$1 ":" $$2}' $(ECO)/steps/steps.txt | tr '\n' ' '); \
	  [ $$(wc -l < $(ECO)/steps/steps.txt) -eq $(words $(foreach change,$(ECO_REHEARSALS),$(ECO_STEPS)) $(ECO_CHOICE_CASES)) ] \
	    || failed="$$failed (some steps did not end)"; \
	  if [ -n "$$failed" ]; then echo "make eco-rehearsal failed: $$failed"; exit 1; fi; \
	  echo "make eco-rehearsal passed"

eco-summary:
	python3 scripts/eco/summary.py --eco $(ECO) --base $(ECO_BASE) --changes $(foreach change,$(ECO_REHEARSALS),$(change):$(eco_level_$(change))$(V)) \
	  > $(ECO)/summary.rst
	cat $(ECO)/summary.rst

# ONE STEP OF ONE CHANGE
ECO_CHANGE ?=
ECO_STEP ?=
eco_dir = $(ECO)/$(ECO_CHANGE)
eco_level = $(eco_level_$(ECO_CHANGE))
eco_base_dir = $(ECO_BASE)/$(eco_level)$(V)
eco_unit = $(eco_unit_$(ECO_CHANGE))
eco_rtl = $(patsubst rtl/$(eco_unit).sv,$(eco_dir)/rtl/$(eco_unit).sv,$(if $(filter toa_solver,$(eco_level)),$(SOLVER_RTL),$(TOP_RTL)))
eco_layout_toa_solver = $(solver_layout) FAST_LIB_FILES='$(FAST_LIB_FILES)' ECO_RAIL=VDD_SR
eco_layout_toa_top = $(top_layout) FAST_LIB_FILES='$(TOP_FAST_LIB_FILES)' ECO_RAIL=VDD

# SPARE CHOICE CASES
# Change lists of the top that only try the spare choice. One that reads a
# solver output ahead of its clamp, and one on a copy of the database whose
# spare AND2s are all on VDD_SR, must stop the stage with their own message
# before anything changes. One that gates the solver's job_start must take a
# spare on VDD within the top's 20 um spare reach of the solver's pin.
ECO_CHOICE_CASES := refused_unclamped refused_switched_spares choice_solver_input
eco_choice_refusal_refused_unclamped := comes straight from u_solver/det_valid
eco_choice_refusal_refused_switched_spares := no free spare of kind and2 on VDD for start_gate
ECO_CASE ?=
eco_case_dir = $(ECO)/$(ECO_CASE)

.PHONY: eco-choice eco-choice-layout
eco-choice:
	@rm -rf $(eco_case_dir) && mkdir -p $(eco_case_dir)
	@[ -f $(ECO_CASES)/$(ECO_CASE).tcl ] || { echo "no change list $(ECO_CASES)/$(ECO_CASE).tcl"; exit 1; }
	@if [ -n "$(eco_choice_refusal_$(ECO_CASE))" ]; then \
	  if $(MAKE) --no-print-directory eco-choice-layout SOLVER=$(ECO_SOLVER) TOP=$(ECO_TOP); then \
	    echo "the stage took the change list $(ECO_CASE)"; exit 1; fi; \
	  grep -F "$(eco_choice_refusal_$(ECO_CASE))" $(eco_case_dir)/eco.log; \
	else \
	  $(MAKE) --no-print-directory eco-choice-layout SOLVER=$(ECO_SOLVER) TOP=$(ECO_TOP) || exit 1; \
	  cat $(eco_case_dir)/reports/eco_choice.txt; \
	  awk '$$1 == "choice" && $$5 == "VDD" && $$NF <= 20 {found = 1} END {exit !found}' $(eco_case_dir)/reports/eco_choice.txt \
	    || { echo "$(ECO_CASE): no spare on VDD within 20 um of the solver's pin"; exit 1; }; \
	fi

eco-choice-layout:
	$(call layout,flow/eco_rehearsal.tcl,$(eco_case_dir)/eco.log,$(eco_layout_toa_top) RESULTS_DIR=$(eco_case_dir) \
	  ODB_FILE=$(ECO_TOP)/6_final.odb BASE_SPEF=$(ECO_TOP)/6_final.spef ECO_CHANGES=$(ECO_CASES)/$(ECO_CASE).tcl \
	  ECO_CHOICE_ONLY=1)

eco-step:
	@[ -n "$(eco_level)" ] || { echo "no ECO rehearsal named '$(ECO_CHANGE)'"; exit 1; }
	@$(MAKE) --no-print-directory eco-$(ECO_STEP)

.PHONY: eco-layout eco-gds eco-def-compare eco-gds-compare eco-moved-cell eco-synthesis eco-equivalence \
  eco-equivalence-release eco-simulation eco-simulation-release eco-power-cycle eco-clock-slew eco-signoff-config $(addprefix eco-signoff-,$(ECO_SIGNOFF_CHECKS))

# LAYOUT
# The change list is applied to the routed base; the router may leave no
# marker. The change's folder starts empty, so that no step reads a file of
# an earlier run.
eco-layout:
	@rm -rf $(eco_dir) && mkdir -p $(eco_dir)
	$(call layout,flow/eco_rehearsal.tcl,$(eco_dir)/eco.log,$(eco_layout_$(eco_level)) RESULTS_DIR=$(eco_dir) \
	  ODB_FILE=$(eco_base_dir)/6_final.odb BASE_SPEF=$(eco_base_dir)/6_final.spef ECO_CHANGES=$(ECO_CASES)/$(ECO_CHANGE).tcl)
	@cat $(eco_dir)/reports/eco_changes.txt $(eco_dir)/reports/eco_record.txt
	@grep -qx 'router_markers 0' $(eco_dir)/reports/eco_record.txt || { echo "$(ECO_CHANGE): the router left markers"; exit 1; }

# GDS
# The merge of the Makefile, on the ECO's DEF. The top takes the base's
# solver stream.
eco_gds_inputs_toa_solver = $(CELL_GDS)
eco_gds_inputs_toa_top = $(CELL_GDS) $(ECO_SOLVER)/6_final.gds

# $(1) DEF, $(2) GDS to write
define eco_stream
	@GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(eco_level) -rd in_def=$(1) -rd in_files='$(eco_gds_inputs_$(eco_level))' \
	  -rd seal_file= -rd out_file=$(2) -rd tech_file=$(eco_base_dir)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(2:.gds=_gds.log) 2>&1 || { tail -20 $(2:.gds=_gds.log); exit 1; }
	@$(if $(filter toa_top,$(eco_level)),klayout -zz -rd gds=$(2) -r flow/gds_unique_shapes.py >> $(2:.gds=_gds.log) 2>&1 \
	  || { tail -20 $(2:.gds=_gds.log); exit 1; },true)
	@klayout -zz -rd gds=$(2) -r flow/gds_fixed_dates.py >> $(2:.gds=_gds.log) 2>&1 || { tail -20 $(2:.gds=_gds.log); exit 1; }
endef

eco-gds:
	@rm -f $(eco_dir)/6_final.gds
	$(call eco_stream,$(eco_dir)/6_final.def,$(eco_dir)/6_final.gds)
	@ls -l $(eco_dir)/6_final.gds

# LAYOUT COMPARES
eco-def-compare:
	python3 scripts/eco/def_compare.py $(eco_base_dir)/6_final.def $(eco_dir)/6_final.def --report $(eco_dir)/def_compare.txt

eco-gds-compare:
	python3 scripts/eco/gds_compare.py $(eco_base_dir)/6_final.gds $(eco_dir)/6_final.gds

# Both compares must fail on a copy of the ECO's layout with one cell moved,
# and name that cell or its place.
eco-moved-cell:
	@rm -rf $(eco_dir)/moved && mkdir -p $(eco_dir)/moved
	@line=$$(awk '$$1 == "$(eco_level)" {print $$2, $$3, $$4}' $(ECO_CASES)/moved_cells.txt); \
	  [ -n "$$line" ] || { echo "$(ECO_CASES)/moved_cells.txt names no cell of $(eco_level)"; exit 1; }; \
	  set -- $$line; python3 scripts/eco/move_instance.py $(eco_dir)/6_final.def $(eco_dir)/moved/6_final.def "$$1" --dx $$2 --dy $$3
	$(call eco_stream,$(eco_dir)/moved/6_final.def,$(eco_dir)/moved/6_final.gds)
	@cell=$$(awk '$$1 == "$(eco_level)" {print $$2}' $(ECO_CASES)/moved_cells.txt); status=0; \
	  if python3 scripts/eco/def_compare.py $(eco_base_dir)/6_final.def $(eco_dir)/moved/6_final.def > $(eco_dir)/moved/def_compare.log; \
	  then echo "DEF compare passed a moved cell"; status=1; \
	  elif ! grep -qF "moved: 1" $(eco_dir)/moved/def_compare.log || ! grep -qF "$$cell:" $(eco_dir)/moved/def_compare.log; \
	  then echo "DEF compare failed, but not on the moved cell alone"; status=1; fi; \
	  if python3 scripts/eco/gds_compare.py $(eco_base_dir)/6_final.gds $(eco_dir)/moved/6_final.gds > $(eco_dir)/moved/gds_compare.log; \
	  then echo "GDS compare passed a moved cell"; status=1; \
	  elif ! grep -qE "differences: 2$$" $(eco_dir)/moved/gds_compare.log; \
	  then echo "GDS compare failed, but not on one moved instance"; status=1; fi; \
	  cat $(eco_dir)/moved/def_compare.log $(eco_dir)/moved/gds_compare.log; exit $$status

# SYNTHESIS OF THE PATCHED RTL
# The patch is applied to a copy of the unit, and the released RTL stays as
# it is. Its output path is resolved first, because patch will not write
# through a symbolic link, and build/ may be one.
eco-synthesis:
	@rm -rf $(eco_dir)/rtl $(eco_dir)/synth && mkdir -p $(eco_dir)/rtl $(eco_dir)/synth
	@patch --forward --silent --fuzz=0 --no-backup-if-mismatch --reject-file=- --output=$$(realpath $(eco_dir)/rtl)/$(eco_unit).sv \
	  rtl/$(eco_unit).sv $(ECO_CASES)/$(ECO_CHANGE).patch < /dev/null \
	  || { echo "$(ECO_CASES)/$(ECO_CHANGE).patch does not apply to rtl/$(eco_unit).sv"; exit 1; }
	$(call synthesize,$(eco_level),$(eco_rtl),$(if $(filter toa_solver,$(eco_level)),$(SOLVER_SDC),$(TOP_SDC)),$(if \
	  $(filter toa_top,$(eco_level)),toa_solver),$(eco_dir)/synth/1_synth.v,$(eco_dir)/synth,$(if \
	  $(filter toa_solver,$(eco_level)),$(SOLVER_GATE_BITS)))

# EQUIVALENCE
# The patched RTL against its synthesized netlist, and that netlist against
# the ECO's, register by register. Spares that drive nothing are taken off a
# copy of the netlist for the proof, since they are no part of the function.
# The release's own netlist must fail the same proof, at the register that
# the patch changes: as not equivalent, or without an answer where the
# patch adds a register that the release lacks.
eco_boxes_toa_solver :=
eco_boxes_toa_top := toa_solver

# $(1) final netlist, $(2) work folder
eco_equivalence = mkdir -p $(2) && python3 scripts/eco/without_free_spares.py $(1) $(2)/final.v && \
  $(call equiv_final,$(eco_level),$(eco_boxes_$(eco_level)),$(eco_dir)/synth/1_synth.v,$(eco_dir)/synth/stages,$(2)/final.v,$(eco_rtl))

eco-equivalence eco-equivalence-release: EQUIV_SPARE_PATTERN =
eco-equivalence: EQUIV = $(eco_dir)/equiv
eco-equivalence:
	@rm -rf $(EQUIV)
	@$(call eco_equivalence,$(eco_dir)/6_final.v,$(EQUIV))
	@$(call eco_register_pairs,$(EQUIV)/$(eco_level),$(EQUIV)/register_pairs.txt)

eco-equivalence-release: EQUIV = $(eco_dir)/equiv_release
eco-equivalence-release:
	@rm -rf $(EQUIV)
	@if $(call eco_equivalence,$(eco_base_dir)/6_final.v,$(EQUIV)) > $(EQUIV).log 2>&1; then \
	  cat $(EQUIV).log; echo "the release netlist passed the proof against the patched RTL"; exit 1; fi; \
	  cat $(EQUIV).log; \
	  grep -qE "^$(eco_level) paired: FAILED, (not equivalent|no answer) " $(EQUIV).log \
	    || { echo "the proof of the release netlist ended neither as not equivalent nor without an answer"; exit 1; }; \
	  grep -E "Found difference for|points that differ" $(EQUIV).log | grep -qF '$(eco_changed_$(ECO_CHANGE))' \
	    || { echo "the proof of the release netlist does not name $(eco_changed_$(ECO_CHANGE)) among the differences"; exit 1; }; \
	  echo "the release netlist failed the proof against the patched RTL, as it must"

# DIRECTED SIMULATION
# Both levels' netlists run together: the ECO's level from the ECO, the
# other from the base.
eco_netlists = $(if $(filter toa_solver,$(eco_level)),$(1)/6_final.v $(ECO_TOP)/6_final.v,$(ECO_SOLVER)/6_final.v $(1)/6_final.v)
eco_sim_sources = $(NETLIST_SIM)/cells.v $(MACRO_MODELS) $(1) tb/toa_tb_pmic.sv \
  tests/netlist/$(eco_bench_$(ECO_CHANGE)).sv

eco-simulation: $(NETLIST_SIM)/cells.v
	@mkdir -p $(eco_dir)/sim
	$(call netlist_sim,$(eco_bench_$(ECO_CHANGE)),$(call eco_sim_sources,$(call eco_netlists,$(eco_dir))),$(eco_dir)/sim/eco.log,$(eco_pass_$(ECO_CHANGE)))

eco-simulation-release: $(NETLIST_SIM)/cells.v
	@mkdir -p $(eco_dir)/sim
	@if $(NETLIST_SIM_RUN) $(call eco_sim_sources,$(call eco_netlists,$(eco_base_dir))) --top $(eco_bench_$(ECO_CHANGE)) \
	  > $(eco_dir)/sim/release.log 2>&1; then echo "the bench passed on the release"; exit 1; fi
	@grep -F '$(eco_release_fault_$(ECO_CHANGE))' $(eco_dir)/sim/release.log \
	  || { tail -20 $(eco_dir)/sim/release.log; echo "the bench failed on the release without '$(eco_release_fault_$(ECO_CHANGE))'"; exit 1; }

# POWER CYCLE
# The power-cycle bench on both levels' netlists, the ECO's level from the
# ECO, so that the changed logic goes through VDD_SR off and on.
eco-power-cycle:
	@$(MAKE) --no-print-directory power-cycle-sim NETLIST_SIM=$(eco_dir)/power_sim \
	  $(if $(filter toa_solver,$(eco_level)),SOLVER_NETLIST=$(eco_dir)/6_final.v TOP_NETLIST=$(ECO_TOP)/6_final.v,\
	  SOLVER_NETLIST=$(ECO_SOLVER)/6_final.v TOP_NETLIST=$(eco_dir)/6_final.v)

# CLOCK-PIN SLEW
# The change reroutes a clock leaf when a spare register joins it, so the
# clock-pin slew of both levels is read again, the ECO's level from the ECO.
eco-clock-slew:
	@$(MAKE) --no-print-directory own-clock-slew OWN=$(eco_dir)/own \
	  $(if $(filter toa_solver,$(eco_level)),OWN_SOLVER_ODB=$(eco_dir)/6_final.odb OWN_TOP_ODB=$(ECO_TOP)/6_final.odb,\
	  OWN_SOLVER_ODB=$(ECO_SOLVER)/6_final.odb OWN_TOP_ODB=$(eco_dir)/6_final.odb)

# SIGN-OFF
# The level's configuration with the patched RTL, the ECO's files and a
# [frozen] table on the base, committed in signoff/eco/ with the release's
# build folder as $base. The step writes a fresh copy and fails when the
# committed file differs from it. Each check runs on its own, one at a time.
eco_config = signoff/eco/$(ECO_CHANGE)$(V).toml
eco_fresh_config = $(eco_dir)/eco_$(ECO_CHANGE)$(V).toml

eco-signoff-config:
	python3 scripts/eco/signoff_config.py signoff/$(eco_level)$(V).toml $(eco_fresh_config) --layout $(eco_dir) \
	  --synth $(eco_dir)/synth/1_synth.v --design $(eco_dir)/design.json --patched $(eco_dir)/rtl/$(eco_unit).sv \
	  --keep $(eco_frozen_keep) --changed '$(eco_changed_$(ECO_CHANGE))' --record $(eco_dir)/reports/eco_record.txt
	@cmp -s $(eco_config) $(eco_fresh_config) || { diff -u $(eco_config) $(eco_fresh_config); \
	  echo "$(eco_config) differs from the configuration written now, $(eco_fresh_config)"; exit 1; }
	signoff validate $(eco_config)

$(addprefix eco-signoff-,$(ECO_SIGNOFF_CHECKS)):
	@rm -rf $(eco_dir)/signoff/$(@:eco-signoff-%=%)
	signoff run $(eco_config) -D base=$(ECO_BASE) --only $(@:eco-signoff-%=%) -j 4 --out $(eco_dir)/signoff/$(@:eco-signoff-%=%) \
	  > $(eco_dir)/signoff_$(@:eco-signoff-%=%).log 2>&1 || { tail -30 $(eco_dir)/signoff_$(@:eco-signoff-%=%).log; exit 1; }
	@tail -12 $(eco_dir)/signoff_$(@:eco-signoff-%=%).log
	@tail -1 $(eco_dir)/signoff_$(@:eco-signoff-%=%).log | grep -q '^SIGNOFF PARTIAL ' \
	  || { echo "$(ECO_CHANGE): signoff $(@:eco-signoff-%=%) did not end on SIGNOFF PARTIAL"; exit 1; }
