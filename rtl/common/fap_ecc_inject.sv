// ECC error injection for one memory: one or two stored bit flips in a chosen later access.
module fap_ecc_inject #(
  parameter int WIDTH    = 288,
  parameter int FLIP_BIT [8] = '{0, 134, 270, 278, 135, 265, 279, 287},
  parameter bit FRAMED   = 1'b1          // the position counts from each frame's first word
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             arm,          // register write of the injection register
  input  logic [17:0]      arm_data,
  input  logic             mem_write,    // the access that can take the flips
  input  logic             mem_first,    // that access is the first word of a frame
  output logic [WIDTH-1:0] mask,         // XOR onto the stored or read word, check bits included
  output logic [31:0]      status
);

  logic       two_flips, started;
  logic [2:0] first, second;
  logic [5:0] position, count;
  logic [7:0] flips;                     // positions still to flip, cleared by the access that takes them
  logic       hit;
  logic       unused_bits;

  assign unused_bits = ^{arm_data[11], arm_data[7], arm_data[3:2]};

  // Word position
  // Framed memories restart the count at every first word, so the flips land in word P of the first frame
  // longer than P words. Tables count accesses from the first one after the arming write.
  logic [5:0] index;

  assign index = (FRAMED ? mem_first : !started) ? 6'd0 : count;
  assign hit   = mem_write && (FRAMED ? (started || mem_first) : 1'b1) && index == position;

  always_comb begin
    mask = '0;
    if (hit)
      for (int k = 0; k < 8; k++) mask[FLIP_BIT[k]] = flips[k];
  end

  assign status = {14'd0, position, 1'b0, second, 1'b0, first, 2'd0, two_flips, |flips};

  // An arming write in the cycle of an access wins, so its flips go into a later access.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      two_flips <= 1'b0;
      first     <= '0;
      second    <= '0;
      position  <= '0;
      flips     <= '0;
      started   <= 1'b0;
      count     <= '0;
    end else if (arm) begin
      two_flips <= arm_data[1];
      first     <= arm_data[6:4];
      second    <= arm_data[10:8];
      position  <= arm_data[17:12];
      flips     <= arm_data[0] ? (8'd1 << arm_data[6:4]) | (arm_data[1] ? 8'd1 << arm_data[10:8] : 8'd0) : 8'd0;
      started   <= 1'b0;
      count     <= '0;
    end else if (mem_write && flips != '0) begin
      if (hit) flips <= '0;
      if (FRAMED ? (started || mem_first) : 1'b1) begin
        started <= 1'b1;
        count   <= index + 6'd1;
      end
    end
  end

endmodule
