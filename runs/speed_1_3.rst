Release 1.3: the 1 GHz speed grade
==================================

Release 1.3 closes the same block with ``clk`` at 1.000 ns at SS, on release 1.2's outline, pins and bumps, so
that the SoC can clock the engine at 1 GHz or at 900 MHz on one layout. The function is unchanged bit for bit:
no width, rounding or SRAM changed, and no pipeline stage was added, so the latency stays 24,418 cycles and the
pivot loop 31 cycles. The pivot loop's spare cycle was not needed and stays spare.

Release 1.2 at 1.000 ns
-----------------------

We first timed release 1.2's final netlists and SPEFs (commit 65afcd4) with nothing changed but the period, one
corner a session, setup at SS and hold at FF. The flow's extraction reproduces release 1.2's own flat check at
1.111 ns exactly.

================ ======== ============ ========= =========
Level            WNS (ps) TNS (ps)     failing   hold (ps)
================ ======== ============ ========= =========
Solver alone     -96.5    -30,095.9    822       +14.5
Top alone        -57.8    -557.3       22        +18.2
Flat             -96.5    -29,757.4    810       +14.5
================ ======== ============ ========= =========

Each failing endpoint was put in one class by the unit of its worst path:

=========================================== ============= ===== ====================================================
Class                                       Failing, flat Worst Structure of the worst path
=========================================== ============= ===== ====================================================
Lane arithmetic                             562           -96.5 24 x 9 product (``factor_b`` to ``b_high``): operand
                                                                fan-out 18 to 20, then ten full adders in a ripple
Scan and detector                           44            -87.6 32-bit ripple compare, 14 OA332 in a chain
Pivot unit and CORDIC                       131           -83.5 Two CORDIC add and subtract steps in one cycle, with
                                                                the group-start flags fanned out ahead of them
Covariance accumulation                     41            -78.4 Sum of four 36-bit terms into the SRAM write data
Selection and sequencing                    5             -73.9 24-bit ripple compare into an inferred clock gate
Top control                                 20            -57.8 Latency counter through an 11-gate ripple compare
                                                                into ``latency_max``
Jacobi control                              6             -22.0 One CORDIC step and rounding into ``coef_im``
Ports and the solver's pins                 1             -2.9  Solver ``reset_n`` (solver alone: 33, -68.1, the
                                                                control inputs' hold chains)
SRAM read data into the array's multiplexers 0            +321.6 SRAM clock-to-data 240 ps, then the phase
                                                                multiplexers
=========================================== ============= ===== ====================================================

Nearly all of each limiting path is cell delay (2 to 11 ps of wire). The arithmetic had been mapped for
1.111 ns: synthesis builds sums, products and compares as small as the clock allows, and at 1.111 ns it left
ripple chains where it saw time. Hold passed in every class.

The steps
---------

Each step was laid out to GDS on both levels and timed by sign-off's slack check (``--only slack,electrical``)
and by the own flat timing. Cells are the solver's at synthesis.

===================================== ====== ============= ============== ============= ===== ==================
Step                                  Cells  Solver setup  Top setup      Flat setup    SLVT  Outcome
                                             (flow / s.o.) (s.o.)         and hold
===================================== ====== ============= ============== ============= ===== ==================
Release 1.2 at 1.000 ns               55,740 -96.5 / -     -57.8 (flow)   -96.5 / +14.5 5.4%  822 solver ends fail
1. Synthesis for 1.000 ns             57,911 +3.0 / +9.4   +4.7           +2.4 / +12.8  5.9%  outline too small
2. Highest synthesis effort           56,335 +1.0 / -      -              -             7.8%  outline too small
3. Pivot flags in their own stage     55,636 +1.3 / +8.2   +66.7          +11.3 / +14.4 6.4%  fits the outline
4. Setup margin, test control trees   55,636 +14.0 / +19.6 +104.7         +30.4 / +14.9 9.1%  top slew passes
5. Pins of release 1.2                55,636 +5.8 / +15.4  +94.8          +33.9 / +12.1 9.1%  pins identical
6. Control-input chains kept          55,636 +33.2 / +45.6 +109.7         +33.2 / +12.1 9.4%  candidate
===================================== ====== ============= ============== ============= ===== ==================

1. Synthesis driven by the new period. The functional SDCs create ``clk`` at 1,000 ps. Synthesis then built the
   lanes' products, the CORDIC adders and the compares wider, and the layout met 1.000 ns at once, with 5.9% SLVT.
   Its estimate still missed by 127 ps, led by the pivot unit (``engine_control[0].begins_angle`` to
   ``engine_y``, 191 ps short by ideal clocks). The netlist grew to 10,114 um2 and needed a solver 107.568 um
   wide at 53%, beyond the frozen 106.704 um, so the floorplan stopped; this and step 2 were laid out at a 56%
   start only to be timed.
2. Synthesis at its highest effort. 56,335 cells and 10,026 um2, an estimate 44 ps short, still 107.136 um wide.
3. The pivot unit's group-start flags. Each CORDIC stage takes every second micro-rotation, so the second
   vectoring begins only in stage 1 and the rotation only in stage 0. The other stage's copy of each flag is
   always low, but as a kept register it fanned out to the multiplexers ahead of that stage's adders and started
   the worst path of synthesis. Decoded only in its own stage, it leaves 55,636 cells and 9,969 um2 (8,904 um2
   at scan size), which fits the frozen outline at 53%, with the estimate 24 ps short.
4. Repair aimed 30 ps past the clock. The solver's worst paths were now its control inputs (``cfg_threshold``,
   ``cfg_d``, ``rst_n``), whose hold padding stopped only at the setup margin. The top then failed sign-off's
   slew limit on four pins (341 ps against 320): the routed repair had sized a buffer behind ``test_mode``
   down to an HB1xp67, since ``test_mode`` is a constant in every mode that it times. The trees behind
   ``test_mode`` and ``scan_en`` now keep their placement sizes through that repair.
5. The pins of release 1.2. Pin placement followed the netlist, which had moved 307 of the solver's 386 pins and
   231 of the top's 274. The floorplans now place every pin from release 1.2's final DEFs
   (``flow/pins_toa_*.tcl``, ``scripts/frozen_pins.py``). The solver lost 8 ps of flow slack on the new
   placement.
6. The control inputs' hold chains. The solver's control inputs may change 20 ps after its ``clk`` pin, and its
   registers are clocked up to 330 ps later at SS, so the tree step gives each a hold chain; it left +16 to
   +18 ps at FF. The repair after global routing and the routed repair then padded these chains by three or four
   more delay cells each, since they met hold narrowly: at FF they ended 98 ps past the check, and at SS a chain
   took 845 ps of the 1,000. From the tree step on these chains are kept (``flow/hold.tcl``), and the solver's
   worst path is back in the lanes.

Threshold flavour came last, by placement repair within the share: SLVT is 9.4% of the solver's cells and none
of the top's (limit 25%).

Classes on the release layouts
------------------------------

The same timing on the release run's final netlists and SPEFs (``release_1_3.rst``), by the same class rules.
No endpoint fails at either corner. Setup is at SS (endpoints under +50 ps, worst slack), hold at FF (worst).

=========================================== ============ ============ ===========================================
Class                                       Setup, flat  Hold, flat   Worst setup path
=========================================== ============ ============ ===========================================
Lane arithmetic                             82, +33.2    +13.5        ``factor_d[14]`` to ``d_high[19]``, lane 3:
                                                                      digit selection (AO222), three full adders
                                                                      of the product's tree, then its carries
Covariance accumulation                     6, +33.9     +12.1        ``store_im[8]`` to the bank's write data,
                                                                      through the write multiplexer
Scan and detector                           1, +40.3     +16.3        The steering product into
                                                                      ``cross_cos_high[22]``
Pivot unit and CORDIC                       2, +48.8     +15.4        ``shift_y_index`` to ``engine_y[22]``
Jacobi control                              0, +68.9     +16.3        One CORDIC step into ``coef_im[17]``
Selection and sequencing                    0, +70.0     +16.6        The 24-bit compare into an inferred gate
Top control                                 0, +102.8    +18.9        The latency compare into
                                                                      ``latency_max[15]``
Ports and the solver's pins                 0, +105.6    +22.3        ``csi_valid`` into the capture count
SRAM read data into the array               0, +281.2    +188.1       ``u_eig_mem1`` read data to lane 0's
                                                                      ``factor_d[13]``
=========================================== ============ ============ ===========================================

The solver alone reads the same classes, with its control inputs +39.3 ps against the SDC's budgets (one
endpoint under +50 ps, 38 on the candidate of step 5). The top alone reads +102.8 ps setup and +18.9 ps hold.
Every worst hold path inside the solver runs from Q to SI on a scan chain. The capture read legs, flat: the read
gate's enable +368.9 ps from the isolation flop and +330.1 ps from the solver's ``csi_rd_en`` at SS, the read
data +170.7 ps, the address +301.2 ps, and the address's hold at FF +40.3 ps.
