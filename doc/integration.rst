===============================
grenadine-hre integration notes
===============================

``hre`` is one copy of the emulated-host protocol responder, and the chip holds
four of them, one for each group of four 100GbE ports. You place it as one hard
block. Inside it a spine of flat logic carries the four MAC streams and the
register port, and four hardened slices ``hre_slice`` (``u_slice0`` to
``u_slice3``) do the protocol work, one per port. What the block does at its
ports is given in the *grenadine-hre interface*, and how it is built in the
*grenadine-hre specification*. These notes give what you need to place, power,
clock, test and time the block in the chip.

The design is not signed off. Both levels are synthesized and placed, and the
back end (clock trees, routing, extraction, layout) is still to come, so some of
the views below do not exist yet. The project overview (*grenadine-hre*,
section Status) lists what is open.


Hand-off views
==============

``make`` writes every view under ``build/flow/``, one folder per level
(``hre_slice`` and ``hre``). The constraints are sources of the repository, not
build outputs. The SRAM macros inside the slices are the kit's fakeram macros,
whose timing view is a typical-only abstract, so every timing figure through a
macro is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 20 24 30 26

   * - view
     - written by
     - file
     - state
   * - slice netlist after synthesis
     - ``make slice-synth``
     - ``build/flow/hre_slice/synth.v``
     - written (run S3)
   * - top netlist after synthesis, slice as a black box
     - ``make top-synth``
     - ``build/flow/hre/synth.v``
     - written (run T4)
   * - slice abstract (LEF) and timing models (Liberty SS, TT, FF) of the
       placed slice, with placement parasitics
     - ``make slice-views``
     - ``build/flow/hre_slice/hre_slice.lef``,
       ``hre_slice_SS.lib``, ``hre_slice_TT.lib``, ``hre_slice_FF.lib``
     - written; the top's floorplan and placement read them
   * - routed slice: database, DEF, netlist, SPEF
     - ``make slice-final``
     - ``build/flow/hre_slice/final.odb``, ``final.def``, ``final.v``,
       ``final.spef``
     - no run has reached routing yet
   * - slice GDS
     - ``make slice-gds``
     - ``build/flow/hre_slice/final.gds``
     - no run yet
   * - slice views of the routed layout: LEF, netlist, SPEF, Liberty SS, TT
       and FF
     - ``make slice-abstract``
     - ``build/flow/hre_slice/abstract/``
     - no run yet
   * - top GDS, LEF, Liberty, netlist and SPEF
     - no stage yet
     - ``build/flow/hre/``
     - the top's back end is not written yet
   * - SDC, both modes
     - repository
     - ``constraints/hre.sdc``, ``constraints/hre_slice.sdc``
     - one file per level, mode chosen by ``SIGNOFF_MODE`` (``func`` or
       ``shift``)
   * - port budgets
     - repository
     - the SDC files, and the specification (sections Top port budgets and
       Slice port budgets)
     - stated, confirmed by no flat timing yet

Each Liberty model is written in a session that loads its corner alone, from
the SDC without the input driver, because the timing-model writer would
otherwise add the driver's delay to every arc. The flow's reports (slack, cell
counts, SLVT share, utilization, scan chains) are in ``build/flow/LEVEL/reports/``.

The SDC files read a procedure file of the sign-off installation (``sdc.tcl``)
for the mean clock arrival that the port delays count from. Before you use them
outside this project, write them out flat from a timing session of each mode.
No make target gathers the hand-off set into one place yet.


Outline and placement
=====================

The block is a rectangle with the spine at its center. The slices stand in two
rows, the west pair unmirrored (R0) and the east pair mirrored about the
vertical axis (MY), so all four face the spine. The figures below are from the
floorplan log of the first placements (runs S5 and T6).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - size or place (um)
   * - top die
     - 341.712 x 434.160
   * - slice die
     - 140.832 x 211.680
   * - spine, between the slice columns
     - 60.048 wide
   * - channel between the slice rows
     - 10.8 high
   * - ``u_slice0`` (port 0), R0
     - origin at 0, 222.480
   * - ``u_slice1`` (port 1), R0
     - origin at 0, 0
   * - ``u_slice2`` (port 2), MY
     - origin at 200.880, 0
   * - ``u_slice3`` (port 3), MY
     - origin at 200.880, 222.480

The spine and the channel are multiples of the slice's site width (0.432 um)
and row height (2.16 um), so the slices sit on the top's site, row and track
grids. The top routes signals on M1 to M7 and each slice on M1 to M6, and the
slice's abstract blocks M1 to M6 over its whole outline and leaves M7 free. M8
and M9 carry only power.


Pins
====

Top
---

Every pin lies on the die edge and is spread evenly over its stretch, each on
the nearest track of its layer. Within a group the pins follow the order of the
list, and a bus runs from its highest bit to bit 0.

.. list-table::
   :header-rows: 1
   :widths: 12 44 28 16

   * - edge
     - pins, in order
     - stretch (um) and layers
     - count
   * - north
     - port 0, then ports 1, 2 and 3, each as ``rx{p}_tvalid``,
       ``rx{p}_tlast``, ``rx{p}_tuser``, ``rx{p}_tkeep``, ``rx{p}_tdata``,
       ``tx{p}_tvalid``, ``tx{p}_tready``, ``tx{p}_tlast``, ``tx{p}_tkeep``,
       ``tx{p}_tdata``, from west to east
     - 141.032 to 200.680 over the spine, 14.6 um a port; M3, M5 and M7 in
       turn
     - 1,176
   * - west
     - ``clk_reg``, ``rst_reg_n``, ``reg_req``, ``reg_write``, ``reg_addr``,
       ``reg_wdata``, ``reg_ack``, ``reg_err``, ``reg_rdata``, from south to
       north
     - 212.180 to 221.980, in the channel between ``u_slice1`` and
       ``u_slice0``; M4 and M6 in turn
     - 86
   * - south
     - ``clk_core``, ``rst_core_n``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``, from west to east
     - 141.832 to 199.880, over the spine; M5 and M7 in turn
     - 340
   * - east
     - none
     -
     - 0

Ports 0 and 3 feed the north slices and ports 1 and 2 the south slices, so the
two outer groups of the north edge go to the north row and the two inner groups
run down the spine past the sensor keep-out, port 1 to its west and port 2 to
its east.

Slice
-----

All pins of a slice are on M4 on its spine-facing edge, east for the R0 slices
and west for the MY slices. Each group is spread evenly over a stretch of the
edge, given as a share of the slice's height from its south edge, and runs from
north to south in the order of the list, each bus from its highest bit to bit 0.
Mirroring about the vertical axis keeps this order, so the stream pins of every
slice face the north edge.

.. list-table::
   :header-rows: 1
   :widths: 50 20 15 15

   * - pins, in order from north to south
     - stretch of the height
     - spacing (um)
     - count
   * - ``rx_tvalid``, ``rx_tlast``, ``rx_tuser``, ``rx_tkeep``, ``rx_tdata``
     - 83.5% to 99.5%
     - 0.192
     - 147
   * - ``tx_tvalid``, ``tx_tready``, ``tx_tlast``, ``tx_tkeep``, ``tx_tdata``
     - 67% to 83%
     - 0.192
     - 147
   * - ``mgmt_req_valid``, ``mgmt_req_write``, ``mgmt_req_addr``,
       ``mgmt_req_wdata``, ``mgmt_rsp_valid``, ``mgmt_rsp_err``,
       ``mgmt_rsp_rdata``
     - 50% to 64%
     - 0.336
     - 80
   * - ``clk_core``, ``rst_core_n``
     - 45.5% to 46.5%
     - 2.064
     - 2
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 22% to 42%
     - 0.624
     - 66

The slice pins face the spine only, so you connect nothing to a slice directly.
The spine's own flops drive and capture every stream, management and reset pin
of a slice.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 18 22 22 38

   * - pin
     - ``func``
     - ``shift``
     - requirement
   * - ``clk_core``
     - 1.0625 GHz (941.18 ps)
     - 100 MHz
     - enters at the south edge; setup uncertainty 30 ps and hold 8 ps are
       assumed for both clocks
   * - ``clk_reg``
     - 200 MHz
     - 100 MHz
     - asynchronous to ``clk_core``; only the register port uses it
   * - ``rst_core_n``
     - asynchronous, active low
     - from the pin
     - low for at least two ``clk_core`` cycles while ``clk_core`` runs
   * - ``rst_reg_n``
     - asynchronous, active low
     - from the pin
     - low for at least two ``clk_reg`` cycles while ``clk_reg`` runs

The two resets may be applied alone or together, in any order and at any phase
(*grenadine-hre interface*, section Resets, gives what you see at the ports).
Each is synchronized inside the block by a two-flop synchronizer in its own
clock, and the core reset then reaches the spine and every slice through a
registered pipeline, with equal delay to all four slices. No flop in the block
has an asynchronous reset. The reset pins are timed as inputs of their clock
(section Port budgets) into their synchronizers.

While ``test_mode`` is 1, each synchronizer is bypassed and the reset is taken
straight from its pin, so the tester controls it. The core reset still passes
through the reset pipeline, so the spine and the slices leave reset a few
``clk_core`` cycles after the pin rises. Hold ``test_mode`` at 0 in functional
operation.

Inside the block, ``clk_core`` is balanced between the spine flops and the
slices' clock pins, using the insertion delay of the slice timing models, and
``clk_reg`` has a small tree of its own at the register crossing. Neither tree
is built yet, so no insertion delay or skew figure is available for the chip's
clock plan.


Scan
====

Full scan uses chains of at most 250 flops. Each chain holds flops of one clock
only, so no lockup latch is needed, and the chains shift at 100 MHz.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - chains (``scan_in``/``scan_out`` bit)
     - flops
     - clock
   * - 0 to 127, 32 for each slice p at bits 32p to 32p + 31
     - 7,410 per slice: 31 chains of 232 and one of 218
     - ``clk_core``
   * - 128 to 166
     - 8,206: 38 chains of 211 and one of 188
     - ``clk_core``
   * - 167
     - 101
     - ``clk_reg``

The figures are from the chain reports of the placed levels (runs S5 and T6),
which ``checks/scanshift`` confirmed by tracing and shifting every chain of the
placed netlists (168 chains, 37,947 scan flops). The chains are stitched by
placement, so they change with every placement run. ``make`` writes the order
of each chain to ``build/flow/LEVEL/reports/scan_chains.txt``.

Every scan flop is an ``SDFH`` cell, which has only an inverting output, and
that output feeds the scan input of the next flop. The data therefore inverts
once at every flop of a chain. Take the polarity of each flop from the chain
order when you generate patterns.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - mode
     - ``scan_en``
     - ``test_mode``
     - effect
   * - ``func``
     - 0
     - 0
     - functional data, clock gates open by their own enables, resets through
       the synchronizers
   * - ``shift``
     - 1
     - 1
     - chains shift, every clock gate open, resets from the pins, no SRAM
       written

The SRAM wrappers hold each macro's ``ce_in`` and ``we_in`` low while
``scan_en`` is 1, so shifting never writes a macro (``checks/scanshift`` checks
all 36 macros during the shift). ``scan_en``, ``test_mode`` and the scan ports of
a slice are buffered only, with no flop between pin and use.


Port budgets
============

Every budget counts from the mean clock arrival at the block's registers, with
a minimum delay of 0. The input driver is ``BUFx2_ASAP7_75t_R`` and the output
load 5 fF at both levels. In ``shift`` both clocks run at 10 ns and the same
shares apply.

.. list-table:: Top, share of the period outside the block
   :header-rows: 1
   :widths: 60 40

   * - ports
     - input and output delay, max
   * - ``rx{p}_*``, ``tx{p}_*``, ``rst_core_n``, ``scan_en``, ``test_mode``,
       ``scan_in[166:0]``, ``scan_out[166:0]``
     - 40% of the ``clk_core`` period
   * - ``reg_*``, ``rst_reg_n``, ``scan_in[167]``, ``scan_out[167]``
     - 50% of the ``clk_reg`` period

The block takes the rest of each period for its own side. Every stream and
register output leaves a flop, and every input reaches a flop next to its pin,
through at most a little logic (``tx{p}_tready`` enables the output register,
``reg_req`` starts the register side). The stream budgets assume that the MAC
sits next to the north edge.

.. list-table:: Slice, share of the period outside the slice
   :header-rows: 1
   :widths: 60 40

   * - ports
     - input and output delay, max
   * - every port but ``clk_core``
     - 60% of the ``clk_core`` period
   * - ``scan_en``, ``test_mode``
     - also held constant by case analysis in each mode

The slice budgets concern you only if you time the block flat. Flat timing with
extracted parasitics across both levels is to confirm them once both levels are
routed. The register crossing inside the block is bounded to one ``clk_core``
period in both directions and needs nothing from you.


Power
=====

The block has one supply domain, with the nets ``VDD`` and ``VSS``.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - level
     - grid
     - block pins
   * - slice
     - M1 and M2 rails, M5 straps (0.12 um wide, 5.4 um pitch), M6 straps
       (0.288 um, 5.4 um), M5 straps over every SRAM onto its M4 supply rails
     - the M6 straps
   * - top
     - as the slice, with M7 straps (0.544 um, 10.8 um pitch) that reach the
       slices' M6 pins, and an M8 and M9 mesh (1.6 um, 21.6 um pitch)
     - the M9 straps

The mesh is to be fed from the chip's bumps. Sign-off takes their positions as
``power.sources``, which you supply, and none is set yet. The specification
allows 3% of static IR drop per rail, shared out as 2.0% in the top (from the
bumps through M9, M8 and M7 to the slices' pins) and 1.0% inside each slice,
because the two drops add. The 3% counts from the bump positions down, so any
drop ahead of the bumps lies outside it. The grid connectivity check
(``check_power_grid`` in the floorplan stage of runs S5 and T6) passes on
``VDD`` and ``VSS`` at both levels, and no IR-drop analysis has run yet. The
SRAM power used for that analysis is an estimate (*grenadine-hre
specification*, section Power and layers).


Sensor keep-out
===============

A 20 x 20 um square at the center of the die is kept free for the chip's
thermal sensor. In the floorplan of run T6 it spans 160.856 to 180.856 um in x
and 207.080 to 227.080 um in y. It holds no cell, tap or row, and no wire or
via on M1 to M7. Only the M8 and M9 power mesh and the vias between them cross
it. The floorplan script puts it at the die center, which the chip-level thermal
analysis chose as the hot spot, so you must confirm that the sensor lands there
in the chip's coordinates once the block is placed.


Receive feed and transmit mux
=============================

Each ``rx{p}`` feed comes from the port's MAC, which strips the FCS, flags a bad
one with ``tuser`` on the last beat, and cannot be stalled, so there is no
receive ``tready``. The MAC must keep to the feed limits (*grenadine-hre
interface*, section Feed limits). Beyond them, requests can be dropped and
counted.

Each ``tx{p}`` feed goes to the port's transmit mux, which appends the FCS. It
follows AXI4-Stream, and the mux may hold ``tx{p}_tready`` low at any time. The
mux must meet two requirements:

- A core reset ends a reply in progress without ``tlast``, and ``tvalid`` falls
  during the reset. The mux must take ``rst_core_n`` as an abort of the frame
  that it is sending.
- While ``tready`` holds replies back, the waiting replies keep their requests'
  frame-buffer slots, and a request that finds all eight slots taken is
  dropped. A mux that starves a port for long loses requests on it.

Every port sees the same latency through the spine, four ``clk_core`` cycles in
each direction when nothing stalls, which ``checks/latency`` confirms on the
RTL.


Not yet closed
==============

The project overview (*grenadine-hre*, section Status) gives the state of the
design and its targets against measured results. For integration, these points
are open:

- Clock trees, routing, extraction, GDS, DRC and LVS have not run at either
  level, so the GDS, SPEF and routed LEF and Liberty do not exist yet.
- Flat timing with extracted parasitics across both levels, which is to confirm
  the port budgets, comes after routing.
- Static IR drop is not analysed, and the bump positions are not set.
- The SDC files depend on a procedure file of the sign-off installation, and no
  make target yet writes the hand-off set.
- The block is larger than planned because each slice holds about 34,000 cells
  rather than 25,000 (*grenadine-hre specification*, section Figures from the
  first synthesis).
