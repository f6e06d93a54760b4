Escallonia-GT specification
===========================

Escallonia-GT is the compute core of the Level-1 global trigger ASIC. Every
bunch crossing, which lasts 25 core cycles, it takes up to twelve candidates
of each of four types (muon, electron/photon, tau and jet) from the link
receivers on the west, keeps the four highest-pT objects of each type, and
lets sixteen identical tiles search pairs of them against programmed
conditions. One algorithm word and a readout stream of the winning pairs
leave on the east. Thresholds are written over a 32-bit AHB-Lite slave on
the north edge.

The block is built on ASAP7 at 1.0 GHz as a top level, ``escallonia_gt``,
that holds sixteen instances of one hardened tile, ``gt_tile``. It has no
memory macros. What is seen at the ports and registers (port lists, object
and record formats, register map, transfer rules and the outcome where
requests meet) is given in *Escallonia-GT interface* and is not repeated
here. This note covers how the block is built to meet it.

Operation
---------

The four link receivers present slot 0 of a crossing on all four object
ports in the same cycle, with ``soc`` high, and slots 1 to 11 in the eleven
cycles that follow. A crossing timer counts phases 0 to 24. Every later step
is scheduled from the timer and not from the data, so the latency is the same
for every crossing whatever the number of objects.

Each port writes its twelve words into a register file. One sorter, common to
the four types, takes one type a cycle and keeps the four words with the
highest pT. The sort key is pT followed by the inverted slot number. Every
key is then distinct, and of two words with equal pT the one from the lower
slot comes first. Empty lanes have key zero. The sorted objects leave on a
broadcast bus that carries one type a cycle to all sixteen tiles.

A tile is programmed with one type pair and ``CONDITIONS`` conditions. It
loads the beats of its two types into eight object registers and evaluates
the leg cuts of every condition on every object once a crossing. It then
issues one pair a cycle (16 pairs for two types, 6 pairs with *i* < *j* for
one type). A six-stage pipeline computes delta-R squared and half the
invariant mass squared of each pair. Each condition compares the pair with
its windows and keeps a running best, which is the largest passing mass with
its pair indices, quality and flags. The tile returns its algorithm bits on
their own pins and its best record on a 16-bit result lane.

The top gathers the tile bits into ``alg_bits`` and sends a header and one
64-bit record a tile on ``ro_data``. The AHB slave runs on ``fab_clk`` and
reaches the core-domain registers and the tiles through a four-phase
handshake.

The special cases of the data path are a ``soc`` in a phase other than 0
(sticky alignment error, otherwise ignored), a valid word in phases 12 to 24
(dropped and counted), object words before the first ``soc`` after reset
(ignored), and register writes during a scan. The interface specification
gives the outcome of each, and the resets are covered below.

Units
-----

Top level
~~~~~~~~~

===================== ========= ===============================================================
unit                  instances function
===================== ========= ===============================================================
``gt_obj_port``       4         port register and slot write
``gt_obj_regfile``    4         12 × 36-bit register file, one clock gate a word
``gt_crossing_timer`` 1         phase 0 to 24, one-time alignment, ``ALIGN_ERROR``,
                                ``DROP_COUNT`` and crossing number
``gt_sorter``         1         type multiplexer and pruned bitonic network that keeps the top 4
                                of 16 lanes (12 slots and 4 empty lanes), 9 compare-exchange
                                levels in 5 stages, 48 compare-exchange cells
``gt_broadcast``      1         144-bit broadcast register with 2-bit type tag and strobe
``gt_collect``        1         16 × ``CONDITIONS`` algorithm bits, ``alg_valid``, output
                                registers
``gt_readout``        1         record buffer, header and one 64-bit word a tile in fixed cycles
``gt_ahb_slave``      1         AHB-Lite protocol, ``ID`` and ``STATUS``, fabric side of the
                                crossing, on ``fab_clk``
``gt_cfg_bridge``     1         core side of the crossing, core registers, configuration bus to
                                the tiles and read return from the result lanes
``gt_reset_sync``     1         sampling and stretch of ``core_rst_n``
``gt_sync``           each use  two-flop synchronizer, for handshake and quasi-static bits only
``gt_clock_gate``     each use  wrapper of ``ICGx1_ASAP7_75t_L``
===================== ========= ===============================================================

Tile
~~~~

==================== ===============================================================
unit                 function
==================== ===============================================================
``gt_tile_capture``  loads the beats of the tile's two types into 8 object registers
``gt_tile_config``   condition registers, configuration bus decode and read-back
``gt_pair_scanner``  issues one pair a cycle for 16 cycles
``gt_pair_math``     delta-eta, shorter-arc delta-phi, delta-R squared, pT product,
                     cosh and cos tables, product and saturation, in 6 stages, with the
                     pair indices, quality and flags carried alongside
``gt_loop_feed``     pair register ahead of the running-best loops, with one mass copy
                     for every four conditions
``gt_condition``     leg cuts, delta-R and mass windows and running best, one for
                     each condition
``gt_tile_result``   algorithm bits, choice of the tile's best record, result lane
==================== ===============================================================

The six arithmetic stages are: differences and pT partial products, table
lookups with the squares and the pT product, the cosh-minus-cos factor with
delta-R squared, the partial products of pT product times factor, their sum
with the scaling, and the saturation.

The running best is the one-cycle loop of the design. Its register takes the
new mass when the pair passes and its mass is strictly greater, or when no
pair has passed yet in the crossing. The window compares are registered one
stage ahead of the loop, so the loop holds only the 24-bit compare and the
select. The mass register ahead of the loops is duplicated so that no copy
drives more than four conditions.

Latency
-------

Cycle 0 is the cycle in which slot 0 of a crossing is on the object pins, and
edge *n* ends cycle *n* − 1, as in the interface specification. The table
gives the edge at which each result is registered. Rows with a *t* hold for
type *t* = 0 to 3, and the tile rows are the tile schedule of the interface
specification with *B* = 22.

============================================================== ==========
step                                                           edge
============================================================== ==========
port registers hold slot 11                                    12
register files hold the whole crossing                         13
sorter, type *t* enters (two compare-exchange levels a stage)  14 + *t*
sorter, type *t* leaves stage 5                                18 + *t*
broadcast register, type *t*                                   19 + *t*
tile object registers, type *t*                                20 + *t*
enables and leg cuts sampled, pair 0 issued                    24
pair 15 issued                                                 39
delta-R squared and mass of pair 15 (6 stages)                 45
window compare of pair 15                                      46
running best final                                             47
tile result register (``tile_alg``)                            48
top collect register                                           49
``alg_*`` output register, on the pins in cycle 50             50
best record chosen in each tile                                51
record beats on the result lanes (tile output register)        52 to 54
readout header on ``ro_*``, cycle 56                           56
record of tile *t* on ``ro_*``, cycle 57 + *t*                 57 + *t*
============================================================== ==========

The planned latency is 50 cycles against the specification's limit of 60. The
readout is outside the limit. The 10 cycles in reserve are for stages that
timing closure may force:

* a sorter with one compare-exchange level a stage (+4)
* a repeater stage on the broadcast (+1)
* a repeater stage on the return from the tiles (+1)
* two more arithmetic stages (+2)

All four together give 58 cycles. Every stage added is entered in this table
and in the interface specification, whose tile schedule and figures of 50
and 56 move with it.

Throughput
----------

The block takes one crossing every 25 cycles without a stall. Every unit is
used once a crossing at a fixed phase, so it is enough that each is busy for
at most 25 cycles and that every buffer is read before the next crossing
writes it.

================================ ============================================ ===========
resource                         use in one crossing                          free cycles
================================ ============================================ ===========
register file of a type          written at edges 2 to 13, read in cycles     9
                                 13 to 16, written again from edge 27
sorter                           one type a cycle, 4 cycles                   21
broadcast bus                    4 beats                                      21
tile object registers, type *t*  loaded at edge 20 + *t*, read until pair 15  5
                                 is issued at edge 39, loaded again at
                                 45 + *t*
pair scanner                     16 pairs, edges 24 to 39                     9
running best                     updated at edges 32 to 47, read at 51,       5
                                 next update at 57
result lane                      3 record beats                               22
top record buffer                loaded at edges 53 to 55, read until edge    5
                                 72, loaded again from edge 78
readout                          17 words, cycles 56 to 72                    8
================================ ============================================ ===========

One buffer of each kind is enough because every value that is needed after
pair 15 is issued (pair indices, quality and flags) travels with the pair
through the arithmetic into the running best. The record never reads the
object registers, which are reloaded from edge 45. The choice of the tile's
best record from its conditions has its own cycles after edge 47, since the
readout is not bound by the latency limit.

Number formats
--------------

The object word is given in the interface specification. Eta and phi share
one step of 2π/256, so the pair arithmetic works in whole steps and needs no
scaling. The widths of the arithmetic follow from the ranges of the fields.

================ ============================ ================================== ====================
quantity         format                       range                              fits because
================ ============================ ================================== ====================
pT               12 bits unsigned, 0.5 GeV    0 to 4,095 (2,047.5 GeV)
Δη               9 bits unsigned, steps       0 to 511                           eta is −256 to +255
Δφ               8 bits unsigned, steps       0 to 128                           shorter arc
``dr2``          19 bits unsigned, steps²     0 to 277,505                       511² + 128² < 2\ :sup:`19` = 524,288
``COSH[k]``      28 bits unsigned, 10 frac.   1,024 to 143,257,110               < 2\ :sup:`28` = 268,435,456
``COS[k]``       12 bits signed, 10 frac.     −1,024 to +1,024                   ±1,024 needs 11 bits and a sign
factor *F*       28 bits unsigned, 10 frac.   0 to 143,258,134                   ``COSH`` ≥ 1,024 ≥ ``COS``
pT product *P*   24 bits unsigned, 0.25 GeV²  0 to 16,769,025                    4,095² < 2\ :sup:`24` = 16,777,216
*P* · *F*        52 bits                      up to about 2.4 · 10\ :sup:`15`    24 + 28 bits
``mass``         24 bits unsigned, 0.25 GeV²  0 to 16,777,215                    saturated
================ ============================ ================================== ====================

``COSH`` has 512 entries because Δη reaches 511 when eta −256 meets +255.
The largest entry is 2\ :sup:`10` cosh(2π · 511/256), about 1,024 × 139,899.
Both tables are constant arrays generated
from the reference model, so the RTL and the model use the same integers.
``COS`` is read only at 0 to 128.

``mass`` is ⌊\ *P* · *F* / 2\ :sup:`10`\ ⌋, truncated, and saturated to
2\ :sup:`24` − 1. Full scale is 4,194,303.75 GeV² of half the mass squared,
which is an invariant mass of about 2,896 GeV. The product of 52 bits leaves
42 bits after the 10 fraction bits are dropped, and any of the upper 18 bits
set gives the saturated value. Two objects at full pT saturate from
*F* = 1,025 on (a factor of 1.001). A ``MASS_MAX`` of
2\ :sup:`24` − 1 therefore keeps every saturated pair inside the window.

The factor is quantized to 1/1,024. ``COSH[1]`` and ``COS[1]`` both round to
1,024, so a pair that is at most one step apart in both eta and phi has
*F* = 0 and a mass of 0. This is part of the model and the RTL follows it.

Conditions in a tile
--------------------

``CONDITIONS`` is the parameter of ``gt_tile`` that sets the conditions in
each tile. It may be 8 to 16, which gives 128 to 256 conditions in the block.
It is chosen after the first synthesis as the value whose tile comes nearest
26,000 cells, because the floorplan below is sized for that count. The tile
has a fixed part (capture, scanner, pair arithmetic and tables) and a part
that grows with each condition (its registers, leg cuts, windows and running
best).

The first synthesis gave 30,385 cells a tile at 12 conditions. Synthesis at
8, 9 and 10 conditions gave 23,995, 25,729 and 27,490 cells, so a condition
costs about 1,600 cells. The value is 9, the nearest to 26,000 cells (25,729).
The block then has 144 conditions and a 144-bit algorithm word. The run record
of this choice is in runs/.

The value is the module default and is never overridden at the instance,
because the hardened tile must match its RTL. The widths of ``alg_bits``,
``tile_alg`` and the ``ID`` register follow it. The register map has room for
16 conditions in every tile.

Clocks
------

``core_clk`` runs at 1.0 GHz and comes from the on-die PLL, which multiplies
the crossing clock. It enters on the south edge beside the PLL keep-out.
``fab_clk`` runs at 250 MHz and enters on the north edge with the AHB pins.
The two are asynchronous. Only the signals of the four-phase handshake and
the core reset indicator cross between them.

============= ======== ========== ============ ============ =================
clock         mode     period     setup unc.   hold unc.    enters
============= ======== ========== ============ ============ =================
``core_clk``  func     1.0 ns     30 ps        10 ps        south, channel 2|3
``fab_clk``   func     4.0 ns     120 ps       10 ps        north
``core_clk``  shift    10.0 ns    30 ps        10 ps        south
``fab_clk``   shift    10.0 ns    120 ps       10 ps        north
============= ======== ========== ============ ============ =================

Every path between the clocks is a synchronizer input, a held address or
data bit, or the core's read data held under ``ack``. These paths are
bounded by a maximum delay without clock latency, and have no hold check.
The bound must keep a held value ahead of the synchronized request or
acknowledge that qualifies it, and one period of the receiving clock does
that.

The core clock splits at the port into the tiles' tree and the hub's tree.

* The tiles' tree is built by the top's clock stage, not by the tree
  builder. Its root buffer stands in the free upper part of position
  (row 0, column 3), above the keep-out, and drives a trunk buffer in
  channel 2|3 at the height of the middle row. The tile clock pins face
  channels 1|2 and 3|4 and the outer margins, so they fall in four groups
  at about 80 µm and 240 µm on either side of the trunk. Every branch is as
  long as its twin. The trunk drives a side buffer in channel 0|1 and one in
  channel 4|5, each through a repeater halfway there in channels 1|2 and
  3|4, and each side buffer drives the buffers of its own two groups, about
  78 µm away. A group buffer drives a leaf buffer beside each tile pin of
  its group. The tree's nets are held against repair, which would otherwise
  buffer its long branches as plain wires (the first layout lost 170 ps
  between the inner and outer groups that way).
* The hub's tree starts at a buffer in the middle of the hub. The ungated
  registers, which hold the object port registers, get a root buffer of
  their own beside the clock gates. The tree builder then builds the trees
  below that root, the ungated root and every clock gate.
* The trees are balanced at the clock stage on placement estimates and
  again on the global routes. Buffers are added ahead of every early tile
  leaf until it meets the latest tile pin, ahead of every early clock gate
  and the ungated root until its registers meet the latest branch, and
  finally ahead of the hub's root until the mean arrival at the hub's
  registers meets the mean arrival at the tiles' registers. The latter is
  the arrival at the tile pin plus the tile's own mean insertion delay as
  its timing view states it. Every arrival is the mean of the early and
  late rising edge, the basis of the clock report and of flat timing, so
  the SDC's derates do not count as insertion. Each target is fixed before
  the first buffer, and a branch is padded only while it is early by more
  than 12 ps, about half a buffer's delay at SS.
* The routed top is balanced once more on its extracted parasitics
  (flow/escallonia_gt/clock_eco.tcl). A tile's pads then go behind its
  leaf, between the leaf and the tile pin, so that the H-tree's nets keep
  their wires, and the pad that drives the tile pin is a ``BUFx12f`` like
  the leaf, the driver that the tile's timing views assume. Only the nets
  that the pads touch are routed again: routing the whole top again made
  the H-tree's wires 7 to 25 ps slower a segment on the fourth build
  (runs/escallonia_gt-route-4.rst), since the trees' long nets take their
  layers from the global route. The router's markers that the reroute
  leaves are routed again in an openroad session of its own on the written
  database (flow/escallonia_gt/reroute.tcl, ``route_rounds_apart``): in the
  routing session's own rounds they did not move. A trim then swaps pads
  and leaves between their LVT and SLVT twins on the new extraction. On the
  fourth build the sixteen tile clock pins came to 3.3 ps at SS, 14.3 ps at
  TT and 22.6 ps at FF after the ECO (``make top-clock`` in ``make
  signoff`` at e8552a2).

The spread budgets follow from the tile's port budgets. The tile counts its
inputs and outputs from its own mean register arrival and takes no minimum
delay from the top's wiring. A broadcast bit from the hub therefore holds at
a tile only while the hub register launches it no earlier than the tile's
registers are clocked, less the hub register's clock to output and the
shortest channel route (about 35 ps together at FF), and the result lanes
and algorithm bits into the hub see the same margin the other way. The
setup side leaves 50 ps of the top's 650 ps for skew. The budgets are 25 ps
over the sixteen tile clock pins and 50 ps over all of the hub's registers,
at SS and at TT, with the mean of the hub's registers within 15 ps of the
mean of the tiles' registers. Hold repair at the top covers what remains.
The top's tree does not meet the offset at both corners: balanced at SS,
the tiles' registers lag the hub's at TT, because the tiles' path carries
the H-tree's long wires, whose delay changes little between corners, and
the hub's path carries gates. Release 1.2's first build reads -11.9 ps at
SS and +29.4 ps at TT on its final stage (runs/escallonia_gt-route-5.rst),
a miss at TT.

``make top-clock`` judges the two spreads at SS, TT and FF and the offset
at SS and TT on the final top, the offset as the mean arrival at the tiles'
pins plus the tile view's own mean insertion at that corner, against the
mean of the hub's registers, and reports the offset at FF. Flat timing with every tile's parasitics prints the mean
arrival of the hub's and of each tile's registers, and checks the
running-best loops of all sixteen instances.

Clock gates
~~~~~~~~~~~

Register banks are clock gated, and every gate is a ``gt_clock_gate``. It
wraps ``ICGx1_ASAP7_75t_L`` with its test enable on ``scan_en`` and its
enable ORed with the inverted reset of its domain.

The OR is needed because every flip-flop has a synchronous reset (no ASAP7
scan flop has an asynchronous one). With the enable low in reset and
``scan_en`` low, a gated bank would see no edge and keep its power-up value.
The reset that enters the OR is the same registered signal that the bank
samples. The latch of the gate is open while the clock is low, so the gate
passes the edge at which the bank sees its reset, and no reset cycle is
added.

Scan
~~~~

Every flip-flop is on a scan chain. Scan ports stand in the RTL with their
outputs tied low and are stitched in the flow. Shift runs at 100 MHz on both
clocks, with ``scan_en`` high. The shift mode times ``scan_en`` from its pin
to every scan enable and clock-gate test enable, with the scan ports' 2.0 ns
budget from each clock; the functional mode holds it low.

* Each tile has four chains of its own (``scan_in[3:0]``, ``scan_out[3:0]``),
  stitched by location in the tile flow.
* The top has 16 core chains on ``scan_in[15:0]`` and ``scan_out[15:0]``.
  Core chain *t* runs through the four chains of tile *t* and a share of the
  top's own core registers, so the chains have nearly equal lengths.
* One chain on ``scan_in[16]`` and ``scan_out[16]`` holds every ``fab_clk``
  register.

No chain may end on the first stage of a synchronizer. That stage samples an
asynchronous input, and a scan output taken from it would carry a possibly
metastable value to the pin in functional mode.

Resets
------

Each domain has its own reset. Either can be asserted alone for its minimum
low time, and neither changes the registers of the other domain. No port
accepts a transfer while the logic behind it is in reset.

==================== ====== ============================== ======================================
reset                domain minimum low time               release
==================== ====== ============================== ======================================
``core_rst_n``       core   2 ``core_clk`` cycles, and     first ``soc`` taken in cycle *R* + 24
                            also 2 ``fab_clk`` cycles when
                            ``fab_clk`` runs below 125 MHz
``ahb_hresetn``      fabric 1 ``fab_clk`` cycle            first transfer may start in the first
                                                           cycle in which it is high
==================== ====== ============================== ======================================

Core reset
~~~~~~~~~~

``core_rst_n`` is asynchronous to ``core_clk``. ``gt_reset_sync`` samples it
with two flip-flops, keeps its output low while the sampled pin is low and for
16 more cycles after it is seen high, and registers the result. The internal
reset is then pipelined to every unit of the top and to the tiles, and its
last stage also drives the fabric's indicator.

The core side needs a low time of 2 cycles. An asynchronous pulse of two
periods contains two rising edges, and at most one of them can fall close
enough to a transition of the pin to go metastable, so the first flip-flop
always takes one clean low sample. A pulse of one period can hold a single
edge that falls on its transition and may be missed.

The stretch serves the fabric side. The fabric learns that the core is in
reset from the last stage of the reset pipeline, through a ``gt_sync`` whose
reset value is "in reset". A two-flop synchronizer is certain to see a level
that lasts longer than two of its periods, because one edge may go
metastable and the next then samples a settled value. The internal reset
lasts at least 16 core cycles even when the pin is sampled low only once.
That is four fabric periods of 4 ns, twice what the synchronizer needs, and
still two periods at 125 MHz, so the fabric side sees every core reset while
``fab_clk`` runs at 125 MHz or faster. Below 125 MHz the pin must also stay
low for 2 fabric periods, which the internal reset outlasts. The fabric side
then ends a waiting core-domain transfer with ERROR and lowers its request.
Without the stretch a 3-cycle core reset could clear the core side of the
handshake unseen, after which the core side waits for the request to fall
and the fabric side waits for an acknowledge.

With ``core_rst_n`` low in cycle *R* − 1 and high from cycle *R*, the
release is counted as follows:

* the sampling flip-flops take the high level at edges *R* + 1 and *R* + 2
* the stretch counts 16 cycles, and the synchronizer's output register goes
  high at edge *R* + 18
* the seven registers of the reset pipeline (``gt_reset_pipe``) release
  every core register of the top and every tile at edge *R* + 25

The pipeline is a plain shift with no reset of its own, so the entry into
reset and the release reach every receiver on the same edge. An ``soc`` on
the pins in cycle *R* + 24 is registered by its port at edge *R* + 25 and
reaches the crossing timer in the first cycle in which the timer is out of
reset, so it is the first ``soc`` taken. One in cycle *R* + 23 reaches the
timer while it is still in reset and is ignored.

The fabric indicator is a copy of the last stage and falls at edge *R* + 25
(25 ns after the pin rises), whatever the fabric clock. With a 250 MHz
``fab_clk`` the fabric side then sees the core in reset for at least 29 ns
after the pin rises (one fabric period after the release) and out of reset
within 37 ns (three fabric periods after it). These meet the interface
specification's 24 ns and 48 ns (6 and 12 cycles of a 250 MHz ``fab_clk``).

Fabric reset
~~~~~~~~~~~~

``ahb_hresetn`` is the AHB-Lite HRESETn. The system releases it in step with
``fab_clk``, and the block times it as an AHB input (2.0 ns of the 4.0 ns
period). It is the fabric domain's synchronous reset, with no release
synchronizer, so the slave is out of reset in the first cycle in which a
master may start a transfer. A release synchronizer would hold the slave in
reset for two more cycles and lose a transfer started at once.

One cycle low is enough because the fabric domain has no pipeline to clear.
At the one edge that samples it low, every fabric register takes its reset
value, the gated ones through the reset in their gate enables. The
synchronizer of the acknowledge resets to "busy", so the fabric side waits to
see the acknowledge low before its first request, and the synchronizer of the
core indicator resets to "in reset".

Both resets
~~~~~~~~~~~

The domains reset independently, and the order of release does not matter.
Until the fabric side sees the core out of reset, ``STATUS`` reads 1 and a
core-domain access ends with ERROR. After its own reset the core side takes
a request only once it has seen the request low, so a request left high from
before the reset is never taken in the middle.

Four-phase handshake
~~~~~~~~~~~~~~~~~~~~

An AHB access to a core-domain register crosses by a request and acknowledge
handshake, while the fabric side holds ``ahb_hreadyout`` low.

#. The fabric side loads the held write flag, address and data, and raises
   the request.
#. The core side sees the synchronized request, and only then takes the held
   values (the qualified scheme). It performs the access, loads the read data
   and raises the acknowledge.
#. The fabric side sees the synchronized acknowledge, ends the AHB transfer
   with OKAY (taking the read data) and lowers the request.
#. The core side sees the request low and lowers the acknowledge.

A write changes one register in one core cycle.

The held write flag, address and data have no reset and load only with a new
request. A fabric reset while the core samples them therefore cannot change
them, and the core cannot write a register that was never addressed. After
power-up they are unknown, but the core never takes them before a request has
loaded them. If the fabric reset drops the request while the core side is
still busy, the core side finishes or drops that access without raising the
acknowledge and waits for the request to go low and high again.

Floorplan
---------

The top is a 6 × 3 array of positions with 11.88 µm channels between them.
Sixteen positions hold tiles. Position (row 1, column 2) holds the top's own
logic, which we call the hub. Position (row 0, column 3) holds the PLL
keep-out on the south edge, and its free upper part holds the clock root and
repeaters. The channels hold only routing and top-level buffers. Rows count
from the south and columns from the west.

============ ======= ======= ======= ======= ======= =======
row          col 0   col 1   col 2   col 3   col 4   col 5
============ ======= ======= ======= ======= ======= =======
2 (north)    tile 10 tile 11 tile 12 tile 13 tile 14 tile 15
1            tile 5  tile 6  hub     tile 7  tile 8  tile 9
0 (south)    tile 0  tile 1  tile 2  PLL     tile 3  tile 4
============ ======= ======= ======= ======= ======= =======

Sizes
~~~~~

The tile was first sized from the cell estimate of 26,000 cells at 60 ×
87.48 µm. Synthesis at nine conditions gives 3,536 µm² of cells, and the
scan flops add 254 µm², so the tile needs 3,790 / 0.58 = 6,535 µm² of core
at the specification's starting utilization of 58%. At the planned height
that tile would be 78 µm wide and the die 1.8:1, so the height was raised
instead.

The height is fixed by the power grid and the die's aspect. The tile's M6
straps, which are its power pins, have a pitch of 4.32 µm (16 rows). The top's
M8 straps land on them in every row of tiles only if the row pitch is a whole
number of strap pitches. A 100.44 µm tile (372 rows) and an 11.88 µm channel
(44 rows, within the 12 µm limit) give a row pitch of 112.32 µm, which is
26 × 4.32 µm. The core is then 98.28 µm high and 66.528 µm wide (rounded
down to the site grid), and the tile 68.688 × 100.44 µm, placed at 58.0%.

================ ============================================= ==============
item             derivation                                    size
================ ============================================= ==============
tile             68.688 × 100.44 µm                            6,899 µm²
channel          44 rows of 0.27 µm                            11.88 µm
row pitch        100.44 + 11.88 = 26 × 4.32 µm                 112.32 µm
column pitch     68.688 + 11.88                                80.568 µm
die width        6 × 68.688 + 5 × 11.88 + margins              491.616 µm
die height       3 × 100.44 + 2 × 11.88 + margins              346.680 µm
aspect           491.616 / 346.680                             1.42 : 1
hub              one tile position, 21,643 cells, 3,424 µm²    49.6%
================ ============================================= ==============

The margins are 10.044 µm west and east and 10.8 µm south and north, so
that the tile origins sit on the site, row and M4 track grids.

The top came out larger than its estimate of 17,000 cells: 21,643 cells at
synthesis, of which the sorter alone is about 12,000. All of them are placed
in an exclusive region at the hub's position, which keeps the register files
and port registers out of the channels. The channels hold only the repeaters
of the broadcast, the configuration bus and the result lanes.

Columns 0, 2 and 4 are mirrored about the y axis. Only that mirroring is
used, so every row keeps its orientation and rails.

Outline
~~~~~~~

The outline is fixed at RTL freeze and follows from the tile at the
specification's starting utilization of 58%:

============================== ============================================== ===============
item                           derivation                                     value
============================== ============================================== ===============
tile cells with scan flops     synthesis and scan swap                        3,790 µm²
tile core                      3,790 / 0.58 at the height that the grid sets  66.528 × 98.28 µm
tile outline                   core plus 1.08 µm margins                      68.688 × 100.44 µm
die width                      6 tiles, 5 channels, 10.044 µm margins         491.616 µm
die height                     3 tiles, 2 channels, 10.8 µm margins           346.680 µm
die area                                                                      170,433 µm²
============================== ============================================== ===============

After the clock tree, hold buffers and repair the routed tile is 63.7% full
inside the same outline.

PLL keep-out
~~~~~~~~~~~~

The keep-out is 50 µm wide and 60 µm high on the south edge, from
x = 253.854 µm to 303.854 µm and from y = 0 to 60 µm. Its west side is 8 µm
east of the die's centre line (x = 245.808 µm), snapped to the site grid. It
lies inside the position of (row 0, column 3), which spans x = 251.748 µm to
320.436 µm, so the tile array never meets it. Inside it there are no cells and no routing on M1 to M7. The
rows are cut around it. The top's M8 and M9 straps may cross it, but no via
drops into it.

``core_clk`` enters on the south edge at the foot of channel 2|3, just west
of the keep-out, and runs north in that channel to the clock root above the
keep-out (y = 60 µm to 110.44 µm).

Pins
~~~~

===== ====== ==========================================================
edge  layer  pins
===== ====== ==========================================================
west  M4     ``obj_mu_*``, ``obj_eg_*``, ``obj_tau_*``, ``obj_jet_*``
             (152), at the mouths of the two row channels
east  M4     ``alg_*`` and ``ro_*`` (259), at the mouths of the two row
             channels
north M5     ``ahb_*`` and ``fab_clk`` (92), above the hub column
south M5     ``core_clk``, ``core_rst_n`` and ``scan_en`` beside the
             keep-out, ``scan_in*`` west and ``scan_out*`` east of it
===== ====== ==========================================================

The margins hold the west input port registers, the east output registers,
and the north AHB registers and fabric-clock logic.

The tile master has its broadcast and configuration pins (``bc_*`` and
``cfg_*``, 189) on its west edge, and its clock, reset, scan and result pins
(``tile_alg`` and ``res_*``) on its east edge. With columns 0, 2 and 4
mirrored, the columns face each other in pairs across the three bus channels
0|1, 2|3 and 4|5. The channels 1|2 and 3|4 and the outer margins carry the
clock pins and the result pins.

Broadcast
~~~~~~~~~

Over a tile, top routing can use only M7, which is vertical, and a wire there
can reach only pins at the tile's edge. Horizontal top routing therefore runs
in the two row channels and in the margins.

A parallel broadcast of the whole crossing would need 576 object bits and a
strobe at every tile. A bus channel has 432 tracks on M5 and M7, so 577 nets
cannot pass it at all, and even with M3 (762 vertical tracks in all) they
would fill three quarters of it before the configuration bus, repeaters and
power. The sorter releases one type a cycle anyway, so the broadcast carries
one type a cycle: 144 bits of objects, a 2-bit type tag and a strobe, 147
wires. The 576 bits of a crossing reach every tile in four cycles with no
change in latency, and each tile loads the two types it is programmed for.

The broadcast leaves the hub's east side into channel 2|3, runs west and east
in a row channel, and runs up and down each bus channel. The longest route is
about 400 µm, to the far tiles of column 4 and 5, with repeaters in the
channels and none over a tile. It takes about 600 ps of the 1 ns cycle at SS
with derates and uncertainty.

Routing budgets
~~~~~~~~~~~~~~~

The budgets count only the layers that the top can use along each channel.
A channel of 11.88 µm has 247 tracks on M4 or M5 (48 nm pitch) and 185 on M6
or M7 (64 nm pitch). M2 and M3 are left to the rails, the buffers and pin
access. The south margin is not counted, because the keep-out cuts it at
column 3, and the north margin (about 360 tracks on M4 and M6) is kept in
reserve beyond the AHB group.

=============================== ============ ================= ========== =====
channel                         layers       tracks            nets       use
=============================== ============ ================= ========== =====
two row channels, worst cut     M4, M6       2 × 432 = 864     about 510  59%
bus channel 0|1, 2|3, 4|5       M5, M7       432               about 195  45%
channel 1|2, 3|4                M5, M7       432               about 80   19%
=============================== ============ ================= ========== =====

The track counts are before the top's M7 power straps, which take about 37
of the 185 M7 tracks in a vertical channel. A bus channel is then at 49%.

The worst horizontal cut is just east of the hub. It carries:

* the broadcast to channel 4|5 (147)
* the configuration bus, 41 common wires and the ``cfg_valid`` of the six
  tiles in columns 4 and 5 (47)
* the result lanes of the eight eastern tiles to the hub, 17 wires each (136)
* the algorithm bits of the eight western tiles and ``alg_valid`` on the way
  to the east output registers (97)
* the readout stream (66)
* scan links and the reset pipeline to the eastern tiles (about 20)

This count assumes that the collect register of each tile's bits is placed
between that tile and the east output registers, so the bits of the eastern
tiles never pass the hub. Collecting all 144 bits in the hub would add about
190 nets to this cut and bring it above 80%.

A bus channel carries the broadcast (147), the 41 common configuration wires
and up to six ``cfg_valid`` lines. Channels 1|2 and 3|4 carry the clock,
reset, scan and result pins of the two tiles that face them, 40 pins a tile,
and the tree of ``core_clk``. The outer margins (364 tracks on M5 and M7)
carry the same pins of one tile. The top's global route reports the use of
every channel, and these figures are checked against it.

Power grid
~~~~~~~~~~

The tile has M1 and M2 rails and M5 and M6 straps. Its M6 straps, at a pitch
of 4.32 µm, are its power pins. The top has its own M1 and M2 rails for the
cells of the hub, the margins and the channels, and three layers of straps
over the whole die:

* M7 straps at a pitch of 10.8 µm, joined by via stacks to the top's rails
  and by V6 vias to the tile straps that they cross
* M8 straps at three tile strap pitches (12.96 µm), each laid over a tile
  strap of its own net
* M9 straps, which are the top's power pins

The M8 offset is taken from the straps of one tile. Since the row pitch is 23
strap pitches, the same offset puts every M8 strap over a tile strap in every
row, and the M7 straps join the two where they cross. The M7 straps take about a
fifth of the M7 tracks in every vertical channel, as counted in the routing
budgets above.

The static IR-drop limit of 3% a rail is split between the levels, because
their drops add: 1% inside the tile, from its M6 pins to the cell rails, and
2% in the top, from the M9 pins to the tile pins and the top's own cells. At
the typical corner of 0.7 V these are 7 mV and 14 mV.

Tile port budgets
-----------------

All tile ports are on ``core_clk``, and every tile output comes from a
register. The tile's port budgets are derived from the routes at the top.
The hub's broadcast register drives the tile pin over about 400 µm with
repeaters in the channels, which takes about 600 ps at SS with derates and
uncertainty. Adding the difference between the hub's clock arrival and the
tile's gives about 650 ps of the 1,000 ps period outside the tile, and that
is the tile's input delay budget on ``bc_*``, ``cfg_*`` and ``rst_n``. The
registered outputs ``tile_alg`` and ``res_*`` have the same budget, about
650 ps outside, for the route back to the collect register and the hub. The
tile keeps about 350 ps from its pins to its first register and from its last
register to its pins. The budgets count from the mean clock arrival at the
tile's registers, and no minimum delay is credited to the top's wiring.

The tile SDC sets an input delay of 650 ps and an output delay of 650 ps.
Its minimum delays are 0, except at the ports whose paths lacked hold
margin across the boundary in release 1.1's flat timing (below).

Hold margin across the tile boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.1 the worst broadcast hold at FF was +0.2 ps at the top and
+0.0 ps in flat timing, because the top's repairs lose their margin once
routed and the hub's registers were clocked 25 to 28 ps ahead of the
tiles' at SS. We state a margin of 5 ps on every path across a tile
boundary at FF, in both modes, in flat timing. Besides the clock balance on
mean arrivals (*Clocks*), the tile itself pads the ports that lacked it.

A uniform cut of the tile's minimum delays does not give the margin: the
tile's hold repair adds delay only until a path meets its target, so a path
with surplus inside the tile gets nothing. Each port therefore has its own
minimum delay. For a port *p*, release 1.1's flat timing at FF gives the
worst hold slack beyond *p* in each of the sixteen instances and in both
modes, and the tile alone gives the worst hold slack of the paths from or
to *p* under release 1.1's constraints. Their difference is what the top
adds or takes away outside the tile. The port's minimum delay is

   min over instances and modes (flat slack − tile slack) − 5 ps − allowance,

and never more than 0. The allowance of 5 ps covers flat timing reading
worse than the tile alone and the tile's repairs losing margin once routed.
``cfg_wdata[31:28]``, which release 1.1 left unread, takes the least, over
the read bits of its bus and the sixteen instances, of a read bit's outside
figure shifted by the difference of the two bits' earliest arrivals at the
drivers of their nets in that instance.

The figures are release 1.1's flat timing at FF in both modes on the
databases rebuilt from release 1.1's commit (``make eco-tile-sdc``, run of
2026-12-26, eco/tile/port_delays.txt); the tile SDC carries them:

=====================  =====  ==============  ==========================
Ports                  Count  Below 0         Least minimum delay
=====================  =====  ==============  ==========================
``bc_data``            144    135             −28.8 ps, ``bc_data[107]``
                                              (flat +0.03 ps in tile 2,
                                              tile alone +18.79 ps)
``bc_type``,           3      3               −16.8 ps, ``bc_valid``
``bc_valid``
``cfg_addr``,          10     8               −20.2 ps, ``cfg_valid``
``cfg_valid``,
``cfg_write``
``cfg_wdata[27:0]``    28     20              −18.3 ps, ``cfg_wdata[5]``
``cfg_wdata[31:28]``   4      4               −42.6 to −48.1 ps, from
                                              ``cfg_wdata[22]`` in tile 13,
                                              whose drivers they reach
                                              46.5 to 52.0 ps earlier
``rst_n``              1      0               0 (outside +13.26 ps)
``scan_in``            4      0               0 (outside +53.92 ps)
``res_data``           16     0               0 (outside +11.14 ps)
``tile_alg``           9      3               −16.0 ps, ``tile_alg[0]``
``scan_out``           4      1               −1.2 ps, ``scan_out[3]``
=====================  =====  ==============  ==========================

174 of the 223 ports have a minimum delay below 0.

Release 1.2
-----------

Release 1.2 adds a minimum quality, ``qual_min``, to each leg of a
condition (*Escallonia-GT interface*, *Releases*), takes ``TILE_TYPES`` once
a crossing, and is laid out anew by the main flow from ``rtl/``.

Each leg's ``LEG_x_PT`` register grows from 24 to 28 bits, with
``qual_min`` in the new top bits, and keeps its write enable and clock gate.
The tile registers ``cfg_wdata[31:28]`` with the rest of the write word and
returns bits 31:28 on reads. The quality compare is part of the leg cut
sampled once a crossing, beside the pT and eta compares, so no path of the
pair scan gets longer and the latency stays at 50 cycles. The tile's
capture compares the beats with a copy of ``TILE_TYPES`` that follows the
register a cycle behind and is frozen from the type 0 beat through
``crossing_start``, and the pair scanner takes the copy too. The copy is a
register. The two object banks share one clock gate, enabled by
``bc_valid``, and each takes its own beat by an enable, so the type compare
no longer stands ahead of a clock gate's enable, whose clock arrives about
150 ps ahead of the registers' mean. With a gate per bank, as in release
1.1, the compare there missed setup by 15 to 81 ps in three layouts of
release 1.2's tile. The tile gains 85 flops: 72 ``qual_min`` bits,
``access_data[31:28]``, ``read_data[31:28]``, the four bits of the copy
and its freeze flag.

The same change was first made as a functional ECO on release 1.1's routed
databases, whose patches and scripts are kept in ``eco/`` and run at commit
bcaeaaf (runs/gt_tile-eco-1.rst to runs/gt_tile-eco-4.rst).
