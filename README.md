# grenadine-hre

grenadine-hre is the emulated-host protocol responder of a subscriber-emulation
traffic generator, in ASAP7 at 1.0625 GHz. One copy serves four 100GbE ports.
For every port a hardened slice (`hre_slice`) answers ARP requests, IPv6
neighbor solicitations and ICMPv4 and ICMPv6 echo requests addressed to its
emulated hosts, records the DHCP leases of those hosts, and counts and drops
all other traffic. The top level (`hre`) is a spine that carries the four MAC
streams to the slices and the replies back, each in exactly four cycles, and
holds the register port with its clock-domain crossing. Each slice holds nine
SRAM macros: four cuckoo-table banks, four host-record memories and a frame
buffer.

![Routed top level: four slices around the spine, with the sensor keep-out at its center](doc/pictures/hre_T22.png)

The picture shows the routed top level of run T22, which `main` builds: the
four slices west and east of the spine, the slices on the east turned MY, and
the sensor keep-out at the spine's center.

## Status

`main` builds slice run S11 and top run T22. Both give SIGNOFF PASS with
`--record` (28 checks at the slice, 29 at the top), and flat timing across
both levels passes every mode and corner (setup +25.02 ps, hold +7.51 ps).
They carry release 1.3's function with three groups of changes. The first is the
release 1.4 work done so far (run record *Release 1.4*): each SRAM macro is
clocked through a clock gate enabled by its chip enable, which halves a
slice's power on the workload (49.85 mW in S9, 24.57 mW in S11, SRAM
estimates included), the slice's hold repair aims 4 ps above hold with delay
cells and chains stitched again on the built tree, and the top's scan enable
is a clustered tree with the stream registers clocked ahead of the mean. The
second mends five faults at the edges of a core reset (run record *Core reset
at the ports*). A slice now takes an input in the first cycle after its
reset, the spine releases its receive stages with the data so that frames
right after a core reset are counted, `tx{p}_tvalid` falls as soon as
`rst_core_n` falls, each of several core resets in a row reaches the register
side, and `make handoff` names each database's run from its checksums. The
third restores full scan at the top (run record *Full scan at the top*): the
core reset synchronizer is a plain two-flop synchronizer on the scan chains,
and the pin asserts the core reset through a gate, with the same behaviour at
the pins. T22 is T21's route with a post-route stage that brings each slice's
clock branch back to the top's mean before the hold repair (run record *Slice
branches on the routed top*).

This state is not a release. Release 1.4's target for the top's hold cells
is missed (1,315 against 1,000) and stays listed in `signoff/pending`; its
target for the stream inputs is met (588 against 600). `signoff run
--release` passes on S11 and T22 (29 and 30 checks), but no hand-off, clean
rebuild or tag has been made of them. Release 1.3 below is the signed-off release, rebuilt from its
tag.

Release 1.3 (tag `v1.3`) is release 1.1's design with the change `echo_ttl`
in the RTL: echo replies leave with TTL and hop limit 64 and an updated IPv4
header checksum (*grenadine-hre interface*, section Reply TTL and hop limit).
The change came after RTL freeze as release 1.2's ECO, and once released it
was merged into `rtl/`, the reference model, the bench and the cases. Both
levels are rebuilt from one synthesis: slice run S9 with S8's floorplan, pins
and scan plan, and top run T18 on S9's views. Both give SIGNOFF PASS with `--record` (28 checks at the
slice, 29 at the top) and with `--release` (29 and 30), and every own check passes on
them, flat timing across both levels and the port budgets among them.

Release 1.3 also closes two points of the flow and the constraints. The top's
route stage now times its report on the extracted wires, and its post-route
repair aims the stream inputs above the constraints by an offset derived from
the slices' views, in place of a fixed 22 ps. In `shift`, `scan_en` is now
timed as an input of `clk_core` with a budget of its own (*grenadine-hre
specification*, section Top port budgets), so its tree to every SE and TE pin
is timed. The run record *Release 1.3* under `runs/` gives the three slice and
three top runs that led to S9 and T18. Sign-off's equivalence check proves
every register of S9, `u_insert_engine.u_key_hash.out_tag[3]` among them,
because layout and reference now come from one netlist, so release 1.2's tool
row on that check does not arise and has left `signoff/pending` with its
configuration. What stays open is listed under Limits and open points.

| release | tag | design | runs | sign-off | flat timing, setup and hold | state |
|---|---|---|---|---|---|---|
| 1.1 | `v1.1` | frozen RTL | S8, T17 | SIGNOFF PASS at both levels (27 and 28 checks) | +15.10 ps, +6.83 ps | signed off |
| 1.2 | `v1.2` | 1.1 with the ECO `echo_ttl` on S8's routed database | E4, T17 | SIGNOFF OPEN at both levels: the equivalence check leaves one register undecided, a tool fault for which an own proof stands in | +5.65 ps, +6.37 ps | not signed off |
| 1.3 | `v1.3` | `echo_ttl` in the RTL | S9, T18 | SIGNOFF PASS at both levels (28 and 29 checks; 29 and 30 with `--release`) | +8.95 ps, +4.26 ps | signed off; rebuilt by `make signoff` in a clean checkout of `v1.3` with equal layouts, netlists, views and figures |
| 1.4 | none yet | 1.3 with SRAM clock gates, hold and clock-tree recovery so far, the core-reset mends and full scan at the top | S11, T22 | SIGNOFF PASS at both levels (28 and 29 checks; 29 and 30 with `--release`) | +25.02 ps, +7.51 ps | in progress on `main`, not released: the top's hold-cell target is missed |

Each release is rebuilt from its tag: check the tag out, put the locked limits
beside the checkout, and run `make signoff`. At `v1.1` that builds S8 and T17,
at `v1.2` it builds release 1.1 and then the ECO on it, and at `v1.3` it builds
S9 and T18. `make handoff` (with `RELEASE=1.2` at `v1.2`) then gathers the
hand-off folder, whose manifest is committed as `doc/handoff_manifest.txt` at
each tag (`doc/handoff_manifest_1.2.txt` at `v1.2`).

Release 1.3's figures come from the working build, in which `make` built
every stage of S9 and T18 from the committed scripts. `make signoff` in a
clean checkout of the release commit `6fe6770` (tag `v1.3`), with only the
locked limits beside it, then built both levels from synthesis and passed all
15 steps in 133 minutes. Its netlists, views, stage reports, sign-off figures
and own check reports equal the working build's, and `signoff run --release`
passed on it at both levels. Its hand-off manifest first differed in two files,
the slice's flat SDC files, whose library-cell derates `write_sdc` wrote in
another order. Commit `67c24ef` sorts those lines, and the manifest that
`make handoff` then wrote at `67c24ef` is the same on both builds, line for
line. The run record *Release 1.3*, section Clean rebuild, gives the details.

Release 1.3 is handed off from a checkout of `67c24ef`, which holds tag `v1.3`
with the sorted hand-off script: there `make signoff` rebuilds S9 and T18, and
`make handoff TOP_RUN=T18 SLICE_RUN=S9` writes `doc/handoff_manifest.txt`
again, its commit line included. On `main` the flow builds newer databases, and
`make handoff` names each final database by the checksums of its netlist and
its zero-dated layout in `runs/final_databases.tsv`. It refuses a database that
the table does not record, a top that is not recorded with that slice, and a
`TOP_RUN` or `SLICE_RUN` that disagrees with the table. After a sign-off,
`python3 handoff/run_table.py add --slice RUN --top RUN` records the new runs.

The RTL is frozen at the merge of `echo_ttl`, commit `ed22e74` (`rtl/` and
`sim/`): any later change to them needs a reason from a report, a review or a
failing test. Release 1.4 changes the three SRAM wrappers (commit
`d1deeff`), because sign-off's power table of S9 gave the macros' clock pins
25.7 of the slice's 30.9 mW of Liberty power. The core-reset mends (commit
`0dbaefb`) change the slice's input port registers, the reset synchronizer and
pipeline, the receive and reply paths of the spine and the register port's
core side, each for a bench run that failed before it. Full scan at the top
(commit `1f49115`) replaces the core reset synchronizer's cleared flops by a
plain synchronizer and a gate from the pin, with the same behaviour at the
pins. `signoff/pending` holds
two rows of the project's own: `bench_mutants` and `hold_cells_top`. The run records are under `runs/`, the hand-off is described
in the *grenadine-hre integration notes*, and the limits and open points are
listed below the targets.

## Targets and results

Unless a row names another run, the figures come from the final layouts of
runs S9 (slice) and T18 (top), from `signoff run` with `--record` on them and
from the project's own checks on them, all in the working build of commit
`286cf52`. The clean rebuild of `v1.3` gave the same figures.

| target | limit | measured | from |
|---|---|---|---|
| replies, cycles per request on the slowest port | at most 7.0 | 7.0, no drop | bench run `test=workload` |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks; 29 with `--release` | `signoff run signoff/hre_slice.toml --record`, run S9 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks; 30 with `--release` | `signoff run signoff/hre.toml --record`, run T18 |
| slice setup and hold, all corners and modes, extracted | no violation | +8.0 ps, +0.5 ps (FF, `scan_in[5]` into the first flop of its chain) | run S9 |
| top setup and hold, all corners and modes, extracted | no violation | +18.7 ps (`tx2_tready` into port 2's output clock gate, func SS), +4.3 ps (FF, `reg_addr[15]`) | run T18 |
| top port-register skew, SS / TT / FF | at most 47.1 ps | 25.1 / 27.0 / 29.5 ps, 1,249 registers | run T18 |
| clock-pin slew at TT | at most 60 ps | slice 48.4 ps, top 28.8 ps | runs S9 and T18 |
| static IR drop, worst rail | slice 1.0%, top 2.0%, 3.0% in all | 0.557% (VSS), 1.795% (VDD), 2.352% | runs S9 and T18, `checks/ir_split` |
| DRC, LVS, routing | clean | clean at both levels, 0 router violations | runs S9 and T18 |
| equivalence with the RTL | proved | every register, output and macro input proved at both levels | runs S9 and T18 |
| flat timing across both levels, func and shift, SS / TT / FF | no violation | setup +8.95 ps (func SS), hold +4.26 ps (func FF), 9,905 checks pass | `make flat-timing` on T18 with S9 |
| port budgets in flat timing | every port within its share | 2,039 of 2,039 ports; worst slice port `tx_tvalid`, 494.2 of 564.7 ps outside | `make budgets`, the budget table under `runs/` |
| `scan_en` in shift | within its budget, slew, capacitance and fanout limits | slice tree 591 cells, last SE pin 434.3 ps after the pin at SS (2.0 ns allowed); top tree 346 cells, last slice pin 1,870.9 ps (3.0 ns), setup +783.5 ps | `make scan-enable` |
| placed setup at SS (5% OCV, 30 ps uncertainty) | no worse than -47 ps | slice +36.1 ps, top +0.4 ps | placement of runs S9 and T18 |
| slice die area | at most 30,100 um2 | 29,811 um2 | run S9 |
| slice pins, pin order and outline | those of release 1.1 | equal: 442 slice and 1,602 top pins in order, outline 140.832 x 211.680 um | `checks/pins/against_release.sh` |
| slice height over width, starting utilization | 1.5, 54% | 1.503, 54.0% | `checks/floorplan` |
| spine latency, receive and reply, every port | 4 cycles, equal | 4 and 4 on all ports | `checks/latency` |
| scan chains | at most 250 flops | 168 chains, longest 232, 37,875 flops, every chain shifts | `checks/scanshift` on S9 and T18 |
| four-state reset check on the netlists | no unknown control output | 224 checks pass | `checks/fourstate` on S9 and T18 |
| SLVT share | at most 32% of cells | 6.64% (slice), 1.98% (top), 5.91% overall | `checks/slvt` on S9 and T18 |
| line and branch coverage | at least 90% | slice 98.4%, 97.4%; top 98.4%, 97.1% | runs S9 and T18 |
| mutants, all and control | at least 85%, 70% | slice 93.3%, 95.0%; top 93.3%, 90.0% | runs S9 and T18 |
| power, `test=workload` at TT | reported | slice 49.9 mW, top with four slices 201.9 mW | runs S9 and T18 |

Cell counts: a slice has 34,551 cells after synthesis at four lookup contexts
(planned 25,000) and 41,327 when routed, and the top's own logic 21,928 after
synthesis (planned 14,000) and 30,739 when routed. The reasons for the growth
over the plan are in the run record *First synthesis and the context count*
under `runs/`.

### S11 and T22 on main

These figures come from slice run S11 and top run T22, from `signoff run
--record` on them and from the project's own checks on them, in the working
build of commit `63d1e30` with the records that followed it (run records *Core
reset at the ports*, *Full scan at the top* and *Slice branches on the routed
top*). Against T21, the top's power rose by 0.02 mW and its SLVT share from
2.10% to 2.16%: the slices' clock branches carry four more stages, eleven of
them at super-low threshold, and the top has 324 fewer cells.

| target | limit | measured | from |
|---|---|---|---|
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks; 29 with `--release` | `signoff run signoff/hre_slice.toml --record`, S11 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks; 30 with `--release` | `signoff run signoff/hre.toml --record`, T22 |
| slice setup at SS, hold at FF | no violation; hold no worse than +0.5 ps (release 1.4) | +7.0 ps, +10.1 ps | S11 |
| top setup at SS, hold at FF | no violation; hold no worse than +4.3 ps (release 1.4) | +22.8 ps (`scan_in[150]` into the head of its chain; `rst_core_n` to `tx3_tvalid` +25.0 ps), +7.5 ps | T22 |
| flat timing across both levels, func and shift, SS / TT / FF | no violation; hold no worse than +4.26 ps (release 1.4) | setup +25.02 ps (func SS), hold +7.51 ps (func FF), 9,905 checks pass | `make flat-timing` on T22 with S11 |
| port budgets in flat timing | every port within its share | 2,039 of 2,039 ports; worst slice port `tx_tvalid`, 474.3 of 564.7 ps outside | `make budgets`, `runs/2026-12-27-budgets-T22-S11.tsv` |
| top port-register skew, SS / TT / FF | at most 47.1 ps | 39.8 / 31.7 / 30.0 ps, 1,253 registers | T22 |
| clock-pin slew at TT | at most 60 ps | slice 50.4 ps, top 24.1 ps | S11 and T22 |
| static IR drop, worst rail | slice 1.0%, top 2.0%, 3.0% in all | 0.687%, 0.884%, 1.571% | `checks/ir_split` |
| power on the workload at TT | at most 48.0 mW a slice, 194.5 mW in all (release 1.4) | 24.57 mW, 100.96 mW | S11 and T22, `checks/power_groups` |
| hold cells | at most 2,000 a slice, 1,000 in the top, 600 on the stream inputs (release 1.4) | 1,382; 1,315, missed; 588 | `checks/hold_cells` |
| SLVT share | at most 32% of cells | 8.02% (slice), 2.16% (top), 7.06% overall | `checks/slvt` |
| slice pins, pin order and outline | those of release 1.1 | equal | `checks/pins/against_release.sh` with `RELEASE_TAG=b3d268f`, as this checkout holds no tags |
| scan chains | full scan, at most 250 flops | every flop on a chain: 168 chains, longest 232, 37,876 flops, every chain shifts | `checks/scanshift`, `checks/floorplan` |
| `scan_en` in shift | within its budget and design rules | slice tree 588 cells, top tree 595 cells, last slice pin 5,958.4 ps after the edge at SS, 2,625.7 ps to spare | `make scan-enable` |
| `tvalid` low after `rst_core_n` falls | within one `clk_core` cycle | at most 513.0 ps at SS | `checks/reset_assert` on T22, and sign-off's bound of one period |
| line and branch coverage, mutants | at least 90%; 85% and 70% | slice 98.4%, 97.4%, 93.3%, 95.0%; top 98.2%, 96.9%, 86.7%, 90.0% | S11 and T22 |
| four-state reset check, spine latency | no unknown control output; 4 cycles | 224 checks pass; 4 and 4 on all ports | `checks/fourstate`, `checks/latency` |

### Limits and open points

These points describe release 1.3 as it was signed off. The state of `main`
is given in the section above, in the run records *Release 1.4* and *Core
reset at the ports* and in `signoff/pending`.

- The new core-reset runs of the bench (`tb/run.sh`) are not in sign-off's
  bench lists, which take at most 12 runs and are full. Sign-off's gatesim and
  mutants groups therefore do not run them.
- `rst_core_n` reaches 117 register inputs and clock-gate enables of the top
  through the gate that asserts the core reset, without a synchronizer.
  Sign-off's crossings check takes them on the written reason and does not
  verify them. The bench assertion `core_reset_release` checks the release
  side in RTL. A fall in the setup window of the synchronizer's first flop,
  followed by a rise exactly two cycles later, can leave the core reset low
  at one edge, and every register is reset again at the next edge
  (*grenadine-hre specification*, section Reset distribution).
- T22's post-route stage delays three receive-stage flops that head scan
  chains by about 19 ps each, because the tree stage aims their groups ahead
  of the mean without room for a chain head's own place; without it T21c
  failed sign-off's port skew (53.2 ps against 47.1).
- The tree stage balances the slices' clock branches on wire estimates, and
  routing moved them by up to 17 ps against the top's registers in T21. The
  post-route stage now sets each branch's delay chain again on the extracted
  wires, with up to four more stages and super-low threshold stages, which
  cost T22 0.02 mW. The tree stage's estimate itself is unchanged.

- The SRAMs are the kit's fakeram macros: abstracts and timing views
  without a layout, so they stand as empty cells in both GDS files, and their
  power in the IR-drop and power figures is an estimate.
- The bump positions are those of the top's sign-off configuration. Bumps
  placed elsewhere change the IR-drop figures of both levels.
- The scan stitching moves a synchronizer's first stage back one place only,
  so a chain can still end on such a stage where two of them meet at its end.
  The top's post-route repair moves the chain's last other flop to its end
  (chain 167 since T16). The slice's chains end on no first stage, and S9 passes
  the crossings check.
- The post-route repair times the nets that it creates without their wires
  (OpenROAD's EST-0027). Each new delay cell is set beside its one load, and
  the final sign-off reads the routed result, but the repair's own figures on
  those nets are estimates.
- Hold is thin. S9 holds by +0.5 ps at FF on its own (`scan_in[5]` into the
  first flop of chain 5), and T18 by +4.3 ps at FF (`reg_addr[15]` into
  `u_reg_cdc.command_addr[15]`); flat timing reads +4.26 ps at FF across both
  levels. S9 keeps S8's hold margin and carries 3,924 hold cells against S8's
  3,231, and T18 2,036 against T17's 2,138, 1,460 of them on the 588 stream
  inputs. Hold-cell and power recovery is left for a later job.
- The slice's placement and tree stages still run `optimize_mirroring`, which
  is not repeatable at the top. S8 came out of a clean checkout bit
  for bit in release 1.1, and S9 and T18 in release 1.3.
- Seven mutants survived the bench in the final sign-off runs, while both
  levels stay above the mutant limits. `make bench-mutants` applies each to a
  copy of the RTL and catches three: the two bank-match faults of
  `cuckoo_table.bank_ce` (line 123) by the slice probe's bank-enable check,
  and bit 6 of counter 5's high word in `mgmt_regs` by a slice bench of
  4,194,404 dropped frames (about 4 minutes). Sign-off's bench leaves the
  probe out and does not run the long bench, so it still lists them. The
  other four change nothing that a bench can see through the interface: the
  pad test of `rx_parser.own_entry` (line 563) acts only on the last byte of a
  frame, the options window enable (line 518) only loads a register that is
  not read, the insert-path position bit (`insert_engine`, line 229) is read
  only at step 8, when no victim is chosen, and the `access` condition of
  `mgmt_regs.rec_req_host` (line 294) matters only for two record accesses in
  consecutive cycles, which the management port never makes. They stay open
  in `signoff/pending` (`bench_mutants`).
- The top's `scan_en` tree is still the placement's chain of BUFx3 buffers,
  which S9's clustered tree replaced only in the slice. It reaches the top's farthest SE
  pin 3.9 ns after the pin at SS and the slices' pins within 1.9 ns, inside
  their budget, with +783.5 ps of setup, and was left as it is.
- Sign-off's port entry for `scan_en` binds at the slice only. At the top the
  locked limits' entry for every port in `shift` (40% outside) comes first,
  so the top's 50% for `scan_en` is held by its SDC, the flat budget table and
  `checks/scan_enable`, not by sign-off's port check.
- Sign-off's crossings check holds `scan_en` at 0, as the `[[inserted]]` entry
  of the scan ports says, so the enable's path into the `clk_reg` flops in
  `shift` is not listed there. The SDC bounds it to 8.0 ns, which sign-off's
  `constrained` check and `checks/scan_enable` read.

## Tools

The project needs the installed ASAP7 flow tools: Yosys with `read_slang`,
OpenROAD, Verilator 5, Icarus Verilog 13, KLayout and Python 3 with pytest
(Debian package `python3-pytest`). Sign-off is the machine's `signoff` command,
configured in `signoff/hre_slice.toml` and `signoff/hre.toml`; only its verdict
SIGNOFF PASS counts as signed off. The protocol model check needs the Debian
package `rumur` and a C compiler, which `.ci/run` installs.

## Commands

| command | what it does |
|---|---|
| `make test` | the test command of CI: model tests, generated cases, the Murphi model check in full, the 19 testbench runs (17 of the top bench with the slice probe and its `core_reset_release` check, 2 of the slice reset bench), the own checks on the RTL, `signoff run --only lock,design,bench,coverage,mutants` for both levels, the slice flow through global placement with its gates, and `signoff run --early` on both levels |
| `make bench` | the 19 testbench runs with Verilator, one of them (`test=table +sram_seed=1`) from random SRAM contents |
| `make bench-mutants` | the bench on RTL copies with each mutant that sign-off left alive and each of the 20 mutants of the `echo_ttl` logic, 23 of 27 caught; outside CI |
| `make bench-no-clear` | full_table and chain_reset on RTL copies without the clear after reset, which must fail from random SRAM contents; outside CI |
| `make model` | the Murphi model check, 95 to 110 s on two threads |
| `make slice-place`, `make top-place` | the flow of each level through placement |
| `make slice-gds slice-abstract top-gds` | each level to GDS, with the slice's hand-off views |
| `make signoff` | every level to GDS, then `signoff run --record` at both levels, which writes `runs/signoff.csv`, and the own checks on the final layouts (`checks/run_all.sh`); a sign-off step counts as passed only on SIGNOFF PASS; outside CI |
| `make flat-timing` | flat timing of both final levels with extracted parasitics, both modes at SS, TT and FF, two sessions at a time, about 7 minutes; outside CI |
| `make budgets` | the port budget table from the last flat-timing run and the top's layout; outside CI |
| `make scan-enable` | the scan enable tree of both final levels in shift: its buffers, slew, capacitance, fanout, arrivals at SE and TE pins and slack; outside CI |
| `make hold-cells` | the hold cells of both final levels by stage and cause against release 1.4's targets; outside CI |
| `make power-groups` | the power of both levels by group, from the last sign-off runs' per-instance tables; outside CI |
| `make handoff` | the pin tables, the pin check, and the hand-off folder `build/handoff/` with its manifest, from the final databases, whose runs `runs/final_databases.tsv` names; outside CI |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, with the SRAM, clock-gate and synchronizer wrappers |
| `sim/` | simulation models of the SRAM macros and the clock-gate cell |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model, the case generator and the Murphi models |
| `tests/` | model tests and the generated cases |
| `constraints/` | SDC of each level, by mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, driven by `flow/flow.mk` |
| `checks/` | the project's own checks: four-state simulation, spine latency, scan shift, floorplan and scan targets, placed-design gate, flat timing, port budgets, pin assignment and pins against release 1.1, scan enable tree, SLVT share, IR-drop split, hold cells by stage and cause, power by group, time from the core reset to `tvalid` low |
| `handoff/` | scripts of `make handoff`: pin tables, floorplan drawing, flat SDC, scan description and manifest |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review and model check |
| `runs/` | the run table and a record of each deciding run |
