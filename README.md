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

![Routed top level: four slices around the spine, with the sensor keep-out at its center](doc/pictures/hre_final.png)

The picture shows the routed top level of run T17 (`make signoff`): the four
slices west and east of the spine, the slices on the east turned MY, and the
sensor keep-out at the spine's center.

## Status

Both levels are signed off by one `make signoff` from a clean checkout of
commit `1464bd0`. It rebuilt the slice from synthesis (run S8, which came out
bit for bit as before) and the top on S8's views (run T17), ran `signoff` with
`--record` at both levels, SIGNOFF PASS with 27 checks at the slice and 28 at
the top, and passed every one of the project's own checks on the final
layouts, flat timing and port budgets among them. The lock check had nothing
to compare in that clone. In this checkout, `signoff run --release` gives
SIGNOFF PASS with 29 checks at the slice and 30 at the top. This is
release 1.1, tagged `v1.1`. Its hand-off folder is built by `make handoff` and
listed in `doc/handoff_manifest.txt`.

Release 1.0 (tag `v1.0`, top run T16) could not be rebuilt bit for bit,
because OpenROAD's `optimize_mirroring` chose a different set of cells on
every run of the top's placement and tree stages. Both stages now go without
it. A second clean clone rebuilt the top from synthesis by `make top-gds`
with every database and the final netlist byte for byte the same as T17's,
and its `make flat-timing` and `make handoff` gave the same budget table and
the same manifest, apart from the lines that the manifest names as varying.
Its sign-off with `--record` left `runs/signoff.csv` unchanged at both levels
(*Repeatable top* under `runs/`). A `make signoff` took about three hours on
15 cores: the slice 75 minutes at six threads, the top 32 minutes at twelve,
sign-off and the own checks 70 minutes.

Release 1.2 is release 1.1 with the functional ECO `echo_ttl`, which sends
echo replies with TTL and hop limit 64 and updates the IPv4 header checksum
(*grenadine-hre interface*, section Reply TTL and hop limit). It is T17's top
layout with the slice of ECO run E4, tagged `v1.2`, and it is not signed off:
sign-off gives SIGNOFF OPEN at both levels, because its equivalence check
leaves one key-hash register of the slice undecided (below). The ECO is a
scripted stage on S8's routed database. It adds 285 cells in free sites, moves
and removes none, resizes 6 by Vt swaps and gives 3,742 nets new wires, with
no router violation (*ECO echo_ttl* under `runs/`).

| figure | release 1.1 (S8, T17) | release 1.2 (E4, T17) | from |
|---|---|---|---|
| slice sign-off | SIGNOFF PASS, 27 checks | SIGNOFF OPEN, 28 checks pass, equiv open | `signoff run signoff/hre_slice_echo_ttl.toml --record` |
| top sign-off | SIGNOFF PASS, 28 checks | SIGNOFF OPEN, 29 checks pass, levels open while the slice's run is OPEN | `signoff run signoff/hre_echo_ttl.toml --record` |
| slice setup and hold | +10.2 ps, +8.5 ps | +5.6 ps, +9.0 ps | slice sign-off |
| top setup and hold | +18.9 ps, +9.0 ps | +15.3 ps (output `scan_out[7]`, launched in `u_slice0`), +9.0 ps (FF) | top sign-off |
| flat timing, setup and hold | +15.10 ps, +6.83 ps | +5.65 ps (func SS), +6.37 ps (func FF), 9,816 checks pass | `checks/flat_timing` on T17 with E4 |
| port budgets in flat timing | 2,037 of 2,037 ports | 2,037 of 2,037 ports | `checks/budgets` on T17 with E4 |
| cells added, moved, removed, resized | | 285, 0, 0, 6 | `[frozen]` of the slice sign-off |
| nets with new wires | | 3,742 (the route took up 4,065) | the same |
| top layout against T17 | | netlist, placement, clock tree, pins and every layer equal, 24 of 24 items | `[frozen]` of the top sign-off |
| bench on the patched RTL | 15 of 15 runs | 15 of 15 runs, 7.0 cycles per reply | slice sign-off |
| SLVT share, slice | 8.16% | 8.51% | `checks/slvt` |
| static IR drop, slice, top, both | 0.478%, 1.791%, 2.269% | 0.478%, 1.791%, 2.269% | `checks/ir_split` |

Sign-off's equivalence check proves 7,392 of the slice's 7,393 registers, its
outputs and macro inputs, but leaves `u_insert_engine.u_key_hash.out_tag[3]`,
which the ECO does not touch, undecided, because its SAT passes stop at
50,000 conflicts (with `patience` 2 and 8 alike). It stays open in
`signoff/pending` as the tool row `hre_slice_echo_ttl:equiv`, so `signoff run
--release` fails at both ECO levels (the slice on equiv, the top on levels). `make eco-echo-ttl-equiv` proves that
register's next state on its own (`eco/echo_ttl/equiv_register.py`: the two D
cones over 45 shared register outputs, equal by ABC's `&cec`). Flat setup
falls from +15.10 to +5.65 ps because its worst path now lies inside the ECO
slice (`beat_data[2]` into `u_rx_parser.stage1_entry`), where the slice's own
sign-off reads +5.6 ps. The earlier ECO runs' misses, slew in E2 and hold in
E3, are closed in E4. The hand-off of
release 1.2 is built by `make handoff RELEASE=1.2` and listed in
`doc/handoff_manifest_1.2.txt`.

The RTL is frozen at commit `78c8dc9` (`rtl/` and `sim/`): any later change to
them needs a reason from a report, a review or a failing test.
`signoff/pending` holds one row of the project's own, `bench_mutants`, and the
tool row of the ECO slice's equivalence check, and none for either level of
release 1.1 or for flat timing.
The run records are under `runs/` (*Closure*, *Repeatable top*, *ECO
echo_ttl*), the hand-off is described in the *grenadine-hre integration
notes*, and the limits and open points are listed below the targets.

## Targets and results

Unless a row names another run, the figures come from the final layouts of
runs S8 (slice) and T17 (top) and from `signoff run` with `--record` on them,
all made by `make signoff` in a clean checkout of commit `1464bd0`.

| target | limit | measured | from |
|---|---|---|---|
| replies, cycles per request on the slowest port | at most 7.0 | 7.0, no drop | bench run `test=workload` |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | `signoff run signoff/hre_slice.toml --record`, run S8 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | `signoff run signoff/hre.toml --record`, run T17 |
| slice setup and hold, all corners and modes, extracted | no violation | +10.2 ps, +8.5 ps | run S8 |
| top setup and hold, all corners and modes, extracted | no violation | +18.9 ps (output `scan_out[106]`), +9.0 ps (FF) | run T17 |
| top port-register skew, SS / TT / FF | at most 47.1 ps | 19.4 / 18.2 / 20.2 ps, 1,249 registers | run T17 |
| clock-pin slew at TT | at most 60 ps | slice 44.8 ps, top 27.8 ps | runs S8 and T17 |
| static IR drop, VDD | slice 1.0%, top 2.0%, 3.0% in all | 0.478%, 1.791%, 2.269% | runs S8 and T17, `checks/ir_split` |
| DRC, LVS, routing | clean | clean at both levels, 0 router violations | runs S8 and T17 |
| equivalence with the RTL | proved | every register, output and macro input proved at both levels | runs S8 and T17 |
| flat timing across both levels, func and shift, SS / TT / FF | no violation | setup +15.10 ps (func SS), hold +6.83 ps (func FF), +16.14 ps (func SS) | `make flat-timing` on T17 with S8 |
| port budgets in flat timing | every port within its share | 2,037 of 2,037 ports; worst slice port `tx_tvalid`, 516.1 of 564.7 ps outside | `make budgets`, the budget table under `runs/` |
| placed setup at SS (5% OCV, 30 ps uncertainty) | no worse than -47 ps | slice +55.8 ps, top +4.6 ps | placement of runs S8 and T17 |
| slice die area | at most 30,100 um2 | 29,811 um2 | run S8 |
| slice height over width, starting utilization | 1.5, 54% | 1.500, 54.1% | `checks/floorplan` |
| spine latency, receive and reply, every port | 4 cycles, equal | 4 and 4 on all ports | `checks/latency` |
| scan chains | at most 250 flops | 168 chains, longest 232, 37,875 flops, every chain shifts | `checks/scanshift` on S8 and T17 |
| four-state reset check on the netlists | no unknown control output | 224 checks pass | `checks/fourstate` on S8 and T17 |
| SLVT share | at most 32% of cells | 8.16% (slice), 2.02% (top), 7.18% overall | `checks/slvt` on S8 and T17 |
| line and branch coverage | at least 90% | slice 98.4%, 97.4%; top 98.4%, 97.1% | runs S8 and T17 |
| mutants, all and control | at least 85%, 70% | slice 93.3%, 95.0%; top 93.3%, 90.0% | runs S8 and T17 |
| power, `test=workload` at TT | reported | slice 49.7 mW, top with four slices 201.5 mW | runs S8 and T17 |

Cell counts: a slice has 34,355 cells after synthesis at four lookup contexts
(planned 25,000) and 40,139 when routed, and the top's own logic 21,928 after
synthesis (planned 14,000) and 30,829 when routed. The reasons for the growth
over the plan are in the run record *First synthesis and the context count*
under `runs/`.

### Limits and open points

- The SRAMs are the kit's fakeram macros: abstracts and timing views
  without a layout, so they stand as empty cells in both GDS files, and their
  power in the IR-drop and power figures is an estimate.
- The bump positions are those of the top's sign-off configuration. Bumps
  placed elsewhere change the IR-drop figures of both levels.
- The scan stitching moves a synchronizer's first stage back one place only,
  so a chain can still end on such a stage where two of them meet at its end.
  The top's post-route repair moves the chain's last other flop to its end
  (chain 167 in T16 and T17). The slice's chains end on no first stage, and S8 passes
  the crossings check, so the slice was not built again for this.
- The post-route repair times the nets that it creates without their wires
  (OpenROAD's EST-0027). Each new delay cell is set beside its one load, and
  the final sign-off reads the routed result, but the repair's own figures on
  those nets are estimates.
- Hold at the top is met by 9.0 ps at FF in sign-off (the register path into
  `g_port[3].u_rx.u_stage2`) and by 6.8 ps in flat timing, at the input
  `tx1_tready`. Sign-off reads `tx1_tready` at +13.1 ps, 6.3 ps above flat
  timing, because flat timing counts that input's budget from the register
  nearest the mean clock arrival of all 37,812 clock pins, the slices'
  included (342.06 ps at FF), where sign-off takes the register nearest the
  mean of the top's own 8,204 (349.81 ps), whose early arrival is 6.26 ps
  later (*Release 1.1 hold review* under `runs/`). 1,309 hold cells stand on
  the 588 stream inputs.
- The top's route stage reports its timing without wire parasitics, so its
  hold of -73.9 ps in T17 is not a real figure. Read with the routed wires and
  with the constraints read after them, the route stage misses hold by 7.6 ps
  at FF on 68 receive input registers, which the post-route repair then
  mends. Reading the constraints again after the parasitics in both steps of
  `flow/top_route.tcl` is left for a later change, because release 1.1's
  scripts are frozen (*Release 1.1 hold review*).
- The slice's placement and tree stages still run `optimize_mirroring`, which
  is not repeatable at the top. S8 came out of the clean checkout bit for bit,
  so its runs repeated, but a second slice build was not compared beyond that
  one.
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
- Release 1.2 is not signed off. Sign-off's equivalence check leaves one
  register of the ECO slice undecided, and an own proof stands in for it (see
  Status). Because a pending row is open, `signoff run --release` cannot pass
  on either ECO configuration.
- While the tool row `hre_slice_echo_ttl:equiv` stands, sign-off reports any
  failure of that check as open under the row. A clean run that lacked the
  patched synthesis showed as `OPEN equiv` too, so read the check's own error
  line, which must name `out_tag[3]` alone.
- The ECO slice's own abstract ends 0.288 um lower at the top edge than release
  1.1's, since a rerouted via of a neighbour net near that edge is gone. The
  ECO top's database carries that abstract, and its obstructions all lie
  inside release 1.1's, which T17 was routed against.
- `make signoff` builds release 1.1 and then the ECO. A run from a clean
  checkout of commit `55ed833`, with the locked limits beside it, took 4 hours
  14 minutes on 2026-12-25. Its 26 steps gave SIGNOFF PASS for release 1.1 at
  both levels (28 and 29 checks, the lock comparison among them), every own
  check passing for both releases, and SIGNOFF OPEN at both ECO levels (28 and
  29 checks passed; equiv at the slice as its tool row, levels at the top on
  that result), which the target lists as open and fails on. S8, T17 and E4
  were rebuilt with final netlists and slice abstracts equal to the two
  hand-off manifests' checksums and the patched synthesis equal to the working
  build's, and the four `--record` runs left `runs/signoff.csv` unchanged. An earlier run from `5ae698e` had failed three ECO
  steps (no patched synthesis, the IR-drop split's configuration names, and
  levels with them), which `1dd5a5f` and `99f3b4d` mended.

## Tools

The project needs the installed ASAP7 flow tools: Yosys with `read_slang`,
OpenROAD, Verilator 5, Icarus Verilog 13, KLayout and Python 3 with pytest
(Debian package `python3-pytest`). Sign-off is the machine's `signoff` command,
configured in `signoff/hre_slice.toml` and `signoff/hre.toml`, and for the ECO
in `signoff/hre_slice_echo_ttl.toml` and `signoff/hre_echo_ttl.toml`; only its verdict
SIGNOFF PASS counts as signed off. Where the command cannot decide a proof
of the ECO slice, the row beginning 'tool:' in `signoff/pending` says so, and
the own proof of `make eco-echo-ttl-equiv` stands in. The protocol model check needs the Debian
package `rumur` and a C compiler, which `.ci/run` installs.

## Commands

| command | what it does |
|---|---|
| `make test` | the test command of CI: model tests, generated cases, the Murphi model check in full, the thirteen testbench runs with the slice probe, the own checks on the RTL, `signoff run --only lock,design,bench,coverage,mutants` for both levels and for the ECO slice on the patched RTL, the slice flow through global placement with its gates, and `signoff run --early` on both levels |
| `make bench` | the thirteen testbench runs with Verilator, one of them (`test=table +sram_seed=1`) from random SRAM contents |
| `make bench-mutants` | the bench on RTL copies with each mutant that sign-off left alive, 3 of 7 caught; outside CI |
| `make bench-no-clear` | full_table and chain_reset on RTL copies without the clear after reset, which must fail from random SRAM contents; outside CI |
| `make model` | the Murphi model check, 95 to 110 s on two threads |
| `make slice-place`, `make top-place` | the flow of each level through placement |
| `make slice-gds slice-abstract top-gds` | each level to GDS, with the slice's hand-off views |
| `make signoff` | every level to GDS, then `signoff run --record` at both levels, which writes `runs/signoff.csv`, and the own checks on the final layouts (`checks/run_all.sh`), about three hours; then the ECO `echo_ttl` and its own sign-off and checks as further steps; a sign-off step counts as passed only on SIGNOFF PASS, and SIGNOFF OPEN is listed as open and fails the target; outside CI |
| `make eco-echo-ttl` | the ECO on release 1.1's databases: the patched copy of the sources, the patch netlist, the slice stages (placement, routing in the whole slice database, Vt swaps for slew, final session), the slice views and the top's stream; outside CI |
| `make eco-echo-ttl-bench`, `make eco-echo-ttl-mutants` | the bench runs on the patched RTL, and the 20 mutants of the ECO's new lines |
| `make eco-echo-ttl-equiv` | the own proof of the slice register that sign-off's equivalence check leaves undecided, with its two self-tests (an XOR and an AND2 each in an XNOR's place) |
| `make flat-timing` | flat timing of both final levels with extracted parasitics, both modes at SS, TT and FF, two sessions at a time, about 15 minutes; outside CI |
| `make budgets` | the port budget table from the last flat-timing run and the top's layout; outside CI |
| `make handoff` | the pin tables, the pin check, and the hand-off folder `build/handoff/` with its manifest, from the final databases of release 1.1 (`TOP_RUN`, `SLICE_RUN` name their runs), or of release 1.2 with `RELEASE=1.2`; outside CI |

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
| `checks/` | the project's own checks: four-state simulation, spine latency, scan shift, floorplan and scan targets, placed-design gate, flat timing, port budgets, pin assignment, SLVT share, IR-drop split |
| `handoff/` | scripts of `make handoff`: pin tables, floorplan drawing, flat SDC, scan description and manifest |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `eco/` | the ECO `echo_ttl`: RTL, model and testbench patches, the patch logic, and the scripts of its layout stages |
| `doc/` | specification, interface, integration notes, design review and model check |
| `runs/` | the run table and a record of each deciding run |
