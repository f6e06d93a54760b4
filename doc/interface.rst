Escallonia-GT interface
=======================

Escallonia-GT takes one bunch crossing of trigger objects every 25 core cycles
on four object ports, keeps the four highest-pT objects of each type, and
searches pairs of them in sixteen condition tiles. It returns one algorithm
word per crossing and a readout stream of the winning pairs. Thresholds are
written over a 32-bit AHB-Lite slave on the fabric clock.

This note gives what is seen at the ports of the block (``escallonia_gt``) and
of the hardened tile (``gt_tile``), the register map, and the outcome wherever
two requests can meet on one address or resource. It describes release 1.2,
and *Releases* under *Registers* gives what differs in release 1.1. Cycle
numbers follow the latency table in the plan: cycle 0 is the core cycle in
which slot 0 of a crossing is on the object pins, and edge *n* is the rising
edge of ``core_clk`` that ends cycle *n* − 1, so a value on an input pin in
cycle *n* is registered at edge *n* + 1 and a registered output that changes
at edge *n* is seen on its pin in cycle *n*.

Parameters
----------

============== ======= ==============================================
name           value   meaning
============== ======= ==============================================
``CONDITIONS`` 9       conditions in each tile (8 to 16 allowed)
tiles          16      fixed; tile *t* holds conditions 9\ *t* to 9\ *t* + 8
============== ======= ==============================================

All widths below that depend on the number of conditions are written for
``CONDITIONS`` = 9.

Block ports
-----------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

================ ===== ===== ===========================================================
port             dir   width description
================ ===== ===== ===========================================================
``core_clk``     in    1     core clock, 1.0 GHz, from the on-die PLL
``core_rst_n``   in    1     core reset, active low, asynchronous to ``core_clk``
``fab_clk``      in    1     fabric clock, 250 MHz, asynchronous to ``core_clk``
``ahb_hresetn``  in    1     AHB reset, active low, released in step with ``fab_clk``
``scan_en``      in    1     scan shift enable; also the test enable of every clock gate
``scan_in``      in    17    scan inputs; bits 15:0 feed core chains, bit 16 the fabric chain
``scan_out``     out   17    scan outputs, same numbering; driven low until chains are stitched
================ ===== ===== ===========================================================

Object ports
~~~~~~~~~~~~

One port for each type *T* in ``mu`` (type 0), ``eg`` (1), ``tau`` (2) and
``jet`` (3). All are sampled on ``core_clk``.

=================== ===== ===== =================================================
port                dir   width description
=================== ===== ===== =================================================
``obj_T_data``      in    36    object word
``obj_T_valid``     in    1     the word holds an object
``obj_T_soc``       in    1     start of crossing: this cycle carries slot 0
=================== ===== ===== =================================================

Algorithm word and readout, east
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ===== =================================================
port                dir   width description
=================== ===== ===== =================================================
``alg_bits``        out   144   one bit per condition; bit 9\ *t* + *c* is condition *c* of tile *t*
``alg_valid``       out   1     ``alg_bits`` holds a crossing's result (one cycle each crossing)
``ro_valid``        out   1     ``ro_data`` holds a readout word
``ro_first``        out   1     the word is the header of a crossing
``ro_data``         out   64    readout word
=================== ===== ===== =================================================

AHB-Lite slave, north
~~~~~~~~~~~~~~~~~~~~~

All AHB ports are sampled and driven on ``fab_clk``. ``HBURST``, ``HPROT`` and
``HMASTLOCK`` are not used by the slave and have no ports.

=================== ===== ===== =================================================
port                dir   width description
=================== ===== ===== =================================================
``ahb_hsel``        in    1     slave select
``ahb_haddr``       in    16    byte address
``ahb_htrans``      in    2     transfer type (IDLE 0, BUSY 1, NONSEQ 2, SEQ 3)
``ahb_hwrite``      in    1     write when high
``ahb_hsize``       in    3     transfer size; only 2 (32 bits) is accepted
``ahb_hwdata``      in    32    write data, in the data phase
``ahb_hready``      in    1     the previous transfer on the bus has ended
``ahb_hreadyout``   out   1     this slave ends its data phase
``ahb_hresp``       out   1     ERROR when high
``ahb_hrdata``      out   32    read data
=================== ===== ===== =================================================

All outputs of the block come straight from registers. In reset, ``alg_*``,
``ro_*`` and ``ahb_hresp`` are low, ``ahb_hrdata`` is zero and
``ahb_hreadyout`` is high.

Object format
-------------

========= ========= ======================================================
bits      field     format
========= ========= ======================================================
11:0      pT        unsigned, 0.5 GeV a step; 0 means no object
20:12     eta       two's complement, −256 to +255, 2π/256 a step
28:21     phi       unsigned, 0 to 255, 2π/256 a step, wraps
32:29     quality   unsigned, 0 to 15, compared with ``qual_min`` and carried to the readout
35:33     flags     carried to the readout
========= ========= ======================================================

A word with ``valid`` low is taken as all zeros. An object whose pT is zero is
absent, and an absent object fails every leg cut whatever the thresholds.

Crossings
---------

The crossing timer counts phases 0 to 24. Phase *p* of cycle *n* is
(*n* − *n*\ :sub:`0`) mod 25, where *n*\ :sub:`0` is the cycle in which the
timer was aligned.

* Before the first ``soc`` after a core reset the timer free-runs and no
  crossing is processed: object words are ignored and not counted, and
  ``alg_valid`` and ``ro_valid`` stay low. ``CROSSING`` reads 0 and
  ``ALIGN_ERROR`` stays clear. The first ``soc`` may come any number of
  cycles after the core domain leaves reset, and nothing that follows
  depends on how many.
* The first cycle in which any port shows ``soc`` high (with ``valid`` high
  or low) is phase 0 of crossing 0. This aligns the timer, once. From then on
  every 25 cycles is a crossing, whether objects arrive or not.
* Words in phases 0 to 11 are slots 0 to 11 of the crossing. A word with
  ``valid`` high in phases 12 to 24 is dropped and counted in ``DROP_COUNT``.
  This covers a thirteenth object.
* After alignment, ``soc`` high on a port in any phase but 0 sets that port's
  bit in ``ALIGN_ERROR`` and is otherwise ignored. The word in that cycle is
  taken or dropped by its phase as usual. An ``soc`` on the pins in cycle *n*
  sets its bit from cycle *n* + 2, so the header's ``ALIGN_ERROR`` field holds
  the errors whose ``soc`` was on the pins up to cycle 53 of the crossing.
* ``soc`` low at phase 0 is not an error.

The four link receivers must deliver slot 0 of a crossing in the same cycle on
all four ports. This is an interface rule of the block. A port that is late
loses its last slots into the dropped phases, takes its first slots from the
wrong phase and sets its alignment error.

Sorting and broadcast
~~~~~~~~~~~~~~~~~~~~~

For each type the block keeps the four words with the highest pT of the
twelve slots, in descending order of pT. On equal pT the lower slot comes
first. Objects 0 to 3 of a type are these four words, object 0 being the
highest. Where fewer than four slots hold an object the remaining places hold
words of pT zero, which are absent.

Algorithm word
~~~~~~~~~~~~~~

For crossing *k* aligned at cycle *n*\ :sub:`0`, ``alg_valid`` is high in
cycle *n*\ :sub:`0` + 25\ *k* + 50 and low in every other cycle, so the
latency from slot 0 on the pins to the algorithm bits on the pins is exactly
50 cycles for every crossing. ``alg_bits`` holds the crossing's bits in that
cycle and keeps them until the next crossing's.

Readout stream
~~~~~~~~~~~~~~

Each crossing gives 17 readout words in consecutive cycles, from cycle
*n*\ :sub:`0` + 25\ *k* + 56: the header, then the record of tile 0 to tile
15. ``ro_valid`` is high for these 17 cycles, and ``ro_first`` with the
header. ``ro_data`` is zero in the other cycles.

=========== ==================================================================
header bits field
=========== ==================================================================
63:60       0
59:48       crossing number, counted from 0 at alignment, modulo 4096
47:32       hit mask: bit *t* is the hit bit of tile *t*'s record
31:28       ``ALIGN_ERROR`` as it stands in cycle 55 of the crossing
27:0        0
=========== ==================================================================

=========== ==================================================================
record bits field
=========== ==================================================================
63:60       tile number
59:48       crossing number
47:0        the tile record (see *Tile record*)
=========== ==================================================================

Conditions
----------

Each tile holds one type pair, set in ``TILE_TYPES``: type A and type B. If
they are equal the tile works on one type.

Leg cuts
~~~~~~~~

Each condition has two legs, A and B. Leg A of condition *c* passes object
*o* when all of these hold:

* pT(*o*) is not zero;
* ``pt_min`` ≤ pT(*o*) ≤ ``pt_max`` of the leg (unsigned);
* ``eta_min`` ≤ eta(*o*) ≤ ``eta_max`` of the leg (signed);
* quality(*o*) ≥ ``qual_min`` of the leg (unsigned, 4 bits).

Leg A is applied to the objects of type A and leg B to the objects of type B.
Each leg has its own ``qual_min``. A ``qual_min`` of 0 passes every quality,
and one of 15 passes only quality 15.

Pairs
~~~~~

The tile scans the pairs of the crossing in a fixed order.

* Two types: pair *k* = 4\ *i* + *j* is object *i* of type A with object *j*
  of type B, for *i* and *j* from 0 to 3 (16 pairs).
* One type: the pairs (*i*, *j*) with *i* < *j*, in the order (0,1), (0,2),
  (0,3), (1,2), (1,3), (2,3) (6 pairs).

For each pair the tile computes, from the eta and phi steps of the two
objects:

* Δη = \|eta\ :sub:`i` − eta\ :sub:`j`\|, 0 to 511;
* *d* = (phi\ :sub:`i` − phi\ :sub:`j`) mod 256 and Δφ = *d* if *d* ≤ 128,
  else 256 − *d*, 0 to 128 (the shorter arc);
* ``dr2`` = Δη² + Δφ², 0 to 277,505 (19 bits);
* *P* = pT\ :sub:`i` · pT\ :sub:`j` (24 bits, 0.25 GeV² a step);
* *F* = ``COSH[Δη]`` − ``COS[Δφ]`` (28 bits, unsigned, 10 fraction bits);
* ``mass`` = min(2\ :sup:`24` − 1, ⌊\ *P* · *F* / 2\ :sup:`10`\ ⌋) (24 bits).

``mass`` is half the invariant mass squared, pT\ :sub:`i` pT\ :sub:`j` (cosh Δη
− cos Δφ), in steps of 0.25 GeV². The tables are:

* ``COSH[k]`` = ⌊2\ :sup:`10` cosh(2π\ *k*/256) + 1/2⌋ for *k* = 0 to 511
  (28 bits unsigned);
* ``COS[k]`` = ⌊2\ :sup:`10` cos(2π\ *k*/256) + 1/2⌋ for *k* = 0 to 128
  (12 bits signed). The generated table holds a full turn of 256 entries, of
  which only 0 to 128 are read.

``COSH[0]`` = ``COS[0]`` = 1024 and ``COSH[k]`` ≥ 1024 ≥ ``COS[k]``, so *F* is
never negative. The tables are generated by the reference model and committed
with it.

Pass, algorithm bit and running best
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Pair (*i*, *j*) passes condition *c* when the condition is enabled, its legs
pass, ``dr2_min`` ≤ ``dr2`` ≤ ``dr2_max`` and ``mass_min`` ≤ ``mass`` ≤
``mass_max``. The legs pass when:

* two types: leg A passes object *i* of type A and leg B passes object *j* of
  type B;
* one type: leg A passes *i* and leg B passes *j*, or leg A passes *j* and
  leg B passes *i*.

In a one-type tile each leg keeps its own cuts, ``qual_min`` included, in
both assignments. With a quality cut on leg A only, pair (*i*, *j*) passes
when either object passes leg A, its ``qual_min`` included, and the other
passes leg B, so the pair is found whichever of the two has the higher pT.

The enables and leg cuts, ``qual_min`` included, are sampled once a
crossing, before the first pair, so every pair of a crossing sees the same
enable and the same cuts.

The algorithm bit of condition *c* is high when at least one pair passes it
in the crossing. Each condition also keeps its best pair: the passing pair
with the largest ``mass``, and of equal masses the first in scan order.

Tile record
~~~~~~~~~~~

The tile's best condition is the hit condition with the largest best mass,
and of equal masses the lowest condition number. The record is 48 bits:

=========== ==================================================================
bits        field
=========== ==================================================================
47          hit: some condition of the tile passed
46:43       condition number
42:41       index *i* of the best pair (object of type A, or the lower index)
40:39       index *j* of the best pair
38:15       ``mass``
14:11       quality of object *i*
10:7        quality of object *j*
6:4         flags of object *i*
3:1         flags of object *j*
0           0
=========== ==================================================================

With no hit, the record is all zeros.

Registers
---------

The slave decodes ``ahb_haddr[15:0]``. Every register is 32 bits wide and
accessed as a word. Bits not listed read as zero and ignore writes.

=================== ================= ====== ======== ==========================================================
address             name              domain access   fields
=================== ================= ====== ======== ==========================================================
0x0000              ``ID``            fabric RO       31:16 0x4754, 15:8 ``CONDITIONS``, 7:0 16
0x0004              ``STATUS``        fabric RO       0 the core domain is in reset, as the fabric's synchronizer
                                                      shows it in the address phase of the read
0x0100              ``ALIGN_ERROR``   core   RW1C     3:0 sticky alignment error of mu, eg, tau, jet
0x0104              ``DROP_COUNT``    core   RO, WC   7:0 mu, 15:8 eg, 23:16 tau, 31:24 jet, each saturating at 255
0x0108              ``CROSSING``      core   RO       11:0 number of the crossing in progress, *k* from phase 0 of
                                                      crossing *k* (0 before alignment), 16 the timer is aligned
0x4000 + 0x400 *t*  tile *t* window   core   RW       tile registers (see below)
=================== ================= ====== ======== ==========================================================

``ALIGN_ERROR`` clears the bits written with 1. A write of any value to
``DROP_COUNT`` clears all four counts, and a read leaves them. Writes to
``ID``, ``STATUS`` and ``CROSSING`` are ignored with an OKAY response. Reads
of other addresses return zero, and writes to them are ignored, with an OKAY
response.

Tile registers
~~~~~~~~~~~~~~

The tile window is 1 KB. The offset is given here in bytes; the tile sees it
as the word address ``cfg_addr`` = offset / 4.

================== ================ =====================================================
offset             name             fields
================== ================ =====================================================
0x000              ``TILE_TYPES``   1:0 type A, 3:2 type B
0x004              ``COND_ENABLE``  bit *c* enables condition *c*
0x100 + 0x20\ *c*  ``LEG_A_PT``     11:0 ``pt_min``, 27:16 ``pt_max``, 31:28 ``qual_min``
0x104 + 0x20\ *c*  ``LEG_A_ETA``    8:0 ``eta_min``, 24:16 ``eta_max`` (signed)
0x108 + 0x20\ *c*  ``LEG_B_PT``     as ``LEG_A_PT``
0x10C + 0x20\ *c*  ``LEG_B_ETA``    as ``LEG_A_ETA``
0x110 + 0x20\ *c*  ``DR2_MIN``      18:0
0x114 + 0x20\ *c*  ``DR2_MAX``      18:0
0x118 + 0x20\ *c*  ``MASS_MIN``     23:0
0x11C + 0x20\ *c*  ``MASS_MAX``     23:0
================== ================ =====================================================

Every register resets to zero, so after a core reset every condition is
disabled, both types are muon and every ``qual_min`` is 0. Bits 15:12 of
``LEG_A_PT`` and ``LEG_B_PT`` read as zero and ignore writes, and so do the
registers of conditions ``CONDITIONS`` to 15 and bits ``CONDITIONS`` to 15 of
``COND_ENABLE``.

Releases
~~~~~~~~

Release 1.2 adds ``qual_min``, bits 31:28 of ``LEG_A_PT`` and ``LEG_B_PT``,
and takes ``TILE_TYPES`` once a crossing. In release 1.1 a ``TILE_TYPES``
write while the tile works can give the crossing in flight objects of an
earlier crossing, so it is written with the tile's conditions disabled.
Everything else at the ports is the same in both releases: the registers and
their other fields, the record, the algorithm word and the latency.

============================ ================================= =================================
bits 31:28 of ``LEG_x_PT``   release 1.1                       release 1.2
============================ ================================= =================================
write                        ignored                           stored as ``qual_min``
read                         0                                 ``qual_min`` as written
reset value                  0                                 0
leg cut                      no quality cut                    quality(*o*) ≥ ``qual_min``
============================ ================================= =================================

A configuration written for release 1.1 keeps its selection in release 1.2
only if it writes zeros in bits 31:28. Release 1.1 took any value there, so a
word such as 0xFFFF0014 selected pT 20 to 4095 in release 1.1, and in release
1.2 it also sets ``qual_min`` to 15, so that only objects of quality 15 pass
the leg.

The tile port ``cfg_wdata`` carries the whole write word in both releases.
Release 1.1's tile reads only bits 27:0 of it.

Transfers
~~~~~~~~~

* A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]``
  are high. IDLE and BUSY transfers get a zero-wait OKAY and do nothing.
* ``ahb_hsize`` other than 2, or ``ahb_haddr[1:0]`` not zero, gives an ERROR
  response and no access.
* ``ID`` and ``STATUS`` answer with no wait state.
* Every address other than ``ID`` and ``STATUS`` belongs to the core domain,
  unmapped ones included. A core-domain access crosses to ``core_clk`` and
  back. The slave holds ``ahb_hreadyout`` low until it ends: 4 or 5 wait
  states for a write or for a read outside the tile windows, unmapped
  addresses included, and 6 to 9 for a read in a tile window.
* The request of a core-domain access rises at the ``fab_clk`` edge that ends
  the first cycle of its data phase, or one edge later when its address phase
  overlapped the last cycle of another core-domain access. The core domain
  sees the request in cycle *n*, which begins at the second ``core_clk`` edge
  after the request rises, and acknowledges a write or a core register read
  at edge *n* + 1. ``ahb_hreadyout`` rises at the third ``fab_clk`` edge
  after the acknowledge. Where edges of the two clocks nearly meet, each of
  these steps can take one edge more.
* A core register read returns the register as it stands in cycle *n*. A
  write to ``ALIGN_ERROR`` or ``DROP_COUNT`` clears what the pins brought up
  to cycle *n* − 1. An ``soc`` or a dropped word on the pins from cycle *n* on
  sets its bit, or is counted, after the clear. A tile write is issued to its
  tile in cycle *n* + 1 and changes the register at edge *n* + 3.
* A tile read seen in cycle *n* is issued to its tile in cycle *m*, the first
  cycle from *n* + 2 on whose phase is not 23, 24, 0 or 1, and is
  acknowledged at edge *m* + 5. A read seen in phases 0 to 20 is therefore
  issued in cycle *n* + 2, and one seen in phase 21, 22, 23 or 24 waits 4, 3,
  2 or 1 more cycles. No read is held before alignment, so *m* = *n* + 2 when
  the first ``soc`` after a core reset is on the pins in cycle *n* or later.
* These rules count edges, so they also hold with ``fab_clk`` slower than
  250 MHz, where the wait states above change, as long as every core reset
  meets its minimum low time (see *Resets*).
* A read of ``STATUS`` that starts in the first or the second cycle after
  ``ahb_hresetn`` rises returns 1, because its synchronizer resets to "in
  reset". A core-domain access that starts in either cycle is not refused.
  It waits for the synchronizers and ends normally, with at most one more
  wait state than given above.
* Apart from that, while the core domain is in reset, as ``STATUS`` shows it,
  a core-domain access ends with an ERROR response and writes nothing. It
  raises no request, and its two ERROR cycles begin at the edge that ends the
  first cycle of its data phase.
* An access that is waiting when the core domain enters reset lowers its
  request and begins its ERROR cycles at the first edge at which a ``STATUS``
  read would take 1. If the fabric side has seen its acknowledge before that,
  the access ends with OKAY instead, and the reset clears what a write wrote.
* An ERROR response takes two cycles: ``ahb_hreadyout`` low and ``ahb_hresp``
  high, then both high.

Where requests meet
~~~~~~~~~~~~~~~~~~~

============================================= ===================================================
case                                          outcome
============================================= ===================================================
a register written during a crossing's scan   the enable and leg cuts (``qual_min`` included) are
                                              sampled once a crossing, so a write to them takes
                                              effect for every pair of the next crossing or of the
                                              one after, never for part of a crossing. A window
                                              (``DR2_*``, ``MASS_*``) written during a scan may be
                                              used old by some pairs and new by later ones.
                                              Software disables a condition, waits two
                                              crossings, rewrites it and enables it again.
``TILE_TYPES`` written while the tile works   the tile takes ``TILE_TYPES`` once a crossing, as
                                              it stands in the cycle before the type 0 beat, so
                                              the crossing in flight uses the old pair or the new
                                              pair, each on that crossing's own objects, and every
                                              later crossing the new pair
a read and a write of one register            AHB-Lite carries one transfer at a time, so they are
                                              ordered by the bus; a read after a write returns the
                                              written value
a core-domain access while the core is in     ERROR, nothing written
reset
``ahb_hresetn`` during a core-domain write    the write may or may not take effect, so the
                                              register holds its old or its new value, and no
                                              other register changes; the next transfer after
                                              the reset completes with its own address and data
``ahb_hresetn`` during a core-domain read     the read is dropped; the next transfer completes
                                              normally
``core_rst_n`` during a core-domain access    the access lowers its request and ends with ERROR
                                              from the first edge at which a ``STATUS`` read
                                              would take 1, or with OKAY if the fabric side has
                                              seen its acknowledge first, in which case the reset
                                              clears what a write wrote
a tile read and the tile's record on the      they never meet: the core issues a tile read only
result lane                                   where its beats fall outside the record beats
a read that spans the first ``soc``           completes normally; no record beat is due until
                                              cycle 52 after alignment
``soc`` in a phase other than 0               sticky ``ALIGN_ERROR`` bit of that port, otherwise
                                              ignored
a clear and a new error or dropped word       the new error or dropped word is kept in
                                              ``ALIGN_ERROR`` or ``DROP_COUNT`` (see *Transfers*)
a valid word in phases 12 to 24 (a thirteenth counted in ``DROP_COUNT`` and dropped
object)
object words before the first ``soc``         ignored, not counted
============================================= ===================================================

Resets
------

``core_rst_n`` resets the core domain: the object ports, crossing timer,
sorter, readout, the core side of the AHB crossing and all sixteen tiles with
their registers. ``ahb_hresetn`` resets the fabric domain: the AHB slave and
the fabric side of the crossing. Either can be asserted alone for its minimum
low time (below), and neither changes the other domain's registers. After
scan shift, a reset of both domains leaves the block as after power-up and
reset.

``core_rst_n`` is sampled by a two-stage synchronizer. The core domain stays
in reset while it is low and for 16 more cycles after it is seen high, then
the reset is pipelined to the tiles. In the bench's terms, with
``core_rst_n`` low in cycle *R* − 1 and high from cycle *R*:

* the minimum low time of ``core_rst_n`` is 2 ``core_clk`` cycles, and also
  2 ``fab_clk`` cycles when ``fab_clk`` runs below 125 MHz;
* the core domain enters reset 10 edges after ``core_rst_n`` is first
  sampled low, so the block's core outputs reach their reset values within 12
  cycles after ``core_rst_n`` falls;
* from cycle *R* + 24 on, the core domain is out of reset: an ``soc`` on the
  pins in cycle *R* + 24 is taken, and one in any earlier cycle is ignored;
* the fabric domain learns that the core is in reset through a two-stage
  synchronizer that resets to "in reset". A core-domain access that starts
  within 24 ns after ``core_rst_n`` rises ends with ERROR, and one that starts
  48 ns or more after completes normally (6 and 12 cycles of a 250 MHz
  ``fab_clk``).

``ahb_hresetn`` is the fabric domain's synchronous reset, with no release
synchronizer. Its minimum low time is 1 ``fab_clk`` cycle. The first transfer
may start in the first cycle in which ``ahb_hresetn`` is high. The registers
that hold a transfer's address and data for the core domain have no reset and
load only with a new transfer, so a fabric reset cannot change them while the
core domain samples them.

Tile ports
----------

The tile is hardened once and placed sixteen times. All its ports are on
``core_clk``. Every tile output comes from a register.

================== ===== ====== =======================================================
port               dir   width  description
================== ===== ====== =======================================================
``core_clk``       in    1      core clock
``rst_n``          in    1      synchronous reset, active low, from the top's reset pipeline
``bc_valid``       in    1      a broadcast beat is on ``bc_type`` and ``bc_data``
``bc_type``        in    2      type of the beat
``bc_data``        in    144    objects 0 to 3 of that type; object *k* in bits 36\ *k* + 35 to 36\ *k*
``cfg_valid``      in    1      a register access to this tile, one cycle
``cfg_write``      in    1      write when high
``cfg_addr``       in    8      word address in the tile window
``cfg_wdata``      in    32     write data
``tile_alg``       out   9      algorithm bits of the tile's conditions
``res_valid``      out   1      ``res_data`` holds a beat
``res_data``       out   16     result lane
``scan_en``        in    1      scan shift enable
``scan_in``        in    4      scan chain inputs
``scan_out``       out   4      scan chain outputs; low until chains are stitched
================== ===== ====== =======================================================

The tile's reset is synchronous. The tile registers ``rst_n`` once at its
pin, so its registers are reset at every edge that follows a cycle in which
the registered copy is low: the tile enters and leaves reset one edge later
than ``rst_n`` does at its pin. The top drives ``rst_n`` one stage ahead of
its own core registers, so the top and all sixteen tiles leave reset on the
same edge.

Broadcast
~~~~~~~~~

For each crossing the top sends four beats in consecutive cycles, types 0, 1,
2 and 3 in that order, with ``bc_valid`` high. The tile loads the beat whose
type is its type A into its A objects, and the beat of type B into its B
objects (the same beat for one type). The beat of type 3 starts the tile's
schedule. With *B* the cycle in which the type-3 beat is on the tile's pins:

================================================ ==========================
step                                             edge
================================================ ==========================
object registers of the last type loaded         *B* + 1
enables and leg cuts sampled, pair 0 issued      *B* + 2
pair *k* issued (*k* = 0 to 15)                  *B* + 2 + *k*
``dr2`` and ``mass`` of pair *k*                 *B* + 8 + *k*
window compare of pair *k*                       *B* + 9 + *k*
running best after pair *k*                      *B* + 10 + *k*
``tile_alg`` on the pins                         *B* + 26
best record chosen                               *B* + 29
record beats 0, 1 and 2 on the pins              *B* + 30, *B* + 31, *B* + 32
================================================ ==========================

In the block, *B* = 22 for cycle 0 of the crossing, so ``tile_alg`` changes at
edge 48 and the record beats are on the lanes in cycles 52 to 54.
``tile_alg`` holds its value until the next crossing's.

Configuration and result lane
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``cfg_valid`` high in cycle *n*:

* a write changes the addressed register at edge *n* + 2;
* a read gives two beats, ``res_valid`` high with read data bits 15:0 in cycle
  *n* + 3 and bits 31:16 in cycle *n* + 4.

Record beats carry record bits 15:0, 31:16 and 47:32 in that order, with
``res_valid`` high. ``res_valid`` is low and ``res_data`` zero in every other
cycle. The top issues a tile read in cycle *n* only where cycles *n* + 3 and
*n* + 4 are free of record beats, that is with the phase of cycle *n* not
in {23, 24, 0, 1} once the timer is aligned, and a tile never needs to resolve the two.

Reads of unmapped tile addresses return zero. Reads and writes take effect
only with ``cfg_valid``. A read issued two or more cycles after a write to the
same register returns the written value. ``tile_alg`` and ``res_data`` are
zero in reset.
