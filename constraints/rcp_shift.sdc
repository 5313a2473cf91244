set core_period 20.0
set tx_period 20.0
source constraints/rcp_clocks.sdc

# scan shift
# the tester drives both clock ports at 50 MHz. test_mode is high, because
# it bypasses the reset synchronizers that the chains pass through.
# scan_en is not held: it is high while the chains shift and falls after
# the last shift edge, and the capture edge follows one shift period later.
set_case_analysis 1 [get_ports test_mode]

source constraints/rcp_boundary.sdc
source constraints/rcp_core_ports.sdc
source constraints/rcp_tx_ports.sdc
source constraints/rcp_test_ports.sdc

# scan enable
# scan_en reaches every scan flop and the test enable of every clock gate,
# in both clock domains. The tester takes 40% of the shift period, as on
# the chains, which leaves its buffer tree 12 ns before the capture edge.
# The tester times it from the clock that it drives into both ports, so it
# has one clock.
set_input_delay {*}[at_mean_arrival clk] -max [expr {0.4 * $core_period}] [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports scan_en]
