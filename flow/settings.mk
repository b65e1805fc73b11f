# VARIANT
# The outline that the layout builds: base is release 1.4's (1.6:1, long side
# west, CSI on the west edge), landscape the derivative on a 2:1 outline with
# its long side south and CSI on the south edge, and rf64 the memory
# derivative on 64-word register files, on the base's rule and edges. The
# floorplan scripts take the outline, the regions, the pin edges, the macro
# places and the bump grid from it; every other setting holds for all unless
# set again at the end. Each variant builds into folders of its own, named
# with V. The base and the landscape share one synthesis netlist of each
# level, and rf64 synthesizes its own from its memory wrappers.
VARIANT ?= base
VARIANTS := base landscape rf64
ifeq ($(filter $(VARIANT),$(VARIANTS)),)
$(error VARIANT is '$(VARIANT)', not one of: $(VARIANTS))
endif
export VARIANT
V := $(if $(filter base,$(VARIANT)),,_$(VARIANT))
SYNTH_V := $(if $(filter rf64,$(VARIANT)),_rf64)

# PLATFORM
FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
export TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
export SC_LEF := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
export PLACE_SITE := asap7sc7p5t
THREADS := 8

# Liberty at one corner, LVT first, then RVT and SLVT
vt_libs = $(foreach vt,$(2),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
VT_ORDER := LVT RVT SLVT
LIB_FILES_SS := $(call vt_libs,SS,$(VT_ORDER))
LIB_FILES_TT := $(call vt_libs,TT,$(VT_ORDER))
LIB_FILES_FF := $(call vt_libs,FF,$(VT_ORDER))
MACRO_LEFS := $(LEF_DIR)/fakeregfile_128x64.lef $(LEF_DIR)/fakeram_256x64.lef
MACRO_LIBS := $(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeram_256x64.lib
# SRAM cuts by instance, the top's capture SRAMs and the solver's own. The
# own checks and the views look for exactly these.
TOP_SRAMS := $(foreach memory,0 1 2 3,u_csi_mem$(memory).u_macro)
SOLVER_SRAMS := u_cov_mem0.u_macro u_cov_mem1.u_macro u_eig_mem0.u_macro u_eig_mem1.u_macro u_scan_mem.u_macro

# SYNTHESIS
# Registers map only to the flops that have a scan twin (DFFHQN and SDFH), and
# SLVT is left to placement repair, where its share is counted.
SYNTH_VT := LVT RVT
SYNTH_LIB_FILES := $(call vt_libs,SS,$(SYNTH_VT))
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*
# In the solver, every group of 8 or more register bits that holds on one
# enable gets a clock gate in place of its hold multiplexer. The top's gates
# stand in its RTL.
CLOCK_GATE_CELL := ICGx2_ASAP7_75t_R
SOLVER_GATE_BITS := 8

# FLOORPLAN
export CORE_UTILIZATION := 0.53
export TAP_CELL_NAME := TAPCELL_ASAP7_75t_R
export TAP_DISTANCE := 25

# SPARE CELLS
# One cell of each kind that a metal-only fix of this design needs, at the
# design's common size and flavour: the register is the reset synchronizers'
# flop with asynchronous reset and set, the clock gate the solver's, and the
# AO22 stands in for a two-input multiplexer. Every input of a cluster is on
# its TIEHI, which holds the register's reset and set inactive and its clock
# still. Rows of the cluster, bottom first.
export SPARE_KINDS := inv:INVx1_ASAP7_75t_R buf:BUFx3_ASAP7_75t_R nand2:NAND2x1_ASAP7_75t_R nor2:NOR2x1_ASAP7_75t_R \
  and2:AND2x2_ASAP7_75t_R or2:OR2x2_ASAP7_75t_R aoi22:AOI22x1_ASAP7_75t_R oai22:OAI22x1_ASAP7_75t_R \
  xor2:XOR2x2_ASAP7_75t_R ao22:AO22x1_ASAP7_75t_R dff:DFFASRHQNx1_ASAP7_75t_R icg:ICGx2_ASAP7_75t_R
export SPARE_ROWS := dff,icg xor2,aoi22,oai22,ao22 inv,buf,nand2,nor2,and2,or2
export SPARE_TIE := TIEHIx1_ASAP7_75t_R
# The solver's 56 clusters of 13 cells are about 1.2% of its placed cells
# and lie within 16 um of every cell. The top's logic lies in a west column
# and a south band about 330 um long in all, which takes 11 clusters to reach
# every cell within 20 um, best of 16 fits. That is about 2.5% of its cells.
SOLVER_SPARE_CLUSTERS := 56
SOLVER_SPARE_FITS := 1
TOP_SPARE_CLUSTERS := 11
TOP_SPARE_FITS := 16
TOP_TEST_PORTS :=
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7

# PLACEMENT
# Repair in the solver may use SLVT: on LVT and RVT alone its pivot and lane
# paths missed by about 200 ps. The top closes without it. The share stands
# in each level's unit report and must stay under 25% of all cells.
SOLVER_DONT_USE := $(DONT_USE_CELLS)
TOP_DONT_USE := $(DONT_USE_CELLS) *_ASAP7_75t_SL
export PLACE_DENSITY := 0.62
# Setup repair aims 30 ps past the clock. At 1.000 ns the hold padding of the
# solver's control inputs otherwise took their setup slack down to 1 ps.
export SETUP_SLACK_MARGIN := 30

# CLOCK TREE
# Hold is repaired at FF, with the SRAMs' typical views in that corner too.
# Margins are in ps, as in the SDC. The 10 ps of hold margin covers the
# block being timed flat in the top, a few ps worse than alone.
export HOLD_SLACK_MARGIN := 10
# The top's port paths read up to 6 ps worse flat than alone, because the
# port reference register's clock arrives earlier there, so the top keeps 16.
TOP_HOLD_SLACK_MARGIN := 16
FAST_LIB_FILES := $(LIB_FILES_FF) $(MACRO_LIBS)
export HOLD_CELLS := HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
SOLVER_CTS_OPTIONS :=
# The solver's pin takes the clock as an ordinary sink, not balanced to the
# block's own insertion, since its port budgets assume the unbalanced clock:
# the top's tree is built on views of the block without insertion arcs
# (Makefile), and balances the branches behind the top's gates.
TOP_CTS_OPTIONS :=

# The solver's control inputs must arrive 20 ps after its clk pin at the
# earliest, and its registers are clocked up to 330 ps later at SS, so each
# takes a hold chain at the tree step. Later repairs leave those chains as
# they are (flow/hold.tcl), since padding them took the setup slack away.
SOLVER_KEPT_PORTS := job_start det_ready cfg_d* cfg_threshold* rst_n

# ROUTING
ECO_ROUNDS := 3
# Fillers of every flavour, so that each gap matches the implant beside it.
export FILL_CELLS := $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
  DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))

# LANDSCAPE
ifeq ($(VARIANT),landscape)
# The top's port budgets count from its built tree, so the tree is built with
# the ports untimed (flow/cts.tcl). Release 1.4's base top, with them timed
# against the ideal edge, bought 49 BUFx12f of 70 buffers for them.
export TREE_UNTIMED_PORTS := toa_top
SOLVER_SPARE_CLUSTERS := 56
SOLVER_SPARE_FITS := 4
# The landscape top's logic lies in a south band 234 um long and 36 um high,
# around the capture SRAMs, and an 11 um column on the east. Every cell is
# within 20 um of a spare of each kind from 18 clusters (free rows within
# 18.5 um at the floorplan, cells within 19.5 um at the end), where 16 left a
# cell 21.6 um away. That is about 4.3% of its cells.
TOP_SPARE_CLUSTERS := 18
TOP_SPARE_FITS := 16
# The test ports' trees run the length of the band to the solver's pins. With
# their case analysis in place, repair saw no slew on them, and the release 1.8
# layout reached u_solver/test_mode at 308 ps against its 291 ps limit at
# sign-off, so placement repairs their slew with the ports switching. The base
# and memory derivative tops read 53 and 48 ps there without case analysis.
TOP_TEST_PORTS := test_mode scan_en
endif

# MEMORY DERIVATIVE
# Every 128x64 two-port store is two 64x64 cuts and the bin store two 256x32
# RAMs side by side (rtl/rf64/), each behind a gate of its own.
ifeq ($(VARIANT),rf64)
MACRO_LEFS := $(LEF_DIR)/fakeregfile_64x64.lef $(LEF_DIR)/fakeram7_256x32.lef
MACRO_LIBS := $(LIB_DIR)/fakeregfile_64x64.lib $(LIB_DIR)/fakeram7_256x32.lib
TOP_SRAMS := $(foreach memory,0 1 2 3,$(foreach cut,0 1,u_csi_mem$(memory).u_cut$(cut)))
SOLVER_SRAMS := $(foreach memory,cov_mem0 cov_mem1 eig_mem0 eig_mem1,$(foreach cut,0 1,u_$(memory).u_cut$(cut))) \
  u_scan_mem.u_cut_low u_scan_mem.u_cut_high
FAST_LIB_FILES := $(LIB_FILES_FF) $(MACRO_LIBS)
export TREE_UNTIMED_PORTS := toa_top
SOLVER_SPARE_CLUSTERS := 56
SOLVER_SPARE_FITS := 4
# The derivative top's logic is kept to the capture pairs' channels and the
# gaps east of the half-0 cuts, the solver's west channel and the south band
# (flow/floorplan_top.tcl). A top fix that gates one of the solver's control
# inputs joins that pin, and the plain fit left the nearest spare AND2 21.3 um
# from job_start along the wires, so one cluster stands under the solver's
# control pins and the fit places the others around it. A cell of a kind
# stands up to about 1.2 um from its cluster's centre, so the free rows must
# lie within about 18.8 um of one: 12 clusters left them within 19.29 um and a
# repair buffer in the solver's west channel 20.09 um from its nearest spare
# inverter, and 11 left 20.76 um.
TOP_SPARE_CLUSTERS := 13
TOP_SPARE_FITS := 16
TOP_SPARE_PINS := u_solver job_start det_ready rst_n cfg_d* cfg_threshold*
endif
