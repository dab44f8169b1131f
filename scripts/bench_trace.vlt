// ----------------------------------------------------------------------------
// bench_trace.vlt : trace the design only, never the testbench
// ----------------------------------------------------------------------------

`verilator_config

// Tracing the testbench's tasks stops Verilator 5.046 with an internal error (V3Localize).
tracing_off -scope "lsa_tb"
tracing_on  -scope "lsa_tb.dut*"
