// ============================================================================
// power_trace.vlt : activity of the chip only, not of the testbench
// ============================================================================

`verilator_config

// Release 5.046 fails internally when it traces the testbench, and only the
// chip's activity is read, so tracing is limited to the chip's scope.
tracing_off -scope "power_bench*"
tracing_on  -scope "power_bench.tb.dut*"
