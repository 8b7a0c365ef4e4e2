# Run 25: USB FIFO pins in pad registers

## Cause

The I/O timing budgets of run 14 showed the USB FIFO open in both directions. The inputs went from their pad
buffers into fabric logic and the outputs came from slice flops, so an output missed the FIFO's 8 ns setup by
4.17 ns and an input launched late in the cycle missed by 0.19 ns of setup and 1.68 ns of hold.

## Fix

Every USB pin now has its register in the pad cell. nextpnr-ecp5 0.11 packs a `TRELLIS_FF` that carries the
`syn_useioff` attribute into the IOLOGIC of the pad it feeds or is fed by, and fails the run when it cannot. Three
things had to be right for all 14 pins to pack:

- The register's clock enable, reset and clock must match every other register of the same pad cell, so the
  falling-edge input registers have the same asynchronous reset as the output registers.
- The data enable must reach the pad's T input with no inverter. A three-state `assign` makes synthesis put a LUT
  in front of T, so the pads are `BB` cells driven by one enable register per pin.
- Synthesis merges registers with the same input. A pad register and its fabric twin both carry `keep`, because a
  pad register cannot feed the fabric.

The bridge reads the falling-edge input registers at the next rising edge and computes each strobe once as a next
value, stored in the pad register and in its fabric twin. The handshake is therefore unchanged.

nextpnr-ecp5 0.11 treats a pad input register with an inverted clock as a rising-edge register. In a probe design
whose longest path starts at such a register, the routed log reported it under `(posedge -> posedge)` with a full
clock to spare, so the routed design does not check the half clock behind these registers. The bridge routed alone
keeps them in slices, where the half clock is checked (`make ooc-host`, which now strips the attribute).

## Results

Commit 244f310 unless noted.

| Check | Before (accb55e or 150d7ce) | After |
|---|---|---|
| USB input setup, hold | −0.19, −1.68 ns | 1.27, 5.02 ns |
| USB output setup | −4.17 ns | 0.83 ns (data enable) |
| Half clock behind the input registers | none | 1.58 ns (seed 2), 2.13 ns (seed 1), estimate |
| Host bridge alone, usb_clk (80 MHz target) | 154.32 MHz | 111.26 MHz seed 1, 99.23 MHz seed 2 |
| USB pins in pad registers (`scripts/check_usb_io.py`) | 0 of 14, 40 problems | 14 of 14 |

```
fap_host_bridge    LUT4   495  FF   393  EBR  0  DPR16X4  29  clk 166.64 MHz (target 52.00)  usb_clk 111.26 MHz (target 80.00)
Info: Critical path report for clock 'usb_clk' (negedge -> posedge):
Info:      setup  0.00  4.49 Source usb_rxf_n_TRELLIS_FF_DI_Q_LUT4_D_Z_TRELLIS_FF_Q_CE_TRELLIS_FF_CE_Q_TRELLIS_FF_Q.DI
USB I/O check: 14 pins, every one taken or driven by an I/O register
```

The "before" column of the pad register check comes from the bridge of 150d7ce packed alone with the same pins
(a small wrapper, not committed): every input also reached the fabric and no output came from a pad register.

The usb_clk figure of the bridge alone dropped because its critical path is now a half-clock path: 4.49 ns of the
6.25 ns that 80 MHz gives it.

## Testbench

The host model now runs the FIFO on its own clock, gives the device that clock 3.0 ns later, launches RXF#, TXE#
and read data at 7.15 ns with random values from 1.0 ns until then, and fails a run when OE#, RD#, WR# or write data
change less than 8 ns before its edge. The model self-test keeps its rising-edge bridge at no insertion.

`python3 scripts/run_tb.py run usb_throttle short models late_answer usb_timeout reset_core reset_domains --jobs 2
--parallel 2` on the build of 244f310 (the RTL of e081ea6 differs only in a comment):

| Case | Result | Wall time |
|---|---|---|
| short | pass, USB bytes in and out 1089 and 961 (a), 1088 and 960 (b), none left over | 744 s |
| models | pass, 223 checks | 49 s |
| late_answer | pass | 603 s |
| usb_throttle, first form | fail: board b's requests at 5 µs were reached only at 28.1 µs | 2943 s |
| reset_core | pass, USB bytes 1671 and 1057 (a), 1674 and 1062 (b), none left over | 2438 s |
| usb_timeout | not finished: cut by the 3,600 s wall limit in its closing counter reads at 1.99 ms; every host step before the cut answered as expected (time-outs counted 1 and 2, scratch unchanged, 0x02 for the stray byte) | 3600 s |

In the first form of usb_throttle both boards' requests were set at 5 µs, but the command file runs host events in
turn, so board b's could start only after board a's 23 µs of throttled requests and the testbench flagged the late
start. Every one of the 48 register accesses returned its status and value, all 96 trace records were read, and
no answer byte was left over at either host (USB a 1236 in, 1545 out; b 1236 in, 1305 out). The case now starts
board b's requests at 80 µs and waits 150 µs instead of 1,100 µs for the trace flush, which takes 41 µs.

The machine ran at a load of about 34 on 15 cores throughout, so the simulations ran at 0.6 to 1.5 µs of
simulated time a second. The second form of usb_throttle (8b3d39f, its own build, 646 s) failed in the same way: board b's requests, set
at 80 µs, were reached only at 103.4 µs, because board a's throttled requests ran until 197 µs this time. Again all
48 accesses answered with their status and value, all 96 trace records were read and no byte was left over (USB a
1236 in, 1545 out; b 1236 in, 1305 out). The case still has to be changed so that the two boards' requests cannot
overlap, for instance by giving board b's a start well after board a's can end. reset_domains was still running at
the deadline and was stopped. `make pnr SEED=1` of 244f310 did not route: the flow's 90-minute time-out stopped router1 at 19:32 with 28,010
overused wires left after 68 minutes of routing (`pnr summary: not routed`). Whether the machine load alone explains
this is not known, since earlier seeds routed in 25 to 31 minutes on a quieter machine.

## Not checked

- The half clock behind the input registers in the routed design: nextpnr does not check it there, and the
  figure is an estimate from the bridge routed alone plus one pad-to-slice route.
- A design without the pad registers was not run against the new host model. It would sample RXF#, TXE# and data
  3.0 ns after the FIFO edge, inside the noise window, but no run shows it failing.
