..  ==========================================================================
..  r23_return_link.rst    Run R23: return link skid register, shaped fill
..  ==========================================================================

=========================================================
Run R23: return link skid register and shaped fill
=========================================================

Run R22 (``r21_r22_closure.rst``) missed setup by 1.120 ns, 99 of its 115
failing endpoints behind the input ``rsp_ready``, missed clk_core port skew
at 0.585 ns and missed the kit's Metal2 density in the north-east window at
24.69%. The fixes below went into run R23, ``make signoff`` at 8 threads in
clean clones with a fresh HOME. Two flow faults stopped it on the way
(sections 1.3 and 1.4). The run that gives R23's figures started from an
empty build folder at commit 8ecbc72 and stopped in the global-route stage;
after the fix of section 1.4 (commit 0be7fd8) ``make signoff`` ran again
in a clean clone of 0be7fd8 on the same build folder, and the content
stamps left synthesis to the detour stage as they were, since none of
their inputs changed between the two commits. R23's figures therefore
come from the stages of 0be7fd8, but not from one ``make signoff`` from an
empty build folder.

1 Causes and fixes
==================

1.1 Return link
---------------

``rsp_ready`` entered the decoder's next-state logic through
``out_free = !rsp_valid || rsp_ready``, so every register of the decoder's
state, its index and address counters and the event queue counters hung
behind a port that enters at the west edge about 930 um from them. In R22
global routing took that net about 4 mm round the STAT row.

The return link now has an output register and a skid register (interface
specification, section 4.2). The decoder and the event queue push a word
while the skid register is empty; a word goes to the output register when it
is empty or its word is accepted, and to the skid register otherwise, and
the skid register empties first, so the order holds. ``rsp_ready`` now
reaches only the two registers, their valid bits and their two clock gates.
Two behaviours change and the specification says so: a held-off link keeps
two words besides the queue of 8, and ``cmd_ready`` rises one cycle after
the edge that accepts the response's last word.

The unit bench of the decoder expected 14 events and 2 drops from 11 events
with the link held off, and the top bench held the link for
``EVENT_QUEUE + 2 - 4`` blocks; both failed on the new RTL (15 events with
one drop, and no drop at all in the top bench's window) and were changed
to the new specification's counts (15 and 1, and ``EVENT_QUEUE + 3 - 4``
blocks). The test command then passed: bench 16 of 16, coverage 3 of 3,
mutants 2 of 2.

1.2 Fill of thin windows
------------------------

R22's north-east window held 8.23% drawn Metal2 and 16.46% tiled fill, while
28.78% of the window was free for fill (outside the keep-out and 0.425 um
from metal); only 0.34% of the window lay in free pieces at least 1 um wide
that no tile took. The tiles lose 0.42 um to the next tile every 5 um along
each free strip. ``scripts/fill_gds.py`` now replaces the tiles of any
metal window still below 27% by fill shaped to the free area (floorplan
specification, section 6.11.1): pieces of at most 5 x 5 um (the kit's
MFil.a2 reads the bounding box of each merged fill polygon), each at least
1 um wide, with pieces that the fill width or space rule marks dropped and
tiled again, taken only where no overlapping window loses metal. On R22's
unfilled GDS the north-east window went from 24.69% to 26.30% in Metal2
and from 25.61% to 26.22% in Metal3, and no other window was touched. A
KLayout probe of the fill rules on that GDS (fill width 1 um, fill space
0.42 um, fill to metal 0.42 um, merged fill bounding box 5 um) found no
marker on Metal1 to Metal5; on R22's own GDS it found none either. A first
version with 10 um pieces and a second that compared a whole window only
were not used: the first breaks MFil.a2, and the second lowered an
overlapping Metal4 window.

1.3 Clock slew split
--------------------

The split of R22 was changed to one pass on far loads (R22's record,
section 5). A start of R23 at commit 6ede5bb (its checkout moved to
ff4a591, which changed only the fill script, during the tree stage)
stopped in the detour stage:

.. code-block:: text

   [ERROR ODB-0372] Attempt to disconnect iterm u_sram_lb1l/u_macro/B_BIST_CLK of dont_touch net clknet_2_2_1_bist_clk

The split had moved one of an SRAM's two BIST clock pins behind a split
buffer and left the other, and the detour stage buffers both pins from the
first pin's net. The split now moves all of a cell's pins on a net
together, and the detour stage stops with a message if an SRAM's BIST
clock pins are on two nets. R23 was then started again from an empty build
folder at commit 8ecbc72.

1.4 Design repair at global route
---------------------------------

The start at 8ecbc72 then stopped in the global-route stage:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_stat_store/u_solver/g_register\[0\].u_gate/u_cell/SCE' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net net37497
   Error: global_route.tcl, 42 RSZ-3006

Design repair tried to buffer a net into the scan enable of a clock gate,
which the stage holds. The ECO stage already held the nets into the clock
gates for its design repair (R15); the global-route stage now does the same
with the same procedures (``flow/hold_nets.tcl``) and releases the nets
before the stage is written. The same stage logs 12 detour buffers whose
output net has only one pin (RSZ-0104), as R22 did; they drive nothing and
are listed here, not removed.

2 Run R23 by stage
==================

The start at 8ecbc72 began at 06:50 UTC; the stages to detailed routing
took 1 hour 22 minutes of stage time (synthesis 87 s, global placement
264 s, detailed placement 113 s, tree 929 s, detour 585 s, global route
915 s with the second start, detailed route 2,353 s).

.. table:: Run R23 by stage, flow's own timing at the slow corner

   ================  ==========================  ====================================================
   Stage             clk_core WNS, endpoints      Note
   ================  ==========================  ====================================================
   Placement         -0.736 ns, 29                ideal clocks; clk_conv -0.546 ns (8); restitch 3,112 to 126 branch hops
   Tree              -1.036 ns, 24                a 40-buffer rebuffer chain in the solver, removed by the detour stage; 24 split nets; repair inserted 103 buffers for 121 hold endpoints
   Detour            n/a                          99 chained rebuffers removed; 715 nets, 1,808 detour buffers (R22 1,786)
   Global route      -1.066 ns, 207               no overflowing gcell; clk_conv -0.809 ns (36); R22 -1.481 ns (373)
   Detailed route    n/a                          no violation
   ECO, extracted    -1.943 ns                    before repair; hold -0.051 ns; 30 slew and 23 load violations
   ================  ==========================  ====================================================

The return link did what it was meant to on the decoder: on the
global-route database (placement parasitics, func mode, slow corner)
``rsp_ready`` reaches 5 endpoints (R22: 99), the worst of them the skid
register's clock gate at -0.384 ns and ``rsp_last`` at -0.36 ns. But the
net itself still runs through ten buffers (``input38577`` and
``detour_187`` to ``detour_195``, 1.93 ns), since the placer put the
return registers with the rest of ``u_command``, far from the west pins,
and the clock gate's check sees the gate's early clock (2.19 ns against
the registers' 3.02 ns). The next fix is physical: a region for the return
registers beside the ``rsp_*`` pins, so that the long wires move to the
register-to-register side (``push_data``), and plain enable registers
instead of the two clock gates there.

At the extracted routed database the worst paths were elsewhere: a STAT1
read register through six detour buffers (2.2 ns) into the merge adder
(``merge_save_sum[28]``, -1.943 ns), the solver's ``block_data`` into
``u_capture_reader/state`` (-1.84 ns), and in clk_conv ``orx_sel`` into
``tx_a_din`` (-1.24 ns). R22 started its ECO stage from -2.190 ns.

3 ECO stage: router crash
=========================

The ECO stage's round 0 repaired the design rules and setup (3,152 cells
new, resized or moved, 6,168 nets to route again, 802 decap cells cleared)
and then crashed in the detailed router's pin access:

.. code-block:: text

   eco round 0: 3152 cells new, resized or moved, 6168 nets routed again
   Signal 11 received
    3# drt::FlexGCWorker::Impl::initDesign(drt::frDesign const*, bool) in /usr/local/bin/openroad.bin
    4# drt::FlexGCWorker::Impl::initPA0(drt::frDesign const*) in /usr/local/bin/openroad.bin
    5# drt::FlexPA::genPatternsGC(...)
    8# drt::FlexPA::genInstRowPattern(...)
   make: *** [Makefile:117: build/hakeon_iqc/12_eco.odb] Error 139

``make signoff`` was started once more on the same build folder at 09:44
UTC, at 8 threads: it crashed at the same point with the same stack, so
the crash repeats on this database. The ECO stage run by hand on the same
build folder at 6 threads (10:28 UTC) crashed at the same point too
(``eco round 0: 3152 cells new, resized or moved, 6168 nets routed again``,
then signal 11), so it does not hang on the thread count.

The ECO stage routes the fence step and then each round in one OpenROAD
session, with instances destroyed and created in between (decap cleared
beside new cells, rebuffer chains removed). R22 did the same and did not
crash, so the cause may be state that the router keeps from its first
call in the session, or something in R23's data; it was not found. A trial
with an uncommitted change to ``flow/eco.tcl``, starting the rounds from
``12_eco_fenced`` in a fresh session, did not reach the router: the round
removed six rebuffer chains (79 buffers, of 4 to 20 each, in the aligner,
``u_tx_stats`` and the solver's ``read_index_b``) and then stopped on six
loaded nets without parasitics, the nets of those chains' drivers, with
598 SPEF names not found (STA-1648 and STA-1650). That change was not
committed. Both remain to be found before the next full run.

4 Next steps
============

- ECO stage: find why the router crashes in round 0 on R23's database, and
  why a fresh session from ``12_eco_fenced`` reads parasitics that do not
  match its design after the chain removal.
- ``rsp_ready``: a region for the return registers beside the ``rsp_*``
  pins, and plain enable registers in place of their two clock gates.
- The routed timing's worst paths: STAT1 read data through six detour
  buffers into the merge adder, the solver's ``block_data`` into
  ``u_capture_reader/state``, and ``orx_sel`` into ``tx_a_din`` in clk_conv.
- The shaped fill, the one-pass clock split and its pin grouping have not
  yet reached a finished run, so the north-east Metal2 window, port skew
  and clock slew have no figure after R22.
- One ``make signoff`` from an empty build folder at one commit.
