First routed top
================

Run T9 takes the top through routing for the first time. It uses the RTL of
8beb247, the flow of 41c23af and the views of partition run P7, copied into
its own build folder, so the partition that the top reads is the one that
gave SIGNOFF PASS. It ran at 12 threads. Run P8 repeats the partition from its
clock tree on the same flow, because the port register step that the
partition also runs has changed since P7.

Clock tree
----------

The tree step's own lines:

::

   clock: 167 delay buffers in front of 146 clock gates, register mean 429.5 ps
   clock: 809 port registers, 3 moved to 3 new leaf buffers (24 tried, 21 undone),
          worst offset now 27.1 ps at u_texture.fill_data_pin\[238\]$_DFF_P_ (was 27.1 ps)
   clock: u_part3/clk at 312.4 ps for 301.3 ps (registers 550.6 ps), 6 buffers, 1 delay buffers
   clock: u_part2/clk at 306.9 ps for 301.3 ps (registers 550.6 ps), 4 buffers, 4 delay buffers
   clock: u_part1/clk at 309.7 ps for 301.3 ps (registers 550.6 ps), 2 buffers, 7 delay buffers
   clock: u_part0/clk at 291.9 ps for 301.3 ps (registers 550.6 ps), 4 buffers, 3 delay buffers
   clock: 3 delay buffers at the root of the register tree

The port register step now times each move again and undoes it where the
registers end up no nearer the mean. In T9 it kept 3 of 24 moves, and the
worst offset stayed at 27.1 ps, where T8's step had made it 37.0 ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Other
   * - clock tree, before repair
     - -126.6 (476 endpoints, a texture walker gate's enable)
     - -102.5 (9,347 endpoints, fill data port registers)
     -
   * - clock tree, after repair
     - -11.1 (2 endpoints)
     - +5.0
     - 7,753 hold buffers; 71,095 um2 of cells, 48%
   * - global route, before repair
     - -125.2 (410 endpoints, ``scan_out[19]``)
     - -16.8 (1,036 endpoints, ``u_merge_lower.data_out``)
     - no overflow; 14.7% of the routing resources used
   * - global route, after repair
     - -32.1 (7 endpoints, TNS -199.9)
     - +4.7
     - 1,033 hold buffers; 71,235 um2, 48%

The worst path after global route runs from ``u_distributor.s1_x_first[4]``
through the step selects (fanout 27) and the 32-bit three-input add of the
depth start value into ``s2_start[95]``. The data take 839 ps, and the clock
adds 115 ps against them. The launching register is clocked at 640.7 ps,
behind three of the tree builder's delay buffers and the stage 1 gate's own
subtree, and the capturing one at 525.4 ps, below the stage 2 gate. The next
six endpoints are the same add and the texture start values beside it.

Hold after global route was worst at the merge registers of the resolve
data. A probe on the tree's database found why: with the clock wires routed
instead of estimated on M5, the partition clock pins arrive at 299.8 to
347.3 ps at SS (u_part0 to u_part3) for a register mean of 567.6 ps, where
the tree step had put them at 291.9 to 312.4 ps. The longest chain
(u_part3, six buffers) gains most. Hold repair at global route met it with
1,033 more buffers.

Detailed route, ECO and final views
-----------------------------------

Detailed routing ended clean in 2 h 38 min at 12 threads, with a peak of
31.5 GB:

.. list-table::
   :header-rows: 1

   * - Router iteration
     - Violations after it
   * - 0th
     - 19,360
   * - 1st
     - 2,135
   * - 2nd
     - 1,150
   * - 3rd
     - 17
   * - 4th (guides)
     - 0

The setup gain that routing often brings did not come: with extracted
parasitics the routed top reads -11.6 ps of setup at SS on 3 endpoints
(the texture wait queue's head entry and the distributor's start values)
and -9.7 ps of hold at FF. The ECO stage swapped one cell to SLVT
(-11.6 to -6.5 ps) and found nothing more to swap. The final stage reads
-5.9 ps of setup and -9.7 ps of hold (TNS -82.0 ps, 10 endpoints
reported), all of them corridor registers:

::

   Startpoint: g_corridor[1].u_texel_mid.data_out[27]$_DFF_P_
   Endpoint: u_texture.u_fill.g_slot[0].data_q[249]$_DFF_P_
            -9.7   slack (VIOLATED)
   Startpoint: u_distributor.g_delay[8].u_stage.data_out[53]$_DFF_P_
   Endpoint: g_corridor[0].u_span_mid.data_out[53]$_DFF_P_
            -8.4   slack (VIOLATED)

These paths had met hold at global route (+4.7 ps with 5 ps of margin), so
routing moved them by 10 to 15 ps. The stage that would buffer them on the
routed database is not available yet (see below), so T9 keeps these misses.
T9 wrote its database, DEF, netlist, SPEF, SDC and GDS (its picture was
``runs/rop_final.png`` at commit 068d44b; that file now shows run T24b).

Partition run P8
----------------

P8 repeats the partition from its tree with the flow of 41c23af. Synthesis
gave the same netlist as P7's, so floorplan and placement were kept. The
port register step kept its one move (``res_par_q``, 25.3 to 22.7 ps off
the mean). Detailed routing ended with no violation after six iterations
in 1 h 59 min at 6 threads, while T9 shared the machine.

.. list-table::
   :header-rows: 1

   * - Figure
     - P7
     - P8
   * - setup WNS at SS, extracted (ps)
     - +19.0
     - +17.9
   * - hold WNS at FF, extracted (ps)
     - +1.1
     - +1.2
   * - SLVT share, utilization
     - 13.9%, 50.9%
     - 13.9%, 50.9%
   * - shortest / longest clock path in the SS view (ps)
     - 200.4 / 298.3
     - 200.3 / 298.1
   * - shortest / longest clock path in the FF view (ps)
     - 126.9 / 194.8
     - 126.9 / 194.5

The views agree within 0.4 ps, so the top's balance does not depend on
which of the two it reads. T9 reads P7's, which has its own sign-off run.
P8 was not put through ``signoff``.

The partition that T9 reads was put through the sign-off command again on
the frozen RTL, since the sign-off levels check wants the partition's run on
the same GDS and RTL as the top's. The whole run on P7's files (``signoff run
signoff/pixel_pair.toml -D build=...`` on T9's copy) ends
``SIGNOFF PASS pixel_pair: 28 passed``, with setup +19.0 ps and hold
+0.6 ps, in 27 minutes.

ECO stage
---------

Misses left after detailed routing go to a stage of their own
(``flow/eco.tcl``, target ``eco``) on the routed database. It extracts the
parasitics and, where setup at SS is negative, swaps cells on the failing
paths to a faster Vt. Every Vt of a cell has the same footprint and pins,
so placement and wiring stay as they are. Hold misses are reported and left
to sign-off. On P8 it measured +17.9 ps and +1.2 ps and swapped nothing,
but it wrote the database after extraction, which drops the router's
patches (see the checks below).

A stage that also buffered and routed again was tried first, on a copy of
P7 with the setup margin raised to 25 ps and the hold margin to 4 ps so that
repair acts. Setup repair with buffering stopped with

::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'u_proc1.b_v$_SDFF_PN0_/QN' and net '_00334_' at grid (55575, 55575):
   found route to 1 pins, expected 3

even after the design had been routed globally again. With sizing alone
(10 cells resized, 2 hold buffers, 29 nets stripped of their wires), the
detailed router counted 352,365 violations at 30% of its first pass, with
or without a new global route ahead of it, and both trials were stopped.
The cause was not found. The Vt swap alone first crashed in the global
router's callback on each swap (``grt::GlobalRouter::addDirtyNet`` under
``odb::dbInst::swapMaster``); inside ``global_route -start_incremental`` it
runs. Hold repair on a routed database is therefore still open.

Checks on the routed top
------------------------

These ran on T9's final netlist and SPEF with P7's, in T9's build folder.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift through every chain (own script)
     - pass, 40 of 40 chains, 41,412 scan flops
   * - four-state run after reset (own script)
     - pass, 10 checks
   * - layout targets (own script)
     - pass: channels 9.936 um between both partition pairs
   * - flat timing, function mode (own script)
     - fail: setup -28.3 ps at SS, hold -9.7 ps at SS and -9.0 ps at FF
   * - flat timing, shift mode (own script)
     - fail: hold -100.0 ps at SS and -63.1 ps at FF; 41,914 scan enable
       pins unconstrained
   * - flat timing, parasitics (own script)
     - fail: 4 loaded drivers of the top without parasitics
       (``place10079/Y``, ``place10087/Y``, ``rebuffer11876/Y`` and one more)
   * - port register skew across the boundary (own script)
     - fail at u_part3: +53.8 ps at SS and +52.7 ps at FF from the flat
       mean, limit 46.9 ps; the other three partitions within 30.5 ps
   * - ``signoff`` structure (on the configuration of this commit)
     - pass, 7 of 7
   * - ``signoff`` equiv, grid
     - pass
   * - ``signoff`` lvs
     - fail: 7 M2 wires missing from the GDS, 4 nets open in it
   * - ``signoff`` rtl
     - fail, see below
   * - ``signoff`` gatesim
     - pass, 24 of 24
   * - ``signoff`` placement, macros
     - pass
   * - ``signoff`` crossings
     - fail: the clear between the stages of the ``req_level``
       synchronizer, and ``scan_out[39]`` (end of the reg_clk chain) fed by
       ``u_registers.addr_pin`` in function mode
   * - ``signoff`` size
     - open: 53,707 cells, buffers and ties aside, against 48,000

The worst flat setup path is one that the top's own timing cannot see: the
reset from ``u_reset.rst_part_n[0]`` into ``u_part3/rst_q`` passes a hold
buffer inside the partition (``u_part3/hold3183``, HB4xp67) that takes
498 ps in the flat netlist, where the partition's timing view gives the
pin a budget only. The port skew miss has the cause that the global route
probe showed. The partition clock chains are timed from wires estimated on
M5, and once routed the partitions' register latencies are 507.0, 530.0,
541.6 and 564.9 ps at SS against a flat mean of 529.6 ps. u_part3 has the
longest chain and ends latest. The chains need timing again on routed
wires.

The LVS misses sit where the GDS writer warned while streaming the DEF:

::

   Warning: Joining path (or parts of it) because of short-edged begin or
   end segments (layer M2 (14/0), first point 166545,81585)

and the four open nets (``net10078``, ``net10086``, ``net11859``,
``net21754``) are those whose drivers extraction left without parasitics
in flat timing. The cause is the new ECO stage. It writes its database
after extraction, and extraction drops the detailed router's patches
(the final stage writes its database ahead of extraction for that reason).
T9's final DEF holds 11 patch rectangles, P8's (also through the ECO stage)
5, and P7's, which had no ECO stage, 62,308. The sign-off routing check,
still running at landing, had listed over 10,000 minimum-area and 1,694
corner-spacing markers in one strip, 9,071 of the first on M2, which fits
the same loss. The ECO stage now writes the swaps into a script that a
second session applies to the routed database as read (4f92304). Run T9b
repeats T9's ECO and final stages that way, in a folder of its own: one
swap again, 116,894 patch rectangles in the final DEF, no joined path in
the GDS merge, and a final report of -6.5 ps setup and -9.7 ps hold (the
patches add a little load). Sign-off lvs on T9b (run of its own) finds every
database wire in the GDS, and 2 of the 4 nets still open:

::

   fail opens: 2 of 73387 nets open: net10078 (place10074/A on M1 at
   145.189 85.518 um does not reach place10075/A), net10086 (place10085/A
   on M1 at 164.520 72.558 um does not reach place10073/A)

These two nets' drivers are among those that extraction left without
parasitics, so their routing in the database itself is suspect, although
the router reported no violation. P8 must pass the ECO and final stages again too.

Correction, from a later check. The lost patches explain the seven missing
M2 wires, but not the open nets. The open-net check written afterwards
(``flow/opens.tcl``) finds both nets whole in T9b's routed database and
open in its ECO database, and 4 open nets in T9's ECO database. The swap
session ran inside ``global_route -start_incremental``, and the end of that
incremental route removed every detailed wire of the nets on a swapped
cell. The swap session no longer opens an incremental route; T9b's final
views rebuilt that way have 0 of 73,387 nets open in sign-off lvs (see
the top closure record).

The sign-off rtl check reports that 758 of 15,393 registers' next states
and the output ``tex_miss_valid`` differ from the RTL over random cycles,
and that the three partition ``rst_n`` inputs differ:

::

   fail registers: 758 of 15393 registers' next states differ from the RTL:
   idle_history[0], u_resolve.finished[0], u_resolve.finished[1], ...
   note: 60 registers of the RTL have no partner:
   u_texture.u_tags.lookup_set[1][2], u_texture.u_tags.lookup_set[2][1], ...
   note: 34 registers of the final netlist have no partner:
   u_texture.u_walker.credit[0][0], u_texture.u_walker.credit[0][10], ...

The equivalence of the final netlist with the synthesized one passes, so
the difference lies between the RTL and synthesis, or in how the check
pairs registers. The sign-off gatesim check, run on its own afterwards,
passes 24 of 24 items: every bench run passes on the synthesized and the
final netlist of the top, from three random starts and from all ones. Registers without a partner start from unrelated random
values on the two sides, which can spread differences into the 758; this
is not shown yet. The partition's rtl check passed in P7. Finding the cause
is the first item for the next top run.

The sign-off run was taken with ``--only timing,layout,logic,levels,lvs``
and its own output folder, to have figures before the stop. Its timing,
routing, power and IR checks were still running at landing, so they give
no figure here. The function
checks and DRC did not run on T9, and the configuration's structure entries
(unread inputs ``cfg_addr[1:0]`` and ``setup_data[255:240]``, constant
miss-request bits 59 to 26, each with its reason from the interface note)
were added after that run started and passed in a run of their own.
