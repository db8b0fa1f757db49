`verilator_config
// Clock-gate enables reach the latch of the ICG model, which lint counts as an asynchronous use.
lint_off -rule SYNCASYNCNET -file "*rsfec_frontend.sv"
lint_off -rule SYNCASYNCNET -file "*rsfec_rx_fifo.sv"
