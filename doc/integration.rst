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

Both levels of release 1.3 are signed off on the same slice run: the slice's
run S9 and the top's run T18, built on S9's views, each give SIGNOFF PASS, and
flat timing of T18 with S9 passes in both modes at SS, TT and FF. The figures, pin tables and
floorplan drawing below come from those two runs unless a figure names another.
The project overview (*grenadine-hre*, section Status) lists the release and
what is open.


Hand-off views
==============

``make handoff`` gathers the views of both levels from the final databases
into ``build/handoff/``. It builds no layout, so run ``make signoff`` first on a
clean checkout. The folder holds one subfolder for each level, the port budget
table and the run records.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - contents
   * - ``hre/hre.gds``
     - top layout with the four slices merged
   * - ``hre/hre.v``
     - final netlist of the top, each slice an instance of ``hre_slice``
   * - ``hre/hre_SS.spef``, ``hre_TT.spef``, ``hre_FF.spef``
     - parasitics of the top's own nets, one file for each corner
   * - ``hre/hre_func.sdc``, ``hre/hre_shift.sdc``
     - flat constraints of each mode, as read on the final top
   * - ``hre/hre.sdc``
     - the source constraints of the top, both modes in one file
   * - ``hre/hre_pins.csv``
     - pin table of the top
   * - ``hre/hre_scan.txt``
     - scan description of the top
   * - ``hre/hre_floorplan.svg``
     - the floorplan drawing of section Outline and placement
   * - ``hre_slice/hre_slice.gds``, ``hre_slice.v``
     - slice layout and final netlist
   * - ``hre_slice/hre_slice_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - slice parasitics, one file for each corner
   * - ``hre_slice/hre_slice_func.sdc``, ``_shift.sdc``, ``hre_slice.sdc``
     - flat constraints of each mode, and the source constraints
   * - ``hre_slice/hre_slice.lef``
     - slice abstract, with M1 to M6 blocked over the whole outline
   * - ``hre_slice/hre_slice_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - slice timing models of the routed layout, one for each corner, and
       one for each mode where the flow writes them
   * - ``hre_slice/hre_slice_pins.csv``, ``hre_slice_scan.txt``
     - pin table and scan description of the slice
   * - ``budgets/``
     - the port budget table of both levels
   * - ``runs/``
     - the run table and the record of every deciding run
   * - ``MANIFEST.txt``
     - size, SHA-256, run and source of every file above

The manifest is also committed as ``doc/handoff_manifest.txt``. To check a
copy of the folder, compare the ``sha256sum`` of each file with its line in the
manifest. The manifest names the commit that
wrote it, which is the only line that changes when you rebuild the folder from
the same databases. The layout streams are copied with their dates zeroed and
the SPEF files with an empty ``*DATE`` line, so that equal layouts give equal
checksums.

Note the following before you use the views:

- The SRAM macros are referenced by name in both layouts and have no layout
  of their own in them, because the kit's fakeram macros come as abstracts
  only. Their timing view is a typical-only model, so every timing figure
  through a macro is an estimate.
- The kit has one extraction rule set, so the three SPEF files of a level hold
  the same extraction and have the same checksum. The corners differ in their
  cell libraries only.
- The flat SDC files give each port delay against a register clock pin inside
  the block (``-reference_pin``), the one nearest the mean clock arrival. They
  hold for the final netlist of the same run only. The source SDC files read a
  procedure file of the sign-off installation (``sdc.tcl``) to find that pin,
  so use the flat files outside this project.
- The top's SPEF covers the top's own nets. For timing across both levels, read
  the slice's SPEF under each of ``u_slice0`` to ``u_slice3``.
- A missing budget table is listed as ``budgets/MISSING`` in the manifest, and
  ``make handoff`` then fails.


Outline and placement
=====================

The block is a rectangle with the spine at its center. The slices stand in two
rows, the west pair unmirrored (R0) and the east pair mirrored about the
vertical axis (MY), so all four face the spine. The figures below are from the
final databases of runs S9 and T18.

.. figure:: pictures/hre_floorplan.svg
   :width: 100%

   Floorplan of run T18 with slice run S9, drawn by ``make pins`` from both
   final databases and the bump list of the top's sign-off configuration. The
   F in each slice shows its orientation.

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
     - 60.048 wide, from x 140.832 to 200.880
   * - channel between the slice rows
     - 10.8 high, from y 211.680 to 222.480
   * - ``u_slice0`` (port 0), R0
     - origin at 0, 222.480
   * - ``u_slice1`` (port 1), R0
     - origin at 0, 0
   * - ``u_slice2`` (port 2), MY
     - origin at 200.880, 0
   * - ``u_slice3`` (port 3), MY
     - origin at 200.880, 222.480
   * - sensor keep-out
     - 20 x 20, from 160.856, 207.080 to 180.856, 227.080

The spine and the channel are multiples of the slice's site width (0.432 um)
and row height (2.16 um), so the slices sit on the top's site, row and track
grids. The top routes signals on M1 to M7 and each slice on M1 to M6, and the
slice's abstract blocks M1 to M6 over its whole outline and leaves M7 free.

.. list-table:: Power straps of the final layouts
   :header-rows: 1
   :widths: 16 16 20 24 24

   * - level
     - layer
     - direction
     - width (um)
     - pitch of each net (um)
   * - slice
     - M5
     - vertical
     - 0.120
     - 5.4
   * - slice
     - M6
     - horizontal
     - 0.288
     - 5.4
   * - top
     - M7
     - vertical
     - 0.544
     - 10.8
   * - top
     - M8
     - horizontal
     - 1.600
     - 21.6
   * - top
     - M9
     - vertical
     - 1.600
     - 21.6

The top also has M5 and M6 straps in the spine and the channel, at the
slice's widths and pitch. The bumps stand in rows 21.6 um apart, alternately
VDD and VSS, one on every M9 strap of the row's net, 160 of each net.


Pins
====

``make pins`` writes one pin table for each level from its final database:
``doc/pins/hre_pins.csv`` and ``doc/pins/hre_slice_pins.csv``. Each row gives
the pin's name, direction, edge, layer and the center of its shape in um from
the die origin. The tables are generated files and are committed with the run
that made them named at their head. ``checks/pins`` reads both final databases
and checks every rule of this section, and on runs T18 and S9 it passes all 13
checks. It also swaps two pins in a copy of each database and must fail there.

Top
---

Every pin lies on the die edge, spread over its stretch on free tracks of its
layers. On the north edge no pin stands on a track under or beside an M5 or M7
strap. Within a group the pins follow the order of the
list, and a bus runs from its highest bit to bit 0. The stretches below are
from the first pin center to the last.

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
     - x 141.036 to 200.652 over the spine, 294 pins in 14.6 um for each
       port; M3, M5 and M7, on whichever free track comes next
     - 1,176
   * - west
     - ``clk_reg``, ``rst_reg_n``, ``reg_req``, ``reg_write``, ``reg_addr``,
       ``reg_wdata``, ``reg_ack``, ``reg_err``, ``reg_rdata``, from south to
       north
     - y 212.220 to 221.916, in the channel between ``u_slice1`` and
       ``u_slice0``; M4 and M6 in turn
     - 86
   * - south
     - ``clk_core``, ``rst_core_n``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``, from west to east
     - x 141.948 to 199.788, over the spine; M5 and M7 in turn
     - 340
   * - east
     - none
     -
     - 0

Ports 0 and 3 feed the north slices and ports 1 and 2 the south slices, so the
two outer groups of the north edge go to the north row and the two inner groups
run down the spine past the sensor keep-out, port 1 to its west and port 2 to
its east. Neighbouring north pins on different layers can stand as little as
3 nm apart. Pins of one layer stand at least 0.072 um apart on M3, 0.096 um on
M5 and 0.128 um on M7.

Slice
-----

All pins of a slice are on M4 on its spine-facing edge, east for the R0 slices
and west for the MY slices. Each group runs from north to south in the order
of the list, each bus from its highest bit to bit 0. Mirroring about the
vertical axis keeps this order, so the stream pins of every slice face the
north edge. Heights are pin centers from the slice's south edge, and the
slice's abstract in the top places every pin exactly where the slice layout
has it.

.. list-table::
   :header-rows: 1
   :widths: 46 24 15 15

   * - pins, in order from north to south
     - height (um), share of 211.680
     - spacing (um)
     - count
   * - ``rx_tvalid``, ``rx_tlast``, ``rx_tuser``, ``rx_tkeep``, ``rx_tdata``
     - 207.708 to 179.676, 98.1% to 84.9%
     - 0.192
     - 147
   * - ``tx_tvalid``, ``tx_tready``, ``tx_tlast``, ``tx_tkeep``, ``tx_tdata``
     - 172.812 to 144.780, 81.6% to 68.4%
     - 0.192
     - 147
   * - ``mgmt_req_valid``, ``mgmt_req_write``, ``mgmt_req_addr``,
       ``mgmt_req_wdata``, ``mgmt_rsp_valid``, ``mgmt_rsp_err``,
       ``mgmt_rsp_rdata``
     - 133.932 to 107.388, 63.3% to 50.7%
     - 0.336
     - 80
   * - ``clk_core``, ``rst_core_n``
     - 98.412 and 96.348, 46.5% and 45.5%
     - 2.064
     - 2
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 87.996 to 47.436, 41.6% to 22.4%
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
Each is released inside the block through a two-flop synchronizer in its own
clock. The core reset is also asserted straight from ``rst_core_n`` through a
gate, so ``tx{p}_tvalid`` falls and the spine stops as soon as the pin falls.
The core reset then reaches the spine and every slice through a registered
pipeline, with equal delay to all four slices. No flop in the block has an
asynchronous reset, and every flop is on a scan chain. ``rst_reg_n`` is timed
as an input of ``clk_reg``. ``rst_core_n`` is asynchronous in ``func``, where
every path from it is bounded to one ``clk_core`` period, and an input of
``clk_core`` in ``shift`` (section Port budgets).

While ``test_mode`` is 1, each synchronizer is bypassed and the reset is taken
straight from its pin, so the tester controls it. The core reset still passes
through the reset pipeline, so the spine and the slices leave reset a few
``clk_core`` cycles after the pin rises. Hold ``test_mode`` at 0 in functional
operation.

Inside the block, ``clk_core`` runs from its south-edge pin up a trunk of
seven BUFx12f buffers in the spine, one stop every 60 um, and each stop's tap
feeds the clock gates and clusters of free flops near it. Delay chains bring
every group to the same arrival at the slow and fast corners. Each slice's
``clk_core`` pin has a branch of its own, set so that the pin's arrival plus
the slice's register latency meets the mean arrival at the top's own
registers. ``clk_reg`` has a trunk of two stops from its west-edge pin to the
register crossing. The figures below are from the tree stage of run T18 (top)
and the views of run S9 (slice). Sign-off of T18 puts every port register within 25.1 ps of the
mean at SS, 27.0 ps at TT and 29.5 ps at FF (limit 47.1 ps).

.. list-table:: Clock latency from the block's pins
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - SS
     - TT
     - FF
   * - ``clk_core`` pin to the top's port registers (1,249)
     - 609.8 to 639.9 ps, mean 624.5
     - not reported
     - 353.3 to 373.1 ps, mean 362.9
   * - slice ``clk_core`` pin to the slice's registers (7,393)
     - 183.7 to 355.9 ps, mean 277.5
     - 137.2 to 275.2 ps, mean 206.4
     - 110.0 to 229.7 ps, mean 165.9
   * - ``clk_reg`` pin to the register-port registers (87)
     - 224.8 to 237.2 ps, mean 233.8
     - not reported
     - 132.6 to 135.1 ps, mean 134.0

For the chip's clock plan, take the mean arrival at the port registers as the
block's insertion delay of ``clk_core``: the port budgets of section Port
budgets count from it.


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
     - 7,393 per slice: 31 chains of 232 and one of 201
     - ``clk_core``
   * - 128 to 166
     - 8,204: 38 chains of 211 and one of 186
     - ``clk_core``
   * - 167
     - 99
     - ``clk_reg``

The figures are traced from each ``scan_in`` to its ``scan_out`` in the final
netlists of runs S9 and T18 (168 chains, 37,875 scan flops), with the
tracer of ``checks/scanshift``. The chains are stitched after global
placement, clock gate by clock gate: each domain's flops are grouped by the
gate behind them and taken group after group in placement order, so they
change with every placement run. The scan description of each level in the hand-off folder
(``hre_scan.txt``, ``hre_slice_scan.txt``) gives the shift protocol, the clock,
length and inversion count of every chain, and the order of its flops from
``scan_in`` to ``scan_out``.

Every scan flop is an ``SDFH`` cell, which has only an inverting output, and
that output feeds the scan input of the next flop. The data therefore inverts
once at every flop of a chain. Take the polarity of each flop from the chain
order when you generate patterns. In runs S9 and T18 no chain holds an inverter
between its flops, so the inversion count of every chain equals its length.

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
shares apply, except for ``scan_en``, which is held at 0 in ``func`` and has a
share of its own in ``shift``.

.. list-table:: Top, share of the period outside the block
   :header-rows: 1
   :widths: 60 40

   * - ports
     - input and output delay, max
   * - ``rx{p}_*``, ``tx{p}_*``, ``test_mode``, ``scan_in[166:0]``,
       ``scan_out[166:0]``, and ``rst_core_n`` in ``shift``
     - 40% of the ``clk_core`` period
   * - ``rst_core_n`` in ``func``
     - asynchronous, every path at most one ``clk_core`` period from the pin
   * - ``scan_en``, in ``shift``
     - 50% of the ``clk_core`` period (5.0 ns)
   * - ``reg_*``, ``rst_reg_n``, ``scan_in[167]``, ``scan_out[167]``
     - 50% of the ``clk_reg`` period

The block takes the rest of each period for its own side. Every stream and
register output leaves a flop, and every input reaches a flop next to its pin,
through at most a little logic (``tx{p}_tready`` enables the output register,
``reg_req`` starts the register side). The exception is ``rst_core_n``, whose
fall asserts the core reset at once: it reaches the spine's registers and
clears ``tx{p}_tvalid`` through a gate, so ``tvalid`` is low at the first
``clk_core`` edge a full period after the fall. The stream budgets assume that the MAC
sits next to the north edge. ``scan_en`` has no register at either end: its
tree inside the block reaches the slices' pins within 30% of the shift period
and every SE and TE pin within the rest, and its path into the ``clk_reg``
flops is bounded to 8.0 ns without clock latency.

.. list-table:: Slice, share of the period outside the slice
   :header-rows: 1
   :widths: 60 40

   * - ports
     - input and output delay, max
   * - every port but ``clk_core`` and ``scan_en``
     - 60% of the ``clk_core`` period
   * - ``scan_en``, in ``shift``
     - 80% of the ``clk_core`` period (8.0 ns)
   * - ``test_mode``, and ``scan_en`` in ``func``
     - also held constant by case analysis

The slice budgets concern you only if you time the block flat. Flat timing of
T18 with S9, with extracted parasitics, meets every one of them: the budget
table in the hand-off folder (``budgets/``) gives, for each of the 442 slice
ports and 1,602 top ports, its share, the route length on the top, the clock
latency at the slice's register, and its slack at SS setup and at SS and FF
hold. In flat timing the worst slice port is ``tx_tvalid``, which uses
494.2 ps of its 564.7 ps outside share at SS. The register crossing inside the block is bounded to one ``clk_core``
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

The mesh is fed from the chip's bumps. Sign-off takes their positions as
``power.sources``, and the top's configuration sets 160 bumps of each net on
the M9 straps, as drawn in section Outline and placement. The specification
allows 3% of static IR drop per rail, shared out as 2.0% in the top (from the
bumps through M9, M8 and M7 to the slices' pins) and 1.0% inside each slice,
because the two drops add. The 3% counts from the bump positions down, so any
drop ahead of the bumps lies outside it. The grid connectivity check
(``check_power_grid`` in the floorplan stage of runs S5 and T6) passes on
``VDD`` and ``VSS`` at both levels. Sign-off's static analysis, with the
bumps as sources, reads the figures below. The SRAM power in it is an estimate
(*grenadine-hre specification*, section Power and layers).

.. list-table::
   :header-rows: 1

   * - level
     - run
     - static IR drop, VDD / VSS
     - share of the 3%
   * - slice
     - S9
     - 0.493% / 0.557%
     - 1.0%
   * - top, from the bumps to the slices' pins
     - T18
     - 1.795% / 1.698%
     - 2.0%
   * - both, worst rails added
     - S9 and T18
     - 2.352%
     - 3.0%


Sensor keep-out
===============

A 20 x 20 um square at the center of the die is kept free for the chip's
thermal sensor. In run T18 it spans 160.856 to 180.856 um in x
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

- A core reset ends a reply in progress without ``tlast``. ``tvalid`` falls as
  soon as ``rst_core_n`` falls, without waiting for a ``clk_core`` edge, and no
  beat is offered after the reset until the reply to a new frame. The mux must
  take ``rst_core_n`` as an abort of the frame that it is sending.
- While ``tready`` holds replies back, the waiting replies keep their requests'
  frame-buffer slots, and a request that finds all eight slots taken is
  dropped. A mux that starves a port for long loses requests on it.

Every port sees the same latency through the spine, four ``clk_core`` cycles in
each direction when nothing stalls, which ``checks/latency`` confirms on the
RTL.


Changes in release 1.3
======================

Release 1.3 is release 1.1's design with the change ``echo_ttl`` of release 1.2
in the RTL, rebuilt from one synthesis at both levels (slice run S9, top run
T18). For the chip it changes the following:

- The function is that of release 1.2: echo replies leave with TTL or hop limit
  64 and an updated IPv4 header checksum (*grenadine-hre interface*, section
  Reply TTL and hop limit). The registers, the register map and the latency
  through the spine are unchanged.
- The pins, their order and shapes, and the outline of both levels are those
  of release 1.1. ``checks/pins/against_release.sh`` compares both final
  databases with release 1.1's pin tables and the slice outline.
- Every layout view is new: both GDS files, the slice abstract (LEF), the
  slice timing models (Liberty), both netlists and both sets of parasitics
  (SPEF).
- The shift constraints now time ``scan_en``. In ``func`` it is held at 0 as
  before. In ``shift`` it is an input of ``clk_core`` whose tester side takes
  50% of the shift period (5.0 ns) up to the block's pin (section Port
  budgets). Its tree inside the block must reach every SE and TE pin in the
  rest of the period, and the slice's merged timing views carry its setup and
  hold arcs.


Changes in release 1.4
======================

Release 1.4 is not released yet. The views and figures in these notes are still
release 1.3's. ``main`` builds slice run S11 and top run T22, which both pass
sign-off, and for the chip they change the following:

- Each SRAM macro of a slice is clocked through a clock gate enabled by its
  chip enable (*grenadine-hre specification*, section Memories). The function
  and the register map are unchanged. A slice's power on the workload falls
  from 49.85 mW to 24.57 mW at TT by sign-off's figure, SRAM estimates
  included, and the block's from 201.9 mW to 101.0 mW.
- The slice's registers sit 264.6 ps (SS), 196.8 ps (TT) and 158.1 ps (FF)
  after its ``clk_core`` pin on average in S11's views, against 277.5, 206.4
  and 165.9 ps in release 1.3, from 195.0 to 332.1 ps at SS.
- The slice's chains are stitched again on its clock tree. Each still runs
  from ``scan_in[i]`` to ``scan_out[i]``, now with 231 or 232 flops, and the
  scan description of the hand-off gives the new order.
- The top's stream registers are clocked ahead of the top's mean arrival, within
  sign-off's port window, and the top's ``scan_en`` reaches every slice pin
  through a buffer tree of its own.
- ``tx{p}_tvalid`` falls as soon as ``rst_core_n`` falls, through the gate that
  asserts the core reset, at most 513.0 ps later at SS in T22, and no beat of
  an aborted reply is offered after the reset (*grenadine-hre interface*,
  section Core reset). In ``func``, ``rst_core_n`` is asynchronous and every
  path from it is bounded to one ``clk_core`` period (section Port budgets).
- Every flop of both levels is on a scan chain, the two of the core reset
  synchronizer included. The top's chains 128 to 166 hold 38 chains of 212
  flops and one of 149, chain 167 holds 99, and all 168 chains hold 37,876
  flops in T22 with S11.
- A slice takes an input in the first cycle in which its ``rst_core_n`` is high
  again, and the spine passes the beats that follow a core reset to the slices,
  so frames that start right after the reset are counted in ``DROP_BUSY``.
- The register side sees each of several core resets in a row. After a reset
  that starts while the register side is still answering the previous one, it
  can take up to 9 ``clk_reg`` cycles to see the core leave reset. When
  ``rst_reg_n`` is low within those cycles, it can take up to 8 cycles after
  ``rst_reg_n`` rises (*grenadine-hre interface*, section Core reset).
- The pins, their order and shapes, and both outlines stay those of release
  1.1, by the pin check on S11 and T22.


Limits and open points
======================

The project overview (*grenadine-hre*, section Status) gives the state of the
design and its targets against measured results. For integration, note these
points:

- The bump positions drawn in section Outline and placement are those that the
  top's sign-off assumes. If the chip's bumps stand elsewhere, the IR-drop
  figures of both levels no longer hold.
- The source SDC files depend on a procedure file of the sign-off
  installation. The hand-off folder holds flat SDC files that do not.
- The block is larger than planned because each slice holds about 34,000 cells
  rather than 25,000 (*grenadine-hre specification*, section Figures from the
  first synthesis).
