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

The picture shows the routed top level (`make top-gds`): the four slices
west and east of the spine, the slices on the east turned MY, and the sensor
keep-out at the spine's center.

## Status

The design is **not signed off**, and release 1.0 is not made. The slice is
signed off: run S8 gives SIGNOFF PASS (28 checks), recorded in
`runs/signoff.csv`, and SIGNOFF PASS (29 checks) under `signoff run --release`. The top's final run T15 is routed to GDS on S8's views
with zero router violations (flow report: setup +18.5 ps, hold +9.0 ps at
extraction), and its sign-off and flat timing had not finished when this
was written. The last top signed off in full, T12, failed slack and
electrical. The RTL is frozen at commit `78c8dc9` (`rtl/` and `sim/`): any
later change to them needs a reason from a report, a review or a failing
test. Every open item stands in `signoff/pending`, and the run records are
under `runs/` (*Closure*).

## Targets and results

| target | limit | measured | from |
|---|---|---|---|
| replies, cycles per request on the slowest port | at most 7.0 | 7.0, no drop | bench run `test=workload` |
| slice setup, all corners and modes, extracted | no violation | +10.2 ps | `signoff run signoff/hre_slice.toml --record`, run S8 |
| slice hold, all corners and modes, extracted | no violation | +8.5 ps | `signoff run signoff/hre_slice.toml --record`, run S8 |
| slice static IR drop | 1.0% | 0.478% (VDD), 0.455% (VSS) | `signoff run signoff/hre_slice.toml --record`, run S8 |
| slice DRC, LVS, routing | clean | clean, 0 router violations | run S8 |
| slice equivalence with its RTL | proved | proved, every register matched | `signoff run signoff/hre_slice.toml` |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | run S8, commit `02786a9` flow |
| top sign-off | SIGNOFF PASS | not finished for T15 (flow report +18.5 ps setup, +9.0 ps hold, 0 router violations); T12: FAIL, setup -11.7 ps, hold -4.04 ps, slew 253.8 ps | `signoff run signoff/hre.toml`, runs T15 and T12 |
| flat timing across both levels, port budgets | no violation | final T15 with S8: hold +9.04 ps at FF and +13.41 ps at SS, func setup -28.02 ps at SS; shift not finished | `checks/flat_timing` |
| placed setup at SS (5% OCV, 30 ps uncertainty) | no worse than -47 ps | slice +81.7 ps, top +4.9 ps | `make slice-place top-place` |
| slice height over width, starting utilization | 1.5, 54% | 1.500, 54.1% | `checks/floorplan` |
| spine latency, receive and reply, every port | 4 cycles, equal | 4 and 4 on all ports | `checks/latency` |
| scan chains | at most 250 flops | 168 chains of the routed top, longest 232 | `checks/scanshift` |
| SLVT share | at most 32% of cells | 7.5% (slice), 2.5% (top), 6.8% overall, routed | `checks/slvt` |
| line coverage, branch coverage | at least 90% | 98.4%, 97.4% | `signoff run signoff/hre_slice.toml` |
| mutants | 85% of all, 70% of control | 93.3%, 95.0% | `signoff run signoff/hre_slice.toml` |

Cell counts: a slice has 34,355 cells after synthesis at four lookup contexts
(planned 25,000), and the top's own logic 21,928 (planned 14,000). The reasons
are in the run record *First synthesis and the context count* under `runs/`.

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
| `make test` | the test command of CI: model tests, generated cases, the Murphi model check in full, the thirteen testbench runs with the slice probe, the own checks on the RTL, `signoff run --only lock,design,bench,coverage,mutants` for both levels, the slice flow through global placement with its gates, and `signoff run --early` on both levels |
| `make bench` | the thirteen testbench runs with Verilator, one of them (`test=table +sram_seed=1`) from random SRAM contents |
| `make bench-no-clear` | full_table and chain_reset on RTL copies without the clear after reset, which must fail from random SRAM contents; outside CI |
| `make model` | the Murphi model check, 95 to 110 s on two threads |
| `make slice-place`, `make top-place` | the flow of each level through placement |
| `make slice-gds slice-abstract top-gds` | each level to GDS, with the slice's hand-off views |
| `make signoff` | every level to GDS, then `signoff` at both levels and the own checks on the final layouts (`checks/run_all.sh`); outside CI |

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
| `checks/` | the project's own checks: four-state simulation, spine latency, scan shift, floorplan and scan targets, placed-design gate, flat timing, SLVT share, IR-drop split |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review and model check |
| `runs/` | the run table and a record of each deciding run |
