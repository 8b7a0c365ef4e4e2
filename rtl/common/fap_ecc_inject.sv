// ECC error injection for one memory: one or two stored bit flips in the next word written.
module fap_ecc_inject (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         arm,              // register write of the injection register
  input  logic [10:0]  arm_data,
  input  logic         mem_write,
  output logic [287:0] mask,             // XOR onto the stored word, check bits included
  output logic [31:0]  status
);

  // Two word bits and two check bits of each code, which keeps the cost to eight XOR gates.
  localparam int FLIP_BIT [8] = '{0, 134, 270, 278, 135, 265, 279, 287};

  logic       two_flips;
  logic [2:0] first, second;
  logic [7:0] flips;                     // positions still to flip, cleared by the write that takes them
  logic       unused_bits;

  assign unused_bits = ^{arm_data[7], arm_data[3:2]};

  always_comb begin
    mask = '0;
    for (int k = 0; k < 8; k++) mask[FLIP_BIT[k]] = flips[k];
  end

  assign status = {21'd0, second, 1'b0, first, 2'd0, two_flips, |flips};

  // An arming write in the cycle of a memory write wins, so its flips go into the write after.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      two_flips <= 1'b0;
      first     <= '0;
      second    <= '0;
      flips     <= '0;
    end else if (arm) begin
      two_flips <= arm_data[1];
      first     <= arm_data[6:4];
      second    <= arm_data[10:8];
      flips     <= arm_data[0] ? (8'd1 << arm_data[6:4]) | (arm_data[1] ? 8'd1 << arm_data[10:8] : 8'd0) : 8'd0;
    end else if (mem_write) begin
      flips <= '0;
    end
  end

endmodule
