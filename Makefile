# Funen-FXD build

NUM_CORES = 4
FLOW_WORK = $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/fxd/$(FLOW_VARIANT)

# Flow inputs: scripts/flow_stamp hashes the lines from here to the next blank line into every stage's stamp
FLOW_VARIANT = base
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*
ORFS = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)'

PLACED_ODB = $(FLOW_RESULTS)/3_3_place_gp.odb

.PHONY: synth floorplan place cts route final eco eco-build views-slow views-fast handoff handoff-fxd handoff-fxd_eco flow-ci clean-flow check-placement check-placement-func check-placement-shift check-placement-selftest check-floorplan \
	check-floorplan-selftest signoff-early

# Flow stages. The flow's Makefile is run serially (-j1) wherever it makes more than one step: under the job server
# of a parallel make it asked for 2_1_floorplan.sdc, which no rule of it makes, before the floorplan step had written
# it, and stopped (CI of commit 9d7cafb).
synth:
	$(ORFS) -j1 synth

floorplan:
	$(ORFS) -j1 floorplan

place:
	$(ORFS) -j1 place

cts:
	$(ORFS) -j1 cts

route:
	$(ORFS) -j1 route

# Every stage to GDS; a stage whose inputs are unchanged in content is kept
FLOW_STAMP = python3 scripts/flow_stamp --results $(FLOW_RESULTS)

final:
	$(FLOW_STAMP) restore
	$(ORFS) -j1 finish
	$(FLOW_STAMP) save

# Timing ECO on the routed database: repair with the routed base's extracted parasitics, route the changed nets,
# then the flow's final report and GDS steps, in the flow variant eco.
ECO_VARIANT = eco
ECO_RESULTS = $(FLOW_WORK)/results/asap7/fxd/$(ECO_VARIANT)
# Setup margin of the repair (ps): routing every net again took back 27 ps of setup in r09 (runs/r09-eco-changed-nets.rst)
ECO_SETUP_MARGIN = 40
# The slew limit that the repair aims at (ps), under the specification's 320 ps, for the wires that routing every net
# again changes
ECO_SLEW_TARGET = 300

# The design's final database: the timing ECO's, made from the flow's
FINAL_RESULTS = $(ECO_RESULTS)

# It is kept while the base's final stage and the ECO's scripts are unchanged in content.
eco: final
	python3 scripts/flow_stamp eco-check --base $(FLOW_RESULTS) --results $(ECO_RESULTS) || $(MAKE) --no-print-directory eco-build

# Sign-off's own extraction of the routed base, for each corner, which the repair reads: the slack and electrical
# checks on the base's database (-D stage=base). Their verdict is the base's before the ECO and is not judged here;
# the stage needs only the parasitics that the run writes, and stops without them.
ECO_SIGNOFF_BASE = build/signoff-base
ECO_SPEF_DIR = $(CURDIR)/$(ECO_SIGNOFF_BASE)/parasitics
eco-build:
	rm -rf $(ECO_RESULTS)
	signoff run signoff/fxd.toml -D stage=base --only slack,electrical --out $(ECO_SIGNOFF_BASE) \
		> $(ECO_SIGNOFF_BASE).log 2>&1 || true
	tail -3 $(ECO_SIGNOFF_BASE).log
	test -s $(ECO_SPEF_DIR)/SS.spef && test -s $(ECO_SPEF_DIR)/FF.spef
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
		FXD_ECO_FROM=$(FLOW_RESULTS) SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN) FXD_ECO_SPEF_DIR=$(ECO_SPEF_DIR) \
		ECO_SLEW_TARGET=$(ECO_SLEW_TARGET)
	$(call eco_route,$(ECO_VARIANT),$(ECO_RESULTS),6_0_eco_groute.odb,6_0_eco.sdc,eco.rpt,$(ECO_KEEP_MODE),\
		$(ECO_ROUTE_MODE))
	python3 scripts/flow_stamp eco-save --base $(FLOW_RESULTS) --results $(ECO_RESULTS)

# Detailed routing of an ECO (flow/eco_route.py), then fillers and the fill-stage database (flow/eco_finish.tcl), the
# SLVT flavour for each driver of a net that the routed wires take over the slew aim (flow/eco_swap.tcl), and the
# flow's final report and GDS steps. With every other net's wire held as fixed shapes, the timing ECO of r08 stalled at 142 violations
# between its changed nets and the held wires, and released held nets could not be routed on their stored guides
# (runs/r09-eco-changed-nets.rst); the held mode (ECO_HELD_MODE) fared no better on r10's functional ECO (10
# violations from the eighth pass, DRT-0218; runs/r11-timing-eco.rst). Both ECOs therefore route only their changed
# nets with every other net's wire kept as the router's initial routing (ECO_KEEP_MODE), which the router may rip up
# only near a violation: r18 routed the functional ECO so to 0 violations in 2,605 s, with 151 of 99,522 kept wires
# changed (runs/r18-eco-keep-wires.rst). Stripping every signal wire and routing all nets again on their guides
# (ECO_ROUTE_MODE, 6,276 s on r16) is the fallback if violations remain.
# $(call eco_route,VARIANT,RESULTS,GLOBALLY ROUTED DATABASE,SDC,REPORT,MODE,FALLBACK MODE OR EMPTY)
ECO_LOGS = $(FLOW_WORK)/logs/asap7/fxd
ECO_REPORTS = $(FLOW_WORK)/reports/asap7/fxd
ECO_KEEP_MODE = --keep-wires --end-iter 64
ECO_ROUTE_MODE = --reroute-all --end-iter 64
ECO_HELD_MODE = --rounds 3 --end-iter 10
ECO_ROUTER = openroad -python -exit flow/eco_route.py --threads $(NUM_CORES) --antenna-iter 5
define eco_route
	mkdir -p $(ECO_LOGS)/$(1) $(ECO_REPORTS)/$(1)
	$(ECO_ROUTER) --in $(2)/$(3) --out $(2)/6_0_eco_route.odb $(6) --drc $(ECO_REPORTS)/$(1)/eco_route_drc.rpt \
		--report $(ECO_REPORTS)/$(1)/$(5) > $(ECO_LOGS)/$(1)/6_0_eco_route.log 2>&1 \
		|| { test -n "$(7)" && grep "^ECO route" $(ECO_LOGS)/$(1)/6_0_eco_route.log; test -n "$(7)" \
		&& echo "eco_route: violations left with the other nets held; every net is routed again" \
		&& $(ECO_ROUTER) --in $(2)/$(3) --out $(2)/6_0_eco_route.odb $(7) --drc $(ECO_REPORTS)/$(1)/eco_route_drc.rpt \
		--report $(ECO_REPORTS)/$(1)/$(5) > $(ECO_LOGS)/$(1)/6_0_eco_route_all.log 2>&1 \
		&& cat $(ECO_LOGS)/$(1)/6_0_eco_route_all.log >> $(ECO_LOGS)/$(1)/6_0_eco_route.log; } \
		|| (tail -30 $(ECO_LOGS)/$(1)/6_0_eco_route*.log; exit 1)
	grep "^ECO route" $(ECO_LOGS)/$(1)/6_0_eco_route.log
	$(ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(CURDIR)/flow/eco_finish.tcl RUN_LOG_NAME_STEM=6_0_eco_finish \
		FXD_ECO_ROUTED=$(2)/6_0_eco_route.odb FXD_ECO_SDC=$(2)/$(4) FXD_ECO_REPORT=$(ECO_REPORTS)/$(1)/$(5)
	$(ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(CURDIR)/flow/eco_swap.tcl RUN_LOG_NAME_STEM=6_0_eco_swap \
		FXD_ECO_SDC=$(2)/$(4) FXD_ECO_REPORT=$(ECO_REPORTS)/$(1)/$(5)
	grep "^ECO threshold swaps\|^ECO after .* threshold swaps" $(ECO_REPORTS)/$(1)/$(5)
	$(ORFS) FLOW_VARIANT=$(1) do-6_report do-gds
endef

# Hand-off views of each revision, in a folder of its own and with the revision's name on every file: GDS, DEF,
# netlist, SPEF, the SDC of each mode, LEF abstract, Liberty for each corner, pin order. Each corner's Liberty is
# written in a session of its own, since with both corners loaded the fast view takes the slow corner's delays.
HANDOFF = $(CURDIR)/build/handoff
VIEWS = run RUN_SCRIPT=$(CURDIR)/flow/views.tcl

# $(call handoff_copy,REVISION,RESULTS)
define handoff_copy
	cp $(2)/6_final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(2)/6_final.def $(HANDOFF)/$(1)/$(1).def
	cp $(2)/6_final.v $(HANDOFF)/$(1)/$(1).v
	cp $(2)/6_final.spef $(HANDOFF)/$(1)/$(1).spef
	cp constraints/fxd_func.sdc $(HANDOFF)/$(1)/$(1)_func.sdc
	cp constraints/fxd_shift.sdc $(HANDOFF)/$(1)/$(1)_shift.sdc
	ls -l $(HANDOFF)/$(1)
endef

views-slow views-fast: views-%: eco
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) $(VIEWS) FXD_VIEWS_DIR=$(HANDOFF)/fxd FXD_VIEWS_NAME=fxd RUN_LOG_NAME_STEM=7_views_$* CORNERS=$*

handoff-fxd: eco views-slow views-fast
	$(call handoff_copy,fxd,$(FINAL_RESULTS))

# The ECO revision's views, from its final database (make eco-final)
handoff-fxd_eco: eco-final
	$(ECO_ORFS) $(VIEWS) FXD_VIEWS_DIR=$(HANDOFF)/fxd_eco FXD_VIEWS_NAME=fxd_eco RUN_LOG_NAME_STEM=7_views_slow CORNERS=slow
	$(ECO_ORFS) $(VIEWS) FXD_VIEWS_DIR=$(HANDOFF)/fxd_eco FXD_VIEWS_NAME=fxd_eco RUN_LOG_NAME_STEM=7_views_fast CORNERS=fast
	$(call handoff_copy,fxd_eco,$(ECO_FUNCTION_RESULTS))

handoff: handoff-fxd handoff-fxd_eco

# Flow through global placement with its checks, as run in CI
flow-ci: clean-flow
	$(ORFS) -j1 3_3_place_gp
	$(MAKE) --no-print-directory -j3 --output-sync=target check-placement check-floorplan

clean-flow:
	rm -rf $(FLOW_WORK)/*/asap7/fxd/$(FLOW_VARIANT)

# Placement checks
check-placement: check-placement-func check-placement-shift

check-placement-func check-placement-shift: check-placement-%:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_placement.tcl RUN_LOG_NAME_STEM=3_3_check_$* \
		ODB_FILE=$(PLACED_ODB) FXD_CHECK_SDC=$(CURDIR)/constraints/fxd_$*.sdc

check-placement-selftest:
	@echo "check_placement must fail on constraints that name a missing port"
	@mkdir -p build
	@if $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_placement.tcl RUN_LOG_NAME_STEM=3_3_check_selftest \
		ODB_FILE=$(PLACED_ODB) FXD_CHECK_SDC=$(CURDIR)/tests/cases/unmatched_port.sdc \
		> build/check_placement_selftest.log 2>&1; then \
		cat build/check_placement_selftest.log; echo "check_placement passed a missing port"; exit 1; fi
	@grep "FAIL: unmatched_port.sdc: .*rx_sessions" build/check_placement_selftest.log
	@echo "check_placement failed on the missing port, as it must"
	@echo "check_placement must fail on shift constraints that hold scan_en at 1 on the port, which stops every clock gate"
	@sed -e '/^set scan_flops /d' -e 's/^set_case_analysis 1 \[get_pins .*/set_case_analysis 1 [get_ports scan_en]/' \
		constraints/fxd_shift.sdc > build/shift_case_on_port.sdc
	@grep -q "^set_case_analysis 1 \[get_ports scan_en\]" build/shift_case_on_port.sdc
	@if $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_placement.tcl RUN_LOG_NAME_STEM=3_3_check_selftest_shift \
		ODB_FILE=$(PLACED_ODB) FXD_CHECK_SDC=$(CURDIR)/build/shift_case_on_port.sdc \
		> build/check_placement_selftest_shift.log 2>&1; then \
		cat build/check_placement_selftest_shift.log; echo "check_placement passed the registers behind the clock gates unconstrained"; exit 1; fi
	@grep "FAIL: shift_case_on_port.sdc: There are .* unconstrained endpoints" build/check_placement_selftest_shift.log
	@echo "check_placement failed on the unconstrained endpoints, as it must"

check-floorplan:
	openroad -python -exit scripts/check_floorplan --odb $(PLACED_ODB)

check-floorplan-selftest:
	@echo "check_floorplan must fail when the flow settings route signals up to M9"
	@mkdir -p build
	@if openroad -python -exit scripts/check_floorplan --odb $(PLACED_ODB) --setting MAX_ROUTING_LAYER=M9 \
		> build/check_floorplan_selftest.log 2>&1; then \
		cat build/check_floorplan_selftest.log; echo "check_floorplan passed a wrong setting"; exit 1; fi
	@grep "FAIL routing layers" build/check_floorplan_selftest.log
	@! grep "FAIL database" build/check_floorplan_selftest.log
	@echo "check_floorplan failed on the wrong setting, as it must"

signoff-early:
	signoff run signoff/fxd.toml --early $(PLACED_ODB) --out build/signoff-early

# Sign-off of the sources and bench, with coverage and mutants
SIGNOFF_FUNCTION_OUT = build/signoff-function
# Cores of the function sign-off. Beside the flow in CI it takes 8 of the machine's 15 and leaves the flow its 4 and
# the placer's timing repair a core of its own: with every core taken by the mutants, global placement took 31
# minutes in CI (r10), and 18.5 alone (r12).
SIGNOFF_CORES = 8

signoff-function:
	signoff run signoff/fxd.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_FUNCTION_OUT)
	$(MAKE) --no-print-directory eco-rtl
	signoff run signoff/fxd_eco.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants \
		--out $(SIGNOFF_FUNCTION_OUT)-eco

# Gate-level checks of the final netlist, and the targets that the sign-off run does not measure
FINAL_NETLIST = $(FINAL_RESULTS)/6_final.v

scan-flush:
	scripts/scan_flush $(FINAL_NETLIST)

reset-x-check:
	scripts/reset_x_check $(FINAL_NETLIST)

# The same on the ECO revision's final netlist, each in a work folder of its own
scan-flush-eco:
	scripts/scan_flush $(ECO_FINAL_NETLIST) --work build/netsim/scan_flush_eco

reset-x-check-eco:
	scripts/reset_x_check $(ECO_FINAL_NETLIST) --work build/netsim/reset_x_check_eco

measure:
	scripts/measure --csv build/measure/measure.csv --final-odb $(FINAL_RESULTS)/6_final.odb \
		--spef-slow $(FINAL_RESULTS)/6_final.spef --spef-fast $(FINAL_RESULTS)/6_final.spef

# The bench's workload run on the final netlist with the kit's Verilog cell models, beside the sign-off command's
# own gate-level runs with its Liberty models; its self-test ties the flop behind rx_ready and must fail
netlist-bench:
	scripts/netlist_bench $(FINAL_NETLIST)

netlist-bench-selftest:
	scripts/netlist_bench --selftest $(FINAL_NETLIST)

# Checks of the project's own checks, each on a bad input
# The gate-level checks take a netlist written from the placed database.
PLACED_NETLIST = $(CURDIR)/build/netsim/placed.v

$(PLACED_NETLIST): $(PLACED_ODB)
	mkdir -p $(dir $@)
	FXD_NETLIST_ODB=$(PLACED_ODB) FXD_NETLIST=$@ openroad -no_init -no_splash -exit scripts/write_netlist.tcl

netsim-selftest: $(PLACED_NETLIST)
	scripts/scan_flush --selftest $(PLACED_NETLIST)
	scripts/reset_x_check --selftest $(PLACED_NETLIST)

measure-selftest:
	scripts/measure --selftest

selftests: check-placement-selftest check-floorplan-selftest netsim-selftest measure-selftest

# Full build to GDS of both revisions, their hand-off views, the whole sign-off run of each and the project's own
# checks on both final netlists. The base, its timing ECO and the ECO revision are built first, one after another at
# RELEASE_CORES: detailed routing of every net peaks at about 37.5 GB of the machine's 47 (r12, r13), which leaves no
# room for a sign-off run beside it. Then the two sign-off runs (RELEASE_SIGNOFF_CORES), one after the other, with the
# checks beside them. Every check runs even when one before it fails: each step notes a failure in
# $(SIGNOFF_STATUS)/failed, and the target fails if any step or build did.
ECO_FINAL_NETLIST = $(ECO_FUNCTION_RESULTS)/6_final.v
# The flow's results repeat exactly only at a fixed thread count: r10 and r12 were built at 14 of the machine's 15
RELEASE_CORES = 14
RELEASE_SIGNOFF_CORES = 10
SIGNOFF_STATUS = build/signoff-status

signoff:
	rm -rf $(SIGNOFF_STATUS)
	$(MAKE) --no-print-directory eco NUM_CORES=$(RELEASE_CORES)
	@mkdir -p $(SIGNOFF_STATUS)
	@status=0; revision=1; \
	$(MAKE) --no-print-directory eco-final NUM_CORES=$(RELEASE_CORES) || { echo "eco-final" >> $(SIGNOFF_STATUS)/failed; \
		revision=0; }; \
	$(MAKE) --no-print-directory -k -j6 signoff-steps NUM_CORES=$(RELEASE_CORES) SIGNOFF_ECO=$$revision || status=1; \
	if [ -s $(SIGNOFF_STATUS)/failed ]; then sed 's/^/signoff: failed: /' $(SIGNOFF_STATUS)/failed; status=1; fi; \
	if [ $$status -ne 0 ]; then echo "signoff: a check or build failed"; else echo "signoff: every check passed"; fi; \
	exit $$status

# $(call signoff_step,COMMAND): runs one check and notes its failure without stopping the others
define signoff_step
	@mkdir -p $(SIGNOFF_STATUS)
	$(1) || echo "$(1)" >> $(SIGNOFF_STATUS)/failed
endef

# The sign-off steps: the two runs, and the project's checks in chains beside them: after the base's run, on the ECO
# revision's database, and the gate-level simulations of each revision's final netlist. The netlist benches compile
# one at a time (scripts/netlist_bench), since each compilation takes several GB beside a sign-off run of about
# 21 GB. Without the ECO revision's final database (SIGNOFF_ECO=0, when its build failed) its steps are left out,
# rather than built again beside the sign-off runs: a second detailed route there does not fit in memory.
SIGNOFF_ECO = 1
signoff-steps: signoff-fxd signoff-fxd-checks signoff-netsim \
	$(if $(filter 1,$(SIGNOFF_ECO)),signoff-fxd_eco signoff-fxd_eco-checks signoff-netsim-eco)

signoff-fxd: handoff-fxd
	$(call signoff_step,signoff run signoff/fxd.toml --record -j $(RELEASE_SIGNOFF_CORES))

# After the base's sign-off run, whose workload log measure reads; then the self-tests of the other checks
signoff-fxd-checks: signoff-fxd
	$(call signoff_step,$(MAKE) --no-print-directory rc-correlation)
	$(call signoff_step,$(MAKE) --no-print-directory measure)
	$(call signoff_step,$(MAKE) --no-print-directory selftests)

# Gate-level simulations of the base's final netlist, and the netlist bench's self-test on it
signoff-netsim:
	$(call signoff_step,$(MAKE) --no-print-directory scan-flush)
	$(call signoff_step,$(MAKE) --no-print-directory reset-x-check)
	$(call signoff_step,$(MAKE) --no-print-directory netlist-bench)
	$(call signoff_step,$(MAKE) --no-print-directory netlist-bench-selftest)

# Gate-level simulations of the ECO revision's final netlist
signoff-netsim-eco:
	$(call signoff_step,$(MAKE) --no-print-directory scan-flush-eco)
	$(call signoff_step,$(MAKE) --no-print-directory reset-x-check-eco)
	$(call signoff_step,$(MAKE) --no-print-directory netlist-bench-eco)

# After the base's run, so that the two runs' records are written one after the other
# The patched RTL's synthesis writes into the ECO revision's flow variant, so it waits for that revision's build
signoff-eco-synth: handoff-fxd_eco
	$(MAKE) --no-print-directory eco-synth

signoff-fxd_eco: signoff-eco-synth signoff-fxd
	$(call signoff_step,signoff run signoff/fxd_eco.toml --record -j $(RELEASE_SIGNOFF_CORES))

signoff-fxd_eco-checks: handoff-fxd_eco
	$(call signoff_step,$(MAKE) --no-print-directory eco-count)
	$(call signoff_step,$(MAKE) --no-print-directory eco-count-selftest)

# The release runs of both revisions, after make signoff, each in a folder of its own: the release bars, under which
# no pending row stands. Each verdict is printed as the command gives it; the target fails unless both pass.
RELEASE_OUT = build/signoff-release

release:
	@mkdir -p $(RELEASE_OUT)
	@status=0; for name in fxd fxd_eco; do \
		signoff run signoff/$$name.toml --release -j $(RELEASE_SIGNOFF_CORES) --out $(RELEASE_OUT)/$$name \
			> $(RELEASE_OUT)/$$name.log 2>&1 || status=1; \
		echo "release $$name: $$(tail -1 $(RELEASE_OUT)/$$name.log)"; \
	done; exit $$status

.PHONY: release

# The ECO revision's bench (its workload, with the ECO dictionary images) on the ECO revision's final netlist
netlist-bench-eco: eco-rtl
	scripts/netlist_bench $(ECO_FINAL_NETLIST) --design design_eco.json --work build/netlist_bench_eco

# The test command: function sign-off beside the flow through global placement, then the early sign-off
ci:
	@echo "ci: function sign-off and flow through global placement, side by side"
	$(MAKE) --no-print-directory -j2 --output-sync=target ci-function ci-flow
	@echo "ci: all checks passed"

# The function sign-off at a lower priority, since the flow's global placement is CI's longest step: 18.5 minutes
# alone in r12 and 31 beside a function sign-off whose mutants took every core
ci-function:
	nice -n 15 $(MAKE) --no-print-directory signoff-function

# The checks of the placed database side by side: alone, the placement checks took 77 s, the self-tests 135 s and
# the early sign-off 87 s one after another (r12)
ci-flow:
	$(MAKE) --no-print-directory -j1 clean-flow
	$(ORFS) -j1 3_3_place_gp
	$(MAKE) --no-print-directory -j6 --output-sync=target check-placement check-floorplan selftests signoff-early

.PHONY: signoff-steps signoff-netsim signoff-netsim-eco scan-flush-eco reset-x-check-eco signoff-eco-synth signoff-fxd signoff-fxd-checks signoff-fxd_eco signoff-fxd_eco-checks signoff-function scan-flush reset-x-check measure netlist-bench netlist-bench-eco netlist-bench-selftest netsim-selftest measure-selftest selftests signoff ci ci-flow ci-function

# Wire RC of the routed database against its sign-off extraction, with the set_layer_rc values that match it
RC_CORRELATION = openroad -python -exit scripts/rc_correlation

rc-correlation:
	$(RC_CORRELATION) --odb $(FINAL_RESULTS)/6_final.odb

rc-correlation-selftest:
	@echo "rc_correlation must fail on a truncated SPEF and on a missing one"
	@mkdir -p build/rc
	@if $(RC_CORRELATION) --spef tests/cases/rc_truncated.spef > build/rc/selftest.log 2>&1; then \
		cat build/rc/selftest.log; echo "rc_correlation passed a truncated SPEF"; exit 1; fi
	@grep "FAIL .* is truncated" build/rc/selftest.log
	@grep "FAIL .* routed nets without a SPEF entry" build/rc/selftest.log
	@if $(RC_CORRELATION) --spef tests/cases/absent.spef > build/rc/selftest_missing.log 2>&1; then \
		cat build/rc/selftest_missing.log; echo "rc_correlation passed a missing SPEF"; exit 1; fi
	@grep "FAIL missing file" build/rc/selftest_missing.log
	@echo "rc_correlation failed on both, as it must"

.PHONY: rc-correlation rc-correlation-selftest

# ECO revision's RTL: a copy of the frozen RTL with eco/rtl.patch applied, which fails on any reject or fuzz. The copy
# is made in a folder of its own and takes the place of the last one only when it differs, so that the checks that
# read the last one while another step asks for it again (make -j signoff) never see it half written.
ECO_RTL = build/eco/rtl

eco-rtl:
	mkdir -p $(dir $(ECO_RTL))
	tmp=$$(mktemp -d $(ECO_RTL).XXXXXX) && cp -r rtl $$tmp/rtl \
	&& patch --directory=$$tmp --strip=1 --forward --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- \
		< eco/rtl.patch \
	&& { diff -r -q $$tmp/rtl $(ECO_RTL) > /dev/null 2>&1 || { rm -rf $(ECO_RTL) && mv -T $$tmp/rtl $(ECO_RTL); } \
		|| diff -r -q $$tmp/rtl $(ECO_RTL); } && rm -rf $$tmp || { rm -rf $$tmp; exit 1; }
	@echo "eco-rtl: $(ECO_RTL) patched"

.PHONY: eco-rtl

# Scan flop case: a port net that Verilator leaves stale behind a scan flop
GATESIM_CASE = build/gatesim_case

gatesim-case:
	tests/cases/gatesim_scan_flop/run.sh $(GATESIM_CASE)

.PHONY: gatesim-case

# Price rule ECO: the rule synthesized alone onto the flow's cells, then the ECO script on the base's routed database
# in the flow variant fxd_eco. It stops before routing, with the placed database and the nets to route again.
ECO_FUNCTION_VARIANT = fxd_eco
ECO_FUNCTION_RESULTS = $(FLOW_WORK)/results/asap7/fxd/$(ECO_FUNCTION_VARIANT)
ECO_BASE_ODB = $(FINAL_RESULTS)/6_final.odb
ECO_RULE_NETLIST = $(CURDIR)/build/eco/price_rule.v
ECO_ORFS = $(ORFS) FLOW_VARIANT=$(ECO_FUNCTION_VARIANT)

eco-function: eco eco-rtl
	$(ECO_ORFS) run-yosys RUN_YOSYS_ARGS="-c $(CURDIR)/eco/price_rule_synth.tcl" FXD_ECO_RTL=$(CURDIR)/$(ECO_RTL) \
		FXD_ECO_PORTS=$(CURDIR)/eco/price_rule_ports.sv FXD_ECO_NETLIST=$(ECO_RULE_NETLIST) > build/eco/price_rule_synth.log \
		|| (tail -20 build/eco/price_rule_synth.log; exit 1)
	grep -E "cells$$|_ASAP7_|Chip area" build/eco/price_rule.stat
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/price_rule.tcl RUN_LOG_NAME_STEM=6_0_price_rule \
		FXD_ECO_BASE=$(abspath $(ECO_BASE_ODB)) FXD_ECO_NETLIST=$(ECO_RULE_NETLIST) FXD_ECO_ROUTE=$(ECO_ROUTE) \
		FXD_ECO_SPEF_DIR=$(ECO_TAP_SPEF_DIR)

# The ECO revision to its final views: sign-off's extraction of the base's final database (the slack and electrical
# checks, whose verdict is not judged here), in which the script times the nets that it taps (FXD_ECO_SPEF_DIR,
# eco/price_rule.tcl); the script with routing; then the flow's final report and GDS steps
ECO_ROUTE = 0
ECO_TAP_SPEF_DIR =
ECO_SIGNOFF_FINAL = build/signoff-eco-base
# The router keeps every other net's wire and routes the changed nets (ECO_KEEP_MODE). Routing every net again, as
# r16 and r17 did, gives the base's nets wires that its sign-off never timed.

# It is kept while the base's final stage, the ECO's scripts and the RTL are unchanged in content.
eco-final: eco
	python3 scripts/flow_stamp eco-check --eco fxd_eco --base $(FINAL_RESULTS) --results $(ECO_FUNCTION_RESULTS) \
		|| $(MAKE) --no-print-directory eco-final-build

eco-final-build:
	signoff run signoff/fxd.toml --only slack,electrical --out $(ECO_SIGNOFF_FINAL) > $(ECO_SIGNOFF_FINAL).log 2>&1 || true
	tail -3 $(ECO_SIGNOFF_FINAL).log
	test -s $(ECO_SIGNOFF_FINAL)/parasitics/SS.spef && test -s $(ECO_SIGNOFF_FINAL)/parasitics/FF.spef
	$(MAKE) --no-print-directory eco-function ECO_ROUTE=1 ECO_TAP_SPEF_DIR=$(CURDIR)/$(ECO_SIGNOFF_FINAL)/parasitics
	$(call eco_route,$(ECO_FUNCTION_VARIANT),$(ECO_FUNCTION_RESULTS),price_rule_groute.odb,price_rule.sdc,price_rule.rpt,\
		$(ECO_KEEP_MODE),$(ECO_ROUTE_MODE))
	python3 scripts/flow_stamp eco-save --eco fxd_eco --base $(FINAL_RESULTS) --results $(ECO_FUNCTION_RESULTS)

# The patched RTL synthesized as the flow does, which the ECO's sign-off compares the ECO netlist with
eco-synth: eco-rtl
	$(ECO_ORFS) -j1 DESIGN_JSON=$(CURDIR)/design_eco.json synth

# Changes of the ECO revision's final database against the base: moved, resized, added and removed cells, the new
# flops' leaf nets and chain positions, and the nets routed again. The final database holds the threshold swaps
# that follow routing, which the placed one does not.
ECO_COUNT = openroad -python -exit scripts/eco_count --base $(ECO_BASE_ODB) --eco $(ECO_FUNCTION_RESULTS)/6_final.odb

eco-count:
	$(ECO_COUNT)

eco-count-selftest:
	@echo "eco_count must fail on 201 moved cells and on a new flop clocked from outside the tree"
	@mkdir -p build/eco
	@if ! $(ECO_COUNT) --selftest > build/eco/eco_count_selftest.log 2>&1; then \
		cat build/eco/eco_count_selftest.log; echo "eco_count passed a defect"; exit 1; fi
	@grep "FAIL existing cells changed: .*, at most 200" build/eco/eco_count_selftest.log
	@grep "FAIL clock of .*eco_count_selftest_clock" build/eco/eco_count_selftest.log
	@echo "eco_count failed on both defects, as it must"

# Setup of the ECO revision's placed database before detailed routing, through the price rule's cells, on placement
# parasitics at the slow corner (scripts/eco_timing.tcl): a probe, not a sign-off figure
eco-timing:
	PROBE_ODB=price_rule_groute.odb $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/eco_timing.tcl RUN_LOG_NAME_STEM=eco_timing

.PHONY: eco-function eco-final eco-final-build eco-synth eco-count eco-count-selftest eco-timing

# Side run of the clock-tree stage on the base's placement, in a flow variant of its own (runs/r07-clock-tree-probes.rst),
# with the flow's switches given on the command line (FXD_GATE_CLONES, FXD_GATE_LEAVES, FXD_CLOCK_BALANCE, FXD_CTS_NO_REPAIR,
# CTS_ARGS),
# then the arrival at each gate's registers
PROBE = ctsprobe
PROBE_RESULTS = $(FLOW_WORK)/results/asap7/fxd/$(PROBE)

cts-probe:
	mkdir -p $(PROBE_RESULTS)
	cp $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc $(PROBE_RESULTS)/
	rm -f $(PROBE_RESULTS)/4_*
	$(ORFS) FLOW_VARIANT=$(PROBE) do-4_1_cts

clock-arrivals:
	PROBE_ODB=4_1_cts.odb PROBE_SDC=3_place.sdc $(ORFS) FLOW_VARIANT=$(PROBE) run \
		RUN_SCRIPT=$(CURDIR)/scripts/clock_arrivals.tcl RUN_LOG_NAME_STEM=clock_arrivals

# Clock-pin slew at the typical corner on a probe's database (PROBE_ODB, and PROBE_SPEF on a routed one)
PROBE_ODB = 4_1_cts.odb
clock-slew:
	PROBE_ODB=$(PROBE_ODB) PROBE_SPEF=$(PROBE_SPEF) $(ORFS) FLOW_VARIANT=$(PROBE) run \
		RUN_SCRIPT=$(CURDIR)/scripts/clock_slew.tcl RUN_LOG_NAME_STEM=clock_slew_$(basename $(PROBE_ODB))

.PHONY: cts-probe clock-arrivals clock-slew
