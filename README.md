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

![Placed top level: four slices around the spine, with the sensor keep-out at its center](doc/pictures/hre_place.png)

The picture shows the placed top level (`make top-place`), with the four
slices as blocks and the spine cells in blue.

## Status

The design is **not signed off**. Both levels are synthesized, floorplanned,
scan-replaced and placed. Clock trees, routing, GDS and the full sign-off run
are the next work. Every open item stands in `signoff/pending`.

## Targets and results

| target | limit | measured | from |
|---|---|---|---|
| replies, cycles per request on the slowest port | at most 7.0 | 7.0, no drop | bench run `test=workload` |
| setup at SS, placed slice (5% OCV, 30 ps uncertainty) | WNS no worse than -47 ps at placement | +74.4 ps | `make slice-place` |
| setup at SS, placed top | WNS no worse than -47 ps at placement | +48.8 ps | `make top-place` |
| hold, placed slice and top | no violation | +11.6 ps and +16.1 ps | `make slice-place top-place` |
| slice height over width, starting utilization | 1.5, 54% | 1.500, 54.1% | `checks/floorplan` |
| spine latency, receive and reply, every port | 4 cycles, equal | 4 and 4 on all ports | `checks/latency` |
| scan chains | at most 250 flops | 232 (slice, 32 chains) | `make slice-place` |
| SLVT share | at most 32% of cells | 9.3% (slice), 0.9% (top) | `make slice-place top-place` |
| line coverage, branch coverage | at least 90% | 98.4%, 96.9% | `signoff run --only coverage` |
| setup and hold with extracted parasitics, both modes, SS and FF | no violation | not run yet | |
| static IR drop | 1.0% slice, 2.0% top | not run yet | |
| DRC and LVS | clean | not run yet | |

Cell counts: a slice has 34,283 cells after synthesis at four lookup contexts
(planned 25,000), and the top's own logic 22,007 (planned 14,000). The reasons
are in `runs/2026-12-22-first-synthesis.rst`.

## Tools

The project needs the installed ASAP7 flow tools: Yosys with `read_slang`,
OpenROAD, Verilator 5, Icarus Verilog 13, KLayout and Python 3 with pytest
(Debian package `python3-pytest`). Sign-off is the machine's `signoff` command,
configured in `signoff/hre_slice.toml` and `signoff/hre.toml`; only its verdict
SIGNOFF PASS counts as signed off. The protocol model check needs the Debian
package `rumur`.

## Commands

| command | what it does |
|---|---|
| `make test` | the test command of CI: model tests, generated cases, the own checks on the RTL, `signoff run --only lock,design,bench,mutants` for both levels, the slice flow through global placement with its gates, and `signoff run --early` on both levels |
| `make bench` | the twelve testbench runs with Verilator |
| `make model` | the Murphi model check (outside CI) |
| `make slice-place`, `make top-place` | the flow of each level through placement |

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
| `checks/` | the project's own checks: four-state simulation, spine latency, floorplan and scan targets, placed-design gate |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, design review and model check |
| `runs/` | the run table and a record of each deciding run |
