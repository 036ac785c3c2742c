..  ==========================================================================
..  r08_setup_classes.rst    Run R08, failing setup endpoints by class
..  ==========================================================================

====================================================
Run R08: failing setup endpoints by class
====================================================

The setup endpoints that run R08 misses at the slow corner are grouped below
by the kind of path that ends there. The source is the sign-off command's
slack list of R08, ``timing/func/slow_1p08V_125C/sta.tsv`` and
``timing/mbist/slow_1p08V_125C/sta.tsv``, which hold the worst path to every
endpoint with its startpoint. The func and mbist modes miss the same 636
endpoints with the same slacks, so one table serves both.

1 Classes
=========

A path is classed by its startpoint and endpoint, in the order of the table.
A crossing launches and captures on different clocks, taken from the clock
of each register's clock pin in the same list.

.. table:: Failing setup endpoints, func and mbist, slow corner

   ================================  =========  ==========  =====================================================
   Class                             Endpoints  Worst (ns)  Worst path
   ================================  =========  ==========  =====================================================
   SRAM read into a collar           1          -1.707      ``u_sram_lb1l`` ``B_DOUT[14]`` to ``u_collar_lb1l``
   BIST broadcast                    78         -1.412      ``u_mbist/write_a`` to ``u_sram_tx0h`` ``A_BIST_MEN``
   Datapath, coefficient select      437        -1.063      ``u_coef_manager/read_select`` to the solver registers
   Datapath, other                   105        -0.540      ``u_command/word_addr[3]`` to ``rsp_data[4]``
   Crossings                         0          n/a
   Other (input ``rsp_ready``)       15         -0.259      ``rsp_ready`` to ``u_command/queue_count[3]``
   Total                             636        -1.707
   ================================  =========  ==========  =====================================================

The BIST broadcast endpoints are SRAM pins: 61 BIST data inputs from
``u_mbist/data``, 10 BIST addresses, 4 ``A_BIST_MEN`` and 3 functional
enables of the coefficient SRAMs driven by the controller's state. The
coefficient-select class ends on the solver registers in ``u_stat_store``
and starts at one register, ``u_coef_manager/read_select``. The other
datapath endpoints are 86 inside ``u_stat_store``, 7 into the coefficient
SRAMs' addresses from the solver, 7 in the correlator and 5 in the command
block. No crossing misses. In the setup report the synchronizer paths between
``clk_conv`` and ``clk_core`` keep their bound with 4.27 ns or more to spare.

2 Not checked
=============

Only the worst path to each endpoint is in the list, so a class counts
endpoints, not paths. The typical and fast corners and the shift mode were
not grouped.
