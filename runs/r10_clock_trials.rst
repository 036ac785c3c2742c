..  ==========================================================================
..  r10_clock_trials.rst    Clock tree trials on run R10's placement
..  ==========================================================================

======================================
Clock tree trials on R10's placement
======================================

The clock budget of the floorplan specification (section 6.9) asks for a
mean insertion delay of at most 2.0 ns on each clock. Run R10's tree stage
gave 3.40 ns on ``clk_core``. Three changes to the tree stage were tried on
R10's legal placement, each in a build folder of its own at 4 threads, with
the flow's tree stage otherwise unchanged. Figures are at the slow corner
with placement parasitics. None of them went into the flow.

1 Where the insertion delay comes from
======================================

The tree builder balances the free register tree against the trees below
the clock gates and the SRAM channel entries with chains of
``sg13g2_buf_16`` of about 0.105 ns each. R10's tree stage reports:

.. code-block:: text

   [INFO CTS-0033] Balancing latency for clock clk_core
   [INFO CTS-0036]  inserted 105 delay buffers

Every register of ``clk_core`` lies behind such a chain. A trace from each
register's clock pin to the root on R10's tree stage database gives:

.. table:: Delay buffers above the registers of clk_core, run R10

   ===============================================  =========  ==============  ===========
   Branch                                           Registers  Delay buffers   Mean arrival
   ===============================================  =========  ==============  ===========
   Free register tree                               1,736      14              3.42 ns
   Aligner datapath gate                            1,170      6               3.33 ns
   Correlator datapath gate                         1,077      4               3.33 ns
   Solver datapath gate                             716        10              3.38 ns
   Channel entries (7)                              38 to 197  12 to 17        3.26 to 3.57 ns
   Command unit gates                               16 to 38   15 to 16        3.39 to 3.55 ns
   ===============================================  =========  ==============  ===========

On run R09's worst path the free register tree took 0.47 ns from the port
to the first buffer, 1.5 ns in its chain of 14 delay buffers and 1.3 ns in
11 levels of ``sg13g2_buf_16`` below the chain.

2 Trials
========

.. table:: Clock tree trials

   ===================================================  ================  =================================
   Trial                                                clk_core free     Result
                                                        register mean
   ===================================================  ================  =================================
   R10 as run (builder's balancing)                     3.40 ns           105 delay buffers
   1. Gates copied, one copy for 64 registers at most,  3.12 ns           134 delay buffers on clk_core
      builder's balancing
   2. Gates copied, no builder delay
      (``-no_insertion_delay``), gate and entry clock
      pins moved up the tree in three rounds:
      first round                                       2.11 ns           copies and entries 0.42 to 0.69 ns late
      second round                                      2.80 ns           registers behind gates up to 1.0 ns early
   3. Gates copied, no builder delay, a chain of root   n/a               no register root to delay
      buffers before the free register tree
   ===================================================  ================  =================================

Trial 1 copied 14 gates into 100 copies (the aligner's and correlator's
datapath gates into 32 each), placed at the centres of their groups, which
cut the builder's chains only slightly. In trial 2 the free registers came
out at 2.11 ns with the copies and channel entries 0.4 to 0.7 ns behind
them, but the balance step then hung about 170 clock pins on the trunk's
buffers, whose longer wires slowed the whole tree (2.80 ns in the second
round). Trial 3 was meant to delay the free registers instead, at the root
of their own tree, but without balancing the builder makes one tree for all
sinks of a clock:

.. code-block:: text

   [INFO CTS-0010]  Clock net "clk_core" has 1864 sinks.
   Error: cts3.tcl, 807 invalid command name "NULL"

3 Outcome
=========

The tree stays as in run R10, and the clock budget's insertion delay
stays open. The natural insertion of the free registers is about 2.1 ns
with this floorplan, and every gated or channel branch adds 0.4 to 0.7 ns
to it, so a tree near 2.6 ns is the goal of the next trial: the clock pins
of the gates and channel entries taken off the clock before the builder
runs and driven from a trunk of their own, and the free register tree
delayed at its root by the measured difference. Gate copies were not
checked against the sign-off command's RTL check, whose register matching
may see each copy's latch as new state.
