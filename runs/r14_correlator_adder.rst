..  ==========================================================================
..  r14_correlator_adder.rst    Correlator accumulator adder after synthesis
..  ==========================================================================

===============================================
Correlator accumulator adder after synthesis
===============================================

1. Design
=========

Each accumulator in ``iqc_correlator`` (``even_sum``, ``gain_sum``,
``odd_sum``) adds one product per cycle. ``accumulate_pair`` and
``accumulate`` compress the accumulator and the registered sum and carry
words to two rows with ``compress_rows``, then add those two rows with one
``+``. ``even_held`` and ``odd_held`` take the same adder output when
pass B starts. In R14 the worst setup path of the routed block
(-0.315 ns at the slow corner, 7.27 ns period) runs from
``product_sum_low[2][2]`` to ``even_held[1][26]`` through 44 cells, most
of them a chain of ``sg13g2_nand2``/``nand3``.

2. Cause
========

The ``+`` is mapped as intended. After coarse synthesis the correlator
holds six 34-bit ``$alu`` cells (four from line 221, two from line 234)
and no ``$macc``, so ``wreduce``, ``alumacc`` and the way
``compress_rows`` is written are not the cause:

.. code-block:: text

   attribute \src "src/rtl/iqc_correlator.sv:221.26-221.80"
   cell $alu $auto$alumacc.cc:548:replace_alu$19445
   parameter \A_WIDTH 34   parameter \B_WIDTH 34   parameter \Y_WIDTH 34

The ``techmap`` of the fine stage loads
``platforms/common/lcu_kogge_stone.v`` (R14 log, step 7.4.2). In a
probe that repeats these steps on the correlator alone (section 6), the
longest path right after it is 25 generic gates, in the product trees of
edge 11, not in the accumulators.

The chain is made by the generic ``abc`` that Yosys's ``synth`` runs at
the end of its fine stage (R14 log, step 7.6, module
``iqc_correlator`` at 7.6.74), ahead of ORFS's own Liberty mapping. It
runs the default script with no delay target:

.. code-block:: text

   ABC: + &dch -f
   ABC: + &nf

After it, the longest path of the correlator is 43 gates and runs through
the accumulator adder:

.. code-block:: text

   Longest topological path in iqc_correlator$...u_correlator (length=43):
       0: \even_sum [37]
       ...
      43: \even_held[0] [32]

The likely mechanism is area recovery in ``&nf``, which without a target
relaxes every path towards the module's worst (the Booth trees) and
folds the prefix network into a carry chain. This was not traced inside
ABC. The Liberty
mapping with ``abc_area.script`` (``strash; dch; map -B 0.9``) then
starts from that chain and keeps it. Its script has no ``{D}``, so
``ABC_CLOCK_PERIOD_IN_PS`` (``-D 7272``) does not reach the mapper, which
the ``period5`` variant confirms. In the R14 netlist the worst
``even_held`` path from the product registers holds 39 cells. The routed
path of R14 ends on another bit and holds 44, with the buffers that
repair added.

3. Variants
===========

Every variant is a full ORFS synthesis of the R14 sources (the RTL and
``flow/config.mk`` equal ``/work/main``), with one override on the make
line. The baseline reproduces the R14 correlator exactly, apart from the
``src`` attributes. The correlator is cut from ``1_2_yosys.v`` with its
clock gate and any wrapped operator modules. Cells and area come from
Yosys ``stat -liberty`` on the slow Liberty file. Timing is OpenSTA on
the synthesized netlist with an ideal 7.2727 ns clock, pin loads only and
no wires. Depth counts the cells between the launching flop and the
``D`` pin of ``even_held``, on the worst path that starts at
``product_sum_low``, ``product_carry`` or ``even_sum``.

The following table gives the correlator alone and the whole block.

===============================  =====  ======  =====  =======  =====  ==========  =====
Variant                          Cells  Area    Depth  Arrival  Block  Block area  Synth
                                        (um2)          (ns)     cells  (um2)       (s)
===============================  =====  ======  =====  =======  =====  ==========  =====
R14 (``synth.v``)                13049  161471  39     4.164    \-     \-          \-
Baseline                         13049  161471  39     4.164    83310  2284832     101
``ABC_CLOCK_PERIOD_IN_PS=5000``  13049  161471  39     4.164    83310  2284832     110
``ABC_AREA=0``                   13770  179609  24     4.094    90682  2428629     219
``SYNTH_ARGS=-noabc``            14324  173994  27     3.154    92531  2367906     102
Wrapped, ``KOGGE_STONE``         12439  172028  16     3.767    89209  2459435     327
===============================  =====  ======  =====  =======  =====  ==========  =====

``SYNTH_ARGS=-noabc`` skips only the generic ``abc``, so the Kogge-Stone
structure reaches the Liberty mapping. The ``even_held`` path drops from
39 to 27 cells and by 1.0 ns at synthesis, for 9.8% more cells and 7.8%
more area in the correlator (3.6% more area in the block).

``ABC_AREA=0`` shortens the path in cells but not in time, and costs 11%
more area in the correlator. This matches the kit note that the speed
script gives slow logic on SG13G2.

With ``SYNTH_WRAPPED_OPERATORS=1`` each ``$alu`` with at least 10 input
and 14 output bits
becomes a module of its own (``ALU_34_0_34_0_34_unused_CO_X_KOGGE_STONE``)
that no generic ``abc`` restructures, and the adder keeps 9 levels. The
whole block is then mapped by ``abc_new`` with
``abc_speed_gia_only.script``, which inserts no buffers. High-fanout
controls such as ``pass_b_started`` are left unbuffered and read up to
10 ns in the same STA, so the flow's later repair must fix them, and the
block area rises by 7.6%.

``SYNTH_ARGS=-noabc`` is the setting to try in the next run. It keeps
the mapping that the kit notes favour and gains 1.0 ns on a path that
missed by 0.315 ns, but the gain must be confirmed after routing, because
it also adds 11% more cells across the block.

4. RTL alternative
==================

The carry-propagate adder can leave the accumulation loop. Each
accumulator is kept as a sum word and a carry word of ``ACC_BITS``. One
cycle then compresses seven rows (two accumulator words, two products as
sum and carry, and the negation constant) to two rows with
``compress_rows``, which is four full-adder levels and no carry chain.
All of this is modulo 2 to the power ``ACC_BITS``, so truncating the two
words loses nothing. The held sums take both words at ``pass_switch``.
Every sum word is then resolved outside the loop, either by one shared
34-bit adder behind the ``corr_sum_sel`` multiplexer or into the present
registers over the cycles after the block ends, where the adder has a
whole cycle.

This adds up to ten 34-bit words (340 flops, about 17000 um2 before scan)
and takes all six adders out of the loop. The values of words 15 to 24
stay the same, but a resolving stage makes them valid one cycle or more
later, and a shared adder puts a carry chain on the read path instead.
``tests/unit/align/tb_align.sv`` reads them through ``corr_sum_sel``
once a block ends, as do the ``workload``, ``phase``, ``signal`` and
``vectors`` tests of ``tb/hakeon_iqc_tb.sv`` through the statistics
store, so the latency from the last product to the first read must be
checked against the store's ``blk_valid`` handshake. The
model needs no change.

5. Not checked
==============

The following were not run or not measured:

* No variant was placed or routed, so the -0.315 ns of R14 is not shown
  to close. The arrivals above have no wire load and are much lower than
  the routed ones.
* Paths outside the correlator were not timed for any variant, and
  ``-noabc`` changes the mapping of every module.
* The wrapped-operator netlist was not read by ``flow/floorplan.tcl``,
  and its unbuffered nets were not repaired.
* ``SYNTH_WRAPPED_OPERATORS=1`` with the default ``HAN_CARLSON`` adder
  was stopped unfinished after 10 minutes, at the end of the time box.
* The RTL alternative was not written or simulated.
* Equivalence of the variant netlists with R14 was not proved.

6. Reproduction
===============

Each variant is the flow's synthesis of the R14 sources with one setting
added on the make line (for example ``make synth SYNTH_ARGS=-noabc``) in a
build folder of its own, at one thread. The measuring scripts (OpenSTA on
the synthesized netlist and a Yosys probe of the longest paths after
``techmap`` and after the generic ``abc``) were study scripts and are not
in the repository.
