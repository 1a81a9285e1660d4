# ============================================================================
# synth.tcl  Yosys synthesis of ciip_eval with inferred clock gates
# ============================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Yosys's opt loop with -keepdc on the passes that merge and fold flip-flops
# only. Four rounds stand in for its loop until nothing changes.
proc opt_keep_flops {args} {
  set full [expr {"-full" in $args}]
  set dff_args [lsearch -all -inline -not -exact $args -full]
  set expr_args [expr {$full ? {-mux_undef -mux_bool -undriven -fine -full} : {}}]
  opt_expr {*}$expr_args
  opt_merge -nomux -keepdc
  for {set round 0} {$round < 4} {incr round} {
    opt_muxtree
    opt_reduce {*}[expr {$full ? {-fine -full} : {}}]
    opt_merge -keepdc
    if {$full} { opt_share }
    opt_dff -keepdc {*}$dff_args
    opt_clean
    opt_expr {*}$expr_args
  }
}

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

# The unit count keeps every module; the implementation netlist is flat.
# A register that feeds a clock gate's enable gets an init value of 0,
# because one that only reset writes (port_en) would otherwise fold into a
# constant 1, and OpenSTA passes no rising edge through a gate whose enable
# is tied high, which leaves its registers untimed in the flow.
if {$::env(SYNTH_HIERARCHICAL)} {
  synth -top $::env(DESIGN_NAME) -run :fine {*}$::env(SYNTH_ARGS)
} else {
  yosys proc
  flatten
  # Register arrays become flip-flops before opt_mem can drop their constant
  # bits, which renumbered the rest (entry[1][70] held bit 112 of the east
  # stage's record slice), so that every flip-flop keeps its RTL bit name.
  memory_collect
  memory_map
  select -set gate_enables t:$::env(CLOCK_GATE_CELL) %ci1:+\[ENA\] \
    %ci*:-\$dff\[D\]:-\$dffe\[D,EN\]:-\$sdff\[D,SRST\]:-\$sdffe\[D,SRST,EN\]:-\$adff\[D,ARST\] \
    t:\$dff t:\$dffe t:\$sdff t:\$sdffe t:\$adff %u %u %u %u %i
  setattr -set init 1'0 @gate_enables %co1:+\[Q\] w:* %i
  # The steps of Yosys's synth, with two changes so that every RTL register
  # keeps a flip-flop of its own name and meaning. FSM recoding is left out
  # (it turned the 3-bit u_seq.cm_cand into eight one-hot bits of the same
  # name), and registers without a reset are neither merged (eight
  # left_own_q bits loaded alike became one) nor folded into a constant
  # input. Other logic keeps the don't-care optimizations.
  hierarchy -check -top $::env(DESIGN_NAME)
  check
  opt_expr
  opt_clean
  check
  opt_keep_flops -nodffe -nosdff
  opt_keep_flops
  wreduce
  peepopt
  opt_clean
  alumacc
  share
  opt_keep_flops
  memory -nomap
  opt_clean
  opt_keep_flops -full
  memory_map
  opt_keep_flops -full
  techmap
  opt_keep_flops
  hierarchy -check
  check
}
if {$::env(SYNTH_HIERARCHICAL)} {
  synth -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS)
}

chformal -remove
delete t:\$print
renames -wire
opt_keep_flops
opt_clean -purge

if {[env_var_exists_and_non_empty ADDER_MAP_FILE]} {
  extract_fa
  techmap -map $::env(ADDER_MAP_FILE)
  techmap
  opt -fast -purge
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# Enables of fewer than CLOCK_GATE_MIN flops keep their feedback mux, which
# limits the gated branches that the clock tree has to balance. SE is tied
# low here and joined to test_mode in the scan stage.
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(CLOCK_GATE_MIN)

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
log_cmd abc {*}$abc_args

splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
