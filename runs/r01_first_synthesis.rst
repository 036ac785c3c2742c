..  ==========================================================================
..  r01_first_synthesis.rst    First synthesis count and LAGS
..  ==========================================================================

==========================
R01 First synthesis count
==========================

1 Run
=====

The first synthesis of the full RTL (commit 1aac3b4 with ``LAGS`` = 8, every
unit and all 14 SRAMs) used the flow's ORFS settings: ``SYNTH_HIERARCHICAL``
= 1, ``ABC_AREA`` = 1, slow-corner library. The tool's line for the top was:

.. code-block:: text

   Chip area for top module '\hakeon_iqc': 2555756.066200
     of which used for sequential elements: 496550.476800 (19.43%)

The count by unit is given below, next to the plan's estimate.

.. table:: First synthesis by unit (cells)

   =========================  ========  =========
   Unit                       Plan      Measured
   =========================  ========  =========
   iqc_solver                 3,500     20,264
   iqc_aligner                5,000     17,148
   iqc_correlator             4,800     15,873
   iqc_precorrector (each)    4,500     12,703
   iqc_tx_stats               2,500     7,791
   iqc_coarse_search          3,600     6,672
   iqc_command                1,500     5,249
   iqc_stat_store             700       3,267
   iqc_capture_reader         1,200     1,596
   iqc_coef_manager           1,000     951
   iqc_capture_writer         800       849
   Total (with buffers)       35,300    about 107,000
   =========================  ========  =========

2 Diagnosis
===========

The plan assumed about three cells for each partial-product bit. The library
has no full-adder cell, and ABC builds each adder row of a multiplier as a
prefix adder, so about six cells a bit were measured. The solver also held a
single-cycle divider (the worst path, about -7 ns at placement) and a program
ROM of 1,024 words built from logic.

3 Decision
==========

``LAGS`` was set to 4, the smallest value allowed, because every value gives
more than the planned 32,000 cells and 4 comes nearest. This makes 16 coarse
passes a block. The area was then cut unit by unit (run R02).
