`verilator_config
lint_off -rule UNUSEDPARAM -file "*rtl/pkg/*"
lint_off -file "*sim/ecp5/*"
// The queue manager's port_busy is read only by its bench's trace and the planted fetchport copy, and the last
// pick of the read-ahead tree carries an order that no later compare reads. Release 3.3 was routed with both.
lint_off -rule UNUSEDSIGNAL -file "*rtl/uplink/fap_queue_manager.sv" -match "*'port_busy'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/uplink/fap_queue_manager.sv" -match "*'best'*"
