Release 1.4: spare cells
========================

Release 1.3's layouts hold no unused cell, so a fault found after tape-out would need a full mask set. Release
1.4 adds clusters of spare cells to both levels, on the same outline, pins and bumps. The kinds, their reasons
and the cluster positions are in the integration notes (section Spare cells).

Placement
---------

``flow/spares.tcl`` runs in each floorplan, after the taps, the grid, the pins and the scan swap. It samples the
free rows every 2 um on every second row, fits the cluster centres by farthest-point start and moves each
centre to the middle of the samples nearest to it, fifteen times. Each cluster then takes the nearest place
where three neighbouring rows are free for it (register and clock gate, then the four wide gates and the tie,
then the six small gates), clear of taps, end caps and macros. Every spare and its tie net is fixed and
dont_touch, so global placement, the tree, every repair and the fill work around it. ``make spare-check``
compares each spare's master, place and orientation at the end with the floorplan's.

The first fit sampled every fourth row. The solver's strip of a few rows between its scan SRAM and the regfile
stacks had no sample, and a hold buffer there lay 21.44 um from its nearest spare. Sampling every second row
brought the solver's largest distance to 15.18 um with the same 56 clusters.

Amount and reach
----------------

The two bounds meet in the solver and not in the top. A cluster is 13 cells, and the top has about 5,900 placed
standard cells, so 2% allows 9 clusters. Its logic lies in a column along the west edge, beside the capture
SRAMs, and a band along the south edge, about 330 um long and 10 to 20 um wide, which no 9 or 10 centres cover
to 20 um. Each fit was laid out to the end and measured by ``make spare-check`` on release 1.3's design with the
spare flow:

======================== ================ ============= ============================
Top clusters             Cells, share     Largest       Result
======================== ================ ============= ============================
13 (one fit)             169, 2.77%       17.61 um      reach met, share over 2%
10 (best of 16 fits)     130, 2.18%       21.61 um      neither
11 (best of 16 fits)     143, 2.48%       18.93 um      reach met, share over 2%
======================== ================ ============= ============================

We kept 11, the fewest that reach every cell, and list the share as open
(``own:spare_share_toa_top`` in ``signoff/pending``). The release 1.4 run reads 2.42% with the ties and
2.23% without (``release_1_4.rst``). The solver's 56 clusters are 1.17% of its cells.

What sign-off made of them
--------------------------

The first solver layout with spares named each tie net after its tie cell (``spare_00_tie``). Sign-off's
structure and crossing checks stopped on it, since Yosys will not read a cell and a net of one name::

    ERROR: Cannot add cell `\spare_00_tie' because a signal with the same name was already created

The nets are now ``spare_NN_high``. With that, a whole ``signoff run`` of the solver with spares passed
(SIGNOFF PASS, 29 passed) on a layout of release 1.3's design. Every kind stayed in: sign-off's structure,
constrained, clocks, crossings, equiv, lvs, drc and gatesim checks take the unconnected register and clock gate
as they are, with no entry in the configuration. Two of the project's own steps needed a change:

- The placement's check of the timing set-up lists the spare registers' clock pins as unclocked. It now allows
  those pins alone.
- The final netlists' register-by-register proof sees each spare register and clock gate as a compare point of
  the final netlist alone (112 in the solver, 22 in the top). It now passes only if every such spare has its
  output open, no register is paired under another name, and the one-sided points are exactly that many. A
  copy of the top's netlist with one spare register driving a net fails it.
