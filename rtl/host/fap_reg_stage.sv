// One flop stage of the register bus in front of a unit. The bus leaves the decoder from flops and reaches
// every unit over the whole device; with this stage it crosses from flop to flop, and the unit's own decode
// starts from flops next to it. Phase, request and write data move together, so the unit sees the same bus
// one cycle later, and its answer comes one cycle later to a decoder that waits for it.
module fap_reg_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        phase_in,
  input  logic        req_in,
  input  logic        write_in,
  input  logic [11:0] addr_in,
  input  logic [31:0] wdata_in,
  output logic        phase,
  output logic        req,
  output logic        write,
  output logic [11:0] addr,
  output logic [31:0] wdata
);

  // keep: the stages of different units hold the same bits, and merged they would be one far-off flop again.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
      req   <= 1'b0;
    end else begin
      phase <= phase_in;
      req   <= req_in;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    write <= write_in;
    addr  <= addr_in;
    wdata <= wdata_in;
  end

endmodule
