source constraints/dftx_shift.sdc

# test_mode no longer held, so both test muxes switch on a select with no gating check
unset_case_analysis [get_ports test_mode]
