# Browallia-ROP

Browallia-ROP is the tile-based pixel backend of a phone GPU: setup intake, edge
walker, span distributor, eight pixel processors with depth/stencil test,
blending and tile buffers, and a non-blocking texture cache. It renders 32x32
tiles in RGBA8 and D24S8 and is implemented on ASAP7 at 937.5 ps (1066.67 MHz) as
an L-shaped top, `rop`, holding four copies of the hardened partition
`pixel_pair` and 24 SRAMs in all.

![rop, routed (run T24b)](runs/rop_final.png)

The design is not signed off. Both levels give SIGNOFF PASS at 937.5 ps:
`pixel_pair` with 29 passed (run P18e) and `rop` with 29 passed (run T24b).
Of the project's own checks, the flat timing run across the hierarchy misses
hold in shift mode at FF by 4.1 ps on one scan input path, `scan_in[29]` to
`u_texture.fill_data_pin[68]/SI`, the first flop of chain 29; `signoff/pending`
lists it. Both runs were built stage by stage (see `runs/table.rst`), not by
one `make signoff` run from a clean checkout. The partition's picture is
`runs/pixel_pair_final.png`.

## Targets and results

Figures are from the runs named in the last column (see `runs/table.rst`).
They rest on the SRAMs' typical-only timing views, so every timing figure is
an estimate. The partition's come from its routed and extracted database and
its sign-off run, the top's from its routed and extracted database, its
sign-off run and the project's own checks.

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock at SS, 0.63 V, 100 C | 937.5 ps, WNS >= 0 | pixel_pair +6.9 ps (sign-off slack check, P18e); rop +2.7 ps (sign-off slack check, T24b), +2.7 ps in the flat run across the hierarchy (own check, T24b) | P18e, T24b |
| Hold at FF | no violation | pixel_pair +4.6 ps (sign-off slack check, P18e); rop +2.7 ps func and +1.6 ps shift at FF, +0.2 ps at SS (sign-off slack check, T24b); flat run -4.1 ps shift at FF on one scan input path (own check, T24b, not met) | P18e, T24b |
| SLVT share | at most 32% of cells | pixel_pair 14.0% of 37,670 cells (own check, P18); rop 6.5% of 85,111 cells (own check, T24b) | P18, T24b |
| Partition utilization | 54% | 51.4% routed (own check; 118.80 um square outline, core fixed at 116.64 um) | P18 |
| Channels between partitions | at most 10 um | 9.936 um (own check, T24b) | T24b |
| Static IR drop | 2.5% (0.5% partition, 2.0% top) | pixel_pair 0.297% (sign-off ir check, P18e); rop 1.29% on VDD, 1.50% on VSS (sign-off ir check, T24b); both estimates (3 mW and 2 mW SRAM figures) | P18e, T24b |
| Port registers | within 5% of the period of the mean | pixel_pair 26.1 ps (sign-off clocks check, P18e); rop 46.3 ps at FF, 31.4 ps at SS (sign-off clocks check, T24b); across the boundary within 44.1 ps (own check, T24b) | P18e, T24b |
| Cells | about 112,000 | 182,765 synthesized kit cells (4 x 30,347 + 61,377) | synthesis of P18 and T20 |
| SRAMs | 24 | 24 (16 tile buffers, 8 texture banks) | synthesis of T20 |
| Opaque fill | 8 pixels per clock | 8.000 | workload run |
| Blended fill | 8 per clock with two blend units, 4 with one | 4.000 with one blend unit | workload run |
| Textured fill, resident | 1 pixel per clock | 1.000 | workload run |
| Write-out | 128 clocks per tile | 128.0 | workload run |
| Write-out under back-pressure | every clock that `resolve_ready` allows | 170.7, 256.0 and 144.0 clocks per tile with ready low one clock in four, one in two and in a random tenth; every ready clock used | write_out_rate run |
| Textured fill, 1:1 streaming at 32-clock fabric latency | no goal | 0.637 | workload run |
| Span to tile buffer | at most 12 clocks after the partition port | 11 (textured, processor 7), 7 untextured; the bench's bound is 12 | latency bench |
| Testbench | every run passes | 12 of 12 (sign-off bench check), 3 of 3 directed runs | function check |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | function check |
| Coverage | 90% of lines and branches | 100% lines, 99.2% branches | function check, in CI |
| ECO | no banned cell, at most 6% changed | not started | |

`signoff/pending` lists what is open: the flat hold miss (`flat_timing`).
Its two buffers are already at the slowest Vt, so a delay cell, with new
wiring at the top, is needed. The top's size and the blended-fill goal pass
under the limits as now locked (57,705 top cells against at most 81,000;
blended fill at least four pixels per clock). The total cell count is 1.6
times the specification's figure.

The function figures come from the sign-off function checks and the
project's benches on the RTL of commit 6f799bc.

## RTL freeze

The RTL is frozen at commit 8beb247, the RTL of the first routed top (run
T9). The outlines derived from it (see `doc/floorplan.rst`) are:

| Level | Outline |
|---|---|
| `pixel_pair` | 118.80 x 118.80 um, core 116.64 um square |
| `rop` | L in a 524.448 x 286.74 um bounding box, less the upper-right quarter of 262.224 x 143.37 um |

From here on an RTL change needs a reason from a report, a review or a
failing test, and is recorded in `runs/` with it.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` holds behavioural models of the SRAM macros |
| `tb/` | self-checking top-level testbench and its untimed reference model |
| `tests/` | the span latency bench, gate-level scan shift and four-state simulations (`tests/gatesim/`), kit cell models for the project's own simulations, the CI and sign-off drivers |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, with settings by level; `flow/checks/` holds the project's own layout and flat timing checks |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | plan, interface, floorplan, verification and the design review |
| `runs/` | the run table, run records and layout pictures |

## Building

The tools are those of the machine image: Verilator, Yosys (with `read_slang`),
OpenROAD and the ASAP7 platform under `$FLOW_HOME`. The project's sign-off tool
is the installed `signoff` command. The design counts as signed off when one
`make signoff` run gives `SIGNOFF PASS` at every level and every one of the
project's own checks passes.

```
make                 # both levels to GDS (make final)
make pixel_pair-route
make rop-place       # also builds the partition's views from its routed database
make check           # floorplan and scan targets of the placed levels
make latency         # span latency bench
make bench-extra     # the three directed bench runs beyond the sign-off twelve
make ci              # the test command: what CI runs
make signoff         # every level to GDS, then signoff and the own checks
```

The stages are synthesis, floorplan, placement, clock tree (`cts`), global
route (`grt`), detailed route (`route`), the routed-database ECO (`eco`:
first new wiring where a Vt swap cannot help, that is clock leaf buffers
moved to their registers and buffers beside registers for far loads, with
the design routed again, then Vt swaps with extracted parasitics, faster
ones for setup found with the slow corner alone as sign-off times it, for
late port registers and for slew, slower ones for hold), the metal edits
(`metal`: single routed wires changed by hand from a list per level, for a
marker that the router leaves; the top's list is `flow/rop_metal.tcl`) and
the final views (`final`: fill, DEF, netlist, SDC, SPEF, GDS and a picture),
each a target at either level (`pixel_pair-cts`, `rop-final` and so on). `build/` holds every result and
is not committed. Each stage writes a database and is redone only when the
content of its inputs changes. The router runs at a fixed thread count
(`THREADS`, 4 unless given), and a run repeats exactly only at the same count.
The detailed route and ECO stages keep the count in their stamps, so they
are redone when it changes. T24 ran at 8 threads to placement, 10 for the
tree and global route and 14 from detailed route on (T24b is T24 from its
ECO on, at 14), and P18 at 12 from the tree on. The partition's placement differs between runs in the orientation
of one flop (see `runs/write-out-queue.rst`).

## Test

The test command is `make ci`. It runs `signoff run signoff/rop.toml --only
lock,design,bench,mutants,coverage`, the span latency bench, the three directed
bench runs, the partition through placement with the floorplan check, and
`signoff run --early` on both levels, and ends with a count of passed and
failed steps. It took 9 minutes in a fresh clone of b5710d9, with an empty
HOME, while a sign-off run shared the machine.

`make signoff` runs outside CI. It builds both levels from a clean checkout to
GDS, runs `signoff run` on each level and then the project's own checks: the
scan shift through every chain at each level, the four-state run of the whole
block after reset, the layout targets (SLVT share, partition utilization,
channel widths), flat timing across the hierarchy in every mode and corner,
and the port-register skew across the partition boundary.
