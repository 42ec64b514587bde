# Funen-FXD

Funen-FXD is the FIX 4.4 order-entry decoder of an exchange gateway ASIC. It takes new order, cancel, replace and
mass-cancel messages from the TCP offload engine as 16-byte beats at 850 MHz, and gives the risk gate one 512-bit
binary record for each accepted message, or the session manager one 48-bit reject event. It is one flat ASAP7 block
with ten SRAM macros: four dictionary copies, the group descriptors, the message-type table and four staging banks.

![layout](runs/layout.png)

The design is not signed off. It has been taken through detailed placement (run r03), and the table below gives
each target against what has been measured so far. Stages after placement have not been run yet.

| target | specification | measured | run |
|---|---|---|---|
| core clock, func, SS 0.63 V 100 C with OCV | 850 MHz (1.176 ns), slack >= 0 | WNS +51.0 ps after detailed placement, placement parasitics | r03 |
| hold, slow and fast corners | slack >= 0 | not run (no clock tree yet) | |
| ingress throughput | >= 108.8 Gb/s | 108.84 Gb/s (payload 103.92 Gb/s) | bench `workload` |
| latency, last SOH to first record beat | <= 14 cycles | 12 cycles | bench `workload` |
| starting utilization | 53% | 53.2% | r02 |
| outline | about 1.6:1 | core 242.8 x 151.2 um (1.61:1), die 247.1 x 155.5 um | r02 |
| SLVT share of cells | <= 28% | 7.7% after global placement | r02 |
| placed instances | about 50,000 | 85,576 after global placement | r02 |
| signal routing layers | M1 to M7 | M2 to M7 set in the flow | r02 |
| static IR drop per rail | <= 3% | not run | |
| port budgets, DRC, LVS, antennas | as the specification's limits | not run | |

The picture shows the placement of r02, cells coloured by unit (blue ingress and tokenizer, green lanes, red group
engine, orange decision, record builder and egress, purple register port, grey cells that synthesis renamed) and
the macros in dark grey. It is made by `scripts/layout_picture.py`.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of the sources and bench, the flow through global placement with its checks, early sign-off and the floorplan check |
| `make synth`, `make floorplan`, `make place` | flow stages (ORFS in `build/flow/`, `NUM_CORES` = 4 by default) |
| `make signoff-function` | the sign-off checks that need only the sources: lock, design, bench, coverage, mutants |
| `make signoff-early` | the early sign-off of the placed database |
| `make check-placement`, `make check-floorplan` | the project's own checks of the placed database and the flow settings |

`make ci` took 57 minutes on this machine, most of it in the timing-driven repair of global placement. Routing,
the hand-off views and `make signoff` (every stage to GDS and the full sign-off run) are not written yet.

The project needs the machine's tools: `signoff` (the project's sign-off; only its SIGNOFF PASS signs the design
off), OpenROAD-flow-scripts with the ASAP7 platform, Yosys, OpenROAD, OpenSTA, Verilator and Icarus Verilog.
`.ci/run` installs the Debian packages that the checks use.

| folder | contents |
|---|---|
| `rtl/` | the design, one module per file |
| `sim/` | models of the SRAM macros that the kit ships without one |
| `tb/` | the self-checking testbench and the reference model |
| `constraints/` | one SDC for each mode (`func`, `shift`) |
| `flow/` | the flow's settings and its floorplan, power-grid, scan, clock-tree and repair scripts |
| `signoff/` | sign-off configuration, the specification's limits and the list of open items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the table of runs and the record of each run that decided something |
