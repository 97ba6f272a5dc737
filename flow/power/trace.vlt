`verilator_config
tracing_off -scope "ipw_tb.*"
tracing_on -scope "ipw_tb.dut.u_port0.*"
