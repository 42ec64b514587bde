# Funen-FXD

Funen-FXD is the FIX 4.4 order-entry decoder of an exchange gateway ASIC. It takes new order, cancel, replace and
mass-cancel messages from the TCP offload engine as 16-byte beats at 850 MHz, and gives the risk gate one 512-bit
binary record for each accepted message, or the session manager one 48-bit reject event. It is one flat ASAP7 block
with ten SRAM macros: four dictionary copies, the group descriptors, the message-type table and four staging banks.

![layout](runs/layout.png)

The design is **not signed off**. The last whole sign-off is that of run r10 (`runs/r10-gate-split-tree.rst`;
`signoff run signoff/fxd.toml --record` on its final database, both modes `func` and `shift`, slow, typical and
fast corners, extracted parasitics), on the files of commit c3ca93e: SIGNOFF FAIL, with 25 checks passed, slack
and electrical open with their rows in `signoff/pending`, and clocks failed only because its pending row no longer
matched a miss. With that row removed, `signoff run signoff/fxd.toml --only clocks,slack,electrical` on the same
database gave clocks PASS and slack and electrical OPEN, so every miss of r10 now stands on a pending row; one whole
run with the updated rows has not been made:

- slack: setup -22.2 ps at SS (16 endpoints, TNS -0.16 ns; the hash into lane 3's dictionary address pins), hold
  -8.3 ps at SS (3 endpoints, scan inputs fed from `scan_in` ports), -1.9 ps at TT, +0.1 ps at FF;
- electrical: slew 441 ps against 320 ps at SS, 153 pins, on the scan enable's and scan links' nets; no clock pin;
- clocks: clock-pin slew 31.8 ps at TT against 60 ps (r08: 313.3 ps, 277 pins over), and the port-register skew
  passes.

r10 splits each clock gate by its registers' placement before the tree is built (203 gates of the netlist into
2,081, each at its group of at most 16 registers within 20 um, `flow/cts_pre.tcl`). That removed the cause of r08's
clock and most of its hold misses: leaf buffers far from their registers and the unbuffered branch nets that the
clock hook's leaf split left across a gate's registers. gatesim, rtl, equiv, power (91.9 mW on the workload), IR
drop (2.87%), DRC, LVS and routing pass. Detailed routing converged to 0 violations in 9 passes, in 2 hours 23
minutes (r08: 69 minutes; its first two passes ran beside side runs that took five more threads than the machine
has, and its passes were slower with the 4,800 more clock nets).

The timing ECO on the routed database (`make eco`) repaired r08 to setup -3.6 ps and hold +4.5 ps before routing,
and to -30.9 ps and -1.2 ps routed again on every net; it has not been run on r10. Its first form failed drc
because the session extracted its wires before writing them, without the router's patches
(`runs/r09-eco-changed-nets.rst`); the ECO stages now extract only after writing and route in a session of their
own (`flow/eco_route.py`). Routing the changed nets alone, with every other wire held as fixed shapes, works on a
small change (60 nets, 0 violations, every held wire unchanged) but stalled at 142 violations on the timing ECO's
3,658 nets, so the timing ECO routes every net again.

The ECO revision `fxd_eco` (price required only for limit and stop-limit orders) was last built and signed off on
r08's routed database (run r09, `runs/r09-eco-changed-nets.rst`): 90 cells added, none moved or resized, every net
routed again to 0 violations; SIGNOFF FAIL with slack (setup -497.1 ps on the rule's own path), clocks and
electrical failed, equiv, rtl, frozen, drc, lvs, routing, gatesim, power and IR passing. Since then the rule keeps
its flags per lane, beside each dictionary, with the way hit entering last (Funen-FXD decoder specification,
section ECO revision), nine flops in place of three: the r09 path merged four lanes' late hits through five gates
in one cycle. The patched RTL passes the ECO bench, coverage and mutants; on r10's global-route database the ECO
script places 114 cells (9 flops on existing leaf nets and chains, none moved or resized) with the rule's worst
setup path at +183 ps on placement parasitics (a probe, not a sign-off). The revision has not yet been routed or
signed off on r10: its changed nets, routed alone with the rest held (`ECO_HELD_MODE`), were down to 10 violations
after the router's first round when this commit was made. Hand-off views of both revisions are built by
`make handoff`.

RTL freeze is declared: the RTL is frozen from run r05 on. A change to the RTL after freeze needs a reason from a
report, a review finding or a failing test, and names that reason (Funen-FXD decoder specification, section RTL
freeze). One such change has been made, after r06's synthesis: the last lane's close mask, a constant, is no longer
registered, so that the rtl check can match the group contexts (design review CF-1). It changes no cycle of the
block's behaviour. With it, the rtl check passes on r08's final netlist (27 of 43,615 compare points rest on random
cycles, as the command notes). The core outline is fixed at 242.784 x 151.200 um inside a die of 247.104 x 155.520 um.

| target | specification | measured | run |
|---|---|---|---|
| core clock, func, SS with OCV | 850 MHz (1.176 ns), setup slack >= 0 | -22.2 ps, 16 endpoints, TNS -0.16 ns (extracted); +1.0 ps at global route in the stage's session, -162.6 ps on its saved database routed again in a fresh session | r10 |
| hold, every mode and corner | slack >= 0 | -8.3 ps at SS (3 endpoints), -1.9 ps at TT (1), +0.1 ps at FF | r10 |
| clock slew at registers | <= 60 ps | 31.8 ps at TT, no clock pin over | r10 |
| electrical slew | <= 320 ps | 441 ps at SS, 153 pins over, scan enable and scan link nets | r10 |
| port-register skew, clk_core | within 58.8 ps of the mean | sign-off's port skew check passes (r10); by `make measure` 37.4 ps (slow), 26.3 ps (fast) on r08, not run on r10 | r10, r08 |
| ingress throughput | >= 108.8 Gb/s | 108.84 Gb/s (payload 103.92 Gb/s) | r10, bench `workload` on the RTL |
| latency, last SOH to first record beat | <= 14 cycles | 12 cycles | r10, bench `workload` on the RTL |
| bench on the final netlist | passes | sign-off's gate-level runs pass (r10); `make netlist-bench` passed on r08, not run on r10 | r10, r08 |
| power on the workload | recorded | 91.91 mW, 57.95 mW of it the macros' Liberty estimate, 20.29 mW clock | r10 |
| static IR drop per rail | <= 3% | 2.87% (20.1 mV) | r10 |
| starting utilization | 53% | 53.33% | r08 |
| final utilization | recorded | 64.62% | r10 |
| outline | about 1.6:1 | core 242.784 x 151.200 um (1.61:1), die 247.104 x 155.520 um | r08 |
| SLVT share of cells | <= 28% | 7.39% | r08 |
| placed instances | about 50,000 | 100,208 placed cells with the 10 macros (2,081 clock gates, 6,836 hold buffers at the tree) | r10 |
| signal routing layers | M1 to M7 | M2 to M7; 0 violations after detailed route | r10 |
| DRC, LVS, routing, antennas | the specification's limits | drc, lvs and routing pass; the kit has no antenna rules | r10 |
| coverage | >= 90% of lines and branches | 100% of lines, 100% of branches | r10 |
| ECO revision: setup at SS | slack >= 0 | -497.1 ps, 25 endpoints, TNS -1.96 ns, with the rule's flags in one pair (the price rule's path); the per-lane rule now committed read +183 ps on placement parasitics of r10's global-route database, not routed | r09, r10 probe |
| ECO revision: hold | slack >= 0 | -60.5 ps at FF (68 endpoints) | r09 |
| ECO revision: netlist equal to the patched RTL | proved | equiv and rtl pass | r09 |
| ECO revision: changed cells | <= 200 moved or resized; new flops on leaf nets and chains | 0 moved or resized, 90 added (3 flops on existing leaf nets and chains) | r09 |
| ECO revision: DRC, LVS, routing | the specification's limits | pass | r09 |

The picture shows the routed design of r10, cells coloured by unit (blue ingress and tokenizer, green lanes, red
group engine, orange decision, record builder and egress, purple register port, grey cells that synthesis renamed)
and the macros in dark grey. It is made by `scripts/layout_picture.py`.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of the sources and bench (lock, design, bench, coverage, mutants), the flow through global placement with its checks, the self-tests of the project's own checks, and the early sign-off |
| `make synth`, `floorplan`, `place`, `cts`, `route` | flow stages (ORFS in `build/flow/`, `NUM_CORES` = 4 by default) |
| `make final` | every stage to the final database and GDS; a stage whose inputs are unchanged in content is kept (`scripts/flow_stamp`) |
| `make eco` | the timing ECO on the routed database, written to the flow variant `eco`: repair on the base's extracted parasitics (`flow/eco.tcl`), detailed routing (`flow/eco_route.py`), fillers and the fill-stage database (`flow/eco_finish.tcl`), then the flow's final report and GDS steps; kept while the base and its scripts are unchanged in content. The routing strips every signal wire and routes all nets again on their guides; `ECO_ROUTE_MODE="--rounds 3 --end-iter 24"` routes the changed nets alone with every other wire held, which did not converge on this ECO's 3,658 nets (`runs/r09-eco-changed-nets.rst`) |
| `make eco-rtl` | the ECO revision's RTL: a copy of `rtl/` with `eco/rtl.patch` applied, in `build/eco/rtl` |
| `make eco-function`, `make eco-final` | the functional ECO (`eco/price_rule.tcl`) on the base's final database, in the flow variant `fxd_eco`: placed only, or routed and taken to the final views. Its changed nets are routed alone with every other wire held (`ECO_HELD_MODE`), and every net again only where that leaves a violation |
| `make eco-synth` | the ECO revision's RTL synthesized as the flow does, for the equivalence proof of the ECO netlist |
| `make eco-count` | what the functional ECO changed against the base database (`scripts/eco_count`; `make eco-count-selftest` must fail on two defects) |
| `make rc-correlation` | per-layer wire RC fitted to the sign-off extraction of the routed database, against the flow's values (`scripts/rc_correlation`; `make rc-correlation-selftest` must fail on a truncated SPEF) |
| `make gatesim-case` | the five-cell case in which Verilator leaves a port's gate stale behind a scan flop (`tests/cases/gatesim_scan_flop`) |
| `make views-slow`, `make views-fast` | the base design's Liberty timing view of one corner, each in a session of its own; the slow one also writes the LEF abstract and the pin order |
| `make handoff` | the hand-off views of both revisions, in `build/handoff/fxd/` and `build/handoff/fxd_eco/`, each file named after its revision: GDS, DEF, final netlist, SPEF, the SDC of each mode, LEF abstract, Liberty for each corner, pin order (`fxd.pins.csv`, `fxd_eco.pins.csv`); `make handoff-fxd` and `make handoff-fxd_eco` write one revision's |
| `make netlist-bench-eco` | the ECO revision's bench (its workload with the ECO dictionary images) on the ECO revision's final netlist |
| `make signoff` | every stage of both revisions from a clean build to GDS (the base design, then the ECO on its routed database), the hand-off views of both, the whole sign-off run of each (`--record`), then on the base's final netlist `rc-correlation`, `scan-flush`, `reset-x-check`, `measure` and `netlist-bench`, on the ECO revision's `scan-flush`, `reset-x-check`, `netlist-bench-eco` and `eco-count`, and the self-tests; it fails if any of them fails |
| `make signoff-function` | the sign-off checks that need only the sources (lock, design, bench, coverage, mutants), for the base design and for the ECO revision |
| `make signoff-early` | the early sign-off of the placed database |
| `make scan-flush` | shifts a pattern through every scan chain of the final netlist in Icarus (`scripts/scan_flush`) |
| `make reset-x-check` | a four-state Icarus simulation of the final netlist: no control output is unknown after reset (`scripts/reset_x_check`) |
| `make netlist-bench` | the bench's workload run on the final netlist in Verilator with the kit's Verilog cell models, standing in for the sign-off command's gate-level runs (`scripts/netlist_bench`; `make netlist-bench-selftest` cuts one flop's input, where it must fail) |
| `make measure` | the targets that the sign-off command does not give: utilization, SLVT share, clock skew and insertion delay at port registers and macros, latency and throughput from the bench, placed instances (`scripts/measure`, `build/measure/measure.csv`) |
| `make cts-probe PROBE=NAME`, `make clock-arrivals PROBE=NAME` | a side run of the clock-tree stage on the base's placement in the flow variant NAME, with the hooks' switches on the command line (`FXD_GATE_CLONES=0` for the gates left whole, `FXD_GATE_LEAVES`, `FXD_CLOCK_FEEDS`, `FXD_CLOCK_BALANCE`, `FXD_CTS_NO_REPAIR`, `CTS_ARGS`), and the clock arrival under each gate of its database (`scripts/clock_arrivals.tcl`) |
| `make clock-slew PROBE=NAME [PROBE_ODB=FILE PROBE_SPEF=FILE]` | clock-pin slew at the typical corner against the specification's 60 ps on a probe's or the flow's database, on placement parasitics or a SPEF (`scripts/clock_slew.tcl`), to judge a tree before routing |
| `openroad -python -exit scripts/clock_leaves --odb DB` | where the clock tree's cells stand against what they drive: leaf buffers far from their registers, buffers far from their clock gate, and clock nets routed far longer than their pins' half-perimeter |
| `make selftests` | each of the project's own checks run once on a bad input, where it must fail |
| `make check-placement`, `make check-floorplan` | the project's own checks of the placed database and the flow settings |

`make ci` took 24 minutes in CI at the last landing and about 26 minutes on a clone of this repository with an
empty HOME beside run r08. In run r10 at `NUM_CORES` = 10, synthesis to placement took 46 minutes (beside the
function sign-off), the clock-tree stage 24, global route and repair 29, detailed routing 2 hours 23 minutes and the
final steps 7; the sign-off run took 34 minutes beside the ECO revision's routing.

The project needs the machine's tools: `signoff` (the project's sign-off; only its SIGNOFF PASS signs the design
off), OpenROAD-flow-scripts with the ASAP7 platform, Yosys, OpenROAD, OpenSTA, KLayout, Verilator and Icarus
Verilog. `.ci/run` installs the Debian packages that the checks use.

Open items are in `signoff/pending`, one row each with its figure and cause; `runs/r08-balanced-tree.rst` gives the
last whole sign-off of the base, `runs/r09-eco-changed-nets.rst` that of the ECO revision and the ECO stages' routing, `runs/r05-first-signoff.rst` the first, and `runs/r06-clock-leaves-rc.rst` and
`runs/r07-clock-tree-probes.rst` the runs between. No row is listed as the command's fault. Not yet done: the
clock tree's fix (leaf buffers at their registers, buffered feeds for the leaf copies, no unbuffered clock net
across a dictionary), the fix of the dictionary address path (a register stage on the lane side or a floorplan
change), a timing ECO database that signs off, a functional ECO that meets timing and routes only its changed
nets, the scan flush's capture, and the reset check with each reset alone. Release 1.0's notes are in
`doc/release_notes.rst`; neither revision is signed off.

The mutation check passes (28 of 30 mutants caught over all modules, 18 of 20 in control logic). Of the mutants it
draws, four survive, and no test catches them, for these reasons:

| mutant | why no test catches it |
|---|---|
| `rtl/fxd_numeric_point.sv` line 36, `seen \| point[j]` inverted for byte 11 of lane 2 | only a value of 12 bytes or more reaches byte 11 in lane 2, which needs empty fields in lanes 1 and 2; that is a `SYNTAX` reject, which takes precedence, so no record or event differs |
| `rtl/fxd_reject_queue.sv` line 94, the output gate's enable stuck at 1 | it reloads the output register only while `rej_valid` is low, when `rej_event` is undefined; the difference is clock power |
| `rtl/fxd_csr_front.sv` line 71, `request` stuck at 0 in `!request` | it shows only if the register port's core half is reset alone by a `rst_csr_n` pulse shorter than one `clk_csr` period, which the interface does not allow (at least four cycles) |
| `rtl/fxd_group_contexts.sv` line 230, the write of context 29 | the queue would need 29 waiting checks; the 32 descriptor credits keep it at 26 or fewer, and the deepest queue in any bench run was 23 |

These are reasoned cases, not proofs; the third rests on the reset-pulse rule of the interface specification.

| folder | contents |
|---|---|
| `rtl/` | the design, one module per file |
| `sim/` | models of the SRAM macros that the kit ships without one, and one that Icarus can read |
| `tb/` | the self-checking testbench and the reference model |
| `constraints/` | one SDC for each mode (`func`, `shift`) |
| `flow/` | the flow's settings and its floorplan, power-grid, scan, clock-tree, ECO and view scripts |
| `signoff/` | sign-off configuration, the specification's limits and the list of open items (`signoff/pending`) |
| `scripts/` | the project's own checks and flow helpers |
| `tests/` | the gate-level benches of the own checks and the bad inputs of their self-tests |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the table of runs, the record of each run that decided something, and `runs/signoff.csv` |
