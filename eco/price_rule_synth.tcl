# Price rule synthesis

yosys -import

set rtl $::env(FXD_ECO_RTL)
set netlist $::env(FXD_ECO_NETLIST)

# Read the cells as black boxes, and the rule with its port wrapper
read_liberty -overwrite -setattr liberty_cell -lib {*}$::env(LIB_FILES)
read_slang -D SYNTHESIS --keep-hierarchy --top fxd_price_rule_ports $rtl/fxd_pkg.sv $rtl/fxd_price_rule.sv $::env(FXD_ECO_PORTS)
hierarchy -check -top fxd_price_rule_ports
# Each flag's own gate (fxd_price_flag) is mapped apart from the rest, so that the way hit, which comes late in the
# cycle, stays at the flag's last gate: the mapper knows no arrival times. On r18 the flat mapping put lane 2's way
# hit at the first of four gates before g_lane[2].priced_l2 (NAND2, OR4, AO21, OAI22: 278 ps at SS as routed).
setattr -mod -set keep_hierarchy 1 fxd_price_flag*
synth -top fxd_price_rule_ports -flatten

# Name each flop after its register, so that the proof can pair it with the full synthesis
splitnets
yosys rename -wire t:*DFF*
opt -purge

# Map with the flow's restrictions
set lib_args {}
foreach lib $::env(LIB_FILES) {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $cell
}

# Map every flop to DFFHQNx1, which the ECO script swaps for its scan twin SDFHx1
dfflibmap -liberty [lsearch -inline -glob $::env(LIB_FILES) *_SEQ_*] -dont_use DFFHQNx2* -dont_use DFFHQNx3* {*}$dont_use_args
opt
setundef -zero
abc -D [expr {int(1000 * 1.176)}] {*}$lib_args {*}$dont_use_args
# Flatten the flags' gates into the rule, with the names that the mapper gave to their cells and nets kept private
setattr -mod -unset keep_hierarchy fxd_price_flag*
flatten
yosys rename -hide c:*.u_limit.* c:*.u_priced.* w:*.u_limit.* w:*.u_priced.*
splitnets -ports
opt_clean -purge

# Fail on anything left unmapped, and report the cells
check -assert -mapped
tee -o [file rootname $netlist].stat stat {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $netlist
