# Run 14: I/O timing budgets of the external interfaces

`make io-timing IO_TIMING_LOG=<routed log of accb55e, seed 1>` on the Trellis timing database of this machine
(speed grade 7). It routes the probe design of `tests/cases/io_probe` alone, reads the I/O cell figures and the
routed USB paths, and prints every margin of the I/O timing budgets. The target fails, as it must while a window of the design as
built is open. The I/O cells, pins and clocks are unchanged
from accb55e to 986c13e, the commit this run started from.

The probe route showed that nextpnr-ecp5 0.11 puts 0.25 ns between a PCLK pad and its DCC and zero on every sink of
the primary network, and the interconnect database has no clock wire class, so the insertion of the primary network
is assumed (1.5 to 3.0 ns). The database also has no entry for DELAYF, IDDR71B or ODDR71B.

```
PROBE pad_to_dcc 250
PROBE primary_network 0
  <async> -> posedge $glbnet$usb_clk$TRELLIS_IO_IN: 11.01
  posedge $glbnet$usb_clk$TRELLIS_IO_IN -> <async>: 5.90
  RGMII receive, PHY delay on, as built                      setup   2.11  hold  -2.15  DOES NOT CLOSE
  RGMII receive, PHY delay off, data DELAYF 13 taps          setup   0.09  hold   0.08  closes
  HyperRAM read, 120 taps, model figures                     setup   1.64  hold  -0.01  DOES NOT CLOSE
  USB FIFO output, slice flops, as built                     setup  -4.17  hold      -  DOES NOT CLOSE
io timing: 5 of 8 windows of the design as built do not close
```

| Interface | Setup, ns | Hold, ns | As built |
|---|---|---|---|
| RGMII receive, PHY delay on | 2.11 | -2.15 | does not close |
| RGMII transmit, PHY delay on | 0.29 | 0.29 | closes |
| Trunk receive lane after training | 0.17 | 0.17 | closes |
| HyperRAM write | 0.97 | 0.97 | closes |
| HyperRAM read, assumed device figures | -0.86 | -0.51 | does not close |
| USB FIFO input | -0.19 | -1.68 | does not close |
| USB FIFO output | -4.17 | closes | does not close |

RGMII receive fails because the primary network delays RXC on top of the 2 ns that the PHY adds. It closes over the
whole assumed insertion with the PHY receive delay off and a 13-tap DELAYF on each data input. HyperRAM reads have
no window against CK from datasheet figures, and the 120-tap input delay leaves no hold margin even against the
testbench model, whose cells have no delay. The USB FIFO pins use no I/O registers. Each fix is an RTL change of
other work and none was made in this run.

Not checked: every PHY, cable, HyperRAM and USB figure and the primary clock insertion are assumed, nothing was
measured on hardware, and nextpnr does not analyse hold.
