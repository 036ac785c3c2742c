..  ==========================================================================
..  r02_area_cut.rst    Area reduction of the datapath units
..  ==========================================================================

=====================
R02 Area reduction
=====================

1 Cause and fix
===============

Run R01 counted about 100,000 logic cells, over the size bar of 96,000 (1.5
times the specification's 64,000). Each datapath unit was reworked without a
change at the block's ports, and every unit test stayed bit-exact with the
model:

- Multipliers are written as Booth rows reduced with plain full-adder logic
  and one final adder, in place of products split into high and low halves.
- The pre-corrector lost its pending set register (the chain copies the held
  crossing register straight into its active set) and its duplicate pipeline
  registers, and uses three real multiplications a complex product.
- The command unit's registers are only as wide as their fields.
- The solver uses one Booth multiplier, a radix-2 divider and shifters cut to
  the shift values that its program uses.
- Clock gates replace hold multiplexers on wide registers.

2 Result
========

The counts below are from the flow's synthesis of commit 1b59a4b.

.. table:: Cells before and after (flow synthesis, with buffers)

   =========================  ========  ========
   Unit                       R01       R02
   =========================  ========  ========
   iqc_solver                 20,264    14,495
   iqc_aligner                17,148    14,411
   iqc_correlator             15,873    13,250
   iqc_precorrector (each)    12,703    8,997
   iqc_tx_stats               7,791     4,720
   iqc_coarse_search          6,672     3,669
   iqc_command                5,249     3,108
   iqc_stat_store             3,267     2,443
   Top                        107,294   79,839
   =========================  ========  ========

After ABC's buffers were removed at the floorplan the netlist held 73,784
standard cells (1,022,384 um2), which sized the die to 2,655 x 1,659 um at
53% starting utilization.

3 Still open
============

The count is 2.3 times the planned 32,000 and above the specification's
ceiling of 64,000 cells, though under the size bar. The remaining area is
mostly multiplier arrays and adders. A further halving would need a schedule
change, for example four statistics passes on one complex multiplier, which
costs about 920 cycles a block.
