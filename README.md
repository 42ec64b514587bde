# Funen-FXD

Funen-FXD is the FIX 4.4 order-entry decoder of an exchange gateway ASIC. It takes new order, cancel, replace and
mass-cancel messages from the TCP offload engine as 16-byte beats at 850 MHz, and gives the risk gate one 512-bit
binary record for each accepted message, or the session manager one 48-bit reject event. It is one flat ASAP7 block
with ten SRAM macros: four dictionary copies, the group descriptors, the message-type table and four staging banks.

![layout](runs/layout.png)

Both revisions are **signed off** by run r20 (`runs/r20-shift-constraints-empty-folder.rst`), the first build on
this machine, from an empty build folder. `make final` built the base in a new clone inside the workspace, and
`make signoff` in the same clone kept its stages by content stamp and built the timing ECO and the ECO revision. The
clone's checkout was at commit 8b4383a when the sign-off runs began. The base took 2 hours 26 minutes at 14
threads and `make signoff` 3 hours 2 minutes after it, every own check included. The sign-off runs gave:

- `fxd`: **SIGNOFF PASS**, 28 checks passed and the rest had nothing to judge. Slack passes at every corner in both
  modes (setup +31.1 ps at SS, hold +7.2 ps at FF), and no pin is over the slew limit.
- `fxd_eco`: **SIGNOFF PASS**, 29 checks passed, frozen among them. Setup is +28.6 ps at SS and hold +6.6 ps at FF.

Both runs read the shift constraints that hold the scan flops' SE pins at 1 rather than the `scan_en` port. OpenSTA
passes no clock through a clock gate whose test enable is held at 1, so with the old form, mode `shift` had left
every register behind a clock gate unclocked and untimed (20,343 endpoints without a constraint in the placement
check). Sign-off's count of timed endpoints rose from 62,920 (r16) to 65,021, and mode `shift` needed no repair of
its own. Its hold misses before the timing ECO were exactly mode `func`'s. The lock check compared the committed limits with
the locked ones and passed. The release runs that followed in the same clone (`make release`, `signoff run --release`) gave SIGNOFF PASS for both,
29 checks for `fxd` and 30 for `fxd_eco`, the record check among them (`runs/r20-release-excerpt.txt`).

The timing ECO (`make eco`) repairs slew and capacitance, then setup with a margin of 40 ps and hold, on sign-off's
own extraction of the routed base, routes its changed nets with every other wire kept, and swaps the driver of any
net that the new wires take over 300 ps to its SLVT flavour. r10 had split each clock gate by its
registers' placement before the tree (`runs/r10-gate-split-tree.rst`), which removed r08's clock-slew and most of its
hold misses. The ECO revision `fxd_eco` (price required only for limit and stop-limit orders) keeps the rule's flags
per lane, beside each dictionary, with the way hit entering last (Funen-FXD decoder specification, section ECO
revision); the ECO script places its cells (9 flops, each on an existing leaf net of the `clk_core` tree and in an
existing scan chain), moves or resizes no existing cell, and routes its changed nets with every other wire kept. The
threshold swap after routing then gave two of the base's buffers their SLVT flavour in r20. Hand-off views of both
revisions are built by `make handoff`, and were built in r20, each with the shift constraints above.

RTL freeze is declared: the RTL is frozen from run r05 on. A change to the RTL after freeze needs a reason from a
report, a review finding or a failing test, and names that reason (Funen-FXD decoder specification, section RTL
freeze). One such change has been made, after r06's synthesis: the last lane's close mask, a constant, is no longer
registered, so that the rtl check can match the group contexts (design review CF-1). It changes no cycle of the
block's behaviour. With it, the rtl check passes on r08's final netlist (27 of 43,615 compare points rest on random
cycles, as the command notes). The core outline is fixed at 242.784 x 151.200 um inside a die of 247.104 x 155.520 um.

| target | specification | measured | run |
|---|---|---|---|
| core clock, func, SS with OCV | 850 MHz (1.176 ns), setup slack >= 0 | +31.1 ps (extracted), TT +124.8 ps, FF +171.8 ps; before the timing ECO: -22.2 ps, 16 endpoints | r20 |
| hold, every mode and corner | slack >= 0 | +7.2 ps at FF, +16.1 ps at TT, +15.6 ps at SS, the same in both modes; mode shift times every register behind a clock gate | r20 |
| clock slew at registers | <= 60 ps | 31.8 ps at TT, no clock pin over | r20 |
| electrical slew | <= 320 ps | no pin over at any corner in either mode, worst 299.5 ps at SS (electrical 13 of 13); r19 without the threshold swap: 323.1 ps on one pin; r10: 441 ps, 153 pins | r20 |
| port-register skew, clk_core | within 58.8 ps of the mean | 36.1 ps at SS, 19.4 ps at FF (sign-off's port skew check and `make measure` agree) | r20 |
| ingress throughput | >= 108.8 Gb/s | 108.84 Gb/s (payload 103.92 Gb/s) | r20, bench `workload` on the RTL |
| latency, last SOH to first record beat | <= 14 cycles | 12 cycles | r20, bench `workload` on the RTL |
| bench on the final netlist | passes | sign-off's gate-level runs pass (24 of 24), and `make netlist-bench` passes on both revisions with each flop's output 10 ps behind its clock; at zero delay on r14's final netlist it never had a register write acknowledged | r20 |
| power on the workload | recorded | 91.92 mW, 57.95 mW of it the macros' Liberty estimate | r15, r16, r20 |
| static IR drop per rail | <= 3% | 2.87% (20.1 mV) on VDD, 2.18% on VSS | r20 |
| starting utilization | 53% | 53.33% | r08 |
| final utilization | recorded | 64.69% | r20 |
| outline | about 1.6:1 | core 242.784 x 151.200 um (1.61:1), die 247.104 x 155.520 um | r08 |
| SLVT share of cells | <= 28% | 7.12% (`make measure`) | r20 |
| placed instances | about 50,000 | 100,431 placed cells with the 10 macros (sign-off's count; 2,082 clock gates) | r20 |
| signal routing layers | M1 to M7 | M2 to M7; 0 violations after the timing ECO's routing, 0 nets above M7 | r20 |
| DRC, LVS, routing, antennas | the specification's limits | drc, lvs and routing pass; the kit has no antenna rules | r20 |
| coverage | >= 90% of lines and branches | 100% of lines, 100% of branches | r20 |
| ECO revision: setup at SS | slack >= 0 | +28.6 ps (extracted; worst endpoint the base's `g_lane[2].u_lane.opens_l2[3]`); r18: -69.6 ps on `g_lane[2].priced_l2`; r16: -19.0 ps | r20 |
| ECO revision: hold | slack >= 0 | +6.6 ps at FF, both modes | r20 |
| ECO revision: netlist equal to the patched RTL | proved | equiv and rtl pass (28 of 43,642 compare points rest on random cycles, as the command notes) | r20 |
| ECO revision: changed cells | <= 200 moved or resized; new flops on leaf nets and chains | 318 added (9 flops, each on an existing leaf net of the tree and in a chain; 178 tap buffers), 0 moved, 2 resized (the threshold swap after routing); 519 nets routed again by the count (1,071 by the script, with the neighbours' nets), 153 of 99,473 kept wires changed by the router | r20 |
| ECO revision: DRC, LVS, routing, power, IR, slew | the specification's limits | DRC, LVS, routing, IR, clocks and electrical pass (power 91.99 mW, worst slew 300.1 ps at SS) | r20 |

The picture shows the routed base design signed off in r20 (the timing ECO's final database), cells coloured by unit (blue ingress and tokenizer, green lanes, red
group engine, orange decision, record builder and egress, purple register port, grey cells that synthesis renamed)
and the macros in dark grey. It is made by `scripts/layout_picture.py`.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of the sources and bench (lock, design, bench, coverage, mutants), the flow through global placement with its checks, the self-tests of the project's own checks, and the early sign-off |
| `make synth`, `floorplan`, `place`, `cts`, `route` | flow stages (ORFS in `build/flow/`, `NUM_CORES` = 4 by default) |
| `make final` | every stage to the final database and GDS; a stage whose inputs are unchanged in content is kept (`scripts/flow_stamp`) |
| `make eco` | the timing ECO on the routed database, written to the flow variant `eco`, whose database is the base design's final one. It first runs the sign-off command's slack and electrical checks on the base's database (`signoff run signoff/fxd.toml -D stage=base --only slack,electrical --out build/signoff-base`) for sign-off's own extraction of the slow and fast corners, whose verdict it does not judge; then, on those parasitics (`flow/eco.tcl`), slew and capacitance repair aimed at 300 ps (`ECO_SLEW_TARGET`) against the specification's 320 ps, the loads still over given a buffer for each group of at most 12 that lie together, then setup with a margin of 40 ps (`ECO_SETUP_MARGIN`) and hold; detailed routing of the changed nets with every other net's wire kept (`flow/eco_route.py --keep-wires`, which starts again with a net released when the router finds no access point on one of its kept pins, and routes every net again only if violations remain); fillers and the fill-stage database (`flow/eco_finish.tcl`); the SLVT flavour for each driver of a net that the routed wires take over 300 ps (`flow/eco_swap.tcl`); then the flow's final report and GDS steps. Kept while the base and its scripts, constraints and sign-off configuration are unchanged in content. `ECO_ROUTE_MODE="--rounds 3 --end-iter 10"` routes the changed nets alone with every other wire held, which converged neither on r08's timing ECO nor on r10's functional ECO (`runs/r11-timing-eco.rst`) |
| `make eco-rtl` | the ECO revision's RTL: a copy of `rtl/` with `eco/rtl.patch` applied, in `build/eco/rtl` |
| `make eco-function`, `make eco-final` | the functional ECO (`eco/price_rule.tcl`) on the base's final database (the timing ECO's), in the flow variant `fxd_eco`: placed only, or routed and taken to the final views. `make eco-final` first runs the sign-off command's slack and electrical checks on the base's final database (`--out build/signoff-eco-base`, verdict not judged) for its extraction, from which the script prints the slew and setup slack of each net that the rule taps. Every tap goes behind a buffer of its own at the net's driver, a new flop further than 3 um from its leaf of the clock tree (`FXD_ECO_LEAF_REACH`) moves to the leaf, `repair_design` sizes and buffers the rule's own nets at 220 ps and 80 um (`FXD_ECO_NET_SLEW`, `FXD_ECO_NET_LENGTH`) with every existing net held, and the rule's cells on its paths short of 80 ps (`FXD_ECO_SETUP_MARGIN`) are sized up. The detailed route keeps every other net's wire (`flow/eco_route.py --keep-wires`) and routes every net again only if violations remain |
| `make eco-synth` | the ECO revision's RTL synthesized as the flow does, for the equivalence proof of the ECO netlist |
| `make eco-count` | what the functional ECO changed against the base database, read from the ECO revision's final database (`scripts/eco_count`; `make eco-count-selftest` must fail on two defects) |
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

`make ci` took 42 minutes (2,547 s) in CI at the last landing, against an aim of 20 and a bar of 30. A run of `.ci/run` on a clean clone of commit cabd96b with an empty HOME took 30 minutes 8 seconds at the lowest priority (`nice -n 19`) beside the 14-thread base flow of r20, so CI time stays open until CI itself reads under 30.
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

`signoff/pending` is empty: both revisions pass every check in r20. `runs/r20-shift-constraints-empty-folder.rst`
gives that run and the shift constraints, `runs/r19-kept-wires-both-ecos.rst` both ECOs routed with the other wires
kept, `runs/r18-eco-keep-wires.rst` the first such route, `runs/r17-eco-rebuild.rst` the attempt before it,
`runs/r16-clean-clone-signoff.rst` the base's first SIGNOFF PASS from `make signoff`,
`runs/r15-scan-enable-split.rst` the timing ECO that it signed off, `runs/r14-release-signoff.rst` the sign-off of
both revisions before it, `runs/r11-timing-eco.rst`, `runs/r10-gate-split-tree.rst` and `runs/r08-balanced-tree.rst`
the ones before, `runs/r09-eco-changed-nets.rst` the first of the ECO revision, `runs/r05-first-signoff.rst` the
first, and `runs/r06-clock-leaves-rc.rst` and `runs/r07-clock-tree-probes.rst` the runs between. No row is listed as
the command's fault. Not yet done: one `make signoff` from an empty build folder (r20 built the base by `make final` first, in the
same clone); the flow's own timing view at global route against sign-off (r10's saved global-route database read
-162.6 ps in a fresh session), the scan flush's capture, and the reset check with each reset alone. The rule's sizing
step prints its slack "on sign-off's extraction and placement estimates", but whether the timer took the re-read
extraction for the base's nets was not checked inside the script: on r19 it read lane 2's priced_l2 at +211.6 ps
where a side run of the timer with the extraction read the same kind of path on r16's base at +130.1 ps. The router
stops on kept scan enable pins of the base (DRT-1231) in both ECOs, and the route script starts again with the net
released. Release 1.0's notes are in `doc/release_notes.rst`.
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
| `rtl/fxd_csr_front.sv` line 71, `request` stuck at 0 in `!request` | it shows only if the register port's core half is reset alone by a `rst_csr_n` pulse shorter than one `clk_csr` period, which the decoder specification does not allow (at least four cycles) |
| `rtl/fxd_group_contexts.sv` line 230, the write of context 29 | the queue would need 29 waiting checks; the 32 descriptor credits keep it at 26 or fewer, and the deepest queue in any bench run was 23 |

These are reasoned cases, not proofs. The second rests on the reset-pulse rule of the decoder specification
(section Clocks and resets), and the third on the 32 descriptor credits.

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
