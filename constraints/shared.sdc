# ============================================================================
# shared.sdc  Derates, boundary cells and crossings of both modes
# ============================================================================

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they take 10%.
set macros [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late  1.10 -cell_delay $macros

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# Each raw reset clears its domain's synchronizers at once and masks the
# stream readies and valids directly. rst_n also clears u_rst_core_apb,
# whose output the APB bridge sees only through the two plain pclk flops of
# u_core_rst_sync, so its fall meets their first stage as an asynchronous
# input. The register file takes the core reset from the two plain clk
# flops of u_regs_rst_sync in the same way. Bound every path from the pin
# to one core period, against which the masked ports' output budgets
# count, so that the masks act in the cycle after the pin falls and the
# first plain stage keeps most of a pclk cycle to settle. Hold is dropped
# because every release is resynchronized. The zero input delay only names
# the pin's clock.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The APB reset asserts the pclk synchronizer and masks pready. Its bound is
# one APB period, because the 5 ns output budget of pready counts against it.
set_input_delay 0 -clock pclk [get_ports presetn]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# ----------------------------------------------------------------------------
# APB bridge crossings
# ----------------------------------------------------------------------------

# The request toggles in pclk and the acknowledge in clk, each into a
# two-flop synchronizer. Bound each to one core period so that the second
# stage keeps a full cycle to settle, and drop hold because the two clocks
# have no phase relation.
set request     [get_cells {u_apb.req$*}]
set acknowledge [get_cells {u_regs.ack$*}]
set_max_delay 943 -ignore_clock_latency -from $request -to [get_clocks clk]
set_false_path -hold -from $request -to [get_clocks clk]
set_max_delay 943 -ignore_clock_latency -from $acknowledge -to [get_clocks pclk]
set_false_path -hold -from $acknowledge -to [get_clocks pclk]

# Address, write data and read data are held stable from before the request
# until after the acknowledge, two synchronizer stages later. Bound them like
# the request so that they settle before the synchronized request is seen.
set held_to_core [get_cells {u_apb.req_addr* u_apb.req_wdata* u_apb.req_write*}]
set held_to_apb  [get_cells {u_regs.ack_rdata* u_regs.ack_error*}]
set_max_delay 943 -ignore_clock_latency -from $held_to_core -to [get_clocks clk]
set_false_path -hold -from $held_to_core -to [get_clocks clk]
set_max_delay 943 -ignore_clock_latency -from $held_to_apb -to [get_clocks pclk]
set_false_path -hold -from $held_to_apb -to [get_clocks pclk]
