Mutants and coverage of the top-level testbench
===============================================

We ran sign-off's coverage and mutant checks on ``toa_top`` with the nine bench runs
(``signoff run signoff/toa_top.toml --only coverage,mutants -j 4``). The runs of 01:40 and
03:38 are on the RTL of those times.

Coverage passed at 99.1% of lines and 98.8% of branches.

============================== ============ ============ ===================================
Run                            All modules  Control      Change before it
============================== ============ ============ ===================================
01:40                          25 of 30     19 of 20     first run
02:40                          26 of 30     19 of 20     cases ``one_path_late``, ``four_path_d4``
03:10                          25 of 30     19 of 20     scan output gates as RTL cells
03:38                          26 of 30     19 of 20     scan output gates made by the stitch step
============================== ============ ============ ===================================

The bars are 26 of 30 and 14 of 20, so the check passes. Mutant 9 (a rounding constant of
the steering generator) survived at 01:40 and was caught once ``one_path_late`` was added.
At 03:10 a new survivor (``test_mode`` stuck at 1 on an AND2 cell of ``scan_out[0]``) showed
that the RTL held a cell whose other input was tied low, which no test can exercise. That
gate is now created with the chains after placement.

Survivors
---------

These stay listed. None of them is answered yet by a test.

- 3, ``rtl/toa_jacobi.sv:433``: a select bit of the word register of lane 1 stuck at 1.
- 26, ``rtl/toa_jacobi.sv:337``: ``read_rank[2]`` inverted.
  Both sit in the Jacobi read spreading. The 20 cases, including ``four_path_d4``, did not
  reach a schedule in which the mutated select changes a word. Whether any input can is not
  decided.
- 17, ``rtl/toa_sync.sv:12``: the clear of the configuration request synchronizer stuck
  inactive. With resets at their specified minimum length the stage is flushed by the
  handshake's own clear, so no port shows it.
- 22, ``rtl/toa_ram256.sv:11``: the scan SRAM's enable stuck at 1. It reads every cycle and
  only power changes; no port shows it.
- 100 (control), ``rtl/toa_detect.sv:320``: bit 1 of the divider's step count inverted. The
  mutated count still makes seven steps, so it looks equivalent; sign-off's proof did not
  decide it.
