Info: Routing globals...
Info: Critical path report for clock 'usb_clk' (negedge -> posedge):
Info:       type curr  total name
Info:   clk-to-q  0.46  0.46 Source data_fall_TRELLIS_FF_Q_4.Q
Info:    routing  0.86  n/a Net data_fall[3] (70,45) -> (69,44)
Info:      setup  0.00  1.32 Source needed_TRELLIS_FF_Q.DI
Info: 0.46 ns logic, 0.86 ns routing
Info: Program finished normally.
