// Register pair whose capture clock is delayed through sixteen LUTs: a hold violation of about 3 ns.
module capture_late (input clk, input d, output q);
  wire [16:0] chain;
  assign chain[0] = clk;

  genvar i;
  generate
    for (i = 0; i < 16; i = i + 1) begin : delay
      (* keep *) LUT4 #(.INIT(16'hAAAA)) buffer (.A(chain[i]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(chain[i+1]));
    end
  endgenerate

  reg launch, capture;
  always @(posedge clk) launch <= d;
  always @(posedge chain[16]) capture <= launch;
  assign q = capture;
endmodule
