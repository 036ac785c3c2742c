..  ==========================================================================
..  spec_floorplan.rst    Hakeon-IQC floorplan
..  ==========================================================================

6 Floorplan
===========

The block is one rectangle at 1.6:1 with its wide side horizontal. Eight
capture macros stand in two columns on the south edge, the six statistics and
coefficient macros hang from the north edge, and the logic fills the channels
between them and the middle band. A keep-out for the converter-clock PLL takes
the northeast corner. The floorplan is built by the flow's own scripts from
the synthesized netlist, and the figures below are those of the current
netlist.

6.1 Die size
------------

The block was planned at about 80,000 standard cells, the count of the first
synthesis at four parallel lags. The library has no full-adder cell, so each
partial-product bit of the correlator, aligner and solver multipliers maps to
about three cells, which is 2.5 times the first estimate of 32,000. The size
limit of 160,000 cells is twice the planned count, because synthesis settings
alone move the count by half.

The die was sized once, so that the starting utilization, the synthesized
standard-cell area plus the macro area over the core area less the keep-out,
was 53%, and the outline was then frozen with the RTL. The cell area is
counted after the buffers that ABC inserts are removed and before scan flops
and tie cells are added. The core starts on the first site and row boundary
10 um in from the die edge, and the same margin is kept at the top and east.
With the width fixed at 1.6 times the height, the condition is a quadratic in
the die height, which gave 435 rows of 3.78 um. The floorplan script now
builds the frozen outline of 2,667.17 x 1,666.98 um from the flow settings,
checks it against the site and row grid, and only reports the starting
utilization of each new netlist, so that the supply taps of the sign-off
configuration stay on the die's TopMetal2 straps.

The sizing that froze the outline, from the netlist of run R05 after ABC's
buffers are removed, is given below.

.. table:: Die sizing

   ================================  ===================
   Item                              Value
   ================================  ===================
   Standard cells at synthesis       73,648
   Standard-cell area                1,040,295 um2
   Macro area (14 SRAMs)             1,152,510 um2
   Die                               2,667.17 x 1,666.98 um
   Core                              2,646.72 x 1,644.30 um
   Core origin                       (10.08, 11.34) um
   Rows                              435
   Keep-out                          533.57 x 419.58 um
   Core area less keep-out           4,138,411 um2
   Starting utilization              52.99 %
   ================================  ===================

The cell area is 1.7 times the 600,000 um2 of the first estimate, so the die
is larger than the 2,360 x 1,475 um that the estimate gave. The macro
arrangement below does not depend on the die size.

6.2 Keep-out
------------

The keep-out covers one fifth of the die width and one quarter of its height
at the northeast corner. Its west and south edges are moved outward to the
next site and row boundary, so that no partial row is left beside it. It holds
a hard placement blockage and a routing blockage on every routing and cut
layer. Rows are cut back to its west edge, and every power strap that would
enter it is cut at its edge, so it contains no cell and no metal.

6.3 Macros
----------

Every SRAM has all its signal pins on the bottom edge in R0. An SRAM in MX
therefore has its pins on the top edge. Macros are placed in facing pairs, so
that each pin row faces a logic channel of 100 um between the two macros of a
pair. A halo of 10 um is cut from the rows around each macro, which leaves
80 um of rows in every channel. Back-to-back edges without pins are 20 um
apart. Macro corners lie on the site and row grid of the core, and a macro
stacked from the south edge is rounded up to the next row so that no channel
narrows.

The capture columns are stacked from the south edge of the core. The
transmit column is flush with the west edge of the core, and the loopback
column stands 80 um in from the east die edge, where the loopback input
registers are placed. The statistics and coefficient macros form two rows
under the north edge, west of the keep-out, 120 um apart within a row and
120 um in from the west edge of the core.

The placement of each macro is listed below with the lower-left corner of its
outline.

.. table:: Macro placement

   ======  ================================  ======  ==========  ==========
   Macro   Instance                          Orient  x (um)      y (um)
   ======  ================================  ======  ==========  ==========
   TX0L    u_sram_tx0l/u_macro               MX         10.080      11.340
   TX0H    u_sram_tx0h/u_macro               R0         10.080     249.480
   TX1L    u_sram_tx1l/u_macro               MX         10.080     408.240
   TX1H    u_sram_tx1h/u_macro               R0         10.080     646.380
   LB0L    u_sram_lb0l/u_macro               MX       1884.000      11.340
   LB0H    u_sram_lb0h/u_macro               R0       1884.000     249.480
   LB1L    u_sram_lb1l/u_macro               MX       1884.000     408.240
   LB1H    u_sram_lb1h/u_macro               R0       1884.000     646.380
   STAT0   u_stat_store/g_macro[0].u_sram    R0        130.080    1534.680
   STAT1   u_stat_store/g_macro[1].u_sram    R0        846.240    1534.680
   COEF0   u_sram_coef0/u_macro              R0       1562.880    1534.680
   STAT2   u_stat_store/g_macro[2].u_sram    MX        130.080    1315.440
   STAT3   u_stat_store/g_macro[3].u_sram    MX        846.240    1315.440
   COEF1   u_sram_coef1/u_macro              MX       1562.880    1315.440
   ======  ================================  ======  ==========  ==========

The capture columns end at 783.35 um and the inner north row starts at
1,315.44 um, so the middle band for the pre-correctors, the command block and
the MBIST controller is 532 um high. The centre of the south half, between the
two columns, is 1,171 um wide.

6.4 Pins
--------

Signal pins are on Metal3 on the west and east edges and on Metal2 on the
south edge. No pin is placed on the north edge or beside the keep-out. Each
group of ports is held to an interval of its edge, as listed below.

.. table:: Pin edges

   ======  ======================  ==============================================  =====
   Edge    Interval (um)           Ports                                           Count
   ======  ======================  ==============================================  =====
   West    793.35 to 1,305.44      ``bb0_*``, ``bb1_*``, ``cmd_*``, ``rsp_*``,     138
                                   ``clk_core``, ``rst_core_n``
   East    21.34 to 783.35         ``orx_i``, ``orx_q``, ``orx_valid``             25
   East    793.35 to 1,217.40      ``dac0_*``, ``dac1_*``, ``orx_sel``,            60
                                   ``rst_conv_n``
   East    1,232.28                ``clk_conv``                                    1
   South   722.91 to 1,874.00      ``scan_*``, ``test_mode``, ``mbist_*``          21
   ======  ======================  ==============================================  =====

The west interval is the middle band between the transmit column and the
north rows. On the east edge the loopback inputs face the loopback column, and
the DAC outputs leave from the middle band. ``clk_conv`` enters 15 um below
the keep-out, next to the PLL that will occupy it. The south interval lies
between the two capture columns.

6.5 Power grid
--------------

The grid carries ``VDD`` and ``VSS``. Metal1 rails follow the rows and are
joined to vertical TopMetal1 straps by stacked vias. Horizontal TopMetal2
straps cross the TopMetal1 straps. Over each SRAM, horizontal Metal5 straps
cross the macro's ``VDD!``, ``VDDARRAY!`` and ``VSS!`` stripes on Metal4 and
join the TopMetal1 straps above. Signals route on Metal2 to Metal5, so Metal5
is shared between signals and the SRAM straps.

The straps are listed below. The pitch is that between two straps of one
net, and the straps of the other net lie halfway between them.

.. table:: Power straps

   ==========  ===========  ==========  ==========  ===========  ========
   Layer       Direction    Width (um)  Pitch (um)  Offset (um)  Extent
   ==========  ===========  ==========  ==========  ===========  ========
   Metal1      horizontal   0.44        3.78        rows         core
   Metal5      horizontal   2.0         20.0        4.0          SRAMs
   TopMetal1   vertical     4.0         75.6        20.0         die
   TopMetal2   horizontal   6.0         75.6        20.0         core
   ==========  ===========  ==========  ==========  ===========  ========

Each rail is fed from the chip's TopMetal2 ring at five taps, three on the
south edge and two on the north edge west of the keep-out. A tap is a
TopMetal2 block pin of 6 x 6 um over the end of a TopMetal1 strap of its net,
joined to it by the same via array as a strap crossing. These taps are the
only pins of the supply nets and the only sources in IR analysis. The south
taps sit near one sixth, one half and five sixths of the die width, and the
north taps near one quarter and three quarters of the width west of the
keep-out.

.. table:: Supply taps

   ======  =====  ====================================
   Net     Edge   Tap centres, x (um)
   ======  =====  ====================================
   VDD     south  445.88, 1,353.08, 2,184.68
   VDD     north  521.48, 1,579.88
   VSS     south  408.08, 1,315.28, 2,222.48
   VSS     north  559.28, 1,617.68
   ======  =====  ====================================

6.6 Scan chains
---------------

Every flip-flop except the spares is replaced by its scan twin
(``sg13g2_sdfrbpq_1`` for ``sg13g2_dfrbpq_1``) before the power grid is
built, and its SCE pin is joined to ``scan_en``. After a first placement the
flops of each clock domain are cut into vertical strips of equal count, one a
chain, and each strip is walked in bands of 40 um, alternately west and east.
No chain mixes domains. A chain that would end on the first stage of a
synchronizer ends on the nearest earlier flop instead. The tie cell on each
``scan_out`` bit is replaced by a buffer from the last flop of its chain.

That first placement spreads no cells, so after legalization each chain is
stitched again with the same flops and the same last flop. The flops behind
one clock gate, or on the free tree, follow each other, walked in the same
bands from the band and end nearest the chain's present end. Each chain
starts at its ``scan_in`` port and goes on to the branch with the flop
nearest its last flop. Before run R21 the branches followed in order of
their mean x, and in run R20 chains 3 and 4 began 1.7 mm from their ports,
so their port paths missed setup by 0.088 ns in the func mode. On R20's
legal placement the new order brings every chain's first flop within
725 um of its port, except chain 7 (1,139 um, which has no flop nearer),
and shortens chains 1 to 7 by 0.2% to 14% (chain 0 grows by 1.3%). A shift hop
between two branches of the tree pays the 5% derates on both clock paths
from the root in hold, and R11's tree stage put 881 of its hold buffers on
scan inputs. On R11's scan database with every channel closed, the hops
between branches fell from 3,218 to 115, and every chain still shifted on
the netlist.

The chains of run R05 are listed below.

.. table:: Scan chains

   =====  ========  =====
   Chain  Clock     Flops
   =====  ========  =====
   0      clk_conv    876
   1      clk_conv    877
   2      clk_core  1,201
   3      clk_core  1,202
   4      clk_core  1,201
   5      clk_core  1,202
   6      clk_core  1,201
   7      clk_core  1,202
   =====  ========  =====

6.7 Placement
-------------

Global placement is timing driven and routability driven, at a target density
of 0.55, which the placer raises to a uniform 0.62 because the closed channels
leave it 2.32 mm2 of white space. Its routability passes inflate congested
cells with a ratio coefficient of 5 and up to 8 times, since at the placer's
defaults the carry-save netlist left 142 gcells overflowing in the solver
area (run R20). Its timing-driven passes keep the gate sizing and buffering that they
find, and the electrical repair after placement then buffers every net beyond
a fanout of 8. After legalization, setup is repaired in the func mode with a
margin of 0.1 ns, and the cells are legalized again. Global routing will
reduce the capacity of Metal2 by 65%, Metal3 by 50%, and Metal4 and Metal5 by
15%. These reductions are kept out of placement, where they make the placer
inflate cells until the core is packed. Routing tracks on Metal1 to Metal5
have a pitch of 0.48 um in x and 0.42 um in y, which matches the cell pin
grid.

The logic that serves one SRAM channel is held in that channel by an
exclusive fence. A channel is the gap between a macro whose pins face up and
the nearest macro above it whose pins face down, within twice the channel
width. The members of a channel are found from the netlist, as listed below.

.. table:: Channel members

   ===================  ===============================================================
   Member               Found as
   ===================  ===============================================================
   SRAM wrapper         every cell under the macro's parent instance, read register included
   BIST collar          the ``u_collar_*`` instance that reads the macro's data or its read register
   BIST stage           a ``u_bist_stage*`` instance whose loads all stand at one channel
   SRAM input buffer    the buffer beside each macro on a net into several macros
   ===================  ===============================================================

Three input ports drive clock gates and registers in logic that global
placement puts in the middle of the block, about a millimetre from their
west pins, and their input budgets leave no time for that wire (run R23's
global route: ``rsp_ready`` -0.384 ns at the command block's skid gate,
``bb0_valid`` and ``bb1_valid`` -0.81 and -0.69 ns at the pre-correctors'
sample gates, each through ten detour buffers). The cone of each of these
ports, through nets of up to 8 loads and up to and including the first
registers and clock gates (11 to 15 cells), gets an exclusive fence 24 um
wide against the west edge beside its pin, as high as the cells need at a
density of 0.4 and at least 4 rows. The registers' other inputs and their
outputs then cross the block within a full clock cycle instead.
The flow names these ports in its fence list (``PORT_FENCE_PORTS``), and
release 1.0 leaves that list empty: with the fences, runs R24 and R25
overflowed ten gcells in the solver's area at global routing and their
global-route stage stopped in antenna repair (GRT-0232), so the release
is built without port fences and its three port paths are timed as
placed (run records R24 to R26).

The fence of a channel is two bands of whole rows, one along each pin edge,
over the width that both macros share. A band holds the cell area of its own
macro's members and half that of the members that serve the whole channel,
at a density of 0.4, and at least 2 rows. At least 2 rows must stay free
between the bands, so that the middle of the channel remains open to repair
and clock buffers, which belong to no fence. The fences are made after
global placement, because the placer does not converge with bands this
thin.

The north channels open onto the core only through the gaps between the
macros of a row and at their east end, since Metal4 is blocked over the
SRAMs and Metal5 runs across them. With gaps of 40 um, runs R09 and R10
overflowed there in global routing (7,065 gcells in R10), so the gaps are
120 um, which triples their vertical tracks, and the rows start 120 um in
from the west core edge, which gives the west channel a second exit.

The global placer also put foreign logic into the channels: the solver into
the north channels (R09, R10) and, once those were closed, the aligner and
the coarse search into the south channels (run R11, 8,831 gcells over).
Every channel is therefore covered by a soft placement blockage during
global placement, which is removed before legalization. So is the whole
band of the north rows, with its gaps and the strip west of it, into which
the solver's register file moved once the channels were closed (run R12,
1,264 gcells over). The members are
then outside their channel, mostly at its open end, so each is given a
place along its band from what it connects to: the mean x of the channel's
macro pins on its nets, or else of its members that already have a place,
in four passes, with nets of more than 64 pins left out. Each member goes
into the band of the macro that it serves, and a stage that serves the
whole channel into the nearest band. At a density of 0.55 the bands could
not be legalized (LB0 and LB1), and at 0.7 those of the COEF channel. A
collar or stage that cannot be matched to one channel is reported and left
free.

A net that drives inputs of several SRAMs gets an ``sg13g2_buf_4`` beside
each macro for every 8 of its pins there, the library's fanout limit, just
outside the halo on the pin edge, and those pins move to it. The net from the first driver then carries only buffer
inputs and is repaired as a normal net, while each SRAM pin, which allows
0.6 ns of slew, hangs on a net of a few microns. Clock pins and nets driven
by tie cells are left out. These buffers are marked dont_touch, so that no
later repair removes them on a straight-line estimate of the shared net.

6.8 Spare groups
----------------

Spare cells stand in groups on a grid of 14 columns and 8 rows over the die,
190.5 um by 208.4 um apart, so that every cell lies within 150 um of a
group. A grid point inside a macro or the keep-out moves to the nearest
point 12 um outside it. Each group holds the cells listed below, with every
input tied low and every output open. A group has four ``sg13g2_tielo``
cells, because a tie cell drives at most 8 inputs. After legalization, a cell
farther than 140 um from every group, in a channel or at the die edge, gets a
group of its own beside it, until none is left. The
gates are marked dont_touch. The flops are not, because the tree builder
stops on a dont_touch flop, and they stay outside the scan chains.

.. table:: Spare group

   ==================  =====  ===========
   Cell                Count  Area (um2)
   ==================  =====  ===========
   ``sg13g2_nand2_2``  1      10.89
   ``sg13g2_nor2_2``   1      10.89
   ``sg13g2_inv_4``    1      10.89
   ``sg13g2_buf_4``    1      14.52
   ``sg13g2_mux2_1``   1      18.14
   ``sg13g2_a21oi_2``  1      14.52
   ``sg13g2_xor2_1``   1      14.52
   ``sg13g2_and2_2``   1      10.89
   ``sg13g2_o21ai_1``  1      9.07
   ``sg13g2_dfrbp_1``  2      105.24
   ``sg13g2_tielo``    4      29.03
   Group                      248.60
   ==================  =====  ===========

The 112 groups of the grid take 27,843 um2, about 2% of the standard-cell
area.

6.9 Clock trees
---------------

Each clock gets its own tree under the library's fanout limit of 8: leaf
clusters of at most 8 sinks within 60 um, buffers every 200 um along the
trunk, ``sg13g2_buf_4`` to ``sg13g2_buf_16`` and ``sg13g2_buf_16`` at the
root. The clock gates' own trees are built below them. The tree builder
estimates clock wires with Metal4's resistance and capacitance, and global
routing keeps clock nets on Metal3 to Metal5.

Metal4 is blocked over an SRAM and Metal5 runs east to west, so a clock wire
cannot cross a row of SRAMs. It detours through a gap between macros, which
the tree builder's estimate does not see. In run R06 the 433 registers of the
north channel, between the statistics and coefficient rows, were clocked
1 ns after the rest. Before the tree is built, every channel between two
stacked rows (at most 150 um apart) is therefore given entries: the middle
of each gap in the row nearer the die centre, and each end of the channel
that opens onto free core. For every clock net, the sinks inside a channel
are moved behind an ``sg13g2_buf_16`` at the nearest entry, and the tree
builder makes a tree inside the channel below it. Tree points inside a
channel are only used for sinks in the same channel.

The tree builder balances gated trees against the free tree with chains of
delay buffers. After the tree, each clock gate's clock pin is moved to the
tree buffer whose arrival brings the mean arrival of the gate's registers to
that of the free registers, in three rounds. Gates within 0.08 ns are left
in place, and a buffer that already drives 8 pins takes no more.

Every SRAM clock pin is clocked about 0.7 ns ahead of its neighbouring
registers, because the SRAM inputs need up to 0.85 ns of hold against their
clock. The SRAMs' ``A_CLK`` and ``B_CLK`` pins are taken off their nets
before the tree is built. Each is then driven by its own ``sg13g2_buf_8``,
beside the macro or at the channel's nearest entry where the pin faces a
channel. The buffer is fed from the tree buffer whose arrival comes nearest
the mean late arrival of the 32 or more registers within 250 um of the pin,
less 0.7 ns. The choice is repeated up to four times with the measured miss.
The BIST clock pins hang on the trees of the BIST clock gates, whose own
clock pins are moved up the core tree by the time that their pins stand
behind the same target.

The clock budget below is the target of the tree. It is measured on the
routed layout with extracted parasitics at the slow and fast corners by
``scripts/clock_report.tcl``, which fails where a limit is broken. The tree
of this section does not meet it yet (section 6.9.1). The
insertion delay limit follows from the 5% early and late derates, which
cost 10% of the latency that launch and capture do not share, so a 2 ns
tree costs at most 0.2 ns of the core period. Port budgets count from the
mean arrival at the registers, and sign-off holds the registers on port
paths to 0.5 ns from that mean. Every register but those of the useful-skew
step below is held to 0.4 ns, which leaves 0.1 ns for routing and repair. At the fast corner the insertion and
skew limits are the same, and the SRAM window is scaled by 0.45, the ratio
of the tree's fast and slow delays in run R08 (1.70 ns against 3.85 ns).

.. table:: Clock budget

   ===============================================  ======================
   Figure                                           Limit
   ===============================================  ======================
   Mean insertion delay, each clock                 at most 2.0 ns
   Register arrival from its clock's mean           at most 0.4 ns
   SRAM clock pin ahead of its registers, slow      0.5 to 0.9 ns
   SRAM clock pin ahead of its registers, fast      0.225 to 0.405 ns
   Slew at every pin of a clock tree                at most 0.15 ns
   ===============================================  ======================

The budget gives the port registers and the converter clock their margin.
In run R08 the worst ``clk_conv`` path, at +0.001 ns, was launched from a
channel tree 0.30 ns after its capture register, and the two clock paths
parted at the root, so the derates applied to both whole latencies.
The tree must therefore bring the channel trees to the free registers'
arrival, and a shallower tree lowers the cost of the derates.

A branch net of the tree builder can reach far from its driver. In run R20
``clknet_6_42__leaf_clk_core_regs`` ran 830 um from its ``sg13g2_buf_16``
to three leaf buffers and a register, at 236 ps of slew in the typical
corner. After the SRAM clock pins are hung, every clock net with a load
over 0.2 ns of slew at the slow corner on the placement estimate, and a
load at least 300 um from its driver, is split once: its loads at least
300 um away and at least half as far as its farthest load move behind an
``sg13g2_buf_16`` halfway between the driver and their centre. Run R22
split near and far loads together for up to three rounds; three buffers
then stacked within 35 um on the way to the STAT1 channel, and its
registers came 0.585 ns after the clock's mean at sign-off.

The aligner's 20 gain-shift registers (``u_capture_reader/u_aligner/shift_k*``)
each take a shift computed from two leading-one searches and a sum, about
7 ns of logic in 35 stages, while the paths out of them and hold into them
have slack to spare (run R38, section 4 of its record). Once the tree is
built, each leaf net that clocks some of them gets an ``sg13g2_dlygate4sd3_1``
and an ``sg13g2_buf_8`` ahead of their clock pins, which delays them by about
0.7 ns at the slow corner and 0.3 ns at the fast one (``flow/useful_skew.tcl``).
The clock report lists their arrival apart from the budget. The step holds
its cells, which ``global_connect`` then leaves untied; the fourth ECO
stage ties their supply pins (section 6.10).

After the tree the SDC is read again with the tree built, so that the port
budgets count from the registers' mean clock arrival. Every clock gate and
clock net is then marked dont_touch, and setup and hold are repaired at the
slow and fast corners together.

6.9.1 Insertion delay
~~~~~~~~~~~~~~~~~~~~~

Run R08's mean ``clk_core`` insertion delay of 3.85 ns came from 141 delay
buffers (``sg13g2_buf_16``, about 0.11 ns each) that the tree builder put in
chains to balance the macro and gated nets against the free register net.
The clock wires themselves were found sound: their extracted resistance is
0.44 ohm/um of routed length plus 20 ohm a via, as the technology LEF gives,
and a few hundred ohms a net. With the builder's balancing turned off
(``-no_insertion_delay``) the free registers' mean fell to 1.89 ns, but the
gated datapath trees of the correlator, aligner and solver (718 to 1,080
registers each) then arrived 0.3 to 1.2 ns after them, and hanging each
gate on buffers of its own near the root left the largest 0.4 ns late. That
method was tried on the tree stage of run R08's placement only and is not
in the flow.

6.10 Routing, decap and fill
----------------------------

Every stage before extraction judges timing on estimated wires. Their
resistance and capacitance are the flow's own (``flow/wire_rc.tcl``), fitted
by ``scripts/wire_rc_fit.py`` (``make wire-rc``) to a routed database and its
slow-corner extraction: each signal net's routed length on each layer and
its via count against its extracted capacitance and resistance, by least
squares. Fitted to run R26's routed block (33,512 nets, 4.39 m of wire),
Metal2 to Metal5 take 0.44 ohm/um and 0.138, 0.184, 0.182 and 0.218 fF/um
at the slow corner's scale, each via 20.1 ohm, and the placement estimate
1.08 ohm/um and 0.206 fF/um (nets over 300 um, vias included). The
platform's figures, a correlation on small designs, give Metal5 0.086 fF/um
and the placement estimate 2.07 ohm/um and 0.173 fF/um; with them R26's
global-route stage ended at -0.16 ns and its extracted routed block read
-1.94 ns, and the ECO stages spent 4.5 hours on the difference. The fit is
taken again when the floorplan or the routing layers change.

Signals route on Metal2 to Metal5. Global routing reduces the capacity of
Metal2 by 65%, Metal3 by 50%, and Metal4 and Metal5 by 15%. From global
routing on, every clock gate and clock net is marked dont_touch, so that
only the clock-tree stage changes the clock network.

The detour stage and the global-routing stage count the gcells that their
last global route leaves over, from the router's congestion report, and stop
above 100, writing their database under another name for study: the detours
are measured on the router's guides, which mean nothing on an overflowing
route, and detailed routing starts only from a route without overflow in
practice. Run R09's congested route left 9,241 gcells over.

A net that must leave a channel often detours round the end of a macro row,
while placement and repair see it as a straight tree across the macro. After
the first global route, each net is traced along the router's guides from its
driver. Where the routed path to a load is at least 300 um and at least 1.5
times the straight distance, the net is buffered along that path: one
``sg13g2_buf_4`` for every 400 um of routed length, at even steps and at
least one, each on the nearest guide point that is not over a macro, its
halo or the keep-out. Every load moves to the last buffer on its own path.
The design is then repaired against the routed wires. Setup repair at this
stage may size and buffer, but not swap pins (see the ECO stage below) or
remove buffers, because it would judge a removal on a straight estimate.
The ECO stage's slow-stage step then runs on global-route parasitics: a
driver on a path below 0.1 ns whose stage takes over 0.35 ns at over
0.3 ns of slew takes the next drive strength of its family, or a buffer
beside it (``grt_stage_N``) where none is stronger, since setup repair's
buffer move leaves a net with one load alone. Antenna violations are repaired with
diodes at a ratio margin of 15%. Diodes may sit on clock nets: for the
antenna repair alone the clock nets are released from dont_touch and held
again after it (the clock gates stay held), since a diode changes no
buffering and run R14's global routing stopped on a held clock net.

Decap (``sg13g2_decap_8`` and ``sg13g2_decap_4``) is placed before detailed
routing, which keeps it clean of the Metal1 rules. The gaps of every row are
first filled with decap. The Activ of every density window is then estimated
from the database (section 6.11), with each decap cell counted as the fillers
that would otherwise close its gap. Where a window comes out below 26%, the
kit's 25% with a margin of one point, every decap cell in it is kept, which
also fills the broken rows round the keep-out. Elsewhere cells are removed
evenly in row order until the decap left there makes up 5% of the
standard-cell area, so the block holds at least that share in all. The stage
prints the estimate of every window without and with the kept decap, and a
warning for any window that stays below 25%. The detailed router then runs up to 64 passes, followed by up to three rounds of
antenna repair and rerouting.

An ECO stage extracts the routed block with the platform's rules, in an
OpenROAD session of its own because extraction drops the router's patches
from the database it reads. The cut layers get the technology LEF's via
resistances back before extraction, since the platform's RC settings leave a
tenth of them in the database. The rules are nominal, so the capacitance is
scaled by 1.12 for the slow corner and by 0.88 for the fast corner, and each
corner reads its own SPEF. Each SPEF must annotate every loaded net, or the
stage stops. Before any parasitics are read, every load inside a channel
fence that hangs behind two or more unfenced buffers from a driver in its
own fence is joined to that driver, every input port whose net reaches
logic other than one buffer or delay cell gets a buffer, and chains of
four or more single-fanout buffers left by earlier setup repair are removed,
because their paths need none of that delay for hold and each costs about
0.11 ns; decap within 8 um
of the new cells is removed, the rest is held in place while the legalizer
runs, and the changed nets are routed again. (The estimator refuses such
edits once extracted parasitics are loaded, EST-0104.) The chains go at
this step, before the session routes anything: removed in the first repair
round, after the step had been routed in the same session, they crashed the
router in its pin access (run R23, three starts). The design rules and then setup and hold are repaired on
the extracted parasitics, where setup repair only sizes cells, since its
buffer move built such chains again, and a pin swap on a load of a held net
takes the pin off that net, which odb refuses (ODB-0372, runs R30 and R32
in the global-route stage, whose setup repair sizes and buffers only). Design repair holds
the nets into the clock gates (it stops with RSZ-3006 when it tries to
buffer in front of a held pin), together with the nets up the buffer and
inverter chain that drives each of them, as a guard against rebuffering
that starts from a free driver above a held net; the third ECO stage holds
them only after its straightening, which takes buffers out by database
edits. Rounds after the first keep 15% slew
and load margins. Design repair judges a net by its own straight estimate,
so the driver of every net that is still over its slew or load limit on the
extracted parasitics then gets the next drive strength of its cell family,
or a buffer beside it where there is none. Decap within a cell's
width and 5 um of every new or resized cell is removed, the rest of the
decap is held in place, the legalizer places new and resized cells and may
move their neighbours, and the nets on every changed or moved cell are
routed again.
Changed nets are estimated from placement, and every other net keeps its
extracted parasitics. A buffered net is seen as a straight tree until it is
routed, so the block is extracted again after each round, and a second round
runs while a miss or violation remains.

A second ECO stage runs the same round on the first stage's database, up
to three more times while setup, hold or a design rule still misses, with
setup repair aimed at +0.05 ns because each round's routing gives back part
of what its repair reports. A third ECO stage then takes out every run of
detour buffers on a path below 0 ns whose stages add up to at least twice
the straight distance from the run's driver to the path's load after it:
the detour stage buffers a net along its global route, and where that route
went round the congested solver area, the buffers keep the detour through
detailed routing. The joined net gets an ``sg13g2_buf_8`` every 400 um on
the straight line from driver to load, moved along the line off the macros,
and each of its loads goes on the nearest stage. A run whose straight line
crosses a macro is left alone, since over the SRAMs Metal5 carries the
macro grid's straps. The removal is done by database edits before the
incremental routing window opens, and every load is connected again inside
it. Up to two ECO rounds follow while a miss remains.

A fourth ECO stage (``flow/eco_signoff.tcl``) reads the extracted SPEF
before the SDC, so that the port budgets are placed on the register
nearest to the clock's mean arrival with the wires counted, as sign-off
places them; the earlier stages read the SDC first and chose the register
by arrivals without wires (run R39: +0.033 ns in the flow, -0.060 ns at
sign-off on ``cmd_data[1]``). It ties the VDD and VSS pins of every cell by
name, held cells included, since ``global_connect`` leaves a dont_touch
cell untied, and stops if any supply pin stays on no net. Every register
leaf clock net with a clock pin over ``CLOCK_SLEW_MAX`` at the slow corner
on the extracted parasitics is split: its loads are halved at the median
along the longer side until each group's bounding box is at most 250 um in
half-perimeter, the group nearest to the driver stays on it, and each other
group gets a clone of the driver on the same input net at the group's
centre, so that the moved loads keep their number of tree stages. The tree
stage's own split does not take such nets, since it moves only loads beyond
``CLOCK_SPLIT_REACH`` of their driver (run R39: three solver register
banks' leaf nets with loads within 270 um on both sides of their driver,
up to 0.337 ns). Branch nets, nets not driven by a buffer and SRAM clock
pins are left alone and reported. The split is legalized, routed and
extracted on its own, and up to two ECO rounds follow while a miss remains.
Filler cells then close the rows, and metal
fill is added by the platform's rules and taken out of the keep-out again
before the GDS is streamed with the kit's cell and SRAM layouts.

6.11 Density and fill
---------------------

The kit's density rules apply to the filled GDS. Activ and Metal1 to Metal5
are judged over the whole die and in every window of 800 x 800 um, and
TopMetal1 and TopMetal2 over the whole die only. The windows step by 400 um
from the southwest die corner, and one more row and column lie flush with
the north and east edges, which gives 24 windows. The keep-out counts as
empty area. The limits are listed below. The specification's limits, 35%
global and 25% in a window, are the kit's minimums.

.. table:: Density limits

   ====================  ============  ============
   Layer                 Global (%)    Window (%)
   ====================  ============  ============
   Activ                 35 to 55      25 to 65
   Metal1 to Metal5      35 to 60      25 to 75
   TopMetal1, TopMetal2  25 to 70      not ruled
   ====================  ============  ============

Activ comes from the cells and from fill. The Activ of a few of the kit's
cell layouts, clipped to the cell outline and given as a share of it, is
listed below.

.. table:: Activ of cell layouts

   =====================================  =========
   Cell                                   Activ (%)
   =====================================  =========
   ``sg13g2_decap_8``                     42.1
   ``sg13g2_decap_4``                     40.8
   ``sg13g2_nand2_1``                     41.8
   ``sg13g2_sdfrbp_1``                    42.0
   ``sg13g2_dfrbp_1``                     38.0
   ``sg13g2_inv_1``                       35.6
   ``sg13g2_fill_8``                      28.8
   ``sg13g2_fill_4``                      26.4
   ``sg13g2_fill_2``                      21.5
   ``sg13g2_fill_1``                      15.7
   ``RM_IHPSG13_2P_256x32_c2_bm_bist``    41.2
   ``RM_IHPSG13_1P_256x48_c2_bm_bist``    36.8
   ``RM_IHPSG13_1P_256x32_c2_bm_bist``    37.1
   =====================================  =========

The keep-out lies wholly in the northeast window and takes 223,875 um2 of
its 640,000 um2 (35.0%), so the rest of that window must hold 38.5% Activ.
Logic, decap and the SRAMs come near that, but fillers do not. In run R08
the window held 192,176 um2 of fillers beside 203,878 um2 of logic and
11,127 um2 of decap. The cells gave 22.7% and the fill 0.8%, and the window
failed at 23.5%. Decap in place of the fillers (section 6.10) closes the
gap.

The estimate before routing reads the Activ of every cell layout from the
kit's GDS into a table in the stage's reports, written by
``scripts/cell_activ.py`` with the window size and limit from the kit's rule
values. Each cell is counted in the window grid at its centre, each SRAM over
the area it covers, and the area outside rows, SRAMs and the keep-out at half
cover by fill (the fill covered 56% of it in the northeast window of run
R08). On the layout of run R08 with the decap placed again by this stage,
the estimate came out 0.1 to 2.7 points below the GDS figure in every window,
and 0.15 points below in the northeast window.

6.11.1 Fill
~~~~~~~~~~~

Activ and Metal1 to Metal5 fill is added to the streamed GDS by
``scripts/fill_gds.py`` after the router's own fill. It uses the filler
datatype of each layer and is built from rectangular tiles. Each pass places
one tile size, and every polygon of the free area chooses its own tile
origin. Tiles of two neighbouring polygons can then come closer than the
fill spacing, so both tiles of such a pair are dropped. The next pass fills
what is left, with the kept tiles grown by the fill spacing removed from it.
Passes run from 5 x 5 um tiles down to 1 x 1 um. The narrow side of a tile
steps with the free strips between routing tracks, which are 4 to 11 tracks
wide (1.35 um and up by 0.48 um between vertical wires, 1.05 um and up by
0.42 um between horizontal ones), and the long side is 5, 3.5, 2.5 or
1.5 um.

Where a metal layer's window still holds less than 27% after the tile passes
(drawn metal, the router's fill and the tiles, counted as the kit's deck
counts them), the tiles that lie wholly inside that window are replaced by
fill shaped to the free area. Windows are taken from the thinnest up. The
shaped fill is every part of the free area at least 1 um wide (an opening by
square sizing), cut by slots 0.42 um wide into pieces of at most 5 x 5 um,
the kit's largest fill (MFil.a2 reads the bounding box of each merged fill
polygon). A piece that the fill width or space rule marks, measured
Euclidean as the deck measures, is dropped whole, and the tile passes then
fill what the dropped pieces leave. The window takes the new fill only if it
is made of rectangles, passes both rules, and leaves no window that overlaps
it with less metal than before; otherwise its tiles stay. A tile keeps
0.42 um to the next tile along a free strip, which the shaped pieces do only
every 5 um, and a strip between routes too short for the next tile length
takes a shaped piece of any length from 1 um. The script stops if a merged
fill shape comes out over 5 um or not rectangular.

The spacings used are listed below. Each spacing to a drawn layer carries a
margin over the kit's rule, so that no tile lands exactly on the limit.

.. table:: Fill spacings

   ==================================  ==========  ===========
   Rule                                Kit (um)    Used (um)
   ==================================  ==========  ===========
   Fill to fill, every layer           0.42        0.42
   Metal fill to same metal            0.42        0.425
   Metal fill to TRANS                 1.0         1.01
   Activ fill to Activ                 0.42        0.43
   Activ fill to GatPoly and Cont      1.1         1.11
   Activ fill to NWell and nBuLay      1.0         1.01
   Activ fill to PWell:block           1.5         1.51
   Metal fill width                    1 to 5      1 to 5
   Activ fill width                    1 to 5      1 to 4.9
   ==================================  ==========  ===========

Fill is kept out of the areas below.

.. table:: Fill exclusions

   ======================  ==========================================
   Area                    Layers
   ======================  ==========================================
   Keep-out plus 0.43 um   every layer, router's fill there removed
   SRAMs plus 0.5 um       Metal1 to Metal4, and the SRAM's own shapes
                           within 2 um of its edge plus 0.425 um
   SRAM outlines           Activ
   Die edge, 0.5 um        every layer
   Cell outlines           Activ
   ======================  ==========================================

Activ fill reads the SRAMs' own Activ, GatPoly, Cont, well and TRANS shapes
near their edges and keeps the spacings above to them, so it reaches the
narrow gaps between the SRAMs and the rows. Metal fill reads the SRAMs' own
drawn and pin shapes on its layer within 2 um of their edges in the same
way. Both are held off the keep-out by their spacing, so that shapes which
the PLL draws on its own edge stay legal. Run R14 held metal fill 1 um off
the keep-out and 2 um off the SRAMs; on its routing the margins above raise
Metal2 in the northeast window from 24.86% to 25.09% (with 0.1 um at the
keep-out, before it was set to 0.43 um) and Metal3 from 24.27% to 24.50%.
The kit's deck, run on five clips of that GDS at SRAM, keep-out and die
edges, found no marker away from the clip edges.

The keep-out is taken as the floorplan places it (533.57 x 419.58 um, see
section 6.2). The box given by the keep-out fractions is moved out to the
site and row grid of the cells, and the run stops if any cell lies inside.
The SRAM layouts hold no Metal5, and the SRAM abstracts block Metal1 to Metal4
only, so Metal5 fill covers the SRAMs between the Metal5 straps. The layers
are filled in four processes, and the script prints the global density and
the worst window per layer.

6.11.2 Density listing
~~~~~~~~~~~~~~~~~~~~~~

``make check-density`` lists the density of every layer in the table of
limits, over the die and in each of the 24 windows, from the final GDS into
``reports/check_density.rpt``, and fails when any figure lies outside the
kit's limits. ``make check-density-bad`` removes every fill shape from the
northeast window of a copy and must see the listing fail. The sign-off
command's DRC, which runs the kit's density deck, remains the judge.

6.11.3 Results
~~~~~~~~~~~~~~

The northeast window, the worst on every layer before and after the decap
change, is listed below. The first column is the filled GDS of run R08. The second is the layout of run
R08 with its fillers and decap removed, the decap step of section 6.10 run
on it, fillers placed again and the GDS streamed and filled by the fill
script of this section. It was not routed again, so the metal figures hold
R08's wires. The figures are those of the density listing. The kit's density
deck found no marker on the second GDS, against the one AFil.g2 marker of
run R08 (23.52%), and its global figures agree with the listing to
0.02 points.

.. table:: Northeast window density, run R08 and R08 with decap placed again

   ========================  ==========  ==================
   Layer                     R08 (%)     R08, new decap (%)
   ========================  ==========  ==================
   Activ                     23.52       27.27
   Metal1                    32.57       27.36
   Metal2                    27.04       27.04
   Metal3                    25.38       25.38
   Metal4                    33.84       33.84
   Metal5                    34.09       34.09
   Activ, global             36.83       37.80
   ========================  ==========  ==================

On the database of run R08 before detailed routing, the decap step keeps
24,043 cells, 19.0% of the standard-cell area, in place of 6,305 cells and
5.0%. Metal1 in the northeast window falls by 5.2 points, because the
decap's own Metal1 leaves less room for Metal1 fill than the fillers did. The Activ fill grew from 167,346 um2 to 182,525 um2, most of it
round the SRAMs, and by 251 um2 in the northeast window.

The same GDS was checked as listed below. The listing must fail on the copy
with the northeast window's fill removed. The metal fill table, the maximal
deck and the rest of the kit's rules were not run on it.

.. table:: Fill checks, run R08 with decap placed again

   =====================================  ========  ======
   Check                                  Markers   Result
   =====================================  ========  ======
   Density deck                           0         pass
   Activ fill table (AFil.c to AFil.j)    0         pass
   Keep-out search, fraction box          0         pass
   Density listing                        0         pass
   Density listing, one window unfilled   32        fail
   =====================================  ========  ======

6.11.4 Metal2 and Metal3 in the northeast window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The keep-out takes 34.7% of the northeast window and may hold no metal, so
the rest of the window needs about 38.3% of each metal. In run R14 Metal2
reached 24.86% (7.88% routes, 16.98% fill) and Metal3 24.27% (12.19%
routes, 12.08% fill), against the kit's 25% (M2Fil.h, M3Fil.h). Fill cannot
close that alone: a tile is at least 1 um wide and keeps 0.42 um from every
wire, so a gap between two routes on the same layer takes a tile only when
they are five tracks or more apart, and of the window's free area only
0.4% lay in gaps that wide.

From the global-route stage on, ``flow/fill_corridors.tcl`` therefore
keeps routes out of some areas of the window, which the fill stage then
covers:

* Metal3, which is horizontal and carries no cell pin access, gets
  horizontal obstructions 3 um high every 30 um across the window. They
  stay 10 um clear of the keep-out, 20 um clear of every SRAM and 30 um
  clear of the die edge, and a piece shorter than 20 um is left out. On
  run R15 this gave 25 obstructions over 5.2% of the window.
* Metal2 carries the cells' pin access, so it is obstructed only where no
  row lies: in the halo of each SRAM on its sides without pins, 1.5 um
  clear of the SRAM and of the rows and cut 2 um round any cell that an
  earlier stage placed there, and in the row below the keep-out, which the
  floorplan trims to the keep-out's west edge. The stage stops if a cell
  lies under such an obstruction.

A global routing region adjustment was tried first for Metal2 (0.80 in the
window). It raised the router's Metal2 resource from 259,989 to 6,198,178
instead of lowering it (trials R15 and R16), so it is not used.
