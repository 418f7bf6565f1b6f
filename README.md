# Browallia-ROP

Browallia-ROP is the tile-based pixel backend of a phone GPU: setup intake, edge
walker, span distributor, eight pixel processors with depth/stencil test,
blending and tile buffers, and a non-blocking texture cache. It renders 32x32
tiles in RGBA8 and D24S8 and is implemented on ASAP7 at 1.066 GHz (0.938 ns) as
an L-shaped top, `rop`, holding four copies of the hardened partition
`pixel_pair` and 24 SRAMs in all.

![rop, routed (run T18)](runs/rop_final.png)

The design is **not signed off**. The partition `pixel_pair` gives SIGNOFF
PASS in its own sign-off run (run P17, rebuilt by `make` from synthesis,
and P17c, the same database judged again). The top's latest whole
sign-off run is on T18: the top rebuilt from synthesis on P17's views
(T16) and taken through the ECO stage, which rewires three clock leaves
and seven register outputs, routes the design again and swaps Vt for
setup, hold, slew and late port registers. It ends `SIGNOFF OPEN rop: 27
passed; open: size, goals, record`. Slack, slew, clocks, DRC, LVS, IR drop
and the levels check pass, with thin margins (setup +0.5 ps at SS, hold
+1.3 ps at FF, slew 319.3 ps against 320 ps). The open rows are the top's
synthesized size and the blended-fill goal, both consequences of the
design's size (see below). A second whole run with `--record` (T18,
`SIGNOFF OPEN rop: 27 passed; open: size, goals`) wrote the top's figures
to `runs/signoff.csv`. The project's own checks (flat timing in
both modes at SS and FF, port skew across the hierarchy, scan shift,
four-state and layout targets) all pass on T18. See
`runs/top-closure.rst` and `runs/top-route.rst`. The partition's picture
is `runs/pixel_pair_final.png`.

## Targets and results

Figures are from the runs named in the last column (see `runs/table.rst`).
They rest on the SRAMs' typical-only timing views, so every timing figure is
an estimate. The partition's come from its routed and extracted database and
its sign-off run, the top's from its routed and extracted database, the
flow's reports and the project's own checks.

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock at SS, 0.63 V, 100 C | 0.938 ns, WNS >= 0 | pixel_pair +6.0 ps (sign-off slack check, P17c); rop +0.5 ps (sign-off slack check, T18), +0.5 ps in flat timing (own check, T18 with P17) | P17c, T18 |
| Hold at FF | no violation | pixel_pair +1.7 ps (sign-off slack check, P17c); rop +2.0 ps in func and +1.3 ps in shift (sign-off slack check, T18), +2.0 ps in flat timing of both modes (own check, T18 with P17) | P17c, T18 |
| SLVT share | at most 32% of cells | pixel_pair 13.9% (own check, P16), rop 6.2% of 79,232 cells (own check, T18) | P16, T18 |
| Partition utilization | 54% | 51.3% routed (own check; 118.80 um square outline, core fixed at 116.64 um) | P16 |
| Channels between partitions | at most 10 um | 9.936 um (own check, T18) | T18 |
| Static IR drop | 2.5% (0.5% partition, 2.0% top) | pixel_pair 0.297% (sign-off ir check, P17c; estimate: 3 mW SRAM figure); rop 1.29% on VDD and 1.62% on VSS at 220.3 mW (sign-off ir check, T18; estimate) | P17c, T18 |
| Port registers | within 5% of the period of the mean | pixel_pair 27.3 ps (sign-off clocks check, P17c); at the top, u_part2's +36.0 ps from the flat mean (own check, T18); the top's own port registers within 39.5 ps at FF (sign-off clocks check, T18) | P17c, T18 |
| Cells | about 112,000 | 178,217 synthesized kit cells (4 x 30,347 + 56,829) | synthesis of P10 and T11 |
| SRAMs | 24 | 24 (16 tile buffers, 8 texture banks) | T13 |
| Opaque fill | 8 pixels per clock | 8.000 | workload run |
| Blended fill | 8 per clock with two blend units, 4 with one | 4.000 with one blend unit | workload run |
| Textured fill, resident | 1 pixel per clock | 1.000 | workload run |
| Write-out | 128 clocks per tile | 128.0 | workload run |
| Textured fill, 1:1 streaming at 32-clock fabric latency | no goal | 0.637 | workload run |
| Span to tile buffer | at most 12 clocks after the partition port | 11 (textured, processor 7), 7 untextured | latency bench on 8beb247 |
| Testbench | every run passes | 12 of 12 (sign-off bench check), 2 of 2 directed runs | function check |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | function check |
| Coverage | 90% of lines and branches | 99.8% lines, 99.2% branches | function check, in CI |
| ECO | no banned cell, at most 6% changed | not started | |

What is open at the top (run T18, see `signoff/pending`): the top's
synthesized size (53,521 cells without buffers and ties against the size
bar of 48,000) and the blended-fill goal, which the choice of one blend
unit per partition leaves at four pixels per clock. The total cell count is 1.6 times the specification's
figure.

The function figures come from the sign-off function checks on the RTL of
commit 8beb247.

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
is the installed `signoff` command; only its `SIGNOFF PASS` counts as signed
off.

```
make                 # both levels to GDS (make final)
make pixel_pair-route
make rop-place       # also builds the partition's views from its routed database
make check           # floorplan and scan targets of the placed levels
make latency         # span latency bench
make bench-extra     # the two directed bench runs beyond the sign-off twelve
make ci              # the test command: what CI runs
make signoff         # every level to GDS, then signoff and the own checks
```

The stages are synthesis, floorplan, placement, clock tree (`cts`), global
route (`grt`), detailed route (`route`), the routed-database ECO (`eco`:
first new wiring where a Vt swap cannot help, that is clock leaf buffers
moved to their registers and buffers beside registers for far loads, with
the design routed again, then Vt swaps with extracted parasitics, faster
ones for setup found with the slow corner alone as sign-off times it, for
late port registers and for slew, slower ones for hold) and the final views (`final`: fill, DEF, netlist, SDC, SPEF,
GDS and a picture), each a target at either level (`pixel_pair-cts`,
`rop-final` and so on). `build/` holds every result and
is not committed. Each stage writes a database and is redone only when the
content of its inputs changes. The router runs at a fixed thread count
(`THREADS`, 4 unless given), and a run repeats exactly only at the same count.

## Test

The test command is `make ci`. It runs `signoff run signoff/rop.toml --only
lock,design,bench,mutants,coverage`, the span latency bench, the two directed
bench runs, the partition through placement with the floorplan check, and
`signoff run --early` on both levels, and ends with a count of passed and
failed steps. It took 25 minutes in a fresh clone of bde7b2f while other
runs shared it.

`make signoff` runs outside CI. It builds both levels from a clean checkout to
GDS, runs `signoff run` on each level and then the project's own checks: the
scan shift through every chain at each level, the four-state run of the whole
block after reset, the layout targets (SLVT share, partition utilization,
channel widths), flat timing across the hierarchy in every mode and corner,
and the port-register skew across the partition boundary.
