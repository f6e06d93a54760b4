Escallonia-GT design review
===========================

The plan was reviewed before any design work, against the requirements and
the plan alone. The review worked concrete cases through the plan step by
step (area and pin counts against the floorplan, timing budgets across the
tile boundary and the corners, the clock, reset and power plans, and the
design's own hazards) and recomputed its budgets. Only faults that could be
shown with a failing case were reported. Each one was fixed in the plan
before design work began, and the specification carries the fixed plan.

The table lists every finding with the run that covers it. A top run is a run
of the top testbench (``tb/escallonia_gt_tb.sv``) selected by
``+test=NAME``, and a tile run is one of the tile testbench
(``tb/gt_tile_tb.sv``). The sign-off gate simulation repeats every
testbench run on the synthesized and final netlists from random start
states; its results are in the run records of the routed levels.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - With open windows (pT minimum 0, full eta, mass from 0), a crossing
       with no muons gives four zero words. Pair (0, 1) has mass 0 and
       delta-R squared 0, both windows hold, and a mu-mu bit fires in every
       crossing. A real muon paired with an empty slot fires as well.
     - serious
     - Every leg cut includes "present" (pT not zero), in the
       specification, the model and the RTL.
     - top ``absent``, tile ``absent``
   * - 2
     - A read-back before the first ``soc`` hangs the AHB bus. The timer
       waited for the first ``soc`` and, held at phase 0, sat in a record
       beat of the result lane, so no read beat came and ``ahb_hreadyout``
       stayed low.
     - serious
     - The timer free-runs from the end of core reset and the first ``soc``
       re-phases it once. A read is issued only where its beats miss the
       record beats, and no record is due in the 52 cycles after alignment.
     - top ``early`` (tile registers written and read back before any
       ``soc``, a read started at each of 140 offsets from the first
       ``soc``, and the first ``soc`` after 0 to 413 idle cycles)
   * - 3
     - The record looked up quality and flags by the winning indices in the
       object registers, which are reloaded from edge 45, while the running
       best is final at edge 47. The record of crossing *k* carried the
       quality and flags of crossing *k* + 1. A 12-way choice of the
       largest mass (about 1.2 ns) did not fit cycle 47 either.
     - serious
     - Quality and flags travel with the pair through the arithmetic into
       the running best. The choice of the tile's best record has its own
       cycles after edge 47 (record chosen at edge 51).
     - top ``workload`` (40 crossings whose quality and flags differ from
       one crossing to the next, records compared with the model), tile
       ``workload``
   * - 4
     - Eta is 9-bit signed, so Δη reaches 511 when −256 meets +255. A cosh
       table of 511 entries is read one past its end, which gives X in the
       RTL and a mismatch with the model.
     - serious
     - The cosh table has 512 entries. Delta-R squared reaches
       511² + 128² = 277,505, still within 19 bits.
     - top ``extremes`` (eta −256 against +255, phi 0 against 128 and 255),
       tile ``extremes``
   * - 5
     - A synchronous reset cannot clear clock-gated registers. With the gate
       enable low in reset and ``scan_en`` low, the condition registers and
       running bests never see an edge and keep random values, so
       ``alg_*`` is X or random after reset.
     - serious
     - Every clock gate ORs its domain's reset into its enable. The reset
       that enters the gate is the one the gated registers sample, so the
       gate adds no reset cycle.
     - four-state Icarus simulation after both resets at their minimum
       length (``scripts/four_state.sh``, no output unknown), gate
       simulation of every run from random starts; top ``core_reset``,
       ``reset_write`` and ``reset_read`` (2-cycle resets), tile ``reset``
   * - 6
     - A 3-cycle core reset clears the core side of the handshake while the
       fabric side, sampling every 4 ns, misses it. Afterwards the core side
       waits to see the request low and the fabric side waits for an
       acknowledge, so the AHB bus hangs.
     - serious
     - The core reset is stretched inside the block to at least 16 core
       cycles. The fabric side learns of it from the last stage of the core
       reset pipeline through a synchronizer that resets to "in reset", and
       ends a waiting transfer with ERROR.
     - top ``reset_write`` and ``reset_read`` (core resets of 2, 3, 4, 5
       and 8 cycles at every core cycle offset of a write and a read), top
       ``core_reset``
   * - 7
     - A two-flop release synchronizer kept the AHB slave in reset for two
       cycles after HRESETn rose, while a master may start a transfer at
       once. A write in the first cycle was lost with an OKAY response.
     - serious
     - ``ahb_hresetn`` is released in step with ``fab_clk``, timed as an AHB
       input, and is the fabric domain's synchronous reset with no release
       synchronizer.
     - top ``fabric_reset`` (a write and a read started in the first cycle
       with ``ahb_hresetn`` high, alone and behind a ``STATUS`` read, with
       the fabric clock's phase drawn at random)
   * - 8
     - A 12 µm channel has 770 vertical tracks on M3, M5 and M7 (437 on M5
       and M7), and wires over a tile reach only its edge pins. A parallel
       broadcast of 577 nets fills three quarters of every bus channel before
       the configuration bus, repeaters and straps.
     - serious
     - The broadcast carries one type a cycle on 147 wires (144 bits, type
       tag, strobe), which the sorter's output order already gives, with no
       change in latency.
     - top global route, with its congestion map and per-channel table in
       the run record (worst bus channel 60 nets of 432 tracks on the routed
       run)
   * - 9
     - An eg-eg condition with leg A barrel and leg B any eta is tried on
       pair (0, 1) only with eg0 as leg A. A pair whose barrel object is eg1
       is missed.
     - minor
     - For one type the pair passes on A(*i*)·B(*j*) or A(*j*)·B(*i*).
     - top ``uneven``, tile ``uneven`` and ``onetype``
   * - 10
     - Equal port latency was assumed. A port two cycles late loses its last
       slots and takes the next crossing's first objects into this one.
     - minor
     - Equal port latency is an interface rule of the block. A ``soc`` at
       another phase sets that port's sticky ``ALIGN_ERROR`` bit, and late
       words are dropped and counted.
     - top ``errors`` (``soc`` at phase 17 on one port, tau late by one
       cycle and jet by two)
   * - 11
     - The enable was read per pair, so a condition enabled during a scan
       counted the pairs before the write as disabled and the later ones as
       enabled, mixing two programmings in one crossing.
     - minor
     - The enable is sampled once a crossing with the leg cuts. Software
       disables a condition, waits two crossings, rewrites it and enables it
       again.
     - top ``early`` (an enable written in each of the 25 phases, on two
       tiles)
   * - 12
     - Clearing the held address and data at a fabric reset, while the core
       samples them, can write a core register that was never addressed.
     - minor
     - The holding registers have no reset and load only with a new
       request.
     - top ``fabric_reset`` (``ahb_hresetn`` in each cycle of a write and a
       read, and with a 2-cycle core reset; a one-cycle reset at each
       fabric edge of a write with the fabric clock's phase drawn at
       random, neighbouring registers read back)
   * - 13
     - The horizontal routing budget of 2,800 tracks counted all of M2 and
       the south margin, which the keep-out cuts.
     - minor
     - The budgets count M4 and M6 of the two row channels (864 tracks at
       11.88 µm) and M5 and M7 of each bus channel (432), with the broadcast
       at 147 wires.
     - top global route, per-channel table against the budgets of the
       specification
   * - 14
     - A row pitch of 101 µm is not a multiple of the 4.32 µm M6 strap
       pitch, so the tile straps in rows 1 and 2 lie 1.6 µm and 3.3 µm off
       the top's straps.
     - minor
     - The row pitch is a whole number of strap pitches: 112.32 µm, 26
       pitches (100.44 µm tile and 11.88 µm channel). The top's grid script
       puts every M8 strap over a tile strap of its net.
     - sign-off ``grid`` and ``ir`` of ``escallonia_gt``: both pass on the
       routed top, drop 1.88% against its 2% share

Second review
-------------

A second reading of the plan against the requirements gave three more
cases. Two of them held for the plan as written and are listed here. The
third, that the free-running timer would produce crossings before the first
``soc``, did not: the plan already kept every strobe, slot and count off
until the first ``soc`` aligns the timer. Its test was added all the same
(top ``early``, first ``soc`` after 0 to 413 idle cycles).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - failing case
     - severity
     - fix
     - covered by
   * - 15
     - Register banks sit behind ``gt_clock_gate``, which opens in reset.
       Were the request's address and data holding registers such a bank,
       a fabric reset in the cycle that the core's synchronizer resolves
       the request would load them while the core samples them, and a
       running core would take a mixed address or value.
     - serious
     - The holding registers are plain load-enable flip-flops outside any
       clock gate. They load only as the request rises, and the fabric
       reset blocks that load.
     - top ``fabric_reset`` (a one-cycle reset at each fabric edge of a
       write, the fabric clock's phase drawn at random: the register holds
       its old or its new value, and its neighbours are unchanged)
   * - 16
     - The fabric's copy of the core reset status resets to "in reset".
       After a fabric-only reset, an access in the first cycle would find
       the synchronizer's second stage still at its reset value and end
       with ERROR, although neither domain is in reset.
     - serious
     - The acknowledge synchronizer also resets to its busy value, and a
       core-domain access waits with ``ahb_hreadyout`` low until it clears.
       Both synchronizers take the real values on the same edges, so the
       choice between ERROR and a request is made on the real status.
     - top ``fabric_reset`` (a write and a read in the first cycle after a
       fabric-only reset, alone and behind a ``STATUS`` read, the fabric
       clock's phase drawn at random: all end OKAY within one more wait
       state)

Review of the leg quality cut (release 1.2)
-------------------------------------------

The change of release 1.2, a minimum quality on each leg made as a
functional ECO on release 1.1's routed databases (*Escallonia-GT
specification*, *Release 1.2: leg quality cut*), was reviewed against its
implementation plan before the work began. The review found four faults in
the plan, numbered here after the ones above. Each was fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - failing case
     - severity
     - fix
     - covered by
   * - 17
     - A uniform 5 ps cut of the tile's minimum input delay does not give
       5 ps of hold slack across the tile boundary in flat timing. The
       tile's hold repair adds delay only until a path meets its target, so
       a ``bc_data`` bit with 5 ps or more of surplus inside the tile gets
       nothing and stays at +0.0 ps in flat timing, where the top's repair
       left it. The new paths from ``cfg_wdata[31:28]`` had no hold arcs in
       release 1.1's views, so the top never padded them, and the tile's
       outputs into the hub had no cut at all.
     - serious
     - Each tile port's minimum delay, inputs and outputs alike, is taken
       from release 1.1's flat timing at FF: the worst flat hold slack
       beyond the port over the sixteen instances, less the tile alone's,
       less the 5 ps target and an allowance (``eco/tile/port_delays.tcl``).
       Flat hold is read before the tile's views are written for the top.
     - flat timing at FF in both modes on the ECO's databases, with every
       path across a tile boundary at +5 ps or more
       (``FLAT_BOUNDARY_HOLD_TARGET``)
   * - 18
     - Bringing the patched netlist's fan-in cones of the 72 leg registers
       into the routed tile would remove every pT and eta compare, about
       4,000 to 6,500 placed cells whose gate names do not match, so the
       ``[frozen]`` placement keep fails; keeping them instead leaves
       thousands of dead cells in a tile routed at 63.7%.
     - serious
     - Only the new logic is spliced in (``eco/tile/splice.tcl``): 80 scan
       flops, the 4-bit compares with an AND ahead of each leg register's
       input, and the read-back of bits 31:28 into ``read_data`` and, in a
       read's second beat, into ``res_data[15:12]`` of the result lane,
       644 cells in all besides four input buffers. The splice is proved
       against the patched RTL's synthesis.
     - sign-off of ``gt_tile_eco``: ``frozen`` (pins, outline, placement
       and clock tree kept), ``equiv`` against the patched synthesis and
       ``gatesim`` on the final netlist. The first complete build lacked
       the second beat's term; ``equiv``, ``rtl`` and ``gatesim`` failed on
       it (runs/gt_tile-eco-2.rst)
   * - 19
     - A configuration written for release 1.1 with ones in bits 31:28 of
       ``LEG_A_PT`` or ``LEG_B_PT`` changes its selection. Release 1.1
       ignored those bits, so a word such as 0xFFFF0014 (pT 20 to 4095) was
       legal; in release 1.2 it sets ``qual_min`` to 15.
     - minor
     - *Escallonia-GT interface* (*Releases*) states that a release 1.1
       word keeps its selection only with zeros in bits 31:28.
     - tile ``random`` (case ``tile_legacy``: release 1.1 words with ones
       in bits 31:28, 0xFFFF0014 on both legs), top ``uneven`` (case
       ``quality``, tiles programmed with 0xFFFF0014)
   * - 20
     - The flop count left out the write and read data bits. The tile
       registers only ``cfg_wdata[27:0]`` and reads bits 31:28 as constant
       zero, so writing and reading ``qual_min`` needs 8 more flops, 80 in
       all, and 8 more clock sinks under the ``[frozen]`` table's
       exceptions.
     - minor
     - The plan counts 80 flops: 72 ``qual_min`` bits, ``access_data[31:28]``
       and ``read_data[31:28]``.
     - tile ``regs`` (``qual_min`` 0 to 15 written and read back on both
       legs of every condition, bits 15:12 reading zero), top
       ``write_all``
