# ============================================================================
# shift.sdc  Scan shift mode constraints of ciip_eval
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift holds the scan muxes on SI and every clock gate open through SE.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Derates, drivers, loads, crossings
# ----------------------------------------------------------------------------

source constraints/shared.sdc

# Shift runs at 10 ns, and the masked outputs' 5 ns budgets count against
# the raw reset's bound, so the bound is one shift period here.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# Port budgets against the mean register clock arrival
# ----------------------------------------------------------------------------

set core [at_mean_arrival clk]
set apb  [at_mean_arrival pclk]

set core_inputs  [get_ports {org_valid org_data[*] mrg_valid mrg_last mrg_data[*]
                             cmd_valid cmd_data[*] cost_ready rec_ready
                             me_n_valid me_n_data[*] me_s_ready
                             scan_en test_mode}]
set core_outputs [get_ports {org_ready mrg_ready cmd_ready cost_valid cost_data[*]
                             rec_valid rec_last rec_data[*]
                             me_n_ready me_s_valid me_s_data[*]}]

# Core and scan ports. Chain 15 holds the pclk registers.
set_input_delay  {*}$core -max 5000 $core_inputs
set_input_delay  {*}$core -min 0    $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs

set scan_core_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                              scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
                              scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                              scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
                              scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core -max 5000 $scan_core_in
set_input_delay  {*}$core -min 0    $scan_core_in
set_output_delay {*}$core -max 5000 $scan_core_out
set_output_delay {*}$core -min 0    $scan_core_out
set_input_delay  {*}$apb  -max 5000 [get_ports {scan_in[15]}]
set_input_delay  {*}$apb  -min 0    [get_ports {scan_in[15]}]
set_output_delay {*}$apb  -max 5000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb  -min 0    [get_ports {scan_out[15]}]

# APB
set_input_delay  {*}$apb -max 5000 [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set_input_delay  {*}$apb -min 0    [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set_output_delay {*}$apb -max 5000 [get_ports {prdata[*] pready pslverr}]
set_output_delay {*}$apb -min 0    [get_ports {prdata[*] pready pslverr}]
