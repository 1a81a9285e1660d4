# ============================================================================
# func.sdc  Functional mode constraints of ciip_eval
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period 943   [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# In function the scan flops take D and every clock gate follows its enable.
# Holding both pins at 0 keeps the shift paths out of the core period.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Derates, drivers, loads, crossings
# ----------------------------------------------------------------------------

source constraints/shared.sdc

# ----------------------------------------------------------------------------
# Port budgets against the mean register clock arrival
# ----------------------------------------------------------------------------

set core [at_mean_arrival clk]
set apb  [at_mean_arrival pclk]

# West: original samples
set_input_delay  {*}$core -max 375 [get_ports {org_valid org_data[*]}]
set_input_delay  {*}$core -min 0   [get_ports {org_valid org_data[*]}]
set_output_delay {*}$core -max 375 [get_ports org_ready]
set_output_delay {*}$core -min 0   [get_ports org_ready]

# West: merge predictions
set_input_delay  {*}$core -max 425 [get_ports {mrg_valid mrg_last mrg_data[*]}]
set_input_delay  {*}$core -min 0   [get_ports {mrg_valid mrg_last mrg_data[*]}]
set_output_delay {*}$core -max 425 [get_ports mrg_ready]
set_output_delay {*}$core -min 0   [get_ports mrg_ready]

# East: descriptors and commits
set_input_delay  {*}$core -max 470 [get_ports {cmd_valid cmd_data[*]}]
set_input_delay  {*}$core -min 0   [get_ports {cmd_valid cmd_data[*]}]
set_output_delay {*}$core -max 470 [get_ports cmd_ready]
set_output_delay {*}$core -min 0   [get_ports cmd_ready]

# East: cost records and reconstruction
set_input_delay  {*}$core -max 425 [get_ports {cost_ready rec_ready}]
set_input_delay  {*}$core -min 0   [get_ports {cost_ready rec_ready}]
set_output_delay {*}$core -max 425 [get_ports {cost_valid cost_data[*] rec_valid rec_last rec_data[*]}]
set_output_delay {*}$core -min 0   [get_ports {cost_valid cost_data[*] rec_valid rec_last rec_data[*]}]

# North and south: motion-estimation feedthrough
set_input_delay  {*}$core -max 330 [get_ports {me_n_valid me_n_data[*] me_s_ready}]
set_input_delay  {*}$core -min 0   [get_ports {me_n_valid me_n_data[*] me_s_ready}]
set_output_delay {*}$core -max 330 [get_ports {me_n_ready me_s_valid me_s_data[*]}]
set_output_delay {*}$core -min 0   [get_ports {me_n_ready me_s_valid me_s_data[*]}]

# South: scan ports. With scan_en at 0 the scan inputs still have setup
# and hold arcs, so the chain ends are timed like port registers. Chain 15
# holds the pclk registers.
set scan_core_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                              scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
                              scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                              scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
                              scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core -max 471 $scan_core_in
set_input_delay  {*}$core -min 0   $scan_core_in
set_output_delay {*}$core -max 471 $scan_core_out
set_output_delay {*}$core -min 0   $scan_core_out
set_input_delay  {*}$apb  -max 5000 [get_ports {scan_in[15]}]
set_input_delay  {*}$apb  -min 0    [get_ports {scan_in[15]}]
set_output_delay {*}$apb  -max 5000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb  -min 0    [get_ports {scan_out[15]}]

# South: APB
set_input_delay  {*}$apb -max 5000 [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set_input_delay  {*}$apb -min 0    [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set_output_delay {*}$apb -max 5000 [get_ports {prdata[*] pready pslverr}]
set_output_delay {*}$apb -min 0    [get_ports {prdata[*] pready pslverr}]
