set ::dftx_mode line_a

# CASE ANALYSIS
# Functional mode on reference A: scan off and side B of the line clock mux closed
set_case_analysis 0 [get_ports test_mode]
# Functional mode, scan enable low
set_case_analysis 0 [get_ports scan_en]
# Side B enable and gate latch held low, so only line_ref_a reaches the line tree
set_case_analysis 0 [get_pins u_line_clock_mux.u_sync_b2/Q]
set_case_analysis 0 [get_pins u_line_clock_mux.u_latch_b/Q]

source constraints/dftx_common.sdc

# LINE CLOCK
# The line tree is timed from the merge gate behind the side A gate. A combinational
# clock there keeps OpenSTA from tracing line_ref_a through the enable register into
# the tree, and leaves the side gates ahead of it, where OpenSTA infers their gating checks.
create_generated_clock -name line_clock -combinational -source [get_ports line_ref_a] \
  -master_clock line_ref_a -divide_by 1 [get_pins u_line_clock_mux.u_or/X]
set_clock_uncertainty -setup 0.384 [get_clocks line_clock]
set_clock_uncertainty -hold 0.05 [get_clocks line_clock]

# FORWARDED CLOCK
create_generated_clock -name line_clk_out -source [get_pins u_line_clock_mux.u_or/X] \
  -master_clock line_clock -divide_by 1 [get_ports line_clk_out]
set_clock_uncertainty -setup 0.384 [get_clocks line_clk_out]
set_clock_uncertainty -hold 0.05 [get_clocks line_clk_out]

# PORT BUDGETS
# Sample and scan budgets count from the clock edge at its pin, as the interfaces
# are specified, so the tree's latency comes out of the hold side of each budget.

# SAMPLE BUS
set_input_delay -clock core_clk -max 3.9 [get_ports smp_*]
set_input_delay -clock core_clk -min 0.5 [get_ports smp_*]

# FRAME BUS
set_output_delay -clock line_clk_out -max 5.12 [get_ports frm_*]
set_output_delay -clock line_clk_out -min -0.4 [get_ports frm_*]

# SCAN PORTS
# scan_in is unused with scan_en low, but the kit's scan flops check SCD all the
# same. It gets a nominal delay so that the false path below has paths to remove.
set_input_delay -clock core_clk 0.0 [get_ports scan_in*]
# Scan data is ignored with scan_en low
set_false_path -from [get_ports scan_in*]
# scan_out is held low by test_mode and needs no budget

source constraints/dftx_crossings.sdc
