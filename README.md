# Funen-FXD

Funen-FXD is the FIX 4.4 order-entry decoder of an exchange gateway ASIC. It takes new order, cancel, replace and
mass-cancel messages from the TCP offload engine as 16-byte beats at 850 MHz, and gives the risk gate one 512-bit
binary record for each accepted message, or the session manager one 48-bit reject event. It is one flat ASAP7 block
with ten SRAM macros: four dictionary copies, the group descriptors, the message-type table and four staging banks.

![layout](runs/layout.png)

The base design `fxd` is **signed off** by run r16 (`runs/r16-clean-clone-signoff.rst`): `make signoff` on a new
clone inside the workspace, at commit 2ab152b, gave SIGNOFF PASS for `fxd`, 28 checks passed and the rest had
nothing to judge. The lock check compared the committed limits with the locked ones and passed; slack passed at
every corner in both modes (setup +24.7 ps at SS, hold +7.8 ps at FF), electrical passed with no pin over the slew
limit, and gatesim, rtl, equiv, power, IR, DRC, LVS, clocks and mutants passed. The project's own checks on
its final netlist passed, the netlist bench among them, except the netlist bench's self-test, which had not ended
when r16's session did (`runs/r16-clean-clone-signoff.rst`), so that `make signoff` printed no overall verdict. Its
copy now ties rx_ready at 1 and stops at the first BENCH FAIL, and on the same final netlist the self-test passed in
23 minutes, nearly all of it compilation (run by hand, not inside a `make signoff`). The release run that followed (`signoff run signoff/fxd.toml --release`) gave
SIGNOFF PASS too, 29 checks passed, the record check among them (`runs/r16-release-excerpt.txt`). The build folder was not empty: the base's stages (built by r13
from an empty folder) and the timing ECO (built by r15) were kept by content stamp, and only the ECO revision was
built anew. A `make signoff` from an empty build folder takes about 8.5 hours on this machine and has not been run
at this commit.

The ECO revision `fxd_eco` is **not signed off**. Its latest sign-off, of run r18 (`runs/r18-eco-keep-wires.rst`),
gave SIGNOFF FAIL with 26 checks passed: frozen, equiv, rtl, gatesim, crossings, DRC, LVS, routing, power, IR and
mutants passed, hold passed at +7.6 ps, and no pin was over the slew limit and no clock pin over 60 ps at TT. Setup
missed by 69.6 ps at SS on one endpoint, the rule's own path from lane 2's dictionary to `g_lane[2].priced_l2`, and
stays open in `signoff/pending`. Electrical and clocks failed only on the pending rows of r16's misses, which nothing
failed under any more and which are now removed. r18 was built by hand on r16's base with the commands of
`make eco-final`, and signed off by hand, not from a `make signoff`. Its detailed route kept every other net's wire
and took 43 minutes, where routing every net again had taken 1 hour 46 minutes.

The timing ECO (`make eco`) repairs slew and capacitance, then setup with a margin of 40 ps and hold, on sign-off's
own extraction of the routed base, and routes every net again on its guides. r10 had split each clock gate by its
registers' placement before the tree (`runs/r10-gate-split-tree.rst`), which removed r08's clock-slew and most of its
hold misses. The ECO revision `fxd_eco` (price required only for limit and stop-limit orders) keeps the rule's flags
per lane, beside each dictionary, with the way hit entering last (Funen-FXD decoder specification, section ECO
revision); the ECO script places its cells (9 flops, each on an existing leaf net of the `clk_core` tree and in an
existing scan chain), moves or resizes no existing cell, and routes every net again. Hand-off views of both
revisions are built by `make handoff`, and were built in r16.

RTL freeze is declared: the RTL is frozen from run r05 on. A change to the RTL after freeze needs a reason from a
report, a review finding or a failing test, and names that reason (Funen-FXD decoder specification, section RTL
freeze). One such change has been made, after r06's synthesis: the last lane's close mask, a constant, is no longer
registered, so that the rtl check can match the group contexts (design review CF-1). It changes no cycle of the
block's behaviour. With it, the rtl check passes on r08's final netlist (27 of 43,615 compare points rest on random
cycles, as the command notes). The core outline is fixed at 242.784 x 151.200 um inside a die of 247.104 x 155.520 um.

| target | specification | measured | run |
|---|---|---|---|
| core clock, func, SS with OCV | 850 MHz (1.176 ns), setup slack >= 0 | +24.7 ps (extracted), TT +126.5 ps, FF +172.9 ps; r10 before the timing ECO: -22.2 ps, 16 endpoints | r15, r16 |
| hold, every mode and corner | slack >= 0 | +7.8 ps at FF, +16.3 ps at TT, +17.5 ps at SS, both modes | r15, r16 |
| clock slew at registers | <= 60 ps | 31.7 ps at TT, no clock pin over | r15, r16 |
| electrical slew | <= 320 ps | no pin over at any corner (electrical 13 of 13); r14: 323.7 ps at FF on 8 pins; r10: 441 ps, 153 pins | r15, r16 |
| port-register skew, clk_core | within 58.8 ps of the mean | 35.9 ps at SS, 19.2 ps at FF (sign-off's port skew check and `make measure` agree) | r14 |
| ingress throughput | >= 108.8 Gb/s | 108.84 Gb/s (payload 103.92 Gb/s) | r14, bench `workload` on the RTL |
| latency, last SOH to first record beat | <= 14 cycles | 12 cycles | r14, bench `workload` on the RTL |
| bench on the final netlist | passes | sign-off's gate-level runs pass (24 of 24), and `make netlist-bench` passes with each flop's output 10 ps behind its clock; at zero delay on r14's final netlist it never had a register write acknowledged | r16 |
| power on the workload | recorded | 91.92 mW, 57.95 mW of it the macros' Liberty estimate | r15, r16 |
| static IR drop per rail | <= 3% | 2.87% (20.1 mV) on VDD, 2.18% on VSS | r15, r16 |
| starting utilization | 53% | 53.33% | r08 |
| final utilization | recorded | 64.69% | r15, r16 |
| outline | about 1.6:1 | core 242.784 x 151.200 um (1.61:1), die 247.104 x 155.520 um | r08 |
| SLVT share of cells | <= 28% | 7.12% | r14 |
| placed instances | about 50,000 | 100,431 placed cells with the 10 macros (sign-off's count; 2,082 clock gates) | r15, r16 |
| signal routing layers | M1 to M7 | M2 to M7; 0 violations after the timing ECO's routing | r14 |
| DRC, LVS, routing, antennas | the specification's limits | drc, lvs and routing pass; the kit has no antenna rules | r14 |
| coverage | >= 90% of lines and branches | 100% of lines, 100% of branches | r14 |
| ECO revision: setup at SS | slack >= 0 | **-69.6 ps** (extracted), 1 endpoint (`g_lane[2].priced_l2`), every other endpoint met (next worst +20.1 ps); r16: -19.0 ps on 6; r14: +13.5 ps | r18 |
| ECO revision: hold | slack >= 0 | +7.6 ps | r18 |
| ECO revision: netlist equal to the patched RTL | proved | equiv and rtl pass | r16, r18 |
| ECO revision: changed cells | <= 200 moved or resized; new flops on leaf nets and chains | 0 moved or resized, 296 added (9 flops, each moved to an existing leaf net of the tree and in a chain; 178 tap buffers); 999 nets routed, 99,522 wires kept | r18 |
| ECO revision: DRC, LVS, routing, power, IR, slew | the specification's limits | pass (power 91.99 mW); no pin over the slew limit, no clock pin over 60 ps at TT; r16: 376.1 ps and 97.1 ps | r18 |

The picture shows the routed base design signed off in r16 (the timing ECO's final database, built in r15), cells coloured by unit (blue ingress and tokenizer, green lanes, red
group engine, orange decision, record builder and egress, purple register port, grey cells that synthesis renamed)
and the macros in dark grey. It is made by `scripts/layout_picture.py`.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of the sources and bench (lock, design, bench, coverage, mutants), the flow through global placement with its checks, the self-tests of the project's own checks, and the early sign-off |
| `make synth`, `floorplan`, `place`, `cts`, `route` | flow stages (ORFS in `build/flow/`, `NUM_CORES` = 4 by default) |
| `make final` | every stage to the final database and GDS; a stage whose inputs are unchanged in content is kept (`scripts/flow_stamp`) |
| `make eco` | the timing ECO on the routed database, written to the flow variant `eco`, whose database is the base design's final one. It first runs the sign-off command's slack and electrical checks on the base's database (`signoff run signoff/fxd.toml -D stage=base --only slack,electrical --out build/signoff-base`) for sign-off's own extraction of the slow and fast corners, whose verdict it does not judge; then, on those parasitics (`flow/eco.tcl`), slew and capacitance repair aimed at 300 ps (`ECO_SLEW_TARGET`) against the specification's 320 ps, the loads still over given a buffer for each group of at most 12 that lie together, then setup with a margin of 40 ps (`ECO_SETUP_MARGIN`) and hold; detailed routing of every net again on its guides (`flow/eco_route.py`); fillers and the fill-stage database (`flow/eco_finish.tcl`); then the flow's final report and GDS steps. Kept while the base and its scripts, constraints and sign-off configuration are unchanged in content. `ECO_ROUTE_MODE="--rounds 3 --end-iter 10"` routes the changed nets alone with every other wire held, which converged neither on r08's timing ECO nor on r10's functional ECO (`runs/r11-timing-eco.rst`) |
| `make eco-rtl` | the ECO revision's RTL: a copy of `rtl/` with `eco/rtl.patch` applied, in `build/eco/rtl` |
| `make eco-function`, `make eco-final` | the functional ECO (`eco/price_rule.tcl`) on the base's final database (the timing ECO's), in the flow variant `fxd_eco`: placed only, or routed and taken to the final views. `make eco-final` first runs the sign-off command's slack and electrical checks on the base's final database (`--out build/signoff-eco-base`, verdict not judged) for its extraction, from which the script prints the slew and setup slack of each net that the rule taps. Every tap goes behind a buffer of its own at the net's driver, a new flop further than 3 um from its leaf of the clock tree (`FXD_ECO_LEAF_REACH`) moves to the leaf, `repair_design` sizes and buffers the rule's own nets at 220 ps and 80 um (`FXD_ECO_NET_SLEW`, `FXD_ECO_NET_LENGTH`) with every existing net held, and the rule's cells on its paths short of 80 ps (`FXD_ECO_SETUP_MARGIN`) are sized up. The detailed route keeps every other net's wire (`flow/eco_route.py --keep-wires`) and routes every net again only if violations remain |
| `make eco-synth` | the ECO revision's RTL synthesized as the flow does, for the equivalence proof of the ECO netlist |
| `make eco-count` | what the functional ECO changed against the base database (`scripts/eco_count`; `make eco-count-selftest` must fail on two defects) |
| `make eco-timing` | setup at SS of the ECO revision's placed database before its detailed routing, on placement parasitics, worst of the design and through the price rule's 9 flops and 105 gates (`scripts/eco_timing.tcl`): a probe that the ECO script, which repairs no timing, does not make itself |
| `make rc-correlation` | per-layer wire RC fitted to the sign-off extraction of the routed database, against the flow's values (`scripts/rc_correlation`; `make rc-correlation-selftest` must fail on a truncated SPEF) |
| `make gatesim-case` | the five-cell case in which Verilator leaves a port's gate stale behind a scan flop (`tests/cases/gatesim_scan_flop`) |
| `make views-slow`, `make views-fast` | the base design's Liberty timing view of one corner, each in a session of its own; the slow one also writes the LEF abstract and the pin order |
| `make handoff` | the hand-off views of both revisions, in `build/handoff/fxd/` and `build/handoff/fxd_eco/`, each file named after its revision: GDS, DEF, final netlist, SPEF, the SDC of each mode, LEF abstract, Liberty for each corner, pin order (`fxd.pins.csv`, `fxd_eco.pins.csv`); `make handoff-fxd` and `make handoff-fxd_eco` write one revision's |
| `make netlist-bench-eco` | the ECO revision's bench (its workload with the ECO dictionary images) on the ECO revision's final netlist |
| `make signoff` | every stage of both revisions from a clean build to GDS: the base design and its timing ECO at 14 threads (`RELEASE_CORES`; the flow repeats exactly only at a fixed thread count), then the ECO revision on its routed database, also at 14 threads and alone, since detailed routing of every net peaks at about 37.5 GB of the machine's 47; then the hand-off views, the base's whole sign-off run (`--record`, 10 threads, `RELEASE_SIGNOFF_CORES`) and after it the ECO revision's, with chains of checks beside them: `rc-correlation`, `measure` and the self-tests after the base's run; `eco-count` and its self-test on the ECO revision; and on each revision's final netlist its gate-level simulations one after another (`scan-flush`, `reset-x-check` and `netlist-bench`, then `netlist-bench-selftest` on the base's; `scan-flush-eco`, `reset-x-check-eco` and `netlist-bench-eco`). The netlist benches compile one at a time, since each compilation takes several GB beside a sign-off run. When the ECO revision's build fails, its steps are left out rather than built again beside the sign-off runs. Every check runs when one before it fails; the target fails if any check or build did and lists the failed ones |
| `make release` | after `make signoff`, the sign-off command's release runs of both revisions (`signoff run --release`, in `build/signoff-release/`), each verdict printed as the command gives it; fails unless both pass |
| `make signoff-function` | the sign-off checks that need only the sources (lock, design, bench, coverage, mutants), for the base design and for the ECO revision |
| `make signoff-early` | the early sign-off of the placed database |
| `make scan-flush` | shifts a pattern through every scan chain of the final netlist in Icarus (`scripts/scan_flush`) |
| `make reset-x-check` | a four-state Icarus simulation of the final netlist: no control output is unknown after reset (`scripts/reset_x_check`) |
| `make netlist-bench` | the bench's workload run on the final netlist in Verilator with the kit's Verilog cell models, each flop's output 10 ps behind its clock, beside the sign-off command's own gate-level runs (`scripts/netlist_bench`; `make netlist-bench-selftest` cuts one flop's input, where it must fail) |
| `make measure` | the targets that the sign-off command does not give: utilization, SLVT share, clock skew and insertion delay at port registers and macros, latency and throughput from the bench, placed instances (`scripts/measure`, `build/measure/measure.csv`) |
| `make cts-probe PROBE=NAME`, `make clock-arrivals PROBE=NAME` | a side run of the clock-tree stage on the base's placement in the flow variant NAME, with the hooks' switches on the command line (`FXD_GATE_CLONES=0` for the gates left whole, `FXD_GATE_LEAVES`, `FXD_CLOCK_FEEDS`, `FXD_CLOCK_BALANCE`, `FXD_CTS_NO_REPAIR`, `CTS_ARGS`), and the clock arrival under each gate of its database (`scripts/clock_arrivals.tcl`) |
| `make clock-slew PROBE=NAME [PROBE_ODB=FILE PROBE_SPEF=FILE]` | clock-pin slew at the typical corner against the specification's 60 ps on a probe's or the flow's database, on placement parasitics or a SPEF (`scripts/clock_slew.tcl`), to judge a tree before routing |
| `openroad -python -exit scripts/clock_leaves --odb DB` | where the clock tree's cells stand against what they drive: leaf buffers far from their registers, buffers far from their clock gate, and clock nets routed far longer than their pins' half-perimeter |
| `make selftests` | each of the project's own checks run once on a bad input, where it must fail |
| `make check-placement`, `make check-floorplan` | the project's own checks of the placed database (one session for each mode: `check-placement-func`, `check-placement-shift`) and the flow settings |

`make ci` took 43 minutes (2,584 s) in CI at the last landing that CI timed, against an aim of 20 and a bar of 30.
On the machine alone (run r12, `NUM_CORES` = 14), global placement (`3_3_place_gp`, timing- and routability-driven)
took 18 minutes 31 seconds at 207% CPU, where in CI, beside a function sign-off that took every core for its
mutants, it had taken 31; synthesis took 4 minutes, the floorplan and I/O placement 3, the function sign-off of both
revisions 6 minutes 22 seconds (38 minutes of CPU), and the placed database's checks 77 s, 4 s, 135 s and 87 s
(placement, floorplan, self-tests, early sign-off) one after another. The function sign-off is therefore pinned to
8 cores (`SIGNOFF_CORES`) beside the flow's 4, and the placed database's checks run side by side (103 s in r12, against 303 s one after
another); CI of commit 9d7cafb, the first with these changes, failed after 534 s: the flow's Makefile, run under the job server of the parallel make, asked for a floorplan file before the step that writes it had run; it is now run serially (`-j1`) wherever it makes more than one step. `.ci/run` on a clean clone of commit af77556 with an empty HOME then passed in 4,211 s, at a lower priority beside a 14-thread routing run; CI's own time is read at the next landing. In run r12 at `NUM_CORES` = 14, with nothing
else running, the base flow took 2 hours 10 minutes from synthesis to GDS (detailed routing 56 minutes), and the
timing ECO 59 minutes: sign-off's extraction of the base 5, the repair 2, the routing of every net 45 and the final
report and GDS 7.

The project needs the machine's tools: `signoff` (the project's sign-off; only its SIGNOFF PASS signs the design
off), OpenROAD-flow-scripts with the ASAP7 platform, Yosys, OpenROAD, OpenSTA, KLayout, Verilator and Icarus
Verilog. `.ci/run` installs the Debian packages that the checks use.

Open items are in `signoff/pending`, one row each with its figure and cause: the ECO revision's setup.
`runs/r18-eco-keep-wires.rst` gives the ECO revision's latest sign-off and the route that keeps the base's wires,
`runs/r17-eco-rebuild.rst` the attempt before it, `runs/r16-clean-clone-signoff.rst` the base's SIGNOFF PASS from
`make signoff`, `runs/r15-scan-enable-split.rst` the timing ECO that it signed off, `runs/r14-release-signoff.rst`
the sign-off of both revisions before it, `runs/r11-timing-eco.rst`, `runs/r10-gate-split-tree.rst` and
`runs/r08-balanced-tree.rst` the ones before, `runs/r09-eco-changed-nets.rst` the first of the ECO revision,
`runs/r05-first-signoff.rst` the first, and `runs/r06-clock-leaves-rc.rst` and `runs/r07-clock-tree-probes.rst` the
runs between. No row is listed as the command's fault. Not yet done: sizing the rule's cells on a timer that reads
sign-off's extraction for the base's nets (the sizing on placement estimates read the failing path at +125.2 ps);
`make signoff` from an empty build folder at one commit, which takes about 8.5 hours on this machine with the
timing ECO routing every net (base 3.5 h, timing ECO 2 h, ECO revision 1.2 h now, sign-off and checks 1 h), and
whose first run since `flow/eco_route.py` changed will build the timing ECO again, since that file is one of its
inputs; the release run of the ECO revision (`make release`); the flow's own timing view at global route against
sign-off (r10's saved global-route database read -162.6 ps in a fresh session), the scan flush's capture, and the
reset check with each reset alone. Release 1.0's notes are in `doc/release_notes.rst`.
The project's own checks can have rows in `signoff/pending` under a name that is not a configuration's (a row
keyed `fxd:` must name one of the command's checks); none is needed now.

The mutation check passes (29 of 30 mutants caught over all modules, 18 of 20 in control logic, in a `--only
bench,mutants` run at this commit). The output gate of the reject queue, stuck open, had survived: it reloads the
event register while `rej_valid` is 0. The interface now states that `rej_event` keeps its value while `rej_valid` is
0 outside a core reset (interface, section Streaming ports), and the bench checks it in every cycle, which catches
that mutant in test `fields`. Of the mutants it draws, three survive, and no test catches them, for these reasons:

| mutant | why no test catches it |
|---|---|
| `rtl/fxd_numeric_point.sv` line 36, `seen \| point[j]` inverted for byte 11 of lane 2 | only a value of 12 bytes or more reaches byte 11 in lane 2, which needs empty fields in lanes 1 and 2; that is a `SYNTAX` reject, which takes precedence, so no record or event differs |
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
