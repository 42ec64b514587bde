# Funen-FXD

Funen-FXD is the FIX 4.4 order-entry decoder of an exchange gateway ASIC. It takes new order, cancel, replace and
mass-cancel messages from the TCP offload engine as 16-byte beats at 850 MHz, and gives the risk gate one 512-bit
binary record for each accepted message, or the session manager one 48-bit reject event. It is one flat ASAP7 block
with ten SRAM macros: four dictionary copies, the group descriptors, the message-type table and four staging banks.

![layout](runs/layout.png)

The design is **not signed off**. The last whole sign-off is that of run r11 (`runs/r11-timing-eco.rst`), the
timing ECO on r10's routed database, which is now the base design's final database: `signoff run signoff/fxd.toml
--record` (both modes `func` and `shift`, slow, typical and fast corners, extracted parasitics) on the database that
`make eco` built then gave SIGNOFF FAIL, 26 checks passed. Slack passed every item and failed only because its two
pending rows no longer matched a miss; they have been removed, so the one item left is electrical, open on its row
in `signoff/pending`. Since r11 the timing ECO repairs on sign-off's own extraction with a slew aim of 300 ps and
buffers the loads left over in groups (commit c58ef62 on, `runs/r12-signoff-extraction-eco.rst`). Runs r12 and r13
built the base and that timing ECO from an empty build folder at 14 threads and came out the same: the base as r10,
and the ECO's own session after routing read setup +26.3 ps at SS, hold +6.5 ps at FF and no pin over the slew limit
(r12). Neither r12 nor r13 reached a sign-off verdict: r12's sign-off run was stopped with its machine, and r13
(`make signoff` on a clean clone of commit 26c4939, `runs/r13-release.rst`) ran on a slower machine, where the base
took 3 hours 25 minutes to GDS, and was stopped with the session before the ECO revision and the sign-off runs. r11's
figures, from the files of commit 8729851:

- slack: setup +27.5 ps at SS (r10: -22.2 ps), hold +8.7 ps at FF (r10: -8.3 ps at SS); met in both modes at
  every corner;
- electrical: slew 331 ps against 320 ps at FF on 31 pins, and 325 ps at SS on one pin (r10: 441 ps, 153 pins).
  30 of those pins are the scan enable inputs of the group contexts' clock gates, on two nets of 69 and 71 loads
  that the ECO's routing of every net left over the limit at the fast corner; the ECO's own session read one pin
  over there. The repair on sign-off's own extraction (r12, r13) is meant to fix it, and its own session read no pin
  over; no sign-off run has read it yet;
- clocks: clock-pin slew 31.9 ps at TT against 60 ps, port-register skew 35.6 ps against 58.8 ps at SS;
- gatesim, rtl, equiv, power (91.93 mW on the workload), IR drop (2.87%), DRC, LVS and routing pass.

The timing ECO (`make eco`) repairs slew and capacitance, then setup with a margin of 40 ps and hold, on the routed
base's extracted parasitics, and routes every net again on its guides (0 violations after 8 passes, 1 hour 58
minutes at 14 threads). r10 had split each clock gate by its registers' placement before the tree
(`runs/r10-gate-split-tree.rst`), which removed r08's clock-slew and most of its hold misses.

The ECO revision `fxd_eco` (price required only for limit and stop-limit orders) was last routed and signed off on
r08's database (run r09, `runs/r09-eco-changed-nets.rst`): SIGNOFF FAIL with slack (setup -497.1 ps on the rule's own
path), clocks and electrical failed. Since then the rule keeps its flags per lane, beside each dictionary, with the
way hit entering last (Funen-FXD decoder specification, section ECO revision), nine flops in place of three. On
r11's final database the ECO script places 114 cells (9 flops, each on an existing leaf net of the `clk_core` tree
and in an existing scan chain) and moves or resizes none, with 547 nets to route. The revision has not been routed
or signed off on r10 or r11: routing every net again takes about two hours here, and routing the changed nets alone
with the other wires held stood at 10 violations on r10 (`runs/r11-timing-eco.rst`). Its rows in `signoff/pending`
still carry r09's figures. Hand-off views of both revisions are built by `make handoff`.

RTL freeze is declared: the RTL is frozen from run r05 on. A change to the RTL after freeze needs a reason from a
report, a review finding or a failing test, and names that reason (Funen-FXD decoder specification, section RTL
freeze). One such change has been made, after r06's synthesis: the last lane's close mask, a constant, is no longer
registered, so that the rtl check can match the group contexts (design review CF-1). It changes no cycle of the
block's behaviour. With it, the rtl check passes on r08's final netlist (27 of 43,615 compare points rest on random
cycles, as the command notes). The core outline is fixed at 242.784 x 151.200 um inside a die of 247.104 x 155.520 um.

| target | specification | measured | run |
|---|---|---|---|
| core clock, func, SS with OCV | 850 MHz (1.176 ns), setup slack >= 0 | +27.5 ps (extracted), TT +141.7 ps, FF +193.4 ps; r10 before the timing ECO: -22.2 ps, 16 endpoints | r11 |
| hold, every mode and corner | slack >= 0 | +8.7 ps at FF, +16.9 ps at TT, +22.7 ps at SS, both modes | r11 |
| clock slew at registers | <= 60 ps | 31.9 ps at TT, no clock pin over | r11 |
| electrical slew | <= 320 ps | 331 ps at FF (31 pins, 30 of them clock gates' scan enables), 325 ps at SS (1 pin); r10: 441 ps, 153 pins | r11 |
| port-register skew, clk_core | within 58.8 ps of the mean | 35.6 ps at SS, 19.1 ps at FF (sign-off's port skew check and `make measure` agree) | r11 |
| ingress throughput | >= 108.8 Gb/s | 108.84 Gb/s (payload 103.92 Gb/s) | r11, bench `workload` on the RTL |
| latency, last SOH to first record beat | <= 14 cycles | 12 cycles | r11, bench `workload` on the RTL |
| bench on the final netlist | passes | sign-off's gate-level runs pass; `make netlist-bench` on r11's final netlist was started and its result was lost with the build folder (not recorded) | r11 |
| power on the workload | recorded | 91.93 mW, 57.95 mW of it the macros' Liberty estimate, 20.29 mW clock | r11 |
| static IR drop per rail | <= 3% | 2.87% (20.1 mV) on VDD, 2.18% on VSS | r11 |
| starting utilization | 53% | 53.33% | r08 |
| final utilization | recorded | 64.70% | r11 |
| outline | about 1.6:1 | core 242.784 x 151.200 um (1.61:1), die 247.104 x 155.520 um | r08 |
| SLVT share of cells | <= 28% | 7.11% | r11 |
| placed instances | about 50,000 | 100,558 placed cells with the 10 macros (2,081 clock gates; 350 cells added by the timing ECO) | r11 |
| signal routing layers | M1 to M7 | M2 to M7; 0 violations after the timing ECO's routing | r11 |
| DRC, LVS, routing, antennas | the specification's limits | drc, lvs and routing pass; the kit has no antenna rules | r11 |
| coverage | >= 90% of lines and branches | 100% of lines, 100% of branches | r11 |
| ECO revision: setup at SS | slack >= 0 | -497.1 ps, 25 endpoints, TNS -1.96 ns, with the rule's flags in one pair (the price rule's path); the per-lane rule now committed read +183 ps on placement parasitics of r10's global-route database, not routed | r09, r10 probe |
| ECO revision: hold | slack >= 0 | -60.5 ps at FF (68 endpoints) | r09 |
| ECO revision: netlist equal to the patched RTL | proved | equiv and rtl pass | r09 |
| ECO revision: changed cells | <= 200 moved or resized; new flops on leaf nets and chains | 0 moved or resized, 90 added (3 flops on existing leaf nets and chains) | r09 |
| ECO revision: changed cells, per-lane rule | <= 200 moved or resized; new flops on leaf nets and chains | 0 moved or resized, 114 added (9 flops, each on an existing leaf net and chain; `make eco-count` passes), placed, not yet routed | r11 script |
| ECO revision: DRC, LVS, routing | the specification's limits | pass | r09 |

The picture shows the routed design of r11, cells coloured by unit (blue ingress and tokenizer, green lanes, red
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
| `make eco-function`, `make eco-final` | the functional ECO (`eco/price_rule.tcl`) on the base's final database (the timing ECO's), in the flow variant `fxd_eco`: placed only, or routed and taken to the final views, every net routed again as in the timing ECO. `make eco-final` first runs the sign-off command's slack and electrical checks on the base's final database (`--out build/signoff-eco-base`, verdict not judged) for its extraction, from which the script reads the slew of each net that the rule taps: a tap on a net over 200 ps as routed (`FXD_ECO_TAP_SLEW`) goes behind a buffer of its own at the net's driver. `make eco-function` alone buffers no tap and says so |
| `make eco-synth` | the ECO revision's RTL synthesized as the flow does, for the equivalence proof of the ECO netlist |
| `make eco-count` | what the functional ECO changed against the base database (`scripts/eco_count`; `make eco-count-selftest` must fail on two defects) |
| `make eco-timing` | setup at SS of the ECO revision's placed database before its detailed routing, on placement parasitics, worst of the design and through the price rule's 9 flops and 105 gates (`scripts/eco_timing.tcl`): a probe that the ECO script, which repairs no timing, does not make itself |
| `make rc-correlation` | per-layer wire RC fitted to the sign-off extraction of the routed database, against the flow's values (`scripts/rc_correlation`; `make rc-correlation-selftest` must fail on a truncated SPEF) |
| `make gatesim-case` | the five-cell case in which Verilator leaves a port's gate stale behind a scan flop (`tests/cases/gatesim_scan_flop`) |
| `make views-slow`, `make views-fast` | the base design's Liberty timing view of one corner, each in a session of its own; the slow one also writes the LEF abstract and the pin order |
| `make handoff` | the hand-off views of both revisions, in `build/handoff/fxd/` and `build/handoff/fxd_eco/`, each file named after its revision: GDS, DEF, final netlist, SPEF, the SDC of each mode, LEF abstract, Liberty for each corner, pin order (`fxd.pins.csv`, `fxd_eco.pins.csv`); `make handoff-fxd` and `make handoff-fxd_eco` write one revision's |
| `make netlist-bench-eco` | the ECO revision's bench (its workload with the ECO dictionary images) on the ECO revision's final netlist |
| `make signoff` | every stage of both revisions from a clean build to GDS: the base design and its timing ECO at 14 threads (`RELEASE_CORES`; the flow repeats exactly only at a fixed thread count), then the ECO revision on its routed database, also at 14 threads and alone, since detailed routing of every net peaks at about 37.5 GB of the machine's 47; then the hand-off views, the base's whole sign-off run (`--record`, 10 threads, `RELEASE_SIGNOFF_CORES`) and after it the ECO revision's, with the checks beside them; on the base's final netlist `rc-correlation`, `scan-flush`, `reset-x-check`, `measure`, `netlist-bench` and the self-tests, on the ECO revision's `scan-flush`, `reset-x-check`, `netlist-bench-eco`, `eco-count` and its self-test. Every check runs when one before it fails; the target fails if any check or build did and lists the failed ones |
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
| `make check-placement`, `make check-floorplan` | the project's own checks of the placed database (one session for each mode: `check-placement-func`, `check-placement-shift`) and the flow settings |

`make ci` took 43 minutes (2,584 s) in CI at the last landing that CI timed, against an aim of 20 and a bar of 30.
On the machine alone (run r12, `NUM_CORES` = 14), global placement (`3_3_place_gp`, timing- and routability-driven)
took 18 minutes 31 seconds at 207% CPU, where in CI, beside a function sign-off that took every core for its
mutants, it had taken 31; synthesis took 4 minutes, the floorplan and I/O placement 3, the function sign-off of both
revisions 6 minutes 22 seconds (38 minutes of CPU), and the placed database's checks 77 s, 4 s, 135 s and 87 s
(placement, floorplan, self-tests, early sign-off) one after another. The function sign-off is therefore pinned to
8 cores (`SIGNOFF_CORES`) beside the flow's 4, and the placed database's checks run side by side (103 s in r12, against 303 s one after
another); CI of commit 9d7cafb, the first with these changes, failed after 534 s: the flow's Makefile, run under the job server of the parallel make, asked for a floorplan file before the step that writes it had run; it is now run serially (`-j1`) wherever it makes more than one step, and CI's time with these changes is read at the next landing. In run r12 at `NUM_CORES` = 14, with nothing
else running, the base flow took 2 hours 10 minutes from synthesis to GDS (detailed routing 56 minutes), and the
timing ECO 59 minutes: sign-off's extraction of the base 5, the repair 2, the routing of every net 45 and the final
report and GDS 7.

The project needs the machine's tools: `signoff` (the project's sign-off; only its SIGNOFF PASS signs the design
off), OpenROAD-flow-scripts with the ASAP7 platform, Yosys, OpenROAD, OpenSTA, KLayout, Verilator and Icarus
Verilog. `.ci/run` installs the Debian packages that the checks use.

Open items are in `signoff/pending`, one row each with its figure and cause; `runs/r11-timing-eco.rst` gives the last
whole sign-off of the base, `runs/r10-gate-split-tree.rst` and `runs/r08-balanced-tree.rst` the ones before,
`runs/r09-eco-changed-nets.rst` that of the ECO revision, `runs/r05-first-signoff.rst` the first, and
`runs/r06-clock-leaves-rc.rst` and `runs/r07-clock-tree-probes.rst` the runs between. No row is listed as the
command's fault. Not yet done: a sign-off run on the timing ECO that repairs on sign-off's extraction (r12, r13),
which decides the electrical row; the ECO revision routed and signed off on that database; the release runs
(`--release`) of both revisions; the flow's own timing view at global route against sign-off (r10's saved global-route
database read -162.6 ps in a fresh session), the scan flush's capture, and the reset check with each reset alone.
Release 1.0's notes are in `doc/release_notes.rst`; neither revision is signed off.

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
