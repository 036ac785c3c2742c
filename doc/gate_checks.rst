..  ==========================================================================
..  gate_checks.rst    Scan shift and reset checks on the gate netlist
..  ==========================================================================

=================
Gate-level checks
=================

Two simulations of the gate netlist run after sign-off on the final netlist
(``build/hakeon_iqc/final.v``), which is written from the routed database.
Both use Icarus Verilog with the kit's standard-cell models, the SRAM models
of the testbench and no timing. Icarus 13 or later is needed, because version
12 leaves the delayed signals of the kit's timing checks undriven. Every flop
output is delayed by 0.1 ns in a wrapper, because zero-delay flops behind
clock buffers of different depth would race. Each script takes the netlist as
an argument, prints one line for each item checked and a verdict line, and
exits nonzero on a failure, a missing tool or file, a time-out or a result it
cannot read. ``scripts/break_netlist.py`` writes a broken copy of a netlist on
which each check must fail.

1 Scan shift
============

``scripts/scan_shift.sh NETLIST CHAINS`` shifts a pattern through all eight
chains in the shift mode (``test_mode`` and ``scan_en`` high, both reset pins
high). The chain file is the one the scan stage writes, with one line for each
flop that gives its chain and instance. Chains 0 and 1 are clocked by
``clk_conv`` and chains 2 to 7 by ``clk_core``, both at the 40 ns shift
period, with rising edges half a period apart so that a flop on the wrong
clock shortens its chain. Each chain takes a pattern of its own, with runs of
eight ones and eight zeros, alternating bits and a pseudo-random tail, for its
length plus at least 320 cycles. A chain passes when its pattern leaves
``scan_out`` exactly as many cycles later as the chain file lists flops, with
no X or Z in any bit checked. The shift length is measured over every possible
delay, so a short or long chain is reported with its length. Capture and the
timing of the shift path are not covered. Every flop of the design is
rising-edge, and a falling-edge flop would show here as a chain one flop
short. The broken copy swaps the scan inputs of two flops a third of the way
apart in chain 3.

2 Reset
=======

``scripts/reset_xsim.sh NETLIST`` runs a four-state simulation in the func
mode (``test_mode`` and ``scan_en`` low) in which no flop is initialized. The
inputs are idle, with ``rsp_ready`` high and every other data and strobe input
low. Both reset pins are held low for 64 cycles of ``clk_conv`` with both
clocks running at speed and are then released together, and the run goes on
for 512 cycles of ``clk_core``. The control outputs below are sampled at every
falling edge of their clock from 80 ns, when both resets have passed their
synchronizers, to the end of the run.

.. table:: Control outputs checked for X and Z

   ==============  ==========  ========================================
   Output          Clock       Function
   ==============  ==========  ========================================
   ``dac0_valid``  clk_conv    chain 0 output strobe
   ``dac1_valid``  clk_conv    chain 1 output strobe
   ``orx_sel``     clk_conv    chain observed by the loopback receiver
   ``cmd_ready``   clk_core    command word accepted
   ``rsp_valid``   clk_core    return word valid
   ``rsp_last``    clk_core    last word of a return packet
   ``mbist_done``  clk_core    memory BIST finished
   ``mbist_fail``  clk_core    memory BIST found a fault
   ==============  ==========  ========================================

The check passes when none of them is ever X or Z. The data outputs
(``dac<c>_i``, ``dac<c>_q``, ``rsp_data``) are qualified by their strobes and
may come from registers without reset, and ``scan_out`` shows the last flop of
a chain, so they are not checked. The SRAM models power up with random
contents rather than X, so an unknown read from a macro is not detected, and
neither are one reset alone or traffic after the release. The broken copy ties
inactive the reset of every flop in the fan-in cone of ``mbist_done``.
