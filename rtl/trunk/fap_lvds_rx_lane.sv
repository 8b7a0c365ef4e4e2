// One receive lane: delay and slip controls, marker detection, deskew, descrambling and its share of each block.
module fap_lvds_rx_lane #(
  parameter logic [14:0] MARKER = '0,     // the lane's marker, bit 0 first in time
  parameter logic [59:0] CHECK  = '0      // four check code masks over the lane's 15 block bits, bit 0 lowest
) (
  input  logic        clk,
  input  logic        reset,
  input  logic [6:0]  bits,               // from the deserializer, bit 0 first in time
  input  logic        cflag,

  // commands from the training, one cycle old
  input  logic        move_command,
  input  logic        load_command,
  input  logic        slip_command,
  input  logic        deskew_command,
  input  logic [6:0]  key_command,        // key of the word leaving two cycles later
  input  logic        assemble_command,   // a block is complete in the words of the next cycle
  input  logic [2:0]  offset_command,

  // to the pins
  output logic        delay_move,
  output logic        delay_load,
  output logic        bitslip,

  // status
  output logic        marker_raw,         // the marker ended two words before the newest raw word
  output logic        marker_aligned,     // the same after the deskew delay
  output logic [14:0] block,              // the lane's bits of the last block
  output logic [3:0]  check,              // its share of the block check code
  output logic [2:0]  slips,              // bit slips since reset, modulo 7
  output logic        cflag_seen
);

  // COMMANDS
  logic       deskew, assemble;
  logic [6:0] key;
  logic [2:0] offset;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      delay_move <= 1'b0;
      delay_load <= 1'b0;
      bitslip    <= 1'b0;
      deskew     <= 1'b0;
      key        <= '0;
      assemble   <= 1'b0;
      offset     <= '0;
      slips      <= '0;
      cflag_seen <= 1'b0;
    end else begin
      delay_move <= move_command;
      delay_load <= load_command;
      bitslip    <= slip_command;
      deskew     <= deskew_command;
      key        <= key_command;
      assemble   <= assemble_command;
      offset     <= offset_command;
      cflag_seen <= cflag;
      if (bitslip) slips <= slips == 3'd6 ? 3'd0 : slips + 3'd1;
    end
  end

  // RAW HISTORY
  logic [6:0] raw [3];

  always_ff @(posedge clk) begin
    raw[0] <= bits;
    raw[1] <= raw[0];
    raw[2] <= raw[1];
  end

  // MARKER DETECTION
  logic match, found;

  assign match = raw[2] == MARKER[6:0] && raw[1] == MARKER[13:7] && raw[0][0] == MARKER[14];

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      found          <= 1'b0;
      marker_aligned <= 1'b0;
    end else begin
      found          <= match;
      marker_aligned <= deskew ? found : match;
    end
  end

  assign marker_raw = found;

  // DESKEW AND DESCRAMBLE
  logic [6:0] word0, word1, word2;

  always_ff @(posedge clk) begin
    word0 <= (deskew ? raw[1] : raw[0]) ^ key;
    word1 <= word0;
    word2 <= word1;
  end

  // BLOCK SHARE
  // Block b of a group is complete with word 2b+2 of the group; see the transmit gearbox.
  logic [14:0] bits_of_block;

  always_comb begin
    for (int p = 0; p < 7; p++) begin
      bits_of_block[p]     = p >= int'(offset) ? word2[p] : word0[p];
      bits_of_block[7 + p] = word1[p];
    end
    bits_of_block[14] = word0[offset];
  end

  always_ff @(posedge clk) begin
    if (assemble) begin
      block <= bits_of_block;
      for (int c = 0; c < 4; c++) check[c] <= ^(bits_of_block & CHECK[15*c +: 15]);
    end
  end

endmodule
