// Register pair whose launch clock is delayed through sixteen LUTs, the mirror of capture_late.v.
module launch_late (input clk, input d, output q);
  wire [16:0] chain;
  assign chain[0] = clk;

  genvar i;
  generate
    for (i = 0; i < 16; i = i + 1) begin : delay
      (* keep *) LUT4 #(.INIT(16'hAAAA)) buffer (.A(chain[i]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(chain[i+1]));
    end
  endgenerate

  reg launch, capture;
  always @(posedge chain[16]) launch <= d;
  always @(posedge clk) capture <= launch;
  assign q = capture;
endmodule
